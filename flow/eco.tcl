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

# Write the layout unchanged when nothing needs mending
if {![llength $changes]} {
  detailed_route -check_only -output_drc $reports/5_eco_drc.rpt
  set violations [detailed_route_num_drvs]
  write_count $violations
  if {$violations} {
    error "eco: the routed layout has $violations router violations"
  }
  close [open $::env(FLOW_APPLIED) w]
  write_db $::env(FLOW_OUT).odb
  write_def $::env(FLOW_OUT).def
  puts "eco: nothing to mend, [file tail $::env(FLOW_IN)] written unchanged as [file tail $::env(FLOW_OUT)]"
  exit
}

# Refuse a change to the clock tree or an SRAM
# The plan leaves these out already, so a hit here means a fault in it.
proc guard_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    error "eco: a change would touch the clock net [$net getName]"
  }
}
proc guard_inst {inst} {
  if {[[$inst getMaster] isBlock]} {
    error "eco: a change would touch the SRAM [$inst getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      guard_net [$iterm getNet]
    }
  }
}

# Open an incremental global route
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Make the changes
# Hold buffers go in at the load pin, so a second one for the same pin stands
# between the first and the pin.
set touched [dict create]
set placed [dict create]
set applied [open $::env(FLOW_APPLIED) w]
foreach change $changes {
  lassign $change kind target cell
  switch $kind {
    hold {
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
      puts $applied "$kind\t$target\t[$inst getName]\t[$new_net getName]"
    }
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
      dict set placed $target $inst
      puts $applied "$kind\t$target\t$target\t$output"
    }
    drive {
      set net [$block findNet $target]
      if {$net eq "NULL"} {
        error "eco: no net $target"
      }
      guard_net $net
      dict set touched $target $net
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets $target] \
        -buffer_name eco_drive -net_name eco_drive_net]
      set inst [$block findInst [get_full_name $buffer]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set new_net [$iterm getNet]
        }
      }
      dict set touched [$new_net getName] $new_net
      dict set placed [$inst getName] $inst
      puts $applied "$kind\t$target\t[$inst getName]\t[$new_net getName]"
    }
    default {
      error "eco: unknown change $kind"
    }
  }
}
close $applied
puts "eco: [llength $changes] changes on [dict size $placed] cells and [dict size $touched] nets"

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
