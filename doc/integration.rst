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

Every measured figure comes from the layout that ``make layout`` builds from
commit 035b9b3. Its routed parasitics are the OpenROAD extraction that sign-off
makes. Its post-route ECO stage found every path end within its margin and
left the routed layout unchanged, and sign-off run ``n1t`` counts 46,245 cells
besides the eight SRAMs. Each table names the run that measured it: the
sign-off run ``n1t``, which passed, the hand-off views (``make handoff``), the
clock report (``make clock-report``, run ``n1c``) or the scan shift simulation
(``make scan-sim``, run ``n1o``), all on that layout.

Revision 1.1
============

Revision 1.1 (ID 0x544B4102) returns each token's score in ``res_data[31:16]``,
as *tka interface*, section Result port, gives. It is an ECO on the routed
layout of release 1.0, so the outline, the pins, the supply straps and the
place of every cell of release 1.0 stay as they are, and the rest of these
notes holds for both revisions except where this section says otherwise. Its
views come from ``make handoff`` in ``build/tka_result_key/handoff/``, and its
abstract and timing models are committed in ``views/tka_result_key/``. The
figures below come from sign-off run ``n1k``, the own checks (run ``n1o``) and
``make handoff`` on the same layout.

What changes for your level:

- ``res_data[31:16]`` are driven from the result register and carry
  clock-to-output arcs like bits 15:0, with the same 350 ps budget. Time them,
  and drop any tie or constant that you gave them for release 1.0. The timing
  models have 238 clock-to-output arcs on 119 outputs, against 206 on 103.
- The scan chains are longer by six flops each: chains 0 to 4 hold 1,330 flops
  and chains 5 to 7 hold 1,329, so a full load takes 1,330 shift cycles. Runs
  of flops at the heads of the main-clock sections moved between neighbouring
  chains, so take the order from this revision's ``scan_chains.txt``. Chain 1
  still starts with the 80 APB flops and the lockup latch.
- Hold at FF is +6.6 ps in both modes (release 1.0: +7.7 ps), at a scan input
  fed by the neighbouring flop of its chain. Setup at SS stays +50.0 ps.
- In the sessions that write the timing models, with no driver on the inputs
  and no input delay, the worst hold at SS is -10.3 ps at ``q_data[253]``
  (release 1.0: -10.4 ps), and at FF -2.8 ps. With the ``BUFx4_ASAP7_75t_L``
  driver that the constraints assume, sign-off run ``n1k`` measures +19.6 ps
  at SS (``q_data[253]``). Check hold at ``q_data`` with your own drivers, as
  for release 1.0.
- The netlist holds 46,422 instances with the eight SRAMs (46,414 cells, 169
  more than release 1.0), and the SPEF 48,989 nets. The mean clock arrival,
  the skew, the minimum period of ``clk`` (950.8 ps), power and IR drop are
  those of release 1.0 within 0.3 ps, 0.8 ps, 0.1 ps, 0.02 mW and 0.001 mV.

Low-leakage layout
==================

The low-leakage layout (level ``tka_low_leakage``, release 1.2) is revision
1.1 with about 33,000 cells swapped to slower twins of the same function,
drive, outline and pins. Its function, ID (0x544B4102), scan chains, pins,
placement, wiring and clock tree are those of revision 1.1, and the rest of
these notes holds for it as for revision 1.1. Its views come from
``make handoff`` in ``build/tka_low_leakage/handoff/``, and its abstract and
timing models are committed in ``views/tka_low_leakage/``. The figures below
come from sign-off run ``n1l``, ``make handoff`` and the own checks (run
``n1o``) on the same layout, and from the flow's final power reports (run
``n1``).

What changes for your level:

- The GDS differs from revision 1.1's only in the threshold-voltage layers of
  the swapped cells. The netlist differs only in those cells' masters
  (``_ASAP7_75t_R`` and ``_ASAP7_75t_L`` in place of ``_ASAP7_75t_L`` and
  ``_ASAP7_75t_SL``), so read it with the kit's RVT, LVT and SLVT views. The
  SPEF holds the same parasitics, since no wire changed.
- Every port arc of the five timing models is that of revision 1.1 within
  1 ps (largest difference 0.87 ps, the clock to ``scan_out[2]`` at SS),
  because the cells of the port paths, the cells driving their gates, the
  flops on the port registers' clock nets and the clock trees keep their
  cells. ``make ll-check-models`` compares them. Hold at the ports is
  therefore that of revision 1.1, and so are the pin loads.
- The clock pins' own limits in the models follow the registers inside and
  have moved. The minimum period of ``clk`` at SS is 985.2 ps (revision
  1.1: 950.8 ps) and that of ``pclk`` 642.5 ps (510.3 ps), both far inside
  the clocks' periods, since worst setup inside the block is now +15.1 ps at
  SS.
