# Timing views of one corner

set corner $::env(FLOW_CORNER)
set top $::env(FLOW_TOP)
set spef $::env(FLOW_OUT)/${top}_${corner}.spef
set model $::env(FLOW_OUT)/${top}_${corner}.lib

# Read this corner's views only
# With both corners loaded the fast model takes the slow clock-to-output.
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb

# Hand off the extraction of the final layout
# It is the one that sign-off makes, and it serves both corners.
file copy -force $::env(FLOW_SPEF_IN) $spef
puts "handoff: $corner parasitics in $spef"

# Time the block with its tree
# The loads are set before the parasitics are read, since a later load is
# timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $spef
foreach path {max min} {
  puts [format "handoff: %s worst %s slack %.1f ps" $corner $path [expr {[sta::worst_slack_cmd $path] * 1e12}]]
}
report_clock_latency -digits 1
report_checks -path_delay min -digits 1

# Write the block as one cell
write_timing_model -library_name ${top}_${corner} -cell_name $top $model
puts "handoff: $corner timing model in $model"
