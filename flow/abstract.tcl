# Block abstract

read_db $::env(FLOW_IN).odb

# Block every layer that the block uses
# The obstructions are fitted to the L outline and the pins afterwards.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)
puts "abstract: wrote $::env(FLOW_OUT)"
