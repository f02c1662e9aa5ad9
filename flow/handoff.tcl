# Timing model of one mode and corner

set view $::env(FLOW_VIEW)
set top $::env(FLOW_TOP)
set model $::env(FLOW_OUT)

# Read this corner's views only
# With several corners loaded the fast model takes the slow clock-to-output.
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb
source flow/require_liberty.tcl

# Time the block with its tree on the final extraction
# The loads are set before the parasitics are read, since a later load is
# timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_SPEF)
foreach path {max min} {
  puts [format "handoff: %s worst %s slack %.1f ps" $view $path [expr {[sta::worst_slack_cmd $path] * 1e12}]]
}
report_clock_latency -digits 1
report_checks -path_delay min -digits 1

# Write the block as one cell
write_timing_model -library_name ${top}_${view} -cell_name $top $model
puts "handoff: $view timing model in $model"