- Leakage at SS 0.63 V 100 C is 1.317 mW per engine, or 84.3 mW for 64
  engines, with 1.031 mW per engine in the SRAMs (estimate, run ``n1l``). In
  the flow's final power reports at SS (run ``n1``), the layout leaks
  1.289 mW against revision 1.1's 1.654 mW. Static IR drop is 1.51% at SS,
  within the 3% limit.

1.2 GHz speed grade
===================

The speed grade (level ``tka_1g2``, release 1.3) is revision 1.1 laid out
again for a main clock of 0.833 ns. Its function, ID (0x544B4102) and result
stream are revision 1.1's, and it takes release 1.0's slot: the outline, the
708 signal pins with their layers, places and order, and the M7 straps are
those of release 1.0, which sign-off's frozen check proves against release
1.0's final DEF. You swap its abstract for the other one and change nothing
around it. Its views come from ``make sg-handoff`` in
``build/tka_1g2/handoff/``, and its abstract and timing models are committed
in ``views/tka_1g2/``. The figures below come from sign-off run ``n1g``,
``make sg-power-typical`` (run ``n1gt``) and ``make sg-handoff`` on the same
layout.

What changes for your level:

- ``clk`` runs at 0.833 ns (1.2005 GHz), and ``pclk`` stays at 10 ns. The
  port budgets are unchanged in picoseconds (AXI 550 ps, query 400 ps,
  result 350 ps, APB 5 ns), so each port keeps the same distance to your
  registers. The bounds on ``rst_n`` and ``presetn`` and between the clocks
  are 0.833 ns in the level's constraints.
- The input setup arcs of the handshakes are shorter, because none of them
  reaches a clock-gate enable any longer. In the slow model at the smallest
  slews ``axi_arready`` needs -20.6 ps (revision 1.1: 109.0 ps),
  ``axi_rvalid`` -68.6 ps (70.6 ps) and ``q_valid`` 58.5 ps (159.7 ps), while
  ``q_data`` needs 45.2 ps (34.0 ps).
- The minimum period of ``clk`` in the slow model is 792.4 ps (revision 1.1:
  950.8 ps), that of ``pclk`` 478.9 ps. Worst setup inside the block is
  +41.0 ps at SS and worst hold +14.7 ps at SS and +7.1 ps at FF.
- The netlist is new: 47,156 cells with 17.36% SLVT, and scan chains of 1,329
  and 1,330 flops in a new order (``scan_chains.txt``). Release 1.0's
  chain lengths in the tables below do not hold for it.
- Power with the workload is 39.50 mW per engine at TT (revision 1.1:
  35.26 mW), 2,528 mW for 64 engines, of which 30.77 mW per engine are the
  SRAMs (estimate). Clock power at TT is 1.607 mW and leakage 1.147 mW.
  At SS the total is 39.20 mW, the leakage 1.927 mW per engine (123.4 mW for
  64). Static IR drop is 1.36% at TT and 1.68% at SS, within the 3% limit.

Deep key-buffer derivative
==========================

The derivative (level ``tka_deep_buffer``, release 1.4, laid out again with
spare cells in release 1.5) is revision 1.1 with 128 keys in flight instead
of 32. Its function, ID (0x544B4102) and result
stream are revision 1.1's, and its clocks, port budgets, modes, pin edges,
layers and result pin order are release 1.0's. It needs a larger slot in the
die. Its views come from ``make db-handoff`` in
``build/tka_deep_buffer/handoff/``, and its abstract and timing models are
committed in ``views/tka_deep_buffer/``. The figures below are those of the
layout with 684 spare cells, from sign-off run ``n1d``,
``make db-power-typical`` (run ``n1dt``), the latency check (run ``n1o``)
and ``make db-handoff`` on the same layout. Release 1.4's layout, without
spares, gave the same abstract, pins and straps, and *tka release
history*, section Release 1.4, gives its figures.

What changes for your level:

- The outline is the same L, 280.26 by 140.13 um, with the notch cut away
  above and to the right of (182.196, 76.95), so the notch is 98.064 by
  63.18 um. The abstract gives ``SIZE 280.26 BY 140.13``. The orientation
  rules below hold unchanged.
- The pins keep their edges and layers, at new places:

  ================================  =======  ======================  ===========
  pins                              edge     first to last (um)      layer
  ================================  =======  ======================  ===========
  ``axi_rvalid`` to ``axi_rlast``   bottom   x 11.388 to 100.716     M5
  ``axi_arvalid`` to ``axi_arlen``  bottom   x 112.716 to 173.148    M5
  ``q_valid`` to ``q_data[255]``    left     y 137.244 to 84.204     M4
  ``clk`` to ``scan_en``            left     y 80.700 to 76.236      M4
  ``apb_psel`` to ``apb_pslverr``   left     y 72.540 to 17.148      M4
  ``scan_in``, ``scan_out``         left     y 13.644 to 3.132       M4
  ``res_*``                         notch    y 135.564 to 81.516     M4
  ================================  =======  ======================  ===========

  Each group keeps the order of the tables under Pins, at its own steps, and
  the result pins keep the order under Result pin order on the notch edge at
  x = 182.196. The abstract gives every pin exactly.
