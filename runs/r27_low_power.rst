=======================================================
r27: the low-power layout of revision 1.2, three passes
=======================================================

Level ``tka_low_power`` is revision 1.2 with low_power/low_power.patch: each
candidate bank's clock through a gate opened by its own access, and the tag
FIFO's 128 entry gates behind eight group gates. It was laid out anew in the
derivative's outline, pins, power grid and spare grid, and every pass was
judged by sign-off's power check at SS with the locked workload in a folder
of its own, against the control of record r26 (run lpc1). The patch was
committed as 7d99a9e and the level's final flow as aeced4c. Pass lp2 was a
scratch change to flow/cts_repair.tcl that was taken out again.

Power by group at SS, in mW:

=================  =======  =======  =======  =======  =======
figure             lpc1     lp1      lp2      lp3      goal
=================  =======  =======  =======  =======  =======
macros             28.795   24.084   24.084   24.084   24.094
clock network      1.588    1.117    1.117    1.117    1.217
registers          3.029    2.868    2.932    2.828
logic              4.576    4.991    5.102    4.577
leakage            1.861    1.932    1.975    1.788    1.917
total              37.988   33.060   33.236   32.607   32.916
energy (nJ)        2,525.9  2,198.2  2,209.9  2,168.1
=================  =======  =======  =======  =======  =======

Pass lp1: the patch alone
=========================

Synthesis gave 43,351 cells (6,858.1 um2, 5.0% SLVT), against the control's
43,783 cells and 3.3% SLVT. The layout routed clean with setup +51.5 ps at
SS and hold +8.1 ps at FF in the flow's report, 58,759 cells and 8.20%
SLVT. The enables of the new gates, read with propagated clocks after the
clock tree (``make lp-gate-slack``)::

    u_select.u_merge.g_bank[0].u_cg_bank.u_icg/ENA   slow   142.1
    u_select.u_merge.g_bank[3].u_cg_bank.u_icg/ENA   slow   142.1
    u_gather.u_tags.g_group[0].u_cg_group.u_icg/ENA  slow   376.1

so no bank enable needed widening, and the banks stay clocked only in their
access cycles and under reset. The gates did what the breakdown promised:

===========================================  ========  ======
part                                          lpc1      lp1
===========================================  ========  ======
bank clock pins in idle cycles                4.718     0.017
gates on the free-running clock               201       85
their power with enables low                  0.171     0.063
tag FIFO entry gates, every cycle             0.117     0.010
buffers feeding only entry gates              0.377     0.013
clock trunk buffers                           0.884     0.491
===========================================  ========  ======

The macro and clock goals held, but the total missed by 0.144 mW and the
leakage by 0.015 mW. The changes saved 4.711 mW on the macros and 0.471 mW
on the clock network, 0.11 mW more than the goals count, and the rest of the
layout gave it back:

- The score array's logic took 2.872 mW against 2.569. It held 2,427 SLVT
  logic cells against 1,228, from a synthesis that picked 5.0% SLVT where
  the control's picked 3.3%, and the repairs after it kept them.
- Hold buffers rose from 9,092 to 11,311. Every register's clock arrives
  about 22 ps later than in the control (325 against 303 ps after the tree),
  because the entry flops now sit two gates deep and the tree builder
  balances every sink to the deepest. The extra buffers, on the AXI and query
  data inputs and on scan inputs, cost 0.068 mW, 0.018 mW of it leakage.

Neither is a fault of the gates, and both are the spread between two
syntheses and layouts of nearly the same RTL that design review finding P4
describes.

Pass lp2: recovery after the clock tree (taken out)
===================================================

``repair_timing -recover_power 100`` was added to flow/cts_repair.tcl behind
a level setting, after the hold repair. Run before detailed placement it
took every change back; on the legal placement with fresh estimates it
resized 2,033 cells and took SLVT from 8.58% to 7.41% at the clock tree. The
repair after global routing then bought the slack back with SLVT cells, and
the final layout had 9.46% SLVT, setup +37.8 ps and 1.915 mW of cell and
macro leakage in the flow's report. Sign-off gave 33.236 mW, worse than lp1
on every group, so the step was taken out and the flow is as it was.

