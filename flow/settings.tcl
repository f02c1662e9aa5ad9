# Layout settings

# Threads
# Placement repeats exactly only at a fixed thread count.
set thread_count 6

# Outline
# The die is die_width by die_width / 2 with the top-right notch cut away.
# The width is frozen at RTL freeze, where the netlist gave it for the
# utilization below. The floorplan step still prints the width that the
# netlist alone would give, so that a drift in cell area shows.
set die_width 243.54
set utilization_pct 46.0
set notch_width_share 0.35
set notch_height_share 0.45
set core_margin 1.62
set site_name asap7sc7p5t

# Macro keep-outs
# Rows are cut this far from every macro edge.
set macro_halo_x 2.16
set macro_halo_y 1.08
# Row areas thinner than this beside a macro are dropped.
set row_min_height 2.16

# Hold buffer bands
# Each macro input needs about five buffers for its 50 ps hold, placed along
# the pin edge. The band is kept at a low cell density until clock tree
# synthesis, so that the buffers find room next to the pins.
set hold_buffers_per_input 5
set hold_buffer_area 0.0729
set hold_band_fill 0.5
set hold_band_density 5

# Pin-edge corners
# Below the lower end of the pin edge of each macro whose role is listed, a
# region this deep keeps the hold band's density, so that the wires from the
# lowest pins can turn under the macro. A depth of 0 leaves the rows open.
set pin_corner_depth 0
set pin_corner_roles {}

# Key buffers
# Both stand in the bottom leg under the notch, pin edges facing the inside
# corner, with the score array in the channel between them and left of them.
set keybuf_channel 17.28

# Candidate banks
# Four banks in the upper arm of the left leg, pin edges facing the merge
# engine, which takes the band along the notch edge.
set bank_channel 10.8
set merge_band 21.6

# Representative-index buffers
# In the bottom leg left of the sorter, above the AR pins.
set rib_left_share 0.14
set rib_channel 10.8
set rib_bottom_band 10.8

# Pins
# Each group is spread over its own share of the edge (start and end as
# shares of the edge, measured from the bottom or from the left).
set pin_layer_side M4
set pin_layer_bottom M5
set pin_depth 0.084
set pin_span_ar {0.04 0.36}
set pin_span_r {0.42 0.98}
set pin_span_query {0.42 0.98}
set pin_span_control {0.36 0.40}
set pin_span_apb {0.10 0.34}
set pin_span_scan {0.02 0.08}
set pin_span_result {0.06 0.94}

# Notch keep-out
# On the side pin layer the notch is obstructed from this far right of its
# vertical edge. M4 keeps 0.072 um from metal wider than 0.025 um, which the
# obstruction is, so the result pins end clear of it and no wire fits
# between the edge and it.
set notch_clearance 0.072
# With the guard on, that strip is obstructed too, except for
# notch_clearance above and below each result pin.
set notch_edge_guard 0

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Power grid
# Rails on M1 and M2 follow the rows. M5 crosses the macros' M4 supply pins,
# M6 ties the M5 straps together and M7 carries the block's supply pins.
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.7
set m7_m6_cut_pitch {0.08 0.08}

# Supply feed points
# The parent's M8 straps are expected at this pitch across the M7 straps.
# Sign-off feeds each net at every crossing of the two.
set feed_pitch_y 21.6

# Placement
set place_density 0.60
set place_seed 1

# Scan
set scan_chain_count 8
set lockup_cell DLLx1_ASAP7_75t_L

# Spare cells
# A level that needs them turns them on and gives their grid.
set spare_cells 0

# Clock tree
# Clock wires are estimated on M5, which carries the tree's long runs. The
# tree and its root are built of LVT buffers. Skew and slew are in ps. The
# slew aim at the slow corner is the specification's 60 ps limit on clock
# pins, which holds at the typical corner, so it leaves a margin there.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set sram_clock_pin clk
set sram_clock_buffer BUFx12_ASAP7_75t_L

