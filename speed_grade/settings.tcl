# Layout settings of the 1.2 GHz speed grade

# Read over flow/settings.tcl, whose outline, pins and power grid stay.

# Routing
# Detailed routing starts only within 5% of the 833 ps period.
set route_setup_floor -42
# M2 holds back 0.35 of its tracks rather than 0.4. The gcell beside the
# lower corner of the left key buffer's pin edge came out one M2 track over
# with 0.4, where that buffer's lowest pins meet the hold buffers below them.
set route_layer_adjustments {M2 0.35 M3 0.15 M4 0.1 M5 0.1 M6 0 M7 0.1}
