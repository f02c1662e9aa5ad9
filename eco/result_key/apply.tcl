# Result score change on the routed layout

source flow/settings.tcl
source eco/result_key/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Find objects by the netlist's names
# Names from synthesis keep their brackets escaped in the database.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
proc find_inst {name} {
  global block
  foreach candidate [list [escaped $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "result_key: no cell $name"
}
proc find_net {name} {
  global block
  foreach candidate [list [escaped $name] $name] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "result_key: no net $name"
}

# Read the edit list
set edits {}
set handle [open $::env(FLOW_EDITS)]
while {[gets $handle line] >= 0} {
  if {$line ne ""} {
    lappend edits [split $line \t]
  }
}
close $handle

# Open an incremental global route
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Make the nets and cells, then the connections, then remove what drives nothing
set touched [dict create]
set added {}
set counts [dict create net 0 cell 0 connect 0 remove 0]
foreach edit $edits {
  set kind [lindex $edit 0]
  dict incr counts $kind
  switch $kind {
    net {
      set name [lindex $edit 1]
      if {[$block findNet [escaped $name]] ne "NULL" || [$block findNet $name] ne "NULL"} {
        error "result_key: net $name exists already"
      }
      set net [odb::dbNet_create $block [escaped $name]]
      dict set touched [$net getName] 1
    }
    cell {
      lassign $edit kind name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "result_key: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master [escaped $name]]
      if {$inst eq "NULL"} {
        error "result_key: cell $name exists already"
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    connect {
      lassign $edit kind name pin net_name
      set inst [find_inst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "result_key: no pin $pin on $name"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      set net [find_net $net_name]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    remove {
      set inst [find_inst [lindex $edit 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
    }
    default {
      error "result_key: unknown edit $kind"
    }
  }
}
puts "result_key: [dict get $counts net] nets and [dict get $counts cell] cells made,\
  [dict get $counts connect] pins connected, [dict get $counts remove] cells removed"

# Drop nets left with nothing on them
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
puts "result_key: $dropped empty nets dropped"

# Clear decaps and fill where the new cells go
# Each new cell starts on the cell it extends or amid its pins, and the
# legalizer takes it to the nearest free sites.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [expr {round($result_key_clear_x * $micron)}]
set reach_y [expr {$result_key_clear_rows * $row_height}]
set cleared 0
foreach inst $added {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $reach_x}]
  set right [expr {[$box xMax] + $reach_x}]
  set bottom [expr {[$box yMin] - $reach_y}]
  set top [expr {[$box yMax] + $reach_y}]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isFiller]} {
      continue
    }
    set found [$other getBBox]
    if {[$found xMax] > $left && [$found xMin] < $right && [$found yMax] > $bottom && [$found yMin] < $top} {
      odb::dbInst_destroy $other
      incr cleared
    }
  }
}
puts "result_key: $cleared decaps and fillers taken out"

# Place the new cells with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set before [dict create]
foreach inst $added {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
set worst 0
foreach inst $added {
  lassign [dict get $before [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set worst [expr {max($worst, abs($x1 - $x0) + abs($y1 - $y0))}]
}
puts [format "result_key: %d new cells placed, largest move from the start point %.2f um" \
  [llength $added] [expr {double($worst) / $micron}]]

# Fill the gaps with decaps again before the wires go in
filler_placement -prefix DECAP_RESULT_KEY_ $decap_cells
global_connect

# Route the touched nets again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "result_key: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/1_edit_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "result_key: $violations violations after detailed routing"
if {$violations} {
  error "result_key: $violations router violations after the change, see $reports/1_edit_drc.rpt"
}
check_placement

# Save
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