- The M7 straps are 25 on VDD (x = 9.72 to 268.92) and 26 on VSS (x = 4.32 to
  274.32), at the same 10.8 um pitch and width. Your M8 straps at 21.6, 43.2
  and 64.8 um cross the whole width, and those at 86.4, 108.0 and 129.6 um
  only the tall leg. Sign-off fed the block at these crossings, 123 points on
  VDD and 129 on VSS. The drop was 1.33% at TT and 1.64% at SS, at candidate
  bank 1 (estimates).
- Up to 128 key reads are outstanding, all on ID 1, and the fabric must accept
  that many. The other rules of *tka interface* hold unchanged.
- A head takes 21,860 cycles at 200 cycles of fabric latency and 26,402 at
  500 (latency testbench, run ``n1o``), against 31,685 and 72,226 in revision
  1.1 (the second from run ``sc2o``), and the locked workload 21,856 cycles.
  Up to about 500 cycles of latency the read port, not the latency, sets the
  head time.
- Power with the workload is 39.18 mW per engine at TT and 2,507 mW for 64
  engines, of which 28.79 mW per engine are the SRAMs (estimate). Clock power
  is 1.96 mW and leakage 1.12 mW at TT. At SS the total is 38.26 mW and the
  leakage 1.85 mW per engine (119 mW for 64). A head takes less energy than in
  revision 1.1, because it ends sooner. The spare cells leak 0.008 mW at SS
  and take no other power, since no net of the design reaches them.
- The minimum period of ``clk`` in the slow model is 935.0 ps (revision 1.1:
  950.8 ps), and that of ``pclk`` 517.6 ps. Worst setup inside the block is
  +57.9 ps at SS and worst hold +7.1 ps at FF. The input setup arcs in the
  slow model, the largest over each bus at the smallest slews and over the
  whole table, are at most 18.2 ps longer than revision 1.1's
  (``axi_arready``), and most are shorter:

  ================  =====  ===========  =======  ===========  =======
  input             bits   derivative   max      1.1 first    1.1 max
                           first
  ================  =====  ===========  =======  ===========  =======
  ``axi_arready``   1      104.7        165.5    109.0        147.3
  ``axi_rdata``     256    -16.1        46.5     -25.7        37.3
  ``axi_rid``       1      -30.5        14.2     -31.0        31.8
  ``axi_rresp``     1      -54.5        -3.5     -51.1        -18.5
  ``axi_rvalid``    1      41.8         60.5     70.6         89.7
  ``q_data``        256    -16.4        39.1     34.0         70.6
  ``q_valid``       1      67.2         123.1    159.7        195.2
  ================  =====  ===========  =======  ===========  =======

- The netlist is new: 56,759 cells with 4.84% SLVT, 684 of them spare cells
  named ``spare_*`` whose inputs are tied and outputs open, and scan chains
  of 1,651 and 1,652 flops. The 152 spare flops are on no chain. The lockup
  latch is ``scan_lockup_2`` at position 80 of chain 2, which holds the APB
  flops. Release 1.0's chain tables below do not hold for it.

Revision 1.2
============

Revision 1.2 (level ``tka_read_limit``, release 1.5) is the derivative with
the KEYREADS register. Its RTL is laid out by the derivative's flow, with the
same settings, outline, pins, pin order, power grid and grid of spare cells.
Its abstract is therefore the derivative's, line for line, with the same
straps and feed points, and your level swaps only the timing models, the
netlist and the GDS. The netlist and every mask are new. Releases 1.5 to 1.7
made revision 1.2 as a metal-only change of the derivative's layout, and that
change stays in ``eco/read_limit/`` and runs only at commit d716022 (release
1.7). Its views come from ``make rl-handoff`` in
``build/tka_read_limit/handoff/`` and are committed in
``views/tka_read_limit/``. The figures below come from sign-off run ``n1r``,
``make rl-power-typical`` (run ``n1rt``) and ``make rl-handoff`` on the same
layout, and from the latency testbench (runs ``n1o`` and ``rl1l``).

What changes for your level:

- The ID reads 0x544B4103. KEYREADS at 0x018 (RW, reset 0) holds LIMIT in
  bits 1:0; *tka interface*, section Registers, gives its rules. A head takes
  LIMIT when its descriptor is accepted and keeps it to its end.
- Key reads outstanding on ID 1 are at most 128, 64 or 32 for LIMIT 0, 1 or
  2 (3 acts as 2). A fabric or a shared reorder buffer that takes fewer than
  128 reads on one ID needs LIMIT set before the first head. Results do not
  depend on LIMIT.
- What a lower limit costs, from the latency testbench (cycles a head, run
  ``n1o``, and for LIMIT 1 and 2 at 500 cycles run ``rl1l`` on release 1.5's
  RTL):

  =====  =====================  =====================
  LIMIT  200 cycles of latency  500 cycles of latency
  =====  =====================  =====================
  0      21,860                 26,402
  1      21,860                 40,514
  2      31,685                 72,226
  =====  =====================  =====================

  The specification's bound of 45,000 cycles holds at 200 cycles for every
  LIMIT, and at 500 cycles for LIMIT 0 and 1 only (run ``rl1l``, which judges
  no bound).
