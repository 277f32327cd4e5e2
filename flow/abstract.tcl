# Abstract of the top

source [file join [file dirname [info script]] common.tcl]
read_db $build_dir/final.odb

# Give the supply pins the M9 straps
# The grid leaves the supply terminals as slivers on the die's edges, but the chip's bumps land on the M9
# straps, so every strap becomes a shape of its net's pin. The database is not saved.
set block [ord::get_db_block]
set strap_layer [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    error "abstract: no supply pin $name"
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $strap_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  if {!$straps} {
    error "abstract: no M9 strap on $name"
  }
  puts "abstract: $straps M9 straps as shapes of $name"
}

# Write the pins and blockages
# Every layer that the tile uses is closed over its outline, since the grid on M8 and M9 covers the tile and
# leaves no track for a wire of the chip.
write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
puts "abstract: wrote $build_dir/views/$level.lef"
