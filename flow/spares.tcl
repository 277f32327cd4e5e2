# Spare cell clusters

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Cluster masters from the committed list
proc spare_slots {} {
  set slots {}
  set file [open [file join $::flow_dir spare_cluster.txt]]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line kind master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    lappend slots [list $kind $master]
  }
  close $file
  return $slots
}

# Box of a database object in um
proc spare_box {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::units)} }
}

# Areas that hold no spares
# Macros with their halos, partitions, blockages (the channel mouths among them), fences, obstructions and the
# floorplan's pin channels are left out, and so is every fixed cell (taps).
proc spare_exclusions {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [spare_box [$inst getBBox]] x0 y0 x1 y1
      set halo $::level_macro_halo
      lappend boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend boxes [spare_box [$inst getBBox]]
    }
  }
  foreach blockage [$::block getBlockages] {
    lappend boxes [spare_box [$blockage getBBox]]
  }
  foreach obstruction [$::block getObstructions] {
    lappend boxes [spare_box [$obstruction getBBox]]
  }
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [spare_box $box]
    }
  }
  set file [open $::build_dir/floorplan.json]
  set record [read $file]
  close $file
  if {![regexp {"channels_um": \[(.*)\]} $record -> channels]} {
    error "spares: no pin channels in the floorplan record"
  }
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {\[([-0-9.]+), ([-0-9.]+), ([-0-9.]+), ([-0-9.]+)\]} $channels] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

# Area that may hold spares
# At the top, only the north region above dispatch: the south strip is full once the tree is built.
proc spare_area {} {
  set core [spare_box [$::block getCoreArea]]
  if {$::level ne "crypto_tile"} {
    return $core
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "session_dispatch"} {
      lassign [spare_box [$inst getBBox]] x0 y0 x1 y1
      return [list $x0 [expr {$y1 + $::level_partition_channel}] $x1 [lindex $core 3]]
    }
  }
  error "spares: no dispatch partition in the top"
}

# Free spans of one row, clipped to the spare area
proc spare_row_spans {row_box area exclusions} {
  lassign $row_box row_x0 row_y0 row_x1 row_y1
  lassign $area area_x0 area_y0 area_x1 area_y1
  if {$row_y0 < $area_y0 || $row_y1 > $area_y1} {
    return {}
  }
  set spans [list [list [expr {max($row_x0, $area_x0)}] [expr {min($row_x1, $area_x1)}]]]
  foreach box $exclusions {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $row_y0 || $y0 >= $row_y1} continue
    set kept {}
    foreach span $spans {
      lassign $span start end
      if {$x1 <= $start || $x0 >= $end} {
        lappend kept $span
        continue
      }
      if {$x0 > $start} { lappend kept [list $start $x0] }
      if {$x1 < $end} { lappend kept [list $x1 $end] }
    }
    set spans $kept
  }
  return $spans
}