- Worst setup inside the block is +39.7 ps at SS and worst hold +7.0 ps at FF
  (the derivative's: +57.9 ps and +7.1 ps). The minimum period of ``clk`` in
  the slow model is 961.0 ps, and that of ``pclk`` 530.2 ps. The input setup
  arcs in the slow model, the largest over each bus at the smallest slews and
  over the whole table, are at most 4.5 ps longer than the derivative's
  (``apb_penable``), and most are shorter.
- Power with the workload at LIMIT 0 is 37.93 mW at SS (the derivative's:
  38.26 mW), of which the spare cells leak 0.008 mW.
- The netlist is new: 56,601 cells with 2.70% SLVT, 684 of them the
  derivative's spare cells (``spare_*``), all unused, with their inputs tied
  and outputs open. The scan chains hold 1,652 and 1,653 flops, and the 152
  spare flops are on no chain. The lockup latch is ``scan_lockup_2`` at
  position 84 of chain 2, and the chains follow
  ``build/tka_read_limit/scan_chains.txt``.

Low-power layout
================

The low-power layout (level ``tka_low_power``, release 1.6) is revision 1.2
laid out anew with the candidate banks' clocks gated by their accesses and
the tag FIFO's entry gates behind group gates. Its abstract is revision 1.2's,
line for line: the same outline, pins, pin order, straps and feed points. Its
registers, ID (0x544B4103), results, cycles at the ports and latency figures
are revision 1.2's, so your level and its software take either layout. Its
views come from ``make lp-handoff`` in ``build/tka_low_power/handoff/`` and
are committed in ``views/tka_low_power/``. The figures below come from
sign-off run ``n1p``, ``make lp-power-typical`` (run ``n1pt``) and the
latency checks (run ``n1o``) on the same layout.

What changes for your level:

- Power and energy per engine with the locked workload at LIMIT 0 (SRAM
  parts are estimates):

  ======================  ==========  ==========  =========  ===========
  corner                  power       SRAMs       clock      energy
  ======================  ==========  ==========  =========  ===========
  SS, low-power layout    32.63 mW    24.08 mW    1.18 mW    2,169.8 nJ
  SS, revision 1.2        37.93 mW    28.80 mW    1.60 mW    2,521.9 nJ
  TT, low-power layout    33.49 mW    24.08 mW    1.44 mW    2,226.6 nJ
  TT, revision 1.2        38.96 mW    28.80 mW    1.96 mW    2,590.2 nJ
  ======================  ==========  ==========  =========  ===========

  For 64 engines that is 2,143 mW at TT against 2,493 mW. Leakage is 1.79
  mW at SS and 1.11 mW at TT per engine. The SRAM views charge each clock
  edge whether or not the chip enable is asserted, so the saving on the
  candidate banks rests on the same estimate as their power.
- The static drop is 1.26% at SS and 1.02% at TT, against revision 1.2's
  1.65% and 1.33% (estimates, from the same feed points).
- Worst setup inside the block is +15.4 ps at SS and worst hold +6.4 ps at
  FF, because cells off the critical paths went back from SLVT to LVT until
  15 ps were left in the flow's timing. The minimum period of ``clk``
  in the slow model is 985.0 ps (revision 1.2: 961.0 ps), and that of
  ``pclk`` 558.3 ps. The input setup arcs in the slow model are shorter than
  revision 1.2's at every AXI and query input, and at most 38.5 ps longer
  elsewhere (``apb_pwdata``).
- The netlist is new: 57,554 cells with 1.89% SLVT, 684 of them spare cells
  as in the derivative, four bank clock gates
  (``u_select.u_merge.g_bank[*].u_cg_bank``) and eight group gates
  (``u_gather.u_tags.g_group[*].u_cg_group``). The scan chains hold 1,652 and
  1,653 flops; the lockup latch is ``scan_lockup_2`` at position 84 of chain
  2, and the chains follow ``build/tka_low_power/scan_chains.txt``.
- Nothing else changes: the masks are all new, since the cells moved, but
  every rule of *tka interface* and every port budget is revision 1.2's.

1.2 GHz speed grade of the low-power layout
===========================================

The level ``tka_low_power_1g2`` is the low-power layout's RTL implemented
again for the faster bin's 0.833 ns main clock. Its abstract has the low-power
layout's outline, pins, pin order, M7 straps, feed points and 684 spare
cells, and its registers, ID (0x544B4103), results and cycles at the ports are
revision 1.2's, so your level takes it in the same slot. Its views come from
``make lp12-handoff`` in ``build/tka_low_power_1g2/handoff/`` and are
committed in ``views/tka_low_power_1g2/``. The figures below come from
sign-off run ``n1q``, ``make lp12-power-typical`` (run ``n1qt``) and the
latency checks (run ``n1o``) on the same layout.

What changes for your level:

- ``clk`` runs at 0.833 ns. The port budgets are the same in picoseconds
  (AXI 550 ps, query 400 ps, result 350 ps) and count from the registers'
  mean clock arrival, which is 296.1 ps at SS and 176.4 ps at FF, against
  269.9 ps and 160.8 ps in the low-power layout, because the tree is deeper.
  The minimum period of ``clk`` in the slow model is 818.0 ps and that of
  ``pclk`` 559.2 ps. The crossings and reset inputs are bounded to 0.833 ns.
- In the slow model, at the first point of each table, the input setup arcs
  are shorter than the low-power layout's at 517 of 526 inputs, by up to
  155.5 ps at ``axi_arready``, since no handshake reaches a clock gate. The
  longest is 17.1 ps (``res_ready``). The nine that are longer, eight
  ``q_data`` bits and ``scan_in[5]``, are so by at most 23.5 ps
  (``q_data[75]``). The input hold arcs are up to 66.1 ps longer, the largest
  being 232.7 ps at ``axi_arready``, and 6 of 525 are up to 19.9 ps shorter.
  The clock-to-output arcs are up to 106.3 ps longer (``res_last``) and at 27
  of 119 outputs up to 69.8 ps shorter (``axi_araddr[23]``). Take the arcs
  from the models rather than from the low-power layout's.
- Power and energy per engine with the locked workload at LIMIT 0 (SRAM parts
  are estimates):

  ========================  ==========  ==========  =========  ===========
  corner                    power       SRAMs       clock      energy
  ========================  ==========  ==========  =========  ===========
  SS, speed grade           36.49 mW    25.46 mW    1.69 mW    2,029.1 nJ
  SS, low-power layout      32.63 mW    24.08 mW    1.18 mW    2,169.8 nJ
  TT, speed grade           37.55 mW    25.46 mW    2.05 mW    2,087.8 nJ
  TT, low-power layout      33.49 mW    24.08 mW    1.44 mW    2,226.6 nJ
  ========================  ==========  ==========  =========  ===========

  For 64 engines that is 2,335 mW at SS and 2,403 mW at TT, against 2,428 mW
  at SS for 64 engines of release 1.5's revision 1.2 at 1.0 GHz (37.943 mW
  each, run rel31), for which the supply was planned. The locked workload
  costs 129.9 uJ at SS and 133.6 uJ at TT over 64 engines. A head takes fewer
  nanoseconds, so each workload costs less energy than at 1.0 GHz.
  Leakage is 1.91 mW at SS and 1.13 mW at TT per engine.
