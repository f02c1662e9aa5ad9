# Hand-off constraints read as the parent level reads them

set sdc $::env(CHECK_SDC)
set label $::env(CHECK_LABEL)
set tolerance 1.0

# Write this mode and corner's row of the table, where one is asked for
proc write_row {cells} {
  global label
  if {[info exists ::env(CHECK_ROW)]} {
    set handle [open $::env(CHECK_ROW) w]
    puts $handle "| $label | [join $cells { | }] |"
    close $handle
  }
}

# Hold a hand-off file to plain SDC
# Braced names are set aside first, since a pin name may hold $ or brackets.
if {[info exists ::env(CHECK_AGAINST)]} {
  set plain {
    set_units create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
    set_clock_transition set_propagated_clock set_clock_gating_check set_case_analysis set_logic_zero
    set_logic_one set_logic_dc set_driving_cell set_drive set_input_transition set_load set_fanout_load
    set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    set_sense set_clock_sense set_ideal_network set_max_time_borrow set_min_pulse_width set_data_check
    set_operating_conditions set_wire_load_model set_resistance group_path
  }
  set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks}
  set handle [open $sdc]
  set lines [split [read $handle] \n]
  close $handle
  set command ""
  set number 0
  foreach line $lines {
    incr number
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
      continue
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set bare [regsub -all {\{[^{}]*\}} $command ""]
    set foreign [lindex [regexp -inline {^\s*(\S+)} $bare] 1]
    if {$foreign in $plain} {
      set foreign {}
    }
    foreach {match word} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
      if {$word ni $queries} {
        lappend foreign $word
      }
    }
    if {[llength $foreign] || [string first "\$" $bare] >= 0} {
      puts "check_handoff_sdc: FAIL $label, line $number of $sdc is not plain SDC: [string trim $command]"
      write_row {- - - - - - "FAIL, not plain SDC"}
      exit 1
    }
    set command ""
  }
}

# Read the hand-off netlist with this corner's Liberty and parasitics
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# Read the constraints and keep all that the timer says about them
# The project's own files count their port budgets from the built tree.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {uplevel #0 [list source $sdc]} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} {
  puts "check_handoff_sdc: FAIL $label, $sdc did not load: $message"
  write_row {- - - - - - "FAIL, did not load"}
  exit 1
}

# Fail on any warning, such as a name that matches nothing
set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $said]
foreach warning $warnings {
  puts "check_handoff_sdc: $label $warning"
}
if {[llength $warnings]} {
  puts "check_handoff_sdc: FAIL $label, $sdc gave [llength $warnings] warnings"
  write_row [list - - - - - - "FAIL, [llength $warnings] warnings"]
  exit 1
}

# Read the parasitics again, since the loads came after them
read_spef $::env(CHECK_SPEF)

# Worst slack, and the slack at each port and at each end of a path, in ps
proc in_ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}
set figures [dict create setup [in_ps [sta::worst_slack_cmd max]] hold [in_ps [sta::worst_slack_cmd min]] pins {}]
foreach pin [concat [get_ports *] [sta::endpoints]] {
  dict set figures pins [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
set handle [open $::env(CHECK_FIGURES) w]
puts $handle $figures
close $handle
puts "check_handoff_sdc: $label $sdc setup [dict get $figures setup] ps, hold [dict get $figures hold] ps,\
  [dict size [dict get $figures pins]] ports and ends"
if {![info exists ::env(CHECK_AGAINST)]} {
  exit 0
}

# Compare with the project's own constraints in the same setting
set handle [open $::env(CHECK_AGAINST)]
set project [read $handle]
close $handle
set problems {}
foreach check {setup hold} {
  if {abs([dict get $figures $check] - [dict get $project $check]) > $tolerance} {
    lappend problems "worst $check [dict get $figures $check] ps against [dict get $project $check] ps"
  }
}
foreach name [dict keys [dict get $figures pins]] {
  if {![dict exists $project pins $name]} {
    lappend problems "$name is an end here only"
  }
}
set largest 0.0
set largest_pin "-"
dict for {name slacks} [dict get $project pins] {
  if {![dict exists $figures pins $name]} {
    lappend problems "$name is no end here"
    continue
  }
  foreach check {setup hold} expected $slacks found [dict get $figures pins $name] {
    if {$expected eq "INF" || $found eq "INF"} {
      if {$expected ne $found} {
        lappend problems "$name $check slack $found against $expected"
      }
      continue
    }
    set gap [expr {abs($found - $expected)}]
    if {$gap > $largest} {
      set largest $gap
      set largest_pin "$name $check"
    }
    if {$gap > $tolerance} {
      lappend problems [format "%s %s slack %.3f ps against %.3f ps" $name $check $found $expected]
    }
  }
}

# Report the row and the first differences
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
write_row [list [dict get $project setup] [dict get $figures setup] [dict get $project hold] [dict get $figures hold] \
  [dict size [dict get $project pins]] [format "%.3f (%s)" $largest $largest_pin] $verdict]
foreach problem [lrange $problems 0 19] {
  puts "check_handoff_sdc: $label $problem"
}
puts "check_handoff_sdc: $verdict $label, [llength $problems] figures apart by more than $tolerance ps"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
