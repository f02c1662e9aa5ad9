==============================================================================
r32: the status snapshot kept through a main reset, every level laid out again
==============================================================================

The fault
=========

A STATUS or HEADS read takes a snapshot in the main domain, which the APB
domain loads into PRDATA once the synchronized acknowledge arrives. When
``rst_n`` fell while that acknowledge was still in the APB domain's
synchronizer, the main reset cleared ``status_ack`` while ``status_request_m``
stayed high, so ``status_capture`` opened the snapshot's clock gate at every
``clk`` edge of the reset and loaded the cleared STATUS and HEADS. At the
``pclk`` edge that loads PRDATA, ``main_active_p``, ``status_request`` and
``status_ack_p`` were still 1, so the read was answered from a snapshot that
had just changed: in silicon a word that never existed, or a metastable one.
Every level carried it, since no level's patch touches those lines.

The capture is now qualified by the main reset (commit 295a52e)::

    assign status_capture = status_request_m && !status_ack && main_reset_n;

The configuration word and the STATUS write's clear bits were checked
against the same rule. The word changes only on the APB edge that raises its
request, or during the APB reset at least a ``pclk`` cycle after the request
dropped, and the clear bits only at the start of a STATUS access or during
the APB reset, which drops the request on the same edge. The main domain
samples either only while its synchronized request is high and its
acknowledge low, which at the rated clocks ends within three ``clk`` cycles,
so neither needed a change. The crossing waivers of every configuration now
say exactly that.

The test
========

tests/regs_reset sweeps ``rst_n`` in 100 ps steps over the 50 ns after the
main domain's capture of a HEADS read and of a STATUS read, and ``presetn``
over 70 ns of a STATUS write's and a SHIFT write's crossing, at a 1.0 ns and
a 0.833 ns ``clk`` against a 10 ns ``pclk`` whose phase moves by 137 ps from
trial to trial (4,808 trials). Monitors in every trial hold the snapshot from
its load until ``status_request`` falls, ``config_word`` while
``config_request_m`` is high and ``status_clear`` while ``status_request_m``
is high; a change of ``status_clear`` under ``presetn`` once the main domain
has acknowledged is counted and allowed, since the main domain no longer
samples it then (about 186 per speed grade).

=========================  ===========================================
RTL                        result
=========================  ===========================================
b53fa97, before the mend   TEST FAIL, 1,726 errors in 122,888 checks
295a52e, mended            TEST PASS, 122,888 checks, 0 errors
=========================  ===========================================

Before the mend the four ``rst_n`` sweeps failed (1,018 snapshot-hold and
708 snapshot-answer errors), for example::

    snapshot hold: snapshot changed at 563500 from 0x712345678 to 0x000000000 before status_request fell
    snapshot answer: rst_n 7500 ps after the capture of a read of 0x00c: answered from the snapshot with 0x00000000, expected 0x12345678

The ``presetn`` sweeps passed on both, since the mend changes only the main
reset's term. The bench was also seen to catch four planted faults, each by
the check meant for it: an APB reset on ``config_word``, a read value not
gated by ``main_active_p``, a ``status_done`` that waits for the acknowledge
in the main reset (a hang) and an early clear of ``status_clear``. It runs in
``make unit`` and in each level's unit run on its copy, in about 2 s.

Layouts
=======

The mended RTL changes every synthesized netlist well beyond the register
block, so every level was laid out again, first in the development build
(runs below) and then exactly again on a clean clone.

=====  ==================  =============  ============  ==========  =======  =======
run    level               stage          setup (SS)    hold (FF)   cells    SLVT
=====  ==================  =============  ============  ==========  =======  =======
ma     tka                 final          +49.5         +7.0        46,245   6.34%
mk     tka_result_key      ECO on ma      +49.4         +6.7        46,414   6.33%
ml     tka_low_leakage     swap on mk     +15.0         +6.6        46,414   2.56%
mg1    tka_1g2             global route   1 edge over
mg2    tka_1g2             global route   2 edges over
mg3    tka_1g2             route repair   1 edge over
mg4    tka_1g2             final          +40.9         +7.2        47,156   17.36%
mg5    tka_1g2             final          +40.9         +7.2        47,156   17.36%
md     tka_deep_buffer     final          +64.0         +7.0        56,759   4.84%
mr     tka_read_limit      final          +39.0         +6.9        56,601   2.70%
mp     tka_low_power       final          +15.0         +6.4        57,554   1.89%
mq     tka_low_power_1g2   final          +15.0         +0.9        59,106   5.39%
=====  ==================  =============  ============  ==========  =======  =======

Setup and hold are the flow's, in ps. The 1.2 GHz levels are timed at
0.833 ns.

Revision 1.1 stays an ECO on release 1.0's routed layout: its plan replaced
the same eleven cells of the new layout as before (nine gates of the ID data
cones and the two tie cells of ``res_data[31:16]``), now named
``_42714_`` ... ``_66335__4576``, and added 152 cells. The frozen check's
except list takes the new names (78323f0).

Revision 1.2 was a metal-only change written against the derivative's
synthesized netlist by cell name. The new netlist has none of those names,
so the level is now revision 1.2's RTL laid out by the derivative's flow
(2d6711f); the metal-change scripts stay in eco/read_limit and run at
d716022.

