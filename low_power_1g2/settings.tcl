# Layout settings of the low-power layout's 1.2 GHz speed grade

# Read after flow/settings.tcl and deep_buffer/settings.tcl, whose outline,
# pins, power grid and spare cells stay.

# Routing
# Detailed routing starts only within 5% of the 833 ps period.
set route_setup_floor -42

# ECO after routing
# Sign-off read the AXI input paths 7 to 8 ps worse than the flow's timer on
# the same extraction, because it takes the mean clock arrival's reference
# register across three corners and the flow across two, so the stage mends
# setup to 15 ps rather than 5.
set eco_setup_margin 15
