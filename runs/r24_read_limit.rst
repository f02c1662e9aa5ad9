====================================================================
r24: revision 1.2 as a metal-only change on the derivative's spares
====================================================================

Revision 1.2 (KEYREADS) was made on the routed layout of the deep key-buffer
derivative with spare cells by eco/read_limit/, as level ``tka_read_limit``.
The first three passes ran on a scratch copy of that layout (build folder
``build/sp_db``, final DEF MD5 87a897a7, the same as the level's start), with
the scripts in the working tree after commit a3a446e; each took about four
minutes from the plan to the GDS. Run rl1 is the level's own layout on
commit 9400e83, and rl1s its full sign-off with ``--record``.

Pass rl0a: scan links and a crossing end
========================================

The first plan put each new flop at the cheapest link of a chain by wire, and
rebalanced the chains by moving chain 2's last flops to the ends of the
others. The edit routed clean (0 violations, 0 antennas, 152,813 cells
unchanged), but the flow's ECO stage, which may change nothing on this
level, stopped on hold::

    5_eco_before_func: fast_hold_wns_ps -25.4
    5_eco_before_shift: fast_hold_wns_ps -99.5
    eco: 6 changes, more than the 0 a round may make

Two causes. A moved synchronizer flop on an ungated leaf of ``clk`` was put
before ``u_round.shift[0]``, which sits behind a clock gate 47 ps later, so
the link missed hold by 23 ps at FF. And the new main-clock bits of the
configuration word take their D from ``pclk`` flops: the derivative's shift
constraints exempt that crossing's hold for ``u_regs.config_main*/D`` by
name, which the spare flops do not carry, so their hold was timed across the
two trees and missed by 99.5 ps.

Fix: a new flop joins a chain just before a flop of its own clock gate, so
that it takes over that flop's scan input with its hold buffers, and a flop
moves between chains only where it leaves a successor of its own gate and
joins before another. The level's shift constraints add the two new bits to
the crossing ends, found by the nets that the change gives their inputs.

Pass rl0b: clock wire to the round controller's bank
=====================================================

::

    5_eco_before_func: fast_hold_wns_ps 1.9     u_round.shift[2]/SI

The head's LIMIT flops had gone to spares 16 and 86 um from the round
controller's SHIFT bank, near the compare in the gather engine, and their
clock wire slowed that bank's gated clock, so a scan link into it fell under
the block's 6 ps hold margin. Fix: the flops are mapped first, main-clock
ones before APB-clock ones, each drawn eight times harder to its bank's
clock than to its other pins.

Pass rl0c and the level's layout rl1
====================================

All eight flops stand within 6.6 um (main clock) and 18.4 um (APB clock) of
their banks, in the APB band's clusters c34 and c35. The compare's gates use
clusters c20, c21 and c24 between the key buffers and right of them.

The edit connected 184 pins on 110 nets, 36 of them new, and routed them with
no router violation and no antenna. The ECO stage then found nothing to mend
under sign-off's limits and left one end under the block's 6 ps hold margin,
a scan input of the head's LIMIT flop::

    5_eco_before_func: slow_setup_wns_ps 36.1
    5_eco_before_func: fast_hold_wns_ps 5.7      spare_c35_sdfh_1/SI
    eco: 0 changes offered as 0 choices (none), 1 misses left alone

The timed ends that the change feeds (80, from ``ends.txt``) before and after,
worst of each at SS (setup) and FF (hold), functional mode:

=====================================  ===============  ===============
end                                    derivative       revision 1.2
=====================================  ===============  ===============
``u_gather.u_cg_walk`` enable, setup   +318.5 ps        +318.5 ps
``u_regs.apb_prdata[0]``, setup        +805.6 ps        +666.7 ps
``u_regs.apb_prdata[1]``, setup        +848.6 ps        +802.1 ps
``u_regs.u_cg_config`` enable, setup   +9,574.2 ps      +9,495.9 ps
worst hold of the ends                 +10.1 ps         +5.7 ps
=====================================  ===============  ===============

``walk_read``'s clock-gate enable had 338 ps of setup slack on release 1.4's
layout before the spares were chosen, and keeps its worst path, which does
not pass through the limit compare.

The chains came out at 1,652 and 1,653 flops. The four ``pclk`` flops
joined chain 2's ``pclk`` section beside the CTRL and SHIFT bank and the word,
the four main-clock flops chains 2 and 3 beside the main word and the round
controller's SHIFT bank, and ten flops moved between chains, each beside a
flop of its own clock gate. The scan shift simulation shifted all eight
chains with no error (run rl1o).

The layer-by-layer comparison of the two GDS files (``reports/masks.txt``):
all 152,813 library cells in the same places and drawn the same, and these
layers differ, which are the masks that the change costs::

    20/0  M2   1503 shapes differ   2.83 um2
    21/0  V1    409                 0.13
    25/0  V2    834                 0.27
    30/0  M3   1685                11.78
    35/0  V3    355                 0.15
    40/0  M4    906                 5.51
    45/0  V4    220                 0.13
    50/0  M5    616                19.52
    55/0  V5    113                 0.09
    60/0  M6    313                16.22
    65/0  V6     90                 0.09
    70/0  M7    135                11.22
    masks changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

M1, the via to the cells' pins (V0) and every base layer are unchanged: the
new vias land on the cells' existing M1 pins.

Sign-off (runs sc5s and rl1s)
=============================

Both levels were signed off in full with ``--record`` on commit 9400e83 with
the views of dc19d3a, side by side with ``-j 4``:

    SIGNOFF PASS tka_deep_buffer: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS tka_read_limit: 30 passed; not applicable: antenna, levels, faults, record

=====================================  ====================  ====================
figure                                 derivative (sc5s)     revision 1.2 (rl1s)
=====================================  ====================  ====================
setup at SS, func and shift            +36.95, +952.5 ps     +36.96, +952.5 ps
hold at FF, func and shift             +8.7, +8.7 ps         +5.7, +5.7 ps
hold at SS                             +21.5 ps              +21.5 ps
registers                              13,217                13,225
cells added, removed, resized, moved                         0, 0, 0, 0
nets routed again                                            110
power with the workload at SS          37.939 mW             37.943 mW
power at TT (sc5t, rl1t)               38.966 mW             38.969 mW
leakage at SS                          1.795 mW              1.796 mW
IR drop at SS, TT                      1.64%, 1.33%          1.64%, 1.33%
coverage, lines and branches           99.72%, 99.70%        99.72%, 99.70%
mutants                                30 of 30, 20 of 20    30 of 30, 20 of 20
DRC markers judged                     0                     0
=====================================  ====================  ====================

Sign-off's rtl check matched revision 1.2's RTL with the final netlist,
where the new registers carry the spare cells' names, and 155 compare points
of the score array's sums rest on 20,000 random cycles as before. Its equiv
check proved the final netlist equal to the netlist of record.

Not used: eqcheck on the netlist of record against revision 1.2's RTL
(``make rl-equiv-record``) ended undecided twice (exit 2, no relation found
for four registers of the reference), with the derivative's and with
revision 1.2's synthesis stages as hints. It is no part of any check.

Latency (runs rl1o and rl1l)
============================

=====  ====================  ====================
LIMIT  200 cycles            500 cycles
=====  ====================  ====================
0      21,860                26,402
1      21,860                40,514
2      31,685                72,226
=====  ====================  ====================

The sort and respawn latencies were 17 and 5 cycles in each run, and the
score array never waited on ``group_grant``. LIMIT 2 holds the
specification's 45,000 cycles at 200 cycles of fabric latency but not at 500
(run rl1l, no check); LIMIT 1 holds it at both.
