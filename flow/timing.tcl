# Timing of a routed layout

source flow/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
read_db $::env(FLOW_IN).odb
source flow/require_liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set stage $::env(FLOW_STAGE)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Read the extracted wires at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}

# Report slack, clocks and limits
report_corners $stage
report_port_registers $stage
report_sram_clocks $stage
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/${stage}_electrical.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/${stage}_hold.txt

# Report leakage at the slow corner
# Leakage needs no activity, so the flow's own timing gives it. The SRAMs'
# figure comes from their typical-only view and is an estimate.
report_power -corner slow -digits 6 > $reports/${stage}_power_slow.txt
set power [open $reports/${stage}_power_slow.txt]
set leakage {}
foreach line [split [read $power] \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
    dict set leakage $group $watts
  }
}
close $power
if {[dict size $leakage] != 5} {
  error "$stage: leakage groups missing from $reports/${stage}_power_slow.txt"
}
set cells [expr {[dict get $leakage Total] - [dict get $leakage Macro]}]
set summary [open $reports/${stage}_summary.txt a]
foreach {name watts} [list slow_leakage_mw [dict get $leakage Total] slow_leakage_cells_mw $cells \
    slow_leakage_macros_mw [dict get $leakage Macro]] {
  set line [format "%s %.3f" $name [expr {$watts * 1e3}]]
  puts "$stage: $line"
  puts $summary $line
}
close $summary

# Add the stage's own check counts to its summary
if {[info exists ::env(FLOW_CHECKS)]} {
  set checks [open $::env(FLOW_CHECKS)]
  set summary [open $reports/${stage}_summary.txt a]
  puts -nonewline $summary [read $checks]
  close $summary
  close $checks
}
