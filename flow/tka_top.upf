# tka power intent

# The block is one power domain on VDD and VSS, and the parent level must keep
# both on while the block is in use. Every port works at VDD, so the block has
# no isolation, no retention and no level shifters, and none is declared here.
upf_version 2.1
set_design_top tka_top

# Domain of the whole block
create_power_domain PD_TOP -include_scope

# Supply ports and nets, on the block's VDD and VSS pins
create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

# Primary supplies of the domain
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
