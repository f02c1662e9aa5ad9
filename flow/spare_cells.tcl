# Spare cells

source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Check that the level gives the grid
foreach name {spare_cluster spare_tie_high spare_tie_low spare_regions spare_search} {
  if {![info exists $name]} {
    error "spare_cells: the settings turn spare cells on but give no $name"
  }
}

# Look up the cluster's masters
# Each cell is named after its master's function, nand2 for NAND2x1.
proc function_of {master_name} {
  if {![regexp {^([A-Z0-9]+)x} $master_name -> function]} {
    error "spare_cells: cannot name the function of $master_name"
  }
  string tolower $function
}

set content {}
foreach {master_name count} [concat $spare_cluster $spare_tie_high 1 $spare_tie_low 1] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $master_name"
  }
  lappend content [list $master [function_of $master_name] $count]
}

# List the cluster targets by region
# Each line {x0 y0 x1 y1 n} spreads n clusters evenly from its first point
# to its last, in um.
set targets {}
foreach region $spare_regions {
  if {![info exists spare_$region]} {
    error "spare_cells: region $region has no setting spare_$region"
  }
  foreach line [set spare_$region] {
    lassign $line x0 y0 x1 y1 count
    for {set k 0} {$k < $count} {incr k} {
      set share [expr {$count > 1 ? double($k) / ($count - 1) : 0.0}]
      lappend targets [list $region [expr {round(($x0 + $share * ($x1 - $x0)) * $dbu)}] \
        [expr {round(($y0 + $share * ($y1 - $y0)) * $dbu)}]]
    }
  }
}
puts "spare_cells: [llength $targets] clusters in regions $spare_regions"

# Collect the rows and what already stands in them
# Fixed cells (the taps) and every placement blockage (the hold buffer bands
# and the notch) are kept clear. Cells that global placement put down are
# not, because legalization moves them around the fixed spares.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
proc take {index low high} {
  global taken
  dict lappend taken $index [list $low $high]
}
proc take_box {xmin ymin xmax ymax} {
  global rows
  set index 0
  foreach row $rows {
    lassign $row row_xmin row_ymin row_xmax row_ymax
    if {$ymin < $row_ymax && $ymax > $row_ymin && $xmin < $row_xmax && $xmax > $row_xmin} {
      take $index $xmin $xmax
    }
    incr index
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set row_of [dict create]
set index 0
foreach row $rows {
  dict lappend row_of [lindex $row 1] $index
  incr index
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $row_of [$box yMin]]} {
    foreach index [dict get $row_of [$box yMin]] {
      lassign [lindex $rows $index] row_xmin row_ymin row_xmax
      if {[$box xMin] < $row_xmax && [$box xMax] > $row_xmin} {
        take $index [$box xMin] [$box xMax]
      }
    }
  }
}

# Find the free spot nearest a target for a cell of this width
# The cell's centre is brought as near the target as the free sites allow.
proc nearest_spot {width target_x target_y candidates} {
  global rows taken
  set best ""
  foreach index $candidates {
    lassign [lindex $rows $index] row_xmin row_ymin row_xmax row_ymax site
    set dy [expr {($row_ymin + $row_ymax) / 2 - $target_y}]
    if {$best ne "" && abs($dy) >= [lindex $best 0]} {
      break
    }
    set used [lsort -integer -index 0 [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]]
    set low $row_xmin
    foreach interval [concat $used [list [list $row_xmax $row_xmax]]] {
      lassign $interval used_low used_high
      set high [expr {min($used_low, $row_xmax)}]
      set first [expr {$row_xmin + (($low - $row_xmin + $site - 1) / $site) * $site}]
      set last [expr {$row_xmin + (($high - $width - $row_xmin) / $site) * $site}]
      if {$high - $width >= $row_xmin && $first <= $last} {
        set x [expr {$row_xmin + round(($target_x - $width / 2.0 - $row_xmin) / double($site)) * $site}]
        set x [expr {max($first, min($last, $x))}]
        set distance [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $index $x]
        }
      }
      set low [expr {max($low, $used_high)}]
      if {$low >= $row_xmax} {
        break
      }
    }
  }
  return $best
}

# Place and tie each cluster
# Every input goes to the cluster's tie cells, flops on the tie-low and gates
# on the tie-high, and every output stays open. The cells are fixed, and they
# and their tie nets are set dont_touch so that no repair sizes or buffers
# them. A change that later uses a spare must clear dont_touch on the cell
# and the tie net first, since odb refuses to connect or disconnect their
# pins.
set search [expr {round($spare_search * $dbu)}]
set cluster_index 0
set placed_by_region [dict create]
set cells_by_master [dict create]
set spare_area 0.0
foreach target $targets {
  lassign $target region target_x target_y
  set name spare_c$cluster_index
  set candidates {}
  set index 0
  foreach row $rows {
    set dy [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2 - $target_y)}]
    if {$dy <= $search} {
      lappend candidates [list $dy $index]
    }
    incr index
  }
  set candidates [lmap entry [lsort -integer -index 0 $candidates] {lindex $entry 1}]

  set members {}
  foreach entry $content {
    lassign $entry master function count
    for {set k 0} {$k < $count} {incr k} {
      set width [$master getWidth]
      set spot [nearest_spot $width $target_x $target_y $candidates]
      if {$spot eq "" || [lindex $spot 0] > $search} {
        error [format "spare_cells: no room for %s within %.1f um of (%.3f, %.3f) for %s" \
          [$master getName] $spare_search [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] $name]
      }
      lassign $spot distance index x
      lassign [lindex $rows $index] row_xmin row_ymin row_xmax row_ymax site orient
      take $index $x [expr {$x + $width}]
      set inst [odb::dbInst_create $block $master ${name}_${function}_$k]
      $inst setOrient $orient
      $inst setLocation $x $row_ymin
      $inst setPlacementStatus FIRM
      lappend members [list $inst $function $distance]
      dict incr cells_by_master [$master getName]
      set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }

  # Tie the inputs
  set tie_high [odb::dbNet_create $block ${name}_tie_high]
  set tie_low [odb::dbNet_create $block ${name}_tie_low]
  set farthest 0.0
  foreach member $members {
    lassign $member inst function distance
    set farthest [expr {max($farthest, $distance)}]
    set flop [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$function eq "tiehi" && [$iterm isOutputSignal]} {
        $iterm connect $tie_high
      } elseif {$function eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $tie_low
      } elseif {[$iterm getIoType] eq "INPUT"} {
        $iterm connect [expr {$flop ? $tie_low : $tie_high}]
      }
    }
    $inst setDoNotTouch 1
  }
  foreach net [list $tie_high $tie_low] {
    if {[llength [$net getITerms]] < 2} {
      error "spare_cells: tie net [$net getName] has no load"
    }
    $net setDoNotTouch 1
  }
  puts [format "spare_cells: %s %s at (%.2f, %.2f), cells within %.2f um" $name $region \
    [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] [expr {$farthest / $dbu}]]
  dict incr placed_by_region $region
  incr cluster_index
}
global_connect

# Report the spares
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
dict for {region count} $placed_by_region {
  puts "spare_cells: $count clusters in $region"
}
dict for {master_name count} $cells_by_master {
  puts "spare_cells: $count $master_name"
}
puts [format "spare_cells: %.1f um2 of spares, %.2f%% of %.1f um2 of standard cells" \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# Save
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
