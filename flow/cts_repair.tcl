# Timing repair after the clock tree

source flow/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
file mkdir $::env(FLOW_REPORTS)
estimate_parasitics -placement
report_corners 4_cts_before_repair

# Repair setup, then hold
repair_design
guard_slvt_share
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_corners 4_cts
report_port_registers 4_cts
report_sram_clocks 4_cts
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# Save
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
