# Global and detailed routing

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
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Route on the grid
# The layers keep the share of their tracks that the settings hold back for
# pin access and detailed routing. The router lists each gcell edge over that
# reduced capacity in the congestion report, and the run stops at the first
# such edge, though the tracks held back would still take the wires.
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
proc route_on_grid {report} {
  file delete $report
  if {[catch {global_route -verbose -congestion_report_file $report} message]} {
    write_db $::env(FLOW_GRT).odb
    error "route: global routing failed, see $report ($message)"
  }
  set edges 0
  if {[file exists $report]} {
    set handle [open $report]
    while {[gets $handle line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr edges
      }
    }
    close $handle
  }
  puts "route: $edges gcell edges over their capacity"
  if {$edges} {
    write_db $::env(FLOW_GRT).odb
    error "route: $edges gcell edges over their capacity after global routing, see $report"
  }
}
route_on_grid $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_corners 5_1_grt_before_repair

# Repair on the global routes, and route the changes
repair_design
guard_slvt_share
repair_timing -setup -setup_margin $setup_margin
# Hold repair can be held back from make's command line (ROUTE_HOLD_REPAIR=0)
# to try the ECO stage on real misses.
if {$::env(FLOW_ROUTE_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $hold_margin
} else {
  puts "route: hold repair held back"
}
detailed_placement
check_placement
route_on_grid $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_corners 5_1_grt
set summary [open $reports/5_1_grt_summary.txt a]
puts $summary "overflow_edges 0"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/5_1_grt_electrical.txt
write_db $::env(FLOW_GRT).odb
write_def $::env(FLOW_GRT).def

# Stop before detailed routing when timing is far off
foreach corner {slow fast} {
  set scene [scene_named $corner]
  set setup [in_ps [sta::worst_slack_scene $scene max]]
  set hold [in_ps [sta::worst_slack_scene $scene min]]
  if {$setup < $route_setup_floor || $hold < $route_hold_floor} {
    error "route: $corner corner at setup $setup ps and hold $hold ps after global routing;\
      detailed routing needs at least $route_setup_floor and $route_hold_floor ps"
  }
}

# Fill the rows with decaps before the wires go in
# Their M1 shapes would break spacing to wires that are already routed, so
# they are placed first and the router works around them. The one-site
# filler closes the gaps that no decap fits.
filler_placement -prefix DECAP_ $decap_cells
global_connect

# Route on the tracks
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
set summary [open $reports/5_route_drc.txt w]
puts $summary "router_violations $violations"
close $summary

# Save
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
