# Layout settings of the 1.2 GHz speed grade

# Read over flow/settings.tcl, whose outline, pins and power grid stay.

# Routing
# Detailed routing starts only within 5% of the 833 ps period.
set route_setup_floor -42
# M2 holds back 0.3 of its tracks rather than 0.4. The gcell in the halo
# beside the lower corner of the left key buffer's pin edge, where that
# buffer's lowest pins meet the hold buffers below them, came out one M2 track
# over with 0.4, and with 0.35 once hold repair had placed its buffers.
set route_layer_adjustments {M2 0.3 M3 0.15 M4 0.1 M5 0.1 M6 0 M7 0.1}

# Key buffer corners
# The bypass multiplexers gather under the lower corner of the left key
# buffer's pin edge, between its read data and the R registers below it, and
# the read data turning down past that corner came out one M3 track over. The
# corner keeps the hold band's density 4.32 um below the macro's halo.
set pin_corner_depth 4.32
set pin_corner_roles {keybuf}

# Notch edge
# A wire from res_data[29]'s pin ran on M4 one track above it to 43 nm short
# of the notch edge, which sign-off's flush obstruction of the notch counts as
# a spacing fault. The strip beside the edge is obstructed between the pins.
set notch_edge_guard 1
