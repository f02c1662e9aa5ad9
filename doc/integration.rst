=======================
tka integration notes
=======================

The tka block is a hardened, flat ASAP7 macro with an L-shaped outline. The
attention core sits in the notch at its top right, and the result stream leaves
the block through the notch's vertical edge towards it. You place the block as
one hard macro and join it by its pins, its M7 supply straps and the timing
views listed below. Unless a figure says otherwise, it comes from the layout of
commit ceca3bd, and positions are in um from the block's lower-left corner, with
the block placed in R0.

Outline
=======

The die is a 243.54 by 121.77 um rectangle with the notch cut away above and to
the right of the point (158.328, 66.96), so the notch is 85.212 by 54.81 um. The
core lies 1.62 um inside every edge of the die, including both edges of the
notch. These figures are printed by the floorplan stage (``2_1_floorplan``).

==================  ========================
corner of the L     position
==================  ========================
lower left          (0, 0)
lower right         (243.54, 0)
notch, lower right  (243.54, 66.96)
notch, inside       (158.328, 66.96)
notch, upper left   (158.328, 121.77)
upper left          (0, 121.77)
==================  ========================

A LEF macro is a rectangle, so the abstract gives ``SIZE 243.54 BY 121.77``,
which includes the notch. The block has no shape in the notch on any layer, and
the abstract leaves the notch free of obstructions on every layer, because the
result pins on the notch edge can only be reached through it. The notch is
therefore open to your routing and to the attention core. Note that a tool that
checks macro overlaps by their outlines will report the attention core as
overlapping the block, although no shapes meet.

Pins
====

Every signal pin is 0.084 um deep, on the layer of its edge.

==========================================================  ================  =====  =================
ports                                                       edge              layer  span
==========================================================  ================  =====  =================
``axi_ar*``                                                 bottom            M5     x 10.5 to 86.9
``axi_r*``                                                  bottom            M5     x 102.5 to 238.4
``scan_out``, ``scan_in``                                   left              M4     y 2.6 to 9.5
``apb_*``                                                   left              M4     y 12.3 to 41.2
``scan_en``, ``presetn``, ``pclk``, ``rst_n``, ``clk``      left              M4     y 44.3 to 48.2
``q_*``                                                     left              M4     y 51.3 to 119.2
``res_*``                                                   notch, vertical   M4     y 71.0 to 117.8
==========================================================  ================  =====  =================

The block has 708 signal pins: 360 on the left edge, 313 on the bottom edge and
35 on the notch edge.

Result pin order
----------------

The attention core must present its result pins in this order, top to bottom,
at the same heights. The order is kept in ``flow/result_pins.txt``, from which
the pins are placed.

=====  ================  ========
order  pin               y
=====  ================  ========
1      ``res_valid``     117.804
2      ``res_ready``     116.412
3      ``res_last``      115.020
4      ``res_data[0]``   113.676
5      ``res_data[1]``   112.284
6      ``res_data[2]``   110.892
7      ``res_data[3]``   109.500
8      ``res_data[4]``   108.156
9      ``res_data[5]``   106.764
10     ``res_data[6]``   105.372
11     ``res_data[7]``   104.028
12     ``res_data[8]``   102.636
13     ``res_data[9]``   101.244
14     ``res_data[10]``  99.900
15     ``res_data[11]``  98.508
16     ``res_data[12]``  97.116
17     ``res_data[13]``  95.724
18     ``res_data[14]``  94.380
19     ``res_data[15]``  92.988
20     ``res_data[16]``  91.596
21     ``res_data[17]``  90.252
22     ``res_data[18]``  88.860
23     ``res_data[19]``  87.468
24     ``res_data[20]``  86.076
25     ``res_data[21]``  84.732
26     ``res_data[22]``  83.340
27     ``res_data[23]``  81.948
28     ``res_data[24]``  80.604
29     ``res_data[25]``  79.212
30     ``res_data[26]``  77.820
31     ``res_data[27]``  76.428
32     ``res_data[28]``  75.084
33     ``res_data[29]``  73.692
34     ``res_data[30]``  72.300
35     ``res_data[31]``  70.956
=====  ================  ========