# Add one cluster at a row and site, its inputs tied low
proc add_spare_cluster {index row x slots} {
  set orient [$row getOrient]
  set y [lindex [$row getOrigin] 1]
  set tag [format "spare_%03d" $index]
  set tie_net [odb::dbNet_create $::block ${tag}_low]
  set slot 0
  set cells {}
  foreach entry $slots {
    lassign $entry kind master
    set inst [odb::dbInst_create $::block $master [format "%s_%02d_%s" $tag $slot $kind]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set x [expr {$x + [$master getWidth]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$kind eq "tie"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    lappend cells $inst
    incr slot
  }
  return $cells
}

# Clusters on a grid over the spare area
# Each grid square gets one cluster, at the free row span nearest its centre, so that the clusters follow the
# logic around macros and channels and none stands in a keep-out.
proc add_spares {} {
  set slots [spare_slots]
  set width 0
  foreach entry $slots {
    incr width [[lindex $entry 1] getWidth]
  }
  set width_um [expr {$width / double($::units)}]
  set area [spare_area]
  set exclusions [spare_exclusions]
  set pitch $::level_spare_pitch
  lassign $area area_x0 area_y0 area_x1 area_y1

  # Rows by their lower edge, each with the keep-outs that cross it
  set rows {}
  foreach row [$::block getRows] {
    lappend rows [list [spare_box [$row getBBox]] $row]
  }
  set rows [lsort -real -index {0 1} $rows]
  set rows_y0 [lindex $rows 0 0 1]
  set row_height [expr {[lindex $rows 0 0 3] - $rows_y0}]
  set row_exclusions [dict create]
  foreach box $exclusions {
    lassign $box - y0 - y1
    set first [expr {max(0, int(floor(($y0 - $rows_y0) / $row_height)))}]
    set last [expr {int(ceil(($y1 - $rows_y0) / $row_height))}]
    for {set i $first} {$i <= $last} {incr i} {
      dict lappend row_exclusions $i $box
    }
  }

  set index 0
  set cells {}
  for {set grid_y $area_y0} {$grid_y < $area_y1} {set grid_y [expr {$grid_y + $pitch}]} {
    for {set grid_x $area_x0} {$grid_x < $area_x1} {set grid_x [expr {$grid_x + $pitch}]} {
      set square [list $grid_x $grid_y [expr {min($grid_x + $pitch, $area_x1)}] [expr {min($grid_y + $pitch, $area_y1)}]]
      set centre_x [expr {($grid_x + [lindex $square 2]) / 2.0}]
      set centre_y [expr {($grid_y + [lindex $square 3]) / 2.0}]

      # Nearest free span of the square's rows
      set best {}
      set best_distance 1e9
      for {set row_index 0} {$row_index < [llength $rows]} {incr row_index} {
        lassign [lindex $rows $row_index] row_box row
        set row_key [expr {int(round(([lindex $row_box 1] - $rows_y0) / $row_height))}]
        set row_boxes [expr {[dict exists $row_exclusions $row_key] ? [dict get $row_exclusions $row_key] : {}}]
        lassign $row_box row_x0 row_y0 row_x1 row_y1
        if {$row_y0 < $grid_y || $row_y1 > [lindex $square 3]} continue
        set row_distance [expr {abs(($row_y0 + $row_y1) / 2.0 - $centre_y)}]
        if {$row_distance >= $best_distance} continue
        foreach span [spare_row_spans $row_box $square $row_boxes] {
          lassign $span start end
          set site [expr {[[$row getSite] getWidth] / double($::units)}]
          set first [expr {$row_x0 + ceil(($start - $row_x0) / $site - 1e-6) * $site}]
          set last [expr {$end - $width_um}]
          if {$first > $last} continue
          set x [expr {$row_x0 + round(($centre_x - $width_um / 2.0 - $row_x0) / $site) * $site}]
          set x [expr {min(max($x, $first), $last)}]
          set x [expr {$row_x0 + floor(($x - $row_x0) / $site + 1e-6) * $site}]
          if {$x < $first - 1e-6} continue
          set distance [expr {$row_distance + abs($x + $width_um / 2.0 - $centre_x)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row $x $row_key]
          }
        }
      }
      if {![llength $best]} continue

      # Place the cluster and keep its row span from later clusters
      lassign $best row x row_key
      set cluster [add_spare_cluster $index $row [expr {round($x * $::units)}] $slots]
      lappend cells {*}$cluster
      lassign [spare_box [[lindex $cluster 0] getBBox]] x0 y0 - y1
      dict lappend row_exclusions $row_key [list $x0 $y0 [expr {$x0 + $width_um}] $y1]
      incr index
    }
  }
  if {!$index} {
    error "spares: no room for a cluster"
  }

  # Keep the clusters from repair, buffering and removal
  global_connect
  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_*]
  puts [format "spares: %d clusters of %d cells, %.3f um wide, on a %.1f um grid" $index [llength $slots] \
    $width_um $pitch]
}
