=======================
tka integration notes
=======================

The tka block is a hardened, flat ASAP7 macro with an L-shaped outline, and the
die carries 64 of them. The attention core that takes an instance's result
stream sits in the notch at the block's top right, and the stream leaves
through the notch's vertical edge. You place the block as one hard macro and
join it by its pins, its M7 supply straps and the views in the hand-off folder.
Positions are in um from the block's lower-left corner, with the block placed
in R0.

Every measured figure comes from the layout of commit ceca3bd, which the
rebuild at commit 70004f4 reproduced byte for byte. Each table names the run
that measured it: the sign-off run ``f3``, the hand-off views
(``make handoff``), the clock report (``make clock-report``) or the scan shift
simulation (``make scan-sim``), all on that layout.

Outline
=======

The die is a 243.54 by 121.77 um rectangle with the notch cut away above and to
the right of the point (158.328, 66.96), so the notch is 85.212 by 54.81 um. The
L is made of a tall leg on the left, 158.328 um wide and of the full height, and
a bottom leg of the full width and 66.96 um high. The core lies 1.62 um inside
every edge of the die, including both edges of the notch.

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

Orientation
-----------

You may place the block in R0, MX, MY or R180. It must never be turned by 90
degrees, because its M7 straps and M5 pins run vertically and its M4 pins
horizontally, in the kit's preferred directions, and the SRAMs inside cannot be
turned either. The abstract's ``SYMMETRY X Y`` allows exactly these four
orientations, so your placer will refuse a turn by 90 degrees.

In every orientation the attention core of the engine stands in the notch and
faces the notch's vertical edge, which carries the result pins. In MX and R180
the result pins run from bottom to top in the order given below, so the
attention core must then be mirrored in the same way.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 20 38

   * - orientation
     - notch
     - result pins face
     - origin modulo 0.048 um (x, y)
     - your M8 strap centres, above the placed lower edge (um)
   * - R0
     - top right
     - east
     - 0, 0
     - 21.6, 43.2, 64.8 across the block, 86.4 and 108.0 over the tall leg only
   * - MY
     - top left
     - west
     - 0.036, 0
     - as in R0, with the tall leg on the right
   * - MX
     - bottom right
     - east
     - 0, 0.030
     - 56.97, 78.57, 100.17 across the block, 13.77 and 35.37 over the tall leg only
   * - R180
     - bottom left
     - west
     - 0.036, 0.030
     - as in MX, with the tall leg on the right

The origin column is the lower-left corner of the placed outline. It keeps every
pin on your tracks if your M4 and M5 tracks follow the kit's track script
(offset 0.012 um, pitch 0.048 um). The strap column is explained under Supply.

Pins
====

The block has 708 signal pins: 360 on the left edge, 313 on the bottom edge and
35 on the notch's vertical edge (x = 158.328). Each pin lies at its edge on a
track of its layer. An M4 pin is 0.024 um wide and reaches 0.084 um into the
block, and an M5 pin is 0.024 um wide and 0.084 um deep.

