# Global placement

source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(FLOW_IN).odb
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Spread the cells for timing and routes
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Save
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
