# Scan inputs padded beyond their hold need
# Sign-off run engine-full-4 read the functional setup of three scan inputs short at SS by 13.3, 4.3 and 2.3 ps
# (scan_in[2], scan_in[12] and scan_in[11]), behind 4, 14 and 15 hold buffers, while the same paths met hold at
# FF by 67, 69 and 76 ps. With the detour edit of this ECO, run eng9-se read scan_in[8] short by 7.6 ps too,
# behind two hold buffers, where engine-full-4 read 112 ps of hold at FF. Two buffers come off each of these
# paths, about 34 to 41 ps at SS and under 25 ps at FF. The names are those of the route stage, which the
# repairs before this edit do not rename.

set names {hold6892 hold6893 hold6872 hold6873 hold11982 hold11983 hold6414 hold6415}
set block [ord::get_db_block]
foreach name $names {
  if {[$block findInst $name] eq "NULL"} {
    error "eco: hold buffer $name is not in the design"
  }
}
set cells [get_cells $names]
if {[llength $cells] != [llength $names]} {
  error "eco: found [llength $cells] of the [llength $names] hold buffers"
}
remove_buffers $cells
puts "eco: removed the hold buffers [join $names]"