# Timing repair
# Setup and hold are repaired at both corners after the tree, with these
# margins in ps. Repairs stop picking SLVT cells once their share of the
# cells comes within the guard of the limit.
set setup_margin 10
set hold_margin 10
set slvt_limit_pct 25
set slvt_guard_pct 2

# Routing
# M2 gives up the most of its tracks, since it reaches the cells' M1 pins.
# The horizontal M4 and M6 carry twice the demand of the vertical layers in
# the global routes and keep almost all of theirs. M6 keeps all, because the
# wires that leave the key buffers' pin edge overfill it by one track with
# any share held back. M3 holds back only 0.15, because at 0.2 the gcell
# beside the lower corner of the left key buffer's pin edge, where its lowest
# pins sit, comes out one track over.
set route_layer_adjustments {M2 0.4 M3 0.15 M4 0.1 M5 0.1 M6 0 M7 0.1}
set route_iterations 64
# Detailed routing starts only above these slacks, in ps, at both corners.
set route_setup_floor -50
set route_hold_floor -20

# ECO after routing
# The stage mends the routed layout to these slacks in ps, timed on the
# sign-off extraction in both modes. Setup is mended at the slow corner and
# hold at both. The flow's timer read the sign-off SPEF within 1 to 5 ps of
# the sign-off command's own setup at the slow corner, so 5 ps of setup covers
# that. Hold inside the block reads 4 to 6 ps worse in the parent's flat
# timing than in the block's own, so the block keeps 6 ps.
set eco_setup_margin 5
set eco_hold_margin 6
# Hold is mended by LVT buffers at the failing load pin. A BUFx2 there took
# 9 to 15 ps at the fast corner and 16 to 29 ps at the slow one on the routed
# layout of ecbb3ad with the sign-off SPEF, so buffers are counted by the least
# delay and charged to setup at the most.
set eco_hold_cell BUFx2_ASAP7_75t_L
set eco_hold_cell_delay_fast 9
set eco_hold_cell_delay_slow 29
set eco_hold_cells_per_pin 4
# Setup is mended by sizing the slowest drivers of each failing path. Each
# driver is offered its next larger sizes and the SLVT twins of those, and
# the router keeps the choice that its timer finds best. A choice is undone
# unless the end's slack rises and no worst slack, setup or hold, at either
# corner falls. SLVT twins are offered only while the share allows.
set eco_setup_drivers_per_path 4
set eco_sizes_per_driver 3
# Slew and load limits are mended the same way by sizing the net's driver,
# or by a buffer behind it.
set eco_drive_buffer BUFx8_ASAP7_75t_L
# Sizing picks only cells that match these and are not barred.
set eco_size_cells {*_ASAP7_75t_L *_ASAP7_75t_SL}
# Besides the clock tree and the SRAMs, these cells keep their master,
# place and connections: the lockup latch and the synchronizers' flops.
set eco_keep_cells {scan_lockup_* u_main_reset.stage* u_regs.u_apb_reset.stage* u_regs.u_sync_*.stage*}
# Decaps and fill this far around a new or resized cell, in um, are taken
# out to make room, and the gaps are filled again before detailed routing.
set eco_clear_x 2.16
set eco_clear_y 0.27
# A round larger than this is refused, since it means the route stage missed
# far more than an ECO should take on.
set eco_max_changes 300

# Fill
# Decaps go in before detailed routing, with the one-site filler for the
# odd gaps that no decap fits. Fillers take what later repairs leave open.
# Each gap is filled in the threshold voltage of its neighbours, so every
# flavour is listed.
set decap_cells {DECAPx*_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Level settings
# A level with settings of its own names their files in FLOW_LEVEL_SETTINGS,
# and they are read over these in that order.
if {[info exists ::env(FLOW_LEVEL_SETTINGS)]} {
  foreach level_settings $::env(FLOW_LEVEL_SETTINGS) {
    source $level_settings
  }
}