The speed grade's global route stopped at the lower corner of the left key
buffer's pin edge, where 21 read-data nets run down past the corner to the
bypass multiplexers under the buffer (65 AO332 cells under its first 8 um,
against 52 in release 1.0's layout)::

    violation type: Vertical congestion
        comment: capacity:20 usage:21 congestion:1
        bbox = (157.8900, 16.5300) - (158.4600, 17.1000)

Holding back 0.1 of M3 rather than 0.15 (mg2) did not raise that edge's
capacity, which the macro's obstruction sets, and added an M2 edge, so it was
dropped. A region 4.32 um deep below each key buffer's pin-edge corner, kept
at the hold band's density (mg3), cleared the first global route; the route
after hold repair then came out one M2 track over in the halo beside the
same corner, and M2 holding back 0.3 rather than 0.35 cleared it (mg4,
c627a4d).

The low-power speed grade's flow read +6.4 ps of hold at FF before and after
its SLVT swap, and +0.9 ps on the final layout, on the input ``q_data[7]``,
whose delay counts from the register nearest the mean clock arrival (there
``u_gather.key_request_token[11]``, clocked at 161.5 ps at FF). Which step
between the swap and the final timing moved it by 5.5 ps was not traced.

Sign-off
========

The first full sign-off of the speed grade on the clean clone (mg4's
layout) failed one item::

    FAIL  routing      5 of 6 items passed, 1228 s
        fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: obstruction: ... and res_data[29] at 158.306 73.788 um

``res_data[29]``'s wire ran on M4 one track above its pin to 43 nm short of
the notch edge. Sign-off reads the notch as obstructed up to its edge, and
the flow keeps its M4 obstruction 72 nm back so that the result pins end
clear of it, so the router saw room there. A probe of every level's final
DEF for M4 wire ends within 72 nm of the notch edge off a pin's track found
this wire only. The speed grade now obstructs that strip between the pins
(``notch_edge_guard``, 035b9b3, run mg5), and the wire ends 87 nm from the
edge; placement and timing are mg4's.

Every level was then built from an empty build folder on a clean clone of
2406acd, the speed grade on 035b9b3 (run n1); the final DEFs equal the
development build's. Each level's full sign-off ran with ``--record``, four
at a time with three threads each (runs n1t to n1q), and the own checks of
``make signoff`` ran on the same layouts (run n1o).

=====  ==================  ==========================================  =======  =======  ========  ======
run    level               verdict                                     setup    hold     power     IR SS
=====  ==================  ==========================================  =======  =======  ========  ======
n1t    tka                 SIGNOFF PASS tka: 29 passed                 +50.0    +7.7     (TT)      1.23%
n1k    tka_result_key      SIGNOFF PASS tka_result_key: 30 passed      +50.0    +6.6     (TT)      1.23%
n1l    tka_low_leakage     SIGNOFF PASS tka_low_leakage: 30 passed     +15.1    +8.5     34.055    1.51%
n1g    tka_1g2             SIGNOFF PASS tka_1g2: 30 passed             +41.0    +7.1     39.202    1.68%
n1d    tka_deep_buffer     SIGNOFF PASS tka_deep_buffer: 29 passed     +57.9    +7.1     38.259    1.64%
n1r    tka_read_limit      SIGNOFF PASS tka_read_limit: 30 passed      +39.7    +7.0     37.929    1.65%
n1p    tka_low_power       SIGNOFF PASS tka_low_power: 30 passed       +15.4    +6.4     32.633    1.26%
n1q    tka_low_power_1g2   SIGNOFF PASS tka_low_power_1g2: 30 passed   +15.3    +2.5     36.492    1.36%
=====  ==================  ==========================================  =======  =======  ========  ======

Setup is at SS and hold the worst of every mode and corner, in ps. Power is
at SS with the locked workload, in mW (1.0 and revision 1.1 take theirs at
TT), and its SRAM part, like the IR drop, is an estimate. Not applicable in
each are the record (written, not compared), antenna, levels and faults, and
frozen on the two levels that have no frozen start. The low-power layout keeps its goals
(32.633 mW against 32.916, clock network 1.183 against 1.217, leakage 1.786
against 1.917) and its speed grade its bound (36.492 mW against 37.943).

The own checks (n1o) passed on every level: scan shift through all eight
chains, the four-state reset, the latency testbench (sort latency 17, respawn
5, no group waiting, head times as in the README), the SLVT share, the
floorplan targets, ``make eco-check-cones`` ("PASS, 1783 registers with 72849
cells in their cones, each cell as it was"), ``make ll-check-models`` ("PASS,
5 models"), the spare reports (worst point 12 flops and 36 gates within 40 um)
and the speed grade's budgets.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 035b9b3 in
21 minutes beside four sign-off runs (run ci19), and on c0470d0 in 25 minutes
beside four others (run ci20).

``make -j3 signoff SIGNOFF_PARALLEL=4`` then ran on commit c0470d0 in the
same clone, whose layouts were already built and whose sources equal those
of the layouts (run n2). It exited 0 after about two hours: SIGNOFF PASS at
all eight levels with 30 or 31 items passed each, the record check passing
against the rows that n1t to n1q wrote, and every own check passing.

What was not run: ``signoff run --release`` on these layouts.