Pass lp3: SLVT back to LVT on the routed layout
===============================================

The low-leakage level's swap (eco/low_leakage/swap.tcl) ran on lp1's routed
layout after the ECO stage, with only the LVT and SLVT views read, so each
SLVT cell's one slower twin is its LVT twin. Twins share footprint and pins,
so no wire moves. The swap times both modes at both corners on the
extraction and keeps 15 ps of setup on every path through a swapped cell::

    swap: 4740 candidates ranked, 0 below the guard
    swap: 3892 of 4740 candidates swapped
    swap: check 1 finds 0 hold endpoints fallen and gives back 2 swaps (setup 2)
    swap: after func_slow setup 15.0 ps hold 18.1 ps
    swap: after func_fast setup 214.1 ps hold 8.1 ps
    swap: after shift_slow setup 990.3 ps hold 18.1 ps

SLVT fell from 8.20% to 1.58%, and every goal held, the total by 0.309 mW
and the leakage by 0.129 mW. The logic's power is back to the control's
(4.577 against 4.576 mW). The swap is now a stage of the level's layout
(``make lp-layout``), which finishes the layout from the swapped database.
On the final layout the bank enables have +119.0 ps at SS and the group
enables +412.8 ps, and the banks' chip enables +223.4 ps.

Sign-off (run lp3s)
===================

The full sign-off of the level on commit 2e0fb3c, with ``--record``, which
wrote its figures into runs/signoff.csv, took 49 minutes::

    PASS  frozen       4 of 4 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 488 s
    PASS  slack        42 of 42 items passed, 603 s
    PASS  ir           2 of 2 items passed, 1102 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS tka_low_power: 30 passed; not applicable: antenna, levels, faults, record

Setup is +16.0 ps at SS and +990.3 ps in shift, hold +8.1 ps at FF and +18.0
ps at SS, the static drop 1.26% at SS, and equivalence proved 13,234 of
13,234 registers against the synthesized netlist. The goals read::

    macro_power_mw    24.084 (at most 24.094)
    clock_power_mw    1.1171 (at most 1.217)
    power_mw          32.607 (at most 32.916)
    leakage_power_mw  1.7883 (at most 1.917)

Power at TT (``make lp-power-typical``, run lp3t) is 33.466 mW with 24.084 mW
in the SRAMs, 1.362 mW in the clock network and 1.111 mW of leakage, the
drop 1.03%, and a workload takes 2,225.2 nJ; revision 1.2 took 38.969 mW and
2,591.1 nJ (run rl1t).

Own checks (run lp3o)
=====================

``make lp-own-checks`` passed: the scan shift simulation of the eight chains
(13,221 flops, longest 1,653), the four-state reset check (ID 0x544B4103), the
SLVT share, the floorplan targets (starting utilization 45.87%, final
53.99%), the spare report (worst point (158.62, 1.755) um with 12 flops and
36 gates within 40 um) and the latency check:

=====  =======  ============  ====  =======  ==========
LIMIT  fabric   head cycles   sort  respawn  group wait
=====  =======  ============  ====  =======  ==========
0      200      21,860        17    5        0
0      500      26,402        17    5        0
1      200      21,860        17    5        not judged
2      200      31,685        17    5        not judged
=====  =======  ============  ====  =======  ==========

These are revision 1.2's figures (run rl1o). ``make lp-unit`` passed every
unit testbench of the copy, the merge engine's with the gated banks, and
``make lp-lock-design-bench`` passed the bench, coverage and mutants on the
level's copy.

What was not tried: a hold-aware scan order or a shallower tree under the
tag FIFO's group gates, either of which could take back some of the 2,219
extra hold buffers. The SRAM figures rest on typical-only views and are
estimates.