- The static drop is 1.36% at SS and 1.14% at TT (estimates, from the same
  feed points).
- Worst setup inside the block is +15.3 ps at SS and worst hold +2.5 ps at FF.
- The netlist is new: 59,106 cells with 5.39% SLVT, 684 of them spare cells
  in the derivative's grid, with the low-power layout's bank and group clock
  gates. The scan chains hold 1,652 and 1,653 flops; the lockup latch is
  ``scan_lockup_2`` on chain 2, and the chains follow
  ``build/tka_low_power_1g2/scan_chains.txt``.
- A head at 240 cycles of fabric latency (the fabric's 200 ns) takes 22,460
  cycles, 18.7 us at 0.833 ns, against 21,860 cycles, 21.9 us, in the
  low-power layout at 200 cycles and 1.0 ns.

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
edges and x on the bottom edge, in the layout of 035b9b3 and its abstract. A bus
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
never reads them. The outputs ``axi_araddr[2:0]`` and ``axi_arlen[7:2]`` are
always 0, and so are ``res_data[31:16]`` in release 1.0 (revision 1.1 drives
them). The inputs ``apb_pwdata[31:4]``,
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
sign-off run ``n1t`` at the typical corner (0.7 V). The drop rests on the SRAMs'
power, so it is an estimate. The VDD row holds the figures of ``n1t``'s report
(``ir_drop_mv`` and ``ir_drop_pct``). Those figures cover VDD only, so the VSS
row comes from the VSS analysis of the same run (``ir/VSS.log`` and
``ir/VSS.voltage.csv`` in ``build/signoff_rec/tka/``), which its IR check
quotes too.

=====  ===========================  ===========  ======================
rail   block's drop (estimate)      share of 3%  left to your grid
=====  ===========================  ===========  ======================
VDD    8.59 mV                      1.23%        1.77% (12.41 mV)
VSS    5.95 mV                      0.85%        2.15% (15.05 mV)
=====  ===========================  ===========  ======================

Both worst points lie at the candidate bank ``u_select.u_merge.g_bank[1]``,
at (92.578, 98.928) on VDD and (92.578, 98.544) on VSS.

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

The clock report (``make clock-report`` on the layout of 035b9b3, run ``n1c``)
times each corner in a session of its own, on the sign-off extraction that is
handed off as the SPEF, under the functional constraints. Those drive each
clock port with a ``BUFx4_ASAP7_75t_L`` and derate cells and nets by 5%, which
the early and late figures include. The delay runs from the clock port to
every register clock pin (10,511 on ``clk``, 83 on ``pclk`` with the lockup
latch), and the skew is the maximum less the minimum at the registers. The
reports are ``clock_report_slow.txt`` and ``clock_report_fast.txt`` in the
hand-off folder.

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
     - 200.7 / 210.0 / 233.2
     - 231.0 / 246.5 / 270.7
     - 32.5, 39.7
   * - ``clk``
     - FF
     - 114.2 / 121.8 / 134.5
     - 130.4 / 141.8 / 155.1
     - 20.3, 24.7
   * - ``pclk``
     - SS
     - 74.3 / 77.0 / 79.0
     - 88.5 / 91.2 / 94.3
     - 4.8, 5.8
   * - ``pclk``
     - FF
     - 43.3 / 45.4 / 47.1
     - 51.0 / 53.1 / 55.4
     - 3.7, 4.4

The earliest ``pclk`` sink is the register ``u_regs.paddr_reg[0]``. The SRAMs
are clocked from ``clk`` only and are listed apart. The candidate banks see the
clock 18 to 35 ps after the registers' late mean, and the key buffers 8 to
10 ps after it.

.. list-table:: Insertion delay at the SRAM clock pins, in ps
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - SRAM
     - SS early
     - SS late
     - FF early
     - FF late
   * - ``u_gather.u_rep_even.u_ram``
     - 221.4
     - 257.4
     - 127.9
     - 148.3
   * - ``u_gather.u_rep_odd.u_ram``
     - 220.2
     - 256.0
     - 126.9
     - 147.2
   * - ``u_keybuf.g_macro[0].u_ram.u_ram``
     - 222.7
     - 255.9
     - 132.3
     - 152.2
   * - ``u_keybuf.g_macro[1].u_ram.u_ram``
     - 221.4
     - 255.0
     - 130.3
     - 150.2
   * - ``u_select.u_merge.g_bank[0].u_bank.u_ram``
     - 244.4
     - 281.0
     - 143.0
     - 164.1
   * - ``u_select.u_merge.g_bank[1].u_bank.u_ram``
     - 238.7
     - 276.6
     - 139.7
     - 160.8
   * - ``u_select.u_merge.g_bank[2].u_bank.u_ram``
     - 238.2
     - 275.9
     - 139.2
     - 160.2
   * - ``u_select.u_merge.g_bank[3].u_bank.u_ram``
     - 236.7
     - 277.2
     - 139.8
     - 162.7

The port budgets below count from the mean clock arrival at the port registers,
midway between early and late, which sign-off run ``n1t`` measured as follows.

==========  ========  ========  ========
clock       SS        TT        FF
==========  ========  ========  ========
``clk``     228.4 ps  166.7 ps  131.8 ps
``pclk``    84.2 ps   61.9 ps   49.2 ps
==========  ========  ========  ========

Sign-off run ``n1t`` also measured a skew of 35.7 ps over the registers of
``clk`` at SS (216.3 to 252.0 ps) and a port skew of 21.3 ps, which is the
distance from the mean above to the furthest port register of ``clk``
(``u_round.beat_pending`` at 249.6 ps).

The timing models carry the trees as clock-tree arcs, which depend on the slew
at the clock pin. At a slew of 0 the hand-off views give 188.4 to 244.4 ps for
``clk`` and 71.0 to 82.0 ps for ``pclk`` at SS, and 111.0 to 146.9 ps and
42.2 to 49.1 ps at FF (rising edge). These are the views written from the
layout of 035b9b3.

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

Sign-off timing
===============

Sign-off run ``n1t`` timed both modes at SS, TT and FF on its own extraction of
the layout, which is the SPEF in the hand-off folder, with the
``BUFx4_ASAP7_75t_L`` drivers that the constraints assume on the inputs.

=======================  ========  ========  ========
worst slack (ps)         SS        TT        FF
=======================  ========  ========  ========
setup, functional        +50.0     +172.7    +226.1
hold, functional         +18.4     +13.0     +7.7
setup, shift             +989.9    +994.2    +994.5
hold, shift              +18.4     +13.0     +7.7
=======================  ========  ========  ========

The worst setup path at SS runs inside the scoring unit, from
``u_score.key_operand[145]`` to ``u_score.part_reg[4][16]``. The worst hold at
SS and TT is at the input ``q_data[253]``, and at FF it is a scan input (SI) fed
by the neighbouring flop of its chain. In shift mode the worst setup figure is
the bound of one ``clk`` period on ``rst_n``, since every shift path has more
than 4.5 ns. None of these paths touches an SRAM. Paths that do are timed on the
SRAMs' typical views with a 10% derate, so their slacks are estimates.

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
035b9b3, and ``make scan-sim`` on that layout (run ``n1o``) shifted a flush
and a random pattern through every chain at 10 ns.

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

The shift models ``tka_top_shift_slow.lib`` and ``tka_top_shift_fast.lib``
time the scan ports against your shift clock (see Hand-off views). They leave
out the step from the last APB flop of chain 1 through the lockup latch to the
first main-clock flop, because it runs between ``clk`` and ``pclk`` inside the
block. To time that step with your own skew between the two pins, time the
block flat:

1. Read ``tka_top.v`` for the block and each instance's parasitics with
   ``read_spef -path`` and the instance name.
2. Define your shift clock at 10 ns where it enters the die, so that it reaches
   ``clk`` and ``pclk`` of every instance, and set ``scan_en`` to 1 by case
   analysis.
3. Repeat the exceptions of ``tka_shift_slow.sdc`` or ``tka_shift_fast.sdc``
   under each instance's name. The hold exception on the six groups of
   main-domain crossing ends becomes ``set_false_path -hold -to`` on those
   pins, since one clock now reaches both domains. Those D inputs capture
   nothing while the chains shift. The bounds on ``rst_n`` and ``presetn`` stay
   as they are.
4. Give each ``scan_in`` and ``scan_out`` at most 5 ns outside the block.

The step through the lockup latch stays timed, and so does the skew between an
instance's ``clk`` and ``pclk`` pins, which your tree adds to the block's own.
Inside the block, with both pins clocked in phase, sign-off run ``n1t`` met hold
in shift mode at every corner (see Sign-off timing).

Power
=====

Sign-off run ``n1t`` measured the power at the typical corner (0.7 V) with the
activity of the testbench's workload run (``test=workload``, fabric latency 200
cycles, 95,961 ns), simulated without cell delays, so glitch power is left out.
Sign-off charges each of the eight SRAMs its Liberty power plus 2 mW. Both
SRAM rows, and hence the totals, rest on the SRAMs' typical-only views and are
estimates.

