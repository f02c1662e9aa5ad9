# Extraction of a routed layout

# Read the views and the layout
# Any Liberty of the kit serves, since it only sets the units.
read_liberty [lindex $::env(FLOW_LIBS) 0]
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Set the via resistances and the rules' first corner
# The platform's RC script writes the cut resistances into the technology,
# which the extraction takes them from.
source $::env(FLOW_RC)
define_process_corner -ext_model_index 0 X

# Extract and write
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $::env(FLOW_SPEF)
puts "extract: wrote $::env(FLOW_SPEF)"
