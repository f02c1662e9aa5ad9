# ECO on the routed layout

source flow/settings.tcl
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
set micron [$block getDbUnitsPerMicron]

# Read the change list
set changes {}
set handle [open $::env(FLOW_CHANGES)]
while {[gets $handle line] >= 0} {
  if {$line ne ""} {
    lappend changes [split $line \t]
  }
}
close $handle

proc write_count {violations} {
  global reports
  set summary [open $reports/5_eco_drc.txt w]
  puts $summary "router_violations $violations"
  close $summary
}

# Write the layout unchanged
proc write_unchanged {reason} {
  global reports
  detailed_route -check_only -output_drc $reports/5_eco_drc.rpt
  set violations [detailed_route_num_drvs]
  write_count $violations
  if {$violations} {
    error "eco: the routed layout has $violations router violations"
  }
  write_db $::env(FLOW_OUT).odb
  write_def $::env(FLOW_OUT).def
  puts "eco: $reason, [file tail $::env(FLOW_IN)] written unchanged as [file tail $::env(FLOW_OUT)]"
  exit
}

if {![llength $changes]} {
  close [open $::env(FLOW_APPLIED) w]
  write_unchanged "nothing to mend"
}

# Refuse a change to the clock tree, an SRAM or a kept cell
# The plan leaves these out already, so a hit here means a fault in it.
proc guard_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    error "eco: a change would touch the clock net [$net getName]"
  }
}
proc guard_inst {inst} {
  global eco_keep_cells
  if {[[$inst getMaster] isBlock]} {
    error "eco: a change would touch the SRAM [$inst getName]"
  }
  foreach pattern $eco_keep_cells {
    if {[string match $pattern [$inst getName]]} {
      error "eco: a change would touch the kept cell [$inst getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      guard_net [$iterm getNet]
    }
  }
}

# Time the extracted wires at both corners
# A new master keeps its nets' parasitics, which is close enough to judge a
# change by. A drive buffer's new net has none until the layout is extracted
# again after the stage.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_IN).spef
}
set scenes [list [scene_named slow] [scene_named fast]]
lassign [slvt_share] cells slvt_pct
set slvt_cells [expr {round($slvt_pct * $cells / 100.0)}]
set slvt_ceiling [expr {($slvt_limit_pct - $slvt_guard_pct) * $cells / 100.0}]

proc worst_slacks {} {
  global scenes
  set values {}
  foreach scene $scenes {
    foreach side {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    }
  }
  return $values
}

proc end_slack {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  set found [find_timing_paths -to $pin -path_delay max -scenes slow]
  if {![llength $found]} {
    return 1e6
  }
  get_property [lindex $found 0] slack
}

# Worst slew or load slack on the net at a pin and on the net named
proc limit_slack {check name net_name} {
  global block
  set nets {}
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend nets [[$iterm getNet] getName]
  }
  if {[$block findNet $net_name] ne "NULL"} {
    lappend nets $net_name
  }
  set option [expr {$check eq "slew" ? "-max_slew" : "-max_capacitance"}]
  set worst 1e6
  foreach net [lsort -unique $nets] {
    foreach corner {slow fast} {
      with_output_to_variable text {
        report_check_types $option -net [get_nets $net] -scenes $corner -max_count 1000 -digits 3 -no_line_splits
      }
      foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit value slack]} {
          set worst [expr {min($worst, $slack)}]
        }
      }
    }
  }
  return $worst
}

proc limit_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Find a net by its driver, whose net may be renamed when a buffer goes
set drivers [dict create]
proc drive_net {target} {
  global block drivers
  if {![dict exists $drivers $target]} {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      error "eco: no net $target"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers $target $iterm
      }
    }
    if {![dict exists $drivers $target]} {
      error "eco: the net $target has no driving cell"
    }
  }
  [dict get $drivers $target] getNet
}

# Make and undo one change
# A change returns what undoes it: the old master, or the new buffer.
proc make_change {kind target cell} {
  global block
  switch $kind {
    size {
      set inst [$block findInst $target]
      if {$inst eq "NULL"} {
        error "eco: no cell $target"
      }
      guard_inst $inst
      set from [[$inst getMaster] getName]
      if {![replace_cell $target $cell]} {
        error "eco: $target could not be changed from $from to $cell"
      }
      return $from
    }
    drive {
      set net [drive_net $target]
      guard_net $net
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -buffer_name eco_drive -net_name eco_drive_net]
      return [get_full_name $buffer]
    }
  }
}
proc undo_change {kind target undo} {
  global touched
  switch $kind {
    size {
      replace_cell $target $undo
    }
    drive {
      remove_buffers [get_cells $undo]
      set net [drive_net $target]
      dict set touched [$net getName] $net
    }
  }
}

# Group the changes
# Rows of a group are choices for one driver or one net; the choice that
# helps most is kept. Hold rows are made as planned.
set groups [dict create]
set order {}
foreach change $changes {
  set group [lindex $change 8]
  if {![dict exists $groups $group]} {
    lappend order $group
  }
  dict lappend groups $group $change
}

# Open an incremental global route
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Make the changes
# Hold buffers go in at the load pin, so a second one for the same pin stands
# between the first and the pin. Every other change is timed at once and
# undone unless its end improves and no worst slack at either corner, setup
# or hold, gets worse.
set touched [dict create]
set placed [dict create]
set kept 0
set applied [open $::env(FLOW_APPLIED) w]
proc record {verdict change instance net before after} {
  global applied
  lassign $change kind target cell
  puts $applied [join [list $kind $target $cell $verdict $instance $net $before $after] \t]
  puts "eco: $verdict $kind $target $cell ($before to $after)"
}