===============================  ================  ==================
part                             one engine (mW)   64 engines (mW)
===============================  ================  ==================
clock tree                       1.33              85
registers                        2.13              136
other standard cells             3.30              211
standard cells in all            6.76              433
SRAMs, Liberty power (estimate)  12.49             799
SRAMs, 2 mW each (estimate)      16.00             1,024
engine in all (estimate)         35.25             2,256
===============================  ================  ==================

The four candidate banks take 11.31 mW of the SRAMs' Liberty power. At 0.7 V
one engine draws about 50 mA and the 64 engines about 3.2 A (estimates).

Hand-off views
==============

``make handoff`` writes the views into ``build/tka/handoff/`` from the final
layout. It stops with an error if a view is missing, empty or lacks its
expected content, if a timing model holds another library than its file's
name, if the abstract fails its check against the layout, or if the router
finds the power intent at odds with the layout. ``make clock-report`` adds the
two clock reports. The counts below are those of the views written from the
layout of 035b9b3.

A view is written again only when the content of one of its inputs or
settings changes, so a second ``make handoff`` on the same layout rewrites
nothing, and a layout rebuilt to the same files leaves the views as they are.
``build/tka/handoff/work/inputs/`` holds the checksums that it compares.

==========================  ==========================================================
file                        contents
==========================  ==========================================================
``tka_top.gds``             final layout (the SRAMs are drawn by their LEF pins only)
``tka_top.lef``             abstract: 708 signal pins, VDD and VSS on M7, obstructions
                            on M1 to M7 and the base layers over the L
