# Layout settings of the deep key-buffer derivative

# Read over flow/settings.tcl. The power grid, rows, clock tree, repair,
# routing and fill settings stay; the outline, macros and pin spans are the
# level's own.

# Outline
# The L keeps the specification's shape and 46% starting utilization. The
# width is frozen where the level's first full synthesis put it (6,926.2 um2
# of cells and 7,692.7 um2 of macros on an L core of 31,725.6 um2).
set die_width 280.26

# Key buffers
# The fakeram7_256x256 macros are 84 um tall, more than the bottom leg under
# the notch or the upper arm of the left leg holds, so both stand on the
# bottom edge of the left part. Their pin edges face each other across the
# channel that the score array takes, with the R pins below them. The band
# on their left keeps the APB registers next to their pins.
set keybuf_master fakeram7_256x256
set macro_plan keybuf_left
set keybuf_left_band 10.8
set keybuf_bottom_band 4.32
set keybuf_channel 21.6

# Candidate banks
# Under the notch, pin edges facing the merge engine at the inside corner.
set bank_corner_gap 5.4

# Representative-index buffers
# On the bottom edge right of the key buffers, above the AR pins.
set rib_left_share 0.42

# Pins
# R under the key buffers and AR beside the representative-index buffers.
# Query pins come in above the key buffers, toward the score array.
set pin_span_r {0.04 0.36}
set pin_span_ar {0.40 0.62}
set pin_span_query {0.60 0.98}
set pin_span_control {0.54 0.58}
set pin_span_apb {0.12 0.52}
set pin_span_scan {0.02 0.10}
