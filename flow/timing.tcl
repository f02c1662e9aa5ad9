# Timing of a routed layout

source flow/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
read_db $::env(FLOW_IN).odb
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

# Add the stage's own check counts to its summary
if {[info exists ::env(FLOW_CHECKS)]} {
  set checks [open $::env(FLOW_CHECKS)]
  set summary [open $reports/${stage}_summary.txt a]
  puts -nonewline $summary [read $checks]
  close $summary
  close $checks
}