``tka_top.v``               final netlist, 46,253 instances with the eight SRAMs,
                            without fill, decap and tap cells
``tka_top_slow.lib``        timing model of the functional mode at SS, 0.63 V, 100 C
``tka_top_fast.lib``        timing model of the functional mode at FF, 0.77 V, 0 C
``tka_top_typical.lib``     timing model of the functional mode at TT, 0.70 V, 25 C
``tka_top_shift_slow.lib``  timing model of the shift mode at SS, 0.63 V, 100 C
``tka_top_shift_fast.lib``  timing model of the shift mode at FF, 0.77 V, 0 C
``tka_top_slow.spef``       parasitics of 48,820 nets, for the slow corner
``tka_top_fast.spef``       parasitics of 48,820 nets, for the fast corner
``tka_func_slow.sdc``       functional constraints at SS
``tka_func_fast.sdc``       functional constraints at FF
``tka_shift_slow.sdc``      scan shift constraints at SS
``tka_shift_fast.sdc``      scan shift constraints at FF
``tka_top.upf``             power intent: one always-on domain on VDD and VSS
``scan_chains.txt``         order of the eight scan chains, as stitched by placement
``clock_report_slow.txt``   clock insertion delay and skew at SS
``clock_report_fast.txt``   clock insertion delay and skew at FF
==========================  ==========================================================

The abstract and the five timing models are also committed in ``views/``
(``make views``), each with a first line that names the last commit of the
layout's sources. Sign-off builds the six views again and compares them
with the committed copies, the abstract as text and the models figure by
figure, so a committed view that no longer matches the layout fails sign-off.

In the abstract, each signal pin is cut out of its layer's obstruction with one
spacing on either side along its edge, and each supply strap is cut out
exactly. M8 and M9 carry no obstruction, so your grid can cross the block.

