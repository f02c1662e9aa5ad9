==========================================================
r21: the deep key-buffer derivative, synthesis to sign-off
==========================================================

The derivative holds 128 keys in flight in a new L outline. This record covers
its synthesis and outline (runs d0 and d1), its placement and layout (d0l,
d1p, d1l), the latency testbench on it and on two designs that must fail
(d1o, d3r, d3t), and its full sign-off (d1s). Every layout ran the flow of
release 1.0 at the fixed thread count, with the level's settings read over the
flow's, and took under four minutes.

Synthesis and outline (runs d0 and d1)
======================================

The first full synthesis at 32 lanes (run d0, the level's patch before its
run pointers were made one-hot) gave 44,193 cells and 6,926.2 um2. Its worst
path before layout, -325.8 ps, runs from ``u_gather.walk_pending_odd`` into the
128 entries of the tag FIFO, whose data net drives 128 D pins unbuffered.
Synthesis leaves such nets to layout, and by its own estimate of the layout it
met 1.0 ns with 1 ps to spare. With 7,692.7 um2 of macros, flow/floorplan.py
put the L at W = 280.26 um for 46.08%.

A timing check of d0's netlist put the run data about 60 ps later on the merge
engine's longest path than in revision 1.1, in the binary five-way select of
the merging pair's window. The read and pair pointers were made one-hot, which
gave 43,747 cells and 6,896.6 um2 (run d1) and the same width, 45.99% of the L
core. That width was frozen in deep_buffer/settings.tcl.

========================  ===========  ===========  ===========
figure                    d0           d1           revision
                                                    1.1
========================  ===========  ===========  ===========
cells                     44,193       43,747       37,751
cell area (um2)           6,926.2      6,896.6      about 5,760
macros (um2)              7,692.7      7,692.7      5,218.9
W for 46% (um)            280.26       280.26       243.54
starting utilization      46.08%       45.99%       46.0%
========================  ===========  ===========  ===========

Placement (run d1p)
===================

The macros stand as doc/plan.rst gives them: the key buffers on the bottom
edge of the left part with their pin edges facing across a 21.6 um channel,
the candidate banks under the notch facing the inside corner, and the
representative-index buffers above the AR pins. The placer put the score
array's flops around (35, 78) um beside the key buffers, the sorter's around
(148, 97) in the upper arm toward the inside corner, and the run registers and
merge engine under the notch at (173, 31) and (214, 20), next to the banks.
Placed utilization is 50.26%.

Placed timing at SS with scan flops, clock gates, OCV and uncertainty in is
+32.1 ps, within the 50 ps that the change allows before detailed routing. The
worst placed ends are the score array's partial sums:

::

   u_score.part_reg[1][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  933.5  901.5   32.1 (MET)
   u_score.part_reg[1][16]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  943.6  908.4   35.2 (MET)

The port paths were timed on the placed database with the level's functional
constraints and placement parasitics: the worst R input has +264.8 ps (into
``u_gather.r_valid_q``), the worst R data input +362.8 ps
(``u_gather.r_data_q[33]``) and the worst AR output +168.3 ps
(``axi_arvalid``). The R pins under the key buffers are therefore no problem.

Global routing found no gcell edge over its capacity. Its tightest spot, at
(53.6, 42.2) um in the channel between the key buffers, is at 113% of what
detailed routing can fill, and 0.2% of the die is above 100%. Detailed routing
ended with no violation.

Layout (runs d0l and d1l)
=========================

d0's netlist was laid out to GDS to see where the clock stands before the
outline was frozen. It closed at +47.5 ps setup at SS and +6.9 ps hold at FF,
with 56,497 cells and 4.17% SLVT, no DRC marker and 53.34% final utilization.

d1's layout closed too:

================  =========  =======  =======  ========  =======
stage             setup SS   hold SS  hold FF  cells     SLVT
================  =========  =======  =======  ========  =======
placement         +32.1      n/a      n/a      n/a       n/a
clock tree        +9.8       +14.7    +9.4     54,916    3.86%
global route      +28.6      +20.4    +9.1     56,485    5.74%
final             +48.8      +20.8    +6.2     56,485    5.74%
================  =========  =======  =======  ========  =======

After the tree and before its repair, the worst setup end was the enable of
the fifth run register's clock gate (``u_select.u_runs.g_run[4].u_cg_run``,
-53.4 ps), since a gate's clock pin sees the edge before the registers' mean
arrival. Sizing closed it. The worst hold before repair was at the query
register inputs (``u_round.q_data_reg[64]``, -46.5 ps at FF). The ECO stage
found nothing to mend.

