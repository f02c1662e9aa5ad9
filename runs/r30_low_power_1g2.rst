=========================================================================
r30: layout and sign-off of the low-power layout's 1.2 GHz speed grade
=========================================================================

The level's RTL is the low-power level's copy with
low_power_1g2/low_power_1g2.patch, which takes ARREADY, RVALID, QVALID and
RREADY off the eleven gate enables that the budgets of r29 list. Its bench
passed at 0.833 ns with ``head_cycles`` 21,856, as revision 1.2's, and the
unit benches and the latency check at 240 cycles passed on the copy (``make
lp12-unit``). The gather engine's late selects run in ``tka_gather_tb``, the
merge engine's bank enables in ``tka_select_tb``, and the round controller's
result and query paths in ``tka_top_tb``, which stalls RREADY in one cycle
of five and leaves gaps between QVALID beats; the project has no bench of
the round controller alone. Two
layouts were made with ``make lp12-layout`` at a fixed thread count; each
takes about six minutes from synthesis to the final DEF.

First layout (lg1)
==================

Synthesis at 0.833 ns gave 44,023 cells of 6,941.6 um2 (9.0% SLVT), so the
start is 46.13% of the derivative's L core, under the cap of 7,060 um2.
Placed timing with ideal clocks met the period (worst -0.0 ps), so routing
went ahead without an RTL stage.

==========================  ===========  ========  =======
stage                       setup (SS)   hold      SLVT
==========================  ===========  ========  =======
placed, ideal clocks        -0.0 ps                9.0%
after the tree, repaired    -17.9 ps     +9.8 ps   15.93%
global route, repaired      -1.0 ps      +8.2 ps   18.75%
detailed route              +5.7 ps      +8.4 ps   18.75%
final, after the swap       +5.7 ps      +8.6 ps   4.90%
==========================  ===========  ========  =======

The swap returned 8,202 of 10,518 SLVT candidates to LVT. After the tree no
port reached a gate enable, and on the final layout every port group and
every bank enable met its budget (bank enables +60.8 ps or more). The full
sign-off (run lg1s) failed only its slack item::

    FAIL  slack        41 of 42 items passed, 327 s
    PASS  power        4 of 4 items passed, 975 s
    figures: ... power_mw=36.601 period_ns=0.833 setup_slack_ns=-0.001977 hold_slack_ns=0.00863
    SIGNOFF FAIL tka_low_power_1g2 (not signed off): 29 passed; failed: slack, record

Five AXI input paths missed by 1.1 to 2.0 ps (``axi_rdata[222]``,
``axi_rdata[248]`` and three from ``axi_arready`` to ``readback_owed``),
where the flow's timer read +5.7 ps or more on the same extraction.
Sign-off takes the port delays from the register nearest the mean clock
arrival across its three corners, and the flow across two, so the two
timers use different reference registers for the ports. The path into
``r_data_q[222]`` had six hold buffers and +38.4 ps of hold at FF, more than
the FF check needs. The record check failed because the level had no row in
runs/signoff.csv yet.

Second layout (lg2)
===================

The level's settings make the ECO stage mend setup to 15 ps rather than 5 ps.
The stage then kept 4 of 129 choices, one of them a larger SLVT twin for a
hold buffer on ``axi_rdata[222]``, and its report stopped on a fault of its own: a
kept choice that was not the last of its group was recorded after the
refused ones, so the applied list no longer followed the plan. flow/eco.tcl
now records every choice in the planned order; the changes themselves are
the same. The flow read +15.0 ps at SS and +8.6 ps at FF on the final layout,
with 4.91% SLVT.

Budgets after the tree and on the final layout (``make lp12-budgets``), in
ps, setup at SS and hold at FF::

    group        after the tree     final
    AR inputs    +3.8   +17.5      +18.5  +15.3
    R inputs     +25.5  +15.1      +15.6  +16.2
    query input  +96.0  +12.3      +125.7 +16.2
    result input +57.9  +17.2      +107.6 +15.8
    AR outputs   +24.9  +25.6      +51.1  +30.8
    bank enables +65.5 or more     +60.7 or more
    gate enables reached from a port: none

The full sign-off on commit 6851999 with ``--record`` (run lg2s, 40 minutes)
wrote the level's row into runs/signoff.csv::

    PASS  equiv        6 of 6 items passed, 180 s
    PASS  slack        42 of 42 items passed, 460 s
    PASS  power        4 of 4 items passed, 1281 s
    PASS  ir           2 of 2 items passed, 1611 s
    PASS  mutants      2 of 2 items passed, 2409 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_head_cycles=21856 ... power_mw=36.603 period_ns=0.833 setup_slack_ns=0.007606 hold_slack_ns=0.00863
    SIGNOFF PASS tka_low_power_1g2: 30 passed; not applicable: antenna, levels, faults, record

Equivalence proved 13,234 of 13,234 registers against the synthesized
netlist, mutants 30 of 30 and 20 of 20, coverage 99.7% of lines and
branches, and the static drop is 1.38% at SS.

Power
=====

At SS with the locked workload, in mW, by ``make lp12-breakdown`` on each
run (SRAM parts are estimates):

=================  ========  ========  ==============
figure             lg1s      lg2s      bound or plan
=================  ========  ========  ==============
macros             25.458    25.458    25.49 (plan)
clock network      1.721     1.721
registers          3.671     3.671
logic              5.751     5.753
leakage            1.897     1.898
total              36.601    36.603    37.943
energy (nJ)        2,035.1   2,035.2
=================  ========  ========  ==============

The banks are clocked in 57.7% and 54.5% of the workload's cycles, their
accesses take 57.6% and 54.4%, and the difference is the reset cycles, so no
bank cycle was added and none of the 7% widening budget was used. The R gate,
which now opens in every cycle of RREADY, is open in 100% of cycles against
82.2% in the low-power layout. The breakdown first read the banks as clocked
in 69.3% of cycles, because it took the clock as 1.0 GHz; it now takes the
period from the run. At TT the level draws 37.766 mW with a static drop of
1.22% (run lg2t).

Own checks
==========

``make lp12-own-checks`` on the final layout (run lg2o) passed: scan shift
through all eight chains (1,652 and 1,653 flops), the four-state reset, the
SLVT share (4.91% of 59,242), the floorplan targets (46.13% start, 54.45%
final), the spare report on the placed and the final DEF (worst point 12
flops and 36 gates within 40 um), the latency testbench and the budgets::

    head time: 22460 cycles at a fabric latency of 240 cycles and a 0.833 ns clk, LIMIT 0
    head time: 30142 cycles at 600 cycles, LIMIT 0
    head time: 22460 at 240 cycles, LIMIT 1, and 37084 at LIMIT 2
    sort latency 17, respawn latency 5, group wait 0 cycles at every one