The table gives the centre of each pin along its edge, y on the left and notch
edges and x on the bottom edge, in the layout of ceca3bd and its abstract. A bus
runs in index order from its first to its last bit. Its step alternates between
the two values shown, which are whole numbers of the layer's 0.048 um track
pitch. The abstract gives every pin exactly.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 16 16 26

   * - port
     - edge
     - layer
     - first bit
     - last bit
     - step
   * - ``q_valid``
     - left
     - M4
     - 119.196
     -
     -
   * - ``q_ready``
     - left
     - M4
     - 118.956
     -
     -
   * - ``q_data[0:255]``
     - left
     - M4
     - 118.668
     - 51.276
     - 0.240 or 0.288 down
   * - ``clk``
     - left
     - M4
     - 48.204
     -
     -
   * - ``rst_n``
     - left
     - M4
     - 47.244
     -
     -
   * - ``pclk``
     - left
     - M4
     - 46.284
     -
     -
   * - ``presetn``
     - left
     - M4
     - 45.276
     -
     -
   * - ``scan_en``
     - left
     - M4
     - 44.316
     -
     -
   * - ``apb_psel``
     - left
     - M4
     - 41.244
     -
     -
   * - ``apb_penable``
     - left
     - M4
     - 40.860
     -
     -
   * - ``apb_pwrite``
     - left
     - M4
     - 40.476
     -
     -
   * - ``apb_paddr[0:11]``
     - left
     - M4
     - 40.140
     - 36.156
     - 0.336 or 0.384 down
   * - ``apb_pwdata[0:31]``
     - left
     - M4
     - 35.820
     - 24.636
     - 0.336 or 0.384 down
   * - ``apb_prdata[0:31]``
     - left
     - M4
     - 24.252
     - 13.068
     - 0.336 or 0.384 down
   * - ``apb_pready``
     - left
     - M4
     - 12.732
     -
     -
   * - ``apb_pslverr``
     - left
     - M4
     - 12.348
     -
     -
   * - ``scan_in[0:7]``
     - left
     - M4
     - 9.516
     - 6.300
     - 0.432 or 0.480 down
   * - ``scan_out[0:7]``
     - left
     - M4
     - 5.868
     - 2.652
     - 0.432 or 0.480 down
   * - ``axi_arvalid``
     - bottom
     - M5
     - 10.524
     -
     -
   * - ``axi_arready``
     - bottom
     - M5
     - 12.012
     -
     -
   * - ``axi_arid``
     - bottom
     - M5
     - 13.548
     -
     -
   * - ``axi_araddr[0:39]``
     - bottom
     - M5
     - 15.084
     - 74.700
     - 1.488 or 1.536 right
   * - ``axi_arlen[0:7]``
     - bottom
     - M5
     - 76.236
     - 86.892
     - 1.488 or 1.536 right
   * - ``axi_rvalid``
     - bottom
     - M5
     - 102.540
     -
     -
   * - ``axi_rready``
     - bottom
     - M5
     - 103.068
     -
     -
   * - ``axi_rid``
     - bottom
     - M5
     - 103.596
     -
     -
   * - ``axi_rdata[0:255]``
     - bottom
     - M5
     - 104.124
     - 236.844
     - 0.480 or 0.528 right
   * - ``axi_rresp[0:1]``
     - bottom
     - M5
     - 237.372
     - 237.900
     - 0.528 right
   * - ``axi_rlast``
     - bottom
     - M5
     - 238.428
     -
     -
   * - ``res_*``
     - notch
     - M4
     - 117.804
     - 70.956
     - see the result pin order

Result pin order
----------------

The attention core must present its result pins in this order, top to bottom,
at the same heights. The pins are 1.344 or 1.392 um apart (28 or 29 M4 tracks),
1.378 um on average, and span y = 70.956 to 117.804 on the notch edge.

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

The block's power grid ends on M7. Its supply pins are the M7 straps, 0.544 um
wide, which run vertically from y = 1.611 to 66.888 under the notch and to
120.159 over the tall leg.

=====  ======  ============================  ======
net    straps  centres (x)                   pitch
=====  ======  ============================  ======
VDD    22      9.72 to 236.52                10.8
VSS    23      4.32 to 241.92                10.8
=====  ======  ============================  ======

M8 and M9 are left to your grid, and the block puts nothing on them. Your M8
straps run horizontally at a pitch of 21.6 um, with the first centre 21.6 um
above the block's lower edge in R0 (the orientation table gives the heights in
the others). The straps at 21.6, 43.2 and 64.8 cross the whole width, and those
at 86.4 and 108.0 cross only the tall leg. Sign-off fed the block at exactly
these crossings with the M7 straps, 94 points on VDD and 99 on VSS, as ideal
sources. If your straps lie elsewhere, the block's drop was measured for
another feed than yours.

The limit on static IR drop is 3% of the supply on each rail, shared between the
block and your grid, because their drops add. The block's share is its drop in
sign-off run ``f3`` at the typical corner (0.7 V). The drop rests on the SRAMs'
power, so it is an estimate.

