# Layout settings of the low-power layout's 1.2 GHz speed grade

# Read after flow/settings.tcl and deep_buffer/settings.tcl, whose outline,
# pins, power grid and spare cells stay.

# Routing
# Detailed routing starts only within 5% of the 833 ps period.
set route_setup_floor -42