Constant and unread pins
------------------------

Some pins carry no timing arc in the views, because the block ties them or
never reads them. The outputs ``res_data[31:16]``, ``axi_araddr[2:0]`` and
``axi_arlen[7:2]`` are always 0. The inputs ``apb_pwdata[31:4]``,
``axi_rresp[0]`` and ``axi_rlast`` are not read, and ``scan_en`` is held at 0
in the functional mode. You must still connect every one of them.

Supply
======

The block's power grid ends on M7. Its supply pins are the M7 straps, which run
vertically over the whole height of each leg, 0.544 um wide:

=====  ======  ============================  ======
net    straps  centres (x)                   pitch
=====  ======  ============================  ======
VDD    22      9.72 to 236.52                10.8
VSS    23      4.32 to 241.92                10.8
=====  ======  ============================  ======

M8 and M9 are left to your grid, and the block puts nothing on them. Your M8
straps, which run horizontally, should cross the block's M7 straps every
21.6 um, at y = 21.6, 43.2, 64.8, 86.4 and 108.0 (the last two only over the
left leg). Sign-off feeds the block at exactly these crossings, 94 points for
VDD and 99 for VSS, as listed in the sign-off configuration
(``signoff/tka.power.toml``). If your straps lie elsewhere, the block's drop
was measured for another feed than yours.

The specification's limit on static IR drop is 3% of the supply on each rail,
shared between the block and the parent level, because their drops add. The
block's own drop, measured by sign-off's ir check on that layout with the feed
points above, is 1.23% (8.6 mV) on the worse rail, so your grid may take the
remaining 1.77%. Sign-off charges each of the eight SRAMs its Liberty
power plus 2 mW.

Clocks
======

==========  ========  ==================================================
clock       port      period
==========  ========  ==================================================
main        ``clk``   1.0 ns (1.0 GHz)
APB         ``pclk``  10 ns (100 MHz), asynchronous to ``clk``
==========  ========  ==================================================

The block has its own clock trees, so every register sees its clock later than
the clock pin. You should balance your trees to the insertion delays below, or
read them from the views, which carry them as clock-tree arcs.

===========================================  ===================  ==================
figure                                       ``clk``              ``pclk``
===========================================  ===================  ==================
tree latency at the slow corner, as built    236.8 to 253.3 ps    90.1 to 101.1 ps
mean arrival at the port registers, slow     222.9 ps             88.5 ps
mean arrival at the port registers, fast     128.0 ps             51.7 ps
clock-tree arcs of the slow view             185.0 to 231.6 ps    70.2 to 84.3 ps
clock-tree arcs of the fast view             107.5 to 142.3 ps    42.3 to 50.9 ps
===========================================  ===================  ==================

The first row is printed by the clock tree stage (``4_1_cts``) before repair and
routing. The mean arrivals come from the finish stage (``6_finish``) on the
extracted layout, with the port's driving cell of the functional constraints.
The arcs are read from the views at a clock slew of 0, without a driving cell.

Port budgets
============

Each budget is the time that the parent level may spend outside the block, on
both directions of each handshake. It is counted from the mean clock arrival at
the block's port registers (the second and third rows above), not from the
clock pin.

=========  ===========  ========================================
interface  clock        budget, each direction
=========  ===========  ========================================
AXI        ``clk``      550 ps
query      ``clk``      400 ps
result     ``clk``      350 ps
APB        ``pclk``     5 ns
scan       ``clk``      5 ns in shift mode, 500 ps in functional
=========  ===========  ========================================

Every port has a register next to its pin. The handshake outputs
(``axi_arvalid``, ``axi_rready``, ``q_ready``, ``res_valid`` and
``apb_pready``) pass one AND gate after their register, which masks them while
their reset is asserted.

Resets
======

``rst_n`` (main domain) and ``presetn`` (APB domain) are asynchronous and
active low. Each passes a synchronizer in the block that asserts at once and
releases after two edges of its own clock. Their nets are bounded to one
``clk`` period inside the block, and their hold is not checked, so each carries
only a setup arc in the views.