=====  ======================  ===========  ======================
rail   block's drop (``f3``)   share of 3%  left to your grid
=====  ======================  ===========  ======================
VDD    8.59 mV                 1.23%        1.77% (12.41 mV)
VSS    5.95 mV                 0.85%        2.15% (15.05 mV)
=====  ======================  ===========  ======================

Both worst points lie at the candidate bank ``u_select.u_merge.g_bank[1]``
near (92.6, 98.9).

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

The clock report (``make clock-report`` on the layout of ceca3bd) times each
corner in a session of its own, on parasitics extracted with the kit's rules,
under the functional constraints. Those drive each clock port with a
``BUFx4_ASAP7_75t_L`` and derate cells and nets by 5%, which the early and late
figures include. The delay runs from the clock port to every register clock pin
(10,511 on ``clk``, 83 on ``pclk`` with the lockup latch), and the skew is the
maximum less the minimum at the registers. The reports are
``clock_report_slow.txt`` and ``clock_report_fast.txt`` in the hand-off folder.

.. list-table:: Insertion delay at the registers, in ps (min / mean / max)
   :header-rows: 1
   :widths: 10 14 28 28 20

   * - clock
     - corner
     - early
     - late
     - skew, early and late
   * - ``clk``
     - SS
     - 186.3 / 201.5 / 213.7
     - 223.8 / 237.3 / 251.8
     - 27.4, 28.1
   * - ``clk``
     - FF
     - 107.5 / 116.2 / 125.6
     - 126.4 / 135.7 / 148.5
     - 18.1, 22.2
   * - ``pclk``
     - SS
     - 116.5 / 120.4 / 123.0
     - 134.8 / 139.4 / 141.1
     - 6.5, 6.3
   * - ``pclk``
     - FF
     - 68.2 / 71.0 / 72.6
     - 78.2 / 81.4 / 83.6
     - 4.4, 5.4

The earliest ``pclk`` sink is the lockup latch ``scan_lockup_1``. The SRAMs are
clocked from ``clk`` only and are listed apart. The candidate banks see the
clock about 25 ps after the registers' mean, and the key buffers up to 14 ps
before it.

.. list-table:: Insertion delay at the SRAM clock pins, in ps
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - SRAM
     - SS early
     - SS late
     - FF early
     - FF late
   * - ``u_gather.u_rep_even.u_ram``
     - 202.4
     - 238.3
     - 117.3
     - 139.4
   * - ``u_gather.u_rep_odd.u_ram``
     - 203.9
     - 239.4
     - 117.3
     - 138.8
   * - ``u_keybuf.g_macro[0].u_ram.u_ram``
     - 189.9
     - 223.6
     - 109.0
     - 128.6
   * - ``u_keybuf.g_macro[1].u_ram.u_ram``
     - 195.2
     - 230.6
     - 113.1
     - 134.3
   * - ``u_select.u_merge.g_bank[0].u_bank.u_ram``
     - 224.9
     - 264.7
     - 136.2
     - 160.3
   * - ``u_select.u_merge.g_bank[1].u_bank.u_ram``
     - 224.5
     - 264.2
     - 135.8
     - 159.8
   * - ``u_select.u_merge.g_bank[2].u_bank.u_ram``
     - 223.5
     - 262.9
     - 134.8
     - 158.5
   * - ``u_select.u_merge.g_bank[3].u_bank.u_ram``
     - 223.9
     - 263.4
     - 135.2
     - 159.1

The port budgets below count from the mean clock arrival at the port registers,
midway between early and late, which sign-off run ``f3`` measured as follows.

==========  ========  ========  ========
clock       SS        TT        FF
==========  ========  ========  ========
``clk``     220.5 ps  160.8 ps  127.0 ps
``pclk``    129.3 ps  95.3 ps   75.9 ps
==========  ========  ========  ========