Worst setup paths at SS, placed (ideal clocks) and final (the flow's timing on
the sign-off extraction):

=============================================  ==========  ==========
path family                                    d1 placed   d1 final
=============================================  ==========  ==========
score array sums (``key_operand`` to           +32.1       +52.3
``part_reg``)
``axi_arready`` to ``survivor_count``          +86.1       +48.8
=============================================  ==========  ==========

Sign-off's own timer reads the ``axi_arready`` path at +41.2 ps (run d1s).

Latency (runs d1o, d3r and d3t)
===============================

``make db-own-checks`` on d1's layout (run d1o) passed: scan shift on all eight
chains, the four-state reset, the SLVT share, the floorplan targets on the final
DEF (45.99% at the start, 53.37% final) and the latency testbench at both
fabric latencies.

============================  =============  ========  ========  =====  ====
design                        latency        head      sort      resp.  wait
============================  =============  ========  ========  =====  ====
derivative (d1o)              200            21,860    17        5      0
derivative (d1o)              500            26,402    17        5      0
derivative, three run         200            28,396    652       5      10,464
registers (d3r)
revision 1.1 (d3t)            200            31,685    17        5      0
revision 1.1 (d3t)            500            72,226    17        5      0
============================  =============  ========  ========  =====  ====

Head, sort and respawn are in cycles of ``clk``, wait is the number of cycles in
which a group's first key beat waited on ``group_grant``. Run d3r is a scratch
copy of the level's sources with revision 1.1's ``tka_select_runs.sv``, and it
shows finding D1 of the review: the merge that holds two of three registers
makes the next pair's second group wait, its first beat holds the port's later
beats in the key buffer, and every later group of the round misses the sort
latency. Each new bound of the latency check failed once:

::

   latency-check: FAIL, head time 31685 cycles at a fabric latency of 200 cycles and a 1.0 ns clock, over the limit of 27000
   latency-check: FAIL, head time 72226 cycles at a fabric latency of 500 cycles and a 1.0 ns clock, over the limit of 45000
   latency-check: FAIL, group wait 10464 cycles at a fabric latency of 200 cycles, over the limit of 0

The first two are revision 1.1 (d3t), the third the derivative with three run
registers (d3r), which also missed the sort bound (652 cycles) and the head
time (28,396). Revision 1.1 never waits on ``group_grant`` at these latencies,
because its keys arrive far slower than its merges run. It waits below about
128 cycles of latency (7,172 cycles at 100), outside the derivative's targets.

Full sign-off (run d1s)
=======================

The first full sign-off of d1's layout passed 28 checks and failed structure:
the lockup latch of the scan chains is ``scan_lockup_2`` in this layout, since
placement put the APB flops on chain 2, while the configuration allowed
``scan_lockup_1`` as in the other levels. The configuration now names
``scan_lockup_2``, and the second run (d1s, with ``--record``, on 4a06be2,
23 minutes) gave:

::

   SIGNOFF PASS tka_deep_buffer: 29 passed; not applicable: frozen, antenna, levels, faults, record

======================  ===================================================
figure                  d1s
======================  ===================================================
setup, func, SS         +41.2 ps, ``axi_arready`` to
                        ``u_gather.survivor_count[1]``
setup, shift, SS        +4,519.7 ps
hold, func, FF          +6.1 ps, ``u_score.key_operand[69]`` to
                        ``u_round.beat_position[0]``
minimum period, SS      843 ps, at the representative-index buffer's clock
power, SS               38.13 mW (SRAMs 28.80, leakage 1.86), estimate
IR drop, SS             1.64% on VDD, 1.05% on VSS, at candidate bank 1,
                        estimate
bench head_cycles       21,856 against the goal of 27,000
cells                   43,583 counted by sign-off's size check
equivalence             13,222 of 13,222 registers with the synthesized
                        netlist
coverage, mutants       99.7% of lines and branches, 30 of 30 and 20 of 20
DRC, LVS                0 markers, no short or open
======================  ===================================================

``make db-power-typical`` (run d1t) ran the power and IR checks at TT: 39.05 mW
with the workload (standard cells 10.25 mW, of which the clock 1.98 mW and
leakage 1.13 mW, and the SRAMs 28.80 mW), and an IR drop of 1.33% on VDD and
0.95% on VSS, all estimates. Revision 1.1 takes 35.16 mW at TT. The workload
takes 66,491 ns here against revision 1.1's 95,961 ns, so one head costs less
energy (2,596 nJ against about 3,374 nJ) while the power is higher.

Not checked: the SRAMs have typical-only abstract views, so their timing and
power, the power totals and the IR drop are estimates, and the GDS draws them
by their LEF pins.