===========  ===================  ==========================================
reset        minimum length       condition
===========  ===================  ==========================================
``rst_n``    64 ``clk`` cycles    both clocks running
``presetn``  8 ``pclk`` cycles    both clocks running
===========  ===================  ==========================================

Assert both together at power-up. Reset the AXI fabric, the attention scheduler
and the attention core with ``rst_n``, so that no read is outstanding when the
block leaves reset. What each reset clears is given in *tka specification*,
section Resets.

Scan
====

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, of
1,323 or 1,324 flops each. ``scan_en`` high selects shift in every scan flop and
opens every clock gate. In shift mode, drive ``clk`` and ``pclk`` from one shift
clock at 100 MHz, because chain 1 runs from its 80 APB registers into
main-clock registers through a lockup latch. The scan flops have only an
inverted output, so the data is inverted at every flop of a chain. The order of
every chain, flop by flop, is given in ``scan_chains.txt`` among the hand-off
views. Hold ``scan_en`` at 0 in functional operation.

Hand-off views
==============

``make handoff`` writes the views into ``build/tka/handoff/`` from the final
layout. It stops with an error if a view is missing, empty or lacks its
expected content, or if the abstract fails its check against the layout.

=====================  ==========================================================
file                   contents
=====================  ==========================================================
``tka_top.gds``        final layout (the SRAMs are drawn by their LEF pins only)
``tka_top.lef``        abstract: 708 signal pins, VDD and VSS on M7, obstructions
                       on M1 to M7 and the base layers over the L
``tka_top.v``          final netlist, 46,226 instances with the eight SRAMs,
                       without fill and tap cells
``tka_top_slow.lib``   timing model at SS, 0.63 V, 100 C
``tka_top_fast.lib``   timing model at FF, 0.77 V, 0 C
``tka_top_slow.spef``  parasitics of 48,823 nets, for the slow corner
``tka_top_fast.spef``  parasitics of 48,823 nets, for the fast corner
``tka_func.sdc``       functional constraints
``tka_shift.sdc``      scan shift constraints
``scan_chains.txt``    order of the eight scan chains, as stitched by placement
=====================  ==========================================================

In the abstract, each signal pin is cut out of its layer's obstruction with one
spacing on either side along its edge, and each supply strap is cut out
exactly. M8 and M9 carry no obstruction, so your grid can cross the block.

Each timing model was written in a session with only its own corner loaded, so
the fast model has the fast clock-to-output. The constraints were read without
their ``set_driving_cell`` lines, because the model would otherwise count the
driver of the clock port into every arc. Each model has 547 setup and 545 hold
arcs on inputs and 206 clock-to-output arcs (an early and a late one on each
of 103 outputs). The minimum period of ``clk`` is 963.0 ps in the slow model.
The models were written with the derates of the functional constraints in
force (5% on cells and nets, 10% on the SRAMs), so a derate that you put on the
block's own cell would count them twice. The only exceptions that the models
leave out are the bounds between ``clk`` and ``pclk``, which lie wholly inside
the block.

Hold at the inputs depends on your drivers. In the sessions that wrote the
views, with no driver on the inputs and an input delay of 0, the worst hold
slack was -2.9 ps at the slow corner (``q_data[95]``), while the fast corner
met hold by 6.6 ps inside the block and by 10.0 ps at ``apb_pwrite``. The block
meets hold in its own sign-off with the ``BUFx4_ASAP7_75t_L`` driver that its
constraints assume. The hold arcs of the views hold your driver and wire to
that margin.

The kit has one set of extraction rules for ASAP7, so both SPEF files come from
the same rules and differ only in rounding. Read them with ``read_spef -path``
and the block's instance name for flat timing.

Estimates and gaps
==================

The SRAMs have abstract views with typical timing and power only. Their timing
in both models is that view with a 10% derate, and their power in sign-off is
that view's figure plus 2 mW, so every figure that passes through an SRAM is an
estimate. No arc of a port passes through an SRAM, since every port has its
own register.

No timing model of the shift mode is provided. To time the chains at the
parent level, time the block's netlist with its parasitics and the shift
constraints.
