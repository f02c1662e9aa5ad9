# Layout settings of the deep key-buffer derivative

# Read over flow/settings.tcl. The power grid, rows, clock tree, repair,
# routing and fill settings stay; the outline, macros, pin spans and spare
# cells are the level's own, and the ECO stage keeps the spares as well.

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

# Spare cells
# A cluster holds half of the flops and gates that a metal-only change of
# revision 1.2 needs in one place, so every row point must have two clusters
# within reach. Each line {x0 y0 x1 y1 n} spreads n clusters evenly from its
# first point to its last, in um, and each cell goes on the free site nearest
# its cluster's point.
set spare_cells 1
set spare_cluster {SDFHx1_ASAP7_75t_L 4 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 INVx1_ASAP7_75t_L 2 AO21x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 OA22x2_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1}
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_reach 40
set spare_flops_needed 8
set spare_gates_needed 24
set spare_search 10
set spare_regions {interior edges macros apb_band}
set spare_interior {{25.75 114 156.25 114 7} {164 10 164 80 3} {192 14 276 14 4}}
set spare_edges {{4 114 4 114 1} {178 114 178 114 1} {30 3 84 3 2} {275 70 275 70 1}}
set spare_macros {{56.48 10 56.48 88 4} {105 10 105 70 3} {131.86 25 131.86 75 2} {182.63 60 182.63 60 1} {200.98 60 200.98 60 1} {220.15 60 220.15 60 1} {239.32 60 239.32 60 1} {262 45 262 45 1}}
set spare_apb_band {{5.94 14 5.94 94 5}}

# ECO after routing
# The spare cells keep their master, place and connections too.
set eco_keep_cells {scan_lockup_* u_main_reset.stage* u_regs.u_apb_reset.stage* u_regs.u_sync_*.stage* spare_*}