proc mark_cell {inst} {
  global touched placed
  set output -
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
      if {[$iterm isOutputSignal]} {
        set output [$net getName]
      }
    }
  }
  dict set placed [$inst getName] $inst
  return $output
}

foreach group $order {
  set rows [dict get $groups $group]
  lassign [lindex $rows 0] kind target cell check mode corner endpoint

  if {$kind eq "hold"} {
    foreach change $rows {
      lassign $change kind target cell
      set iterm [$block findITerm $target]
      if {$iterm eq "NULL"} {
        error "eco: no pin $target"
      }
      guard_inst [$iterm getInst]
      set net [$iterm getNet]
      guard_net $net
      dict set touched [$net getName] $net
      lassign [$iterm getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $target] \
        -buffer_name eco_hold -net_name eco_hold_net \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]]
      set inst [$block findInst [get_full_name $buffer]]
      set new_net [$iterm getNet]
      dict set touched [$new_net getName] $new_net
      dict set placed [$inst getName] $inst
      record applied $change [$inst getName] [$new_net getName] - -
      incr kept
    }
    continue
  }

  # Judge each choice against the slack before the group
  if {$check eq "setup"} {
    set before [end_slack $endpoint]
  } else {
    set before [limit_slack $check $endpoint $target]
  }
  set worst [worst_slacks]
  set count [limit_count]
  if {$check eq "setup" && $before >= $eco_setup_margin} {
    foreach change $rows {
      record met $change - - [format %.2f $before] -
    }
    continue
  }
  set best ""
  set best_after $before
  set results {}
  foreach change $rows {
    lassign $change kind target cell
    set slvt [expr {[string match *_SL $cell] && $kind eq "size"
                    && ![string match *_SL [[[$block findInst $target] getMaster] getName]]}]
    if {$slvt && $slvt_cells + 1 > $slvt_ceiling} {
      lappend results [list $change slvt -]
      continue
    }
    set undo [make_change $kind $target $cell]
    if {$check eq "setup"} {
      set after [end_slack $endpoint]
    } else {
      set after [limit_slack $check $endpoint $target]
    }
    set fine [expr {$after > $before + 0.01 && [limit_count] <= $count}]
    foreach old $worst new [worst_slacks] {
      if {$new < $old - 0.01} {
        set fine 0
      }
    }
    lappend results [list $change [expr {$fine ? "better" : "worse"}] [format %.2f $after]]
    if {$fine && $after > $best_after} {
      set best $change
      set best_after $after
    }
    undo_change $kind $target $undo
  }

  # Keep the best choice and record every choice in the order planned
  if {$best ne ""} {
    lassign $best kind target cell
    set undo [make_change $kind $target $cell]
    if {$kind eq "size"} {
      set inst [$block findInst $target]
      set output [mark_cell $inst]
      if {[string match *_SL $cell] && ![string match *_SL $undo]} {
        incr slvt_cells
      }
      set kept_instance $target
    } else {
      set net [drive_net $target]
      dict set touched [$net getName] $net
      set output [mark_cell [$block findInst $undo]]
      set kept_instance $undo
    }
    incr kept
  }
  foreach result $results {
    lassign $result change verdict after
    if {$change eq $best} {
      record kept $best $kept_instance $output [format %.2f $before] [format %.2f $best_after]
    } else {
      record [expr {$verdict eq "slvt" ? "refused_slvt" : "refused"}] $change - - [format %.2f $before] $after
    }
  }
}
close $applied
puts [format "eco: %d of %d changes kept on %d cells and %d nets, worst slack now %s ps (setup and hold, slow and fast)" \
  $kept [llength $changes] [dict size $placed] [dict size $touched] [lmap value [worst_slacks] {format %.1f $value}]]
if {!$kept} {
  write_unchanged "no change helped"
}

# Clear decaps and fill around the new and resized cells
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clear_x [expr {round($eco_clear_x * $micron)}]
set clear_y [expr {round($eco_clear_y * $micron)}]
set cleared 0
dict for {name inst} $placed {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $clear_x}]
  set right [expr {[$box xMax] + $clear_x}]
  set bottom [expr {[$box yMin] - $clear_y}]
  set top [expr {[$box yMax] + $clear_y}]
  dict for {row fillers} $rows {
    if {$row >= $top || $row + $row_height <= $bottom} {
      continue
    }
    set kept {}
    foreach filler $fillers {
      set other [$filler getBBox]
      if {[$other xMax] > $left && [$other xMin] < $right && [$other yMax] > $bottom && [$other yMin] < $top} {
        odb::dbInst_destroy $filler
        incr cleared
      } else {
        lappend kept $filler
      }
    }
    dict set rows $row $kept
  }
}
puts "eco: $cleared decaps and fillers taken out"

# Place the new and resized cells with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Fill the gaps with decaps again before the wires go in
filler_placement -prefix DECAP_ECO_ $decap_cells
global_connect

# Route the touched nets again
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
write_count $violations
puts "eco: $violations violations after detailed routing"
if {$violations} {
  error "eco: $violations router violations after the ECO, see $reports/5_eco_drc.rpt"
}
check_placement

# Save
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