Each timing model was written in a session with only its own corner loaded, so
the fast model has the fast clock-to-output. The functional models come from
``tka_func.sdc`` and the shift models from ``tka_shift.sdc``, each read without
its ``set_driving_cell`` lines, because the model would otherwise count the
driver of the clock port into every arc. The typical model uses the kit's TT
cell libraries. The SRAMs have typical views only, and every model uses them.
Each model has 547 setup and 545 hold arcs on inputs and 206 clock-to-output
arcs (an early and a late one on each of 103 outputs). The models were written
with the derates of their constraints in force (5% on cells and nets, 10% on
the SRAMs, the same in both modes), so a derate that you put on the block's
own cell would count them twice. The only exceptions that the models leave out
are the bounds between ``clk`` and ``pclk``, which lie wholly inside the block.

A model holds neither the port delays nor the clock period of its mode, and
the router's timer keeps the D and SI checks of every scan flop whatever the
value of ``scan_en``. Each shift model therefore has the same arcs as the
functional model of its corner, within 0.06 ps, and you time shifting by
giving it your shift clock and the 5 ns scan budgets. The minimum periods
below are those of the models that ``make handoff`` wrote.

=======================  ============  =============
model                    ``clk`` (ps)  ``pclk`` (ps)
=======================  ============  =============
``tka_top_slow.lib``     950.7         516.6
``tka_top_typical.lib``  690.5         370.8
``tka_top_fast.lib``     554.6         288.9
=======================  ============  =============

Hold at the inputs depends on your drivers. The sessions that wrote the views
(``make handoff``) timed the block with no driver on the inputs and an input
delay of 0, and found these worst slacks.

==============================  ========  ========
worst slack (ps)                SS        FF
==============================  ========  ========
setup                           +49.5     +235.1
hold, at ``q_data[253]``        -10.4     -2.9
hold, at ``apb_paddr``          +30.8     +6.5
==============================  ========  ========

The sessions that wrote the typical and shift models (``make handoff``, in
the same setting) found their worst hold at ``q_data[253]`` too.

==============================  ========  ========
worst slack (ps)                setup     hold
==============================  ========  ========
functional, TT                  +185.4    -4.2
shift, SS                       +995.4    -10.4
shift, FF                       +997.0    -2.9
==============================  ========  ========

The block meets hold in sign-off run ``n1t`` with the ``BUFx4_ASAP7_75t_L``
driver that its constraints assume, and its worst input at SS (``q_data[253]``)
sets the functional hold slack at SS in the table under Sign-off timing. The
hold arcs of the views hold your driver and wire to that margin.

Both SPEF files hold the extraction of the final layout that sign-off makes
(OpenROAD with the kit's rules), and they are the same file under two names,
because the kit has one set of extraction rules for ASAP7. Read them with
``read_spef -path`` and the block's instance name for flat timing.

The constraints are handed off as plain SDC, one file for each mode and
corner, with every value resolved on the layout of 035b9b3, so any SDC reader
takes them. Their port delays count from the clock edge at the clock port.
Each holds its budget and that corner's clock arrival at a reference register
near the mean, and each output delay also gives back the clock path that its
register shares with the reference register, which is why every corner has a
file of its own. The header of each file names the reference registers and
their arrivals. At your level you replace their port delays with your own.

``tka_top.upf`` describes the block as one power domain, ``PD_TOP``, whose
primary supplies are the supply pins ``VDD`` and ``VSS``. Both must stay on
while the block is in use. The file declares no isolation, no retention and no
level shifter, because no supply inside the block is switched and every port
works at ``VDD``. ``make handoff`` has the router read it on the final layout
and write back what it read, and it stops unless that names exactly the
layout's supply nets and pins, with ``VDD`` as power and ``VSS`` as ground,
and holds no switch, isolation, level shifter or retention.

``make check-handoff-sdc`` times each mode and corner twice in fresh sessions
on the hand-off netlist and SPEF, once with the project's constraints and once
with the hand-off file. Worst slack and the slack at each port and path end
must agree within 1 ps, and the hand-off file must read without a warning.
The check times with the router's timer, so its slacks can differ slightly
from those of sign-off.

Estimates and gaps
==================

The SRAMs have abstract views with typical timing and power only. Their timing
in every model is that view with a 10% derate, and their power in sign-off is
that view's figure plus 2 mW, so every figure that passes through an SRAM is an
estimate, and so are the power and the IR drop. No arc of a port passes through
an SRAM, since every port has its own register.

Two kinds of view are not handed off:

- Noise and current-source models. The kit's cell and SRAM Liberty files hold
  NLDM tables only, with no noise or current-source data, so none can be
  written for the block, and its timing models are NLDM tables too.
- The SRAMs' own views. The SRAMs sit inside the block, so your level sees
  them only through the block's views. The kit gives them an abstract LEF, a
  typical Liberty file and a behavioural model but no layout, which is why the
  GDS draws them by their LEF pins.