The timing models carry the trees as clock-tree arcs, which depend on the slew
at the clock pin. At a slew of 0 the hand-off views give 173.6 to 229.1 ps for
``clk`` and 113.9 to 125.0 ps for ``pclk`` at SS, and 103.8 to 143.2 ps and
67.7 to 75.3 ps at FF (rising edge). These are the views written from the
layout of ceca3bd.

Port budgets
============

Each budget is the time that the parent level may spend outside the block, on
both directions of each handshake. It is counted from the mean clock arrival at
the block's port registers, not from the clock pin.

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

Assert both together at power-up. ``rst_n`` clears the main domain and drops
a head in progress, and ``presetn`` returns the configuration registers CTRL
and SHIFT to 0. Reset the AXI fabric, the attention scheduler and the attention
core with ``rst_n``, so that no read is outstanding when the block leaves
reset.

Scan
====

The block has eight scan chains, chain i running from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` high selects shift in every scan flop and opens
every clock gate. The scan flops have only an inverted output, so the data is
inverted at every flop, and a chain with an odd number of flops returns its
data inverted. ``scan_chains.txt`` in the hand-off folder gives the order of
every chain, one line per element (chain, position, kind, instance), with
position 0 next to ``scan_in``. The four reset synchronizer flops are left off
the chains. The lengths below come from ``scan_chains.txt`` of the layout of
ceca3bd, and ``make scan-sim`` on that layout shifted a flush and a random
pattern through every chain at 10 ns.

=======  ======  ==========================================  ===============
chain    flops   contents                                    at ``scan_out``
=======  ======  ==========================================  ===============
0        1,324   main-clock flops                            as shifted in
1        1,324   80 APB flops, lockup latch, 1,244 main      as shifted in
2 to 4   1,324   main-clock flops                            as shifted in
5 to 7   1,323   main-clock flops                            inverted
=======  ======  ==========================================  ===============

A full load takes 1,324 shift cycles. The lockup latch ``scan_lockup_1``
(``DLLx1_ASAP7_75t_L``) sits at position 80 of chain 1, after the last APB
flop. It is clocked by ``pclk`` and open while ``pclk`` is low, so the first
main-clock flop sees the last APB flop's change half a shift cycle later. In
shift mode, drive ``clk`` and ``pclk`` of each instance from one shift clock at
100 MHz and hold ``scan_en`` at 1. Hold ``scan_en`` at 0 in functional
operation.

No timing model covers the shift mode, because the views hold ``scan_en`` at 0.
To time shifting at your level, time the block flat:

1. Read ``tka_top.v`` for the block and each instance's parasitics with
   ``read_spef -path`` and the instance name.
2. Define your shift clock at 10 ns where it enters the die, so that it reaches
   ``clk`` and ``pclk`` of every instance, and set ``scan_en`` to 1 by case
   analysis.
3. Repeat the exceptions of ``tka_shift.sdc`` under each instance's name. The
   hold exception on the six groups of main-domain crossing ends becomes
   ``set_false_path -hold -to`` on those pins, since one clock now reaches both
   domains. Those D inputs capture nothing while the chains shift. The bounds on
   ``rst_n`` and ``presetn`` stay as they are.
4. Give each ``scan_in`` and ``scan_out`` at most 5 ns outside the block.

The step through the lockup latch stays timed, and so does the skew between an
instance's ``clk`` and ``pclk`` pins, which your tree adds to the block's own.
Inside the block, with both pins clocked in phase, sign-off run ``f3`` met hold
in shift mode by 15.1 ps at SS and 5.0 ps at FF.

Power
=====

Sign-off run ``f3`` measured the power at the typical corner (0.7 V) with the
activity of the testbench's workload run (``test=workload``, fabric latency 200
cycles, 95,961 ns), simulated without cell delays, so glitch power is left out.
Sign-off charges each of the eight SRAMs its Liberty power plus 2 mW. Both
SRAM rows, and hence the totals, rest on the SRAMs' typical-only views and are
estimates.

===============================  ================  ==================
part                             one engine (mW)   64 engines (mW)
===============================  ================  ==================
clock tree                       1.23              79
registers                        2.20              141
other standard cells             3.22              206
standard cells in all            6.66              426
SRAMs, Liberty power (estimate)  12.49             799
SRAMs, 2 mW each (estimate)      16.00             1,024
engine in all (estimate)         35.15             2,249
===============================  ================  ==================

The four candidate banks take 11.31 mW of the SRAMs' Liberty power. At 0.7 V
one engine draws about 50 mA and the 64 engines about 3.2 A (estimates).

Hand-off views
==============

``make handoff`` writes the views into ``build/tka/handoff/`` from the final
layout. It stops with an error if a view is missing, empty or lacks its
expected content, or if the abstract fails its check against the layout.
``make clock-report`` adds the two clock reports. The counts below are those of
the views written from the layout of ceca3bd.

=========================  ==========================================================
file                       contents
=========================  ==========================================================
``tka_top.gds``            final layout (the SRAMs are drawn by their LEF pins only)
``tka_top.lef``            abstract: 708 signal pins, VDD and VSS on M7, obstructions
                           on M1 to M7 and the base layers over the L
``tka_top.v``              final netlist, 46,566 instances with the eight SRAMs,
                           without fill and tap cells
``tka_top_slow.lib``       timing model at SS, 0.63 V, 100 C
``tka_top_fast.lib``       timing model at FF, 0.77 V, 0 C
``tka_top_slow.spef``      parasitics of 49,163 nets, for the slow corner
``tka_top_fast.spef``      parasitics of 49,163 nets, for the fast corner
``tka_func.sdc``           functional constraints
``tka_shift.sdc``          scan shift constraints
``scan_chains.txt``        order of the eight scan chains, as stitched by placement
``clock_report_slow.txt``  clock insertion delay and skew at SS
``clock_report_fast.txt``  clock insertion delay and skew at FF
=========================  ==========================================================

In the abstract, each signal pin is cut out of its layer's obstruction with one
spacing on either side along its edge, and each supply strap is cut out
exactly. M8 and M9 carry no obstruction, so your grid can cross the block.

Each timing model was written in a session with only its own corner loaded, so
the fast model has the fast clock-to-output. The constraints were read without
their ``set_driving_cell`` lines, because the model would otherwise count the
driver of the clock port into every arc. Each model has 547 setup and 545 hold
arcs on inputs and 206 clock-to-output arcs (an early and a late one on each
of 103 outputs). The minimum period of ``clk`` is 959.4 ps in the slow model.
The models were written with the derates of the functional constraints in
force (5% on cells and nets, 10% on the SRAMs), so a derate that you put on the
block's own cell would count them twice. The only exceptions that the models
leave out are the bounds between ``clk`` and ``pclk``, which lie wholly inside
the block.

Hold at the inputs depends on your drivers. In the sessions that wrote the
views, with no driver on the inputs and an input delay of 0, the worst hold
slack was -8.3 ps at the slow corner and +0.3 ps at the fast corner, both at
``q_data[168]``, and +8.5 ps at ``apb_penable`` at the fast corner. The block
meets hold in sign-off run ``f3`` with the ``BUFx4_ASAP7_75t_L`` driver that
its constraints assume (+15.1 ps at SS, at ``q_data[55]``). The hold arcs of
the views hold your driver and wire to that margin.

The kit has one set of extraction rules for ASAP7, so both SPEF files come from
the same rules and differ only in rounding. Read them with ``read_spef -path``
and the block's instance name for flat timing.

Both constraint files source the sign-off command's port budget procedures
(``/opt/signoff/sdc.tcl``), so they read only where that command is installed.
At your level you replace their port delays with your own.

Estimates and gaps
==================

The SRAMs have abstract views with typical timing and power only. Their timing
in both models is that view with a 10% derate, and their power in sign-off is
that view's figure plus 2 mW, so every figure that passes through an SRAM is an
estimate, and so are the power and the IR drop. No arc of a port passes through
an SRAM, since every port has its own register.

No timing model of the shift mode is provided, so the shift mode is timed flat
as described under Scan.
