======================================
r19: layout of the 1.2 GHz speed grade
======================================

The speed grade's layout runs the flow of release 1.0 on the level's netlist,
constraints and settings, in release 1.0's outline, pins and straps, at the
flow's fixed thread count. This record covers the layout of g1's netlist, the
two passes on g2's and the full sign-off of the second (record r18 has the
synthesis runs). Each layout took under four minutes.

Layout of g1 (run g1l)
======================

g1's netlist was laid out to GDS only to see where the clock stands, since it
is 26 um2 over the area budget. It closed: +29.2 ps setup at SS and +8.2 ps
hold at FF in the flow's final report, with 47,593 cells and 17.55% SLVT.
Sign-off's slack and electrical checks on it (``--only slack,electrical``)
passed with setup +28.6 ps and hold +8.2 ps. The final checks found one
wiring fault, a loop on the net ``net5185`` on M2, which the layout of g2 no
longer has.

================  =========  =======  =======  ========  =======
stage             setup SS   hold SS  hold FF  cells     SLVT
================  =========  =======  =======  ========  =======
placement         -103.2     n/a      n/a      n/a       n/a
clock tree        +0.8       +19.9    +9.4     46,598    16.24%
global route      +11.3      +21.3    +9.3     47,593    17.55%
final             +29.2      +18.1    +8.2     47,593    17.55%
================  =========  =======  =======  ========  =======

Placement is timed with ideal clocks, and the stages after it with the tree.

Layout of g2 (run g2l)
======================

The first pass on g2's netlist stopped after global routing with one gcell
edge over its capacity:

::

   violation type: Horizontal congestion
     comment: capacity:20 usage:19 congestion:1
     bbox = (157.3200, 17.1000) - (157.8900, 17.6700)

The edge lies on M2 beside the lower corner of the left key buffer's pin edge
(the macro starts at x = 158.112, y = 17.28), where its lowest pins meet the
hold buffers below them. Release 1.0's settings hold back 0.4 of M2's tracks
for pin access, and the level's settings (speed_grade/settings.tcl) hold back
0.35, which routed with no edge over and no DRC marker. Nothing else changed
between the two passes.

================  =========  =======  =======  ========  =======
stage             setup SS   hold SS  hold FF  cells     SLVT
================  =========  =======  =======  ========  =======
placement         -18.0      n/a      n/a      n/a       n/a
tree, no repair   -101.0     -47.5    -39.0    41,508    20.24%
clock tree        +7.6       +13.3    +10.0    46,451    17.62%
global route      +21.5      +15.9    +9.3     47,355    19.60%
detailed route    +31.8      +3.6     -4.2     47,355    19.60%
post-route ECO    +31.8      +6.1     +6.3     47,357    19.60%
================  =========  =======  =======  ========  =======

Placed timing at SS with scan flops, clock gates, OCV and uncertainty in was
-18.0 ps worst and -121.9 ps total, within the 42 ps (5% of the period) that
the level sets for detailed routing. The placed paths that missed were all
ARREADY's into the gather engine: ``readback_owed`` (7), ``request_level``
(4), ``survivor_count`` (2), ``request_rank`` (2), ``index_request_cand`` (2)
and ``survivor_ready_q`` (1). The ECO stage added two hold buffers.

Worst setup paths at SS before (g1, placement) and after (g2, final):

==============================================  ==========  ==========
path family                                     g1 placed   g2 final
==============================================  ==========  ==========
score array sums (``key_operand`` to            -42.8       +31.8
``part_reg``)
``axi_arready`` to ``readback_owed``            -103.2      +33.1
``axi_arready`` to ``request_rank``             -42.9       +35.7
``axi_arready`` to ``survivor_count``           -35.6       +35.7
reset synchronizer to ``axi_rready``            n/a         +35.1
==============================================  ==========  ==========

Port paths after the clock tree
===============================

On g2's final layout, timed at SS on the sign-off extraction, no AXI input
reaches a gate enable any longer. The main clock's gates that a port still
reaches are these:

================================  ============  =========
gate                              from          slack
================================  ============  =========
round skid                        res_ready     +127.1
round HEADS count                 res_ready     +129.6
round SHIFT                       q_valid       +133.0
round result                      res_ready     +213.1
================================  ============  =========

Input setup arcs of ``axi_*`` and ``q_*`` in the level's slow model
(``tka_top_slow.lib`` from ``make handoff`` on g2's layout), in ps from the
clock port's edge, the largest over each bus, at the smallest slews of the
table and the largest value of the table, beside revision 1.1's committed
model. The ports' input delays count from the mean register arrival, 233.1 ps
after the clock port at SS, so an AXI input arrives 783.1 ps after the clock
port's edge, and meets its register with 833 - 783.1 minus the arc to spare.

================  =====  ===========  =======  ===========  =======
input             bits   1g2 first    1g2 max  1.1 first    1.1 max
================  =====  ===========  =======  ===========  =======
``axi_arready``   1      -4.9         44.4     126.3        170.6
``axi_rdata``     256    -28.4        34.4     -16.1        34.2
``axi_rid``       1      -37.9        11.7     -31.0        31.6
``axi_rresp``     1      -79.4        -41.6    -63.8        -14.9
``axi_rvalid``    1      -34.6        6.3      50.0         75.7
``q_data``        256    41.5         71.0     10.8         58.1
``q_valid``       1      72.5         115.3    181.6        205.4
================  =====  ===========  =======  ===========  =======

``axi_arready`` needs 131 ps less than in revision 1.1, ``axi_rvalid`` 85 ps
less and ``q_valid`` 109 ps less, because each now ends at register D inputs
rather than at a gate enable. ``q_data`` needs 31 ps more, since its registers
now sit behind the gate that opens on QREADY.

Own checks (run g2l)
====================

``make sg-own-checks`` on g2's layout passed: scan shift on all eight chains,
the four-state reset, the latency testbench at 240 cycles of fabric latency and
0.833 ns (sort 17, respawn 5, head time 37,084 cycles against 45,000), the SLVT
share (9,282 of 47,357 cells, 19.60%) and the floorplan targets on the final
DEF (46.35% at the start, 53.64% final, chains of 1,329 to 1,330 flops). The
latency check failed as it should with the head-time bound set to 37,083:

::

   latency-check: FAIL, head time 37084 cycles at a fabric latency of 240 cycles and a 0.833 ns clock, over the limit of 37083

Full sign-off (run g2s)
=======================

``signoff run signoff/tka_1g2.toml --record`` on g2's layout, with the views
of c75d4de, gave "SIGNOFF PASS tka_1g2: 30 passed" in 16 minutes, with
antenna, levels, faults and record not applicable, and wrote the level's 14
figures to runs/signoff.csv.

=====================================  =====================================
check                                  result
=====================================  =====================================
setup, SS, func and shift              +35.1 ps, +817.6 ps
hold, SS and FF, func and shift        +6.2 ps, +6.9 ps
frozen, from release 1.0's final DEF   ports, pins, pin order and outline kept
equiv, against g2's netlist            10,646 of 10,646 registers
rtl                                    pass, 155 of 32,860 compare points of
                                       the score array's sums on 20,000
                                       random cycles
bench at 0.833 ns                      16 of 16, ``head_cycles`` 31,681
coverage, lines and branches           99.72%, 99.71%
mutants                                30 of 30, 20 of 20
power at SS, with the workload         39.11 mW (leakage 1.977, clock 1.229)
IR drop at SS                          1.68%
DRC, LVS                               pass
=====================================  =====================================

Sign-off's setup at SS reads 3.3 ps more than the flow's final report
(+31.8 ps), since the flow's timer is the router's.

``make sg-power-typical`` (run g2t) ran the power and IR checks at TT: 39.31 mW
in all, 1.156 mW leakage, 1.510 mW in the clock network and 30.76 mW in the
SRAMs (estimate), with an IR drop of 1.36%. Revision 1.1 gave 35.16 mW,
1.106 mW, 1.234 mW and 1.23% (run b1).
