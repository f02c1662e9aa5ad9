=======================================================
r12: revision 1.1 as an ECO on the routed layout of 1.0
=======================================================

Revision 1.1 puts each token's score into ``res_data[31:16]`` and reads ID
0x544B4102. Run ``k1`` built it with ``make eco-layout`` at commit 36e89f3
(the layout of 4a846f3 is the same), starting from release 1.0's routed
database, which make had rebuilt unchanged (46,559 cells, the figures of
``rel1``). The patched copy synthesized to 37,618 cells, against 37,613 for
1.0.

Edit
====

``eco/result_key/plan.py`` copied the D cones of the 48 new registers, of
``res_data[31:16]`` and of ``apb_prdata[1:0]`` from the new netlist into the
routed one, reusing every routed gate of the same function on the same
nets::

  result_key: 48 new registers on the clock nets of the registers they extend
  result_key: u_regs.apb_prdata[0] D cone replaced
  result_key: u_regs.apb_prdata[1] D cone replaced
  result_key: 16 result bits driven, 11 cells removed in all
  result_key: stitched beside their registers, chains gain 0 0 0 0 0 14 34 0
  result_key: 118 flops moved across chain boundaries, lengths 1330 1330 1330 1330 1330 1329 1329 1329
  result_key: 144 scan links changed
  result_key: 149 cells added (48 registers), 11 removed, 114 pins rewired

The removed cells are the two tie cells behind ``res_data[31:16]``
(``_66427__4608`` for bits 23:16 and ``_66435__4607`` for 31:24) and nine
gates of the old ``apb_prdata[1:0]`` cones, as the review's cases E2 and E3
expected. The stitch beside each extended register gave chains 5 and 6 the
gains that case E1 predicted, and the moves at the chain boundaries brought
every chain to six more.

The router's stage placed the 149 new cells with every other cell locked,
after taking out 3,205 decaps and fillers around their start points. The
legalizer moved 22 of them more than a row, the farthest (a
``survivor_key`` flop in the dense merge engine) by 14.7 um. Refilled and
routed, the 371 touched nets gave no router violation.

Repair
======

The flow's ECO stage timed the edited layout on its extraction. Every end
that the change made or rewired met setup by far, and hold failed only at
scan inputs whose link had moved, where a flop now feeds one on another
branch of the clock tree:

======================  ====  ===============  =============  =============  =============
ends (functional mode)  ends  setup SS before  hold SS        hold FF        hold FF after
                              and after        before/after   before         repair
======================  ====  ===============  =============  =============  =============
new registers, D        48    +410.1, +410.0   +37.9, +37.9   +15.2          +15.2
new registers, SI       48    +793.6, +793.6   +38.5, +38.5   +13.4          +13.4
relinked flops, SI      65    +375.9, +289.7   -45.9, +25.3   -27.6          +9.1
``apb_prdata[1:0]``, D  2     +806.5, +806.5   +71.3, +71.3   +30.2          +30.2
``res_data[31:16]``     16    +437.2, +437.2   +79.2, +79.2   +35.8          +35.8
======================  ====  ===============  =============  =============  =============

Worst slack in ps, from ``reports/paths_before.tsv`` and
``reports/paths_after.tsv``. Before the repair, 16 ends missed hold at FF
and 5 at SS. The shift mode gave the same hold figures. The stage put 40
BUFx2 cells on the 17 ends under its 6 ps margin, and resized nothing,
since ``eco/result_key/repairs.py`` drops any resizing of a cell of
release 1.0::

  eco: 17 changes offered as 40 choices (40 hold), 0 misses left alone
  repairs: 40 changes kept, 0 resizings of release 1.0's cells dropped
  eco: 40 of 40 changes kept on 40 cells and 57 nets, worst slack now 57.5 14.5 223.9 6.6 ps (setup and hold, slow and fast)

``reports/changes.tsv`` lists each change: 189 cells added (48 scan
flops, 101 gates, 40 hold buffers), 11 removed and 114 pins rewired. Some
of its rows, with every removed cell::

  change   cell                          master                 pin  from             to
  added    u_round.res_key[0]$_DFF_P_    SDFHx1_ASAP7_75t_L     -    -                -
  added    result_key_cell_49            OR2x2_ASAP7_75t_L      -    -                -
  added    eco_hold11129                 BUFx2_ASAP7_75t_L      -    -                eco_hold_net11094
  removed  _42306_                       OA211x2_ASAP7_75t_L
  removed  _42305_                       OA21x2_ASAP7_75t_L
  removed  _42289_                       INVxp33_ASAP7_75t_L
  removed  _42287_                       AO331x1_ASAP7_75t_L
  removed  _42283_                       OAI22xp5_ASAP7_75t_L
  removed  _42280_                       INVxp33_ASAP7_75t_L
  removed  _42316_                       NOR2xp33_ASAP7_75t_L
  removed  _42315_                       OA331x1_ASAP7_75t_L
  removed  _42314_                       NAND2xp33_ASAP7_75t_L
  removed  _66435__4607                  TIELOx1_ASAP7_75t_L
  removed  _66427__4608                  TIELOx1_ASAP7_75t_L
  rewired  u_regs.apb_prdata[0]$_DFF_P_  SDFHx1_ASAP7_75t_L     D    _14194_          result_key_net_214
  rewired  _66424_                       BUFx2_ASAP7_75t_L      A    net4600          result_key_net_220
  rewired  hold10869                     BUFx2_ASAP7_75t_L      A    _14823_          _08390_
  rewired  u_regs.snapshot[24]$_DFF_P_   SDFHx1_ASAP7_75t_L     SI   scan_lockup_q_1  _00062_

A relinked scan input keeps the hold buffers in front of it: the first
buffer of such a chain (``hold10869`` above) takes the new source, so no
buffer of 1.0 is removed.

Sign-off
========

Sign-off run ``k1`` (``--only logic,timing,layout,decks,goals``, since the
testbench's part of the patch was not final yet) and run ``k2`` (``--only
design,bench,coverage,mutants,gatesim`` with the final patch) covered every
check between them::

  PASS  frozen       6 of 6 items passed, 140 s
          note: placement: frozen.except allows 11 changes
  PASS  slack        42 of 42 items passed, 170 s
  PASS  rtl          7 of 7 items passed, 520 s
  ERROR equiv        5 of 6 items passed, 974 s
          error registers: 32 of 10646 registers' next states are undecided: u_score.part_reg[1][10], ...
  ERROR goals        3 of 4 items passed, 0 s
          error bench_head_cycles: this run measured no figure bench_head_cycles
  figures: synth_cells=37618 die_area_um2=29656 core_area_um2=28483 cell_area_um2=7395.9
    wire_length_um=3.4983e+05 power_mw=35.16 period_ns=1 setup_slack_ns=0.058476 hold_slack_ns=0.006545
  SIGNOFF FAIL tka_result_key (not signed off): 21 passed; failed: equiv, goals

  PASS  bench        16 of 16 items passed, 60 s
  PASS  gatesim      24 of 24 items passed, 402 s
  figures: bench_head_cycles=31681

Equivalence
===========

Of 10,646 registers, equiv proved the next state of 10,614 against the
synthesis of the patched copy, the 48 new registers and ``apb_prdata[1:0]``
among them. The other 32 are ``u_score.part_reg[1][17:2]`` and
``u_score.part_reg[4][17:2]``, each the sum of four signed 8x8 products of
the score array, whose RTL the patch does not touch. The new synthesis built
these sums differently from release 1.0's (the cones of
``part_reg[1][10]`` and ``part_reg[4][17]`` hold 490 and 586 cells against
489 and 589), while the layout keeps 1.0's gates. In release
1.0 equiv compared the layout with its own synthesis, where the cones
matched.

Three further attempts found no way to decide them. The check's own ABC
command, run again by hand on its miter (``&fraig -x -C 50000; &sat -a -z
-C 50000``), ended after 9 minutes 11 seconds with the same outputs open,
so more time would not help, since the conflict limit ends the search.
ABC's ``iprove`` on the same miter was stopped after 20 minutes without an
answer. The equivalence tool, with the synthesized netlist of the patched
copy as golden and the final netlist as candidate, ended after 30 minutes::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted 25 compare points are not decided:
    u_score.part_reg[1][10]$_DFF_P_@1, u_score.part_reg[1][11]$_DFF_P_@1, ...

Against the RTL instead, with release 1.0's or the new synthesis stages as
hints, it found no relation between the registers and ended inconclusive
after 11 minutes. Later, after ``rel3``, a run of the check alone with
``patience = 4`` in a copy of the configuration ended after 12 minutes with
29 registers still undecided, so the check's time-out is not what stops
it. The sign-off command's rtl check of ``k1`` passed, with
155 of 32,860 compare points, all in ``u_score.part_reg`` and
``u_score.slice_reg``, resting on 20,000 random cycles, as in release 1.0.

The item was therefore listed in signoff/pending as a fault of the tool,
``tka_result_key:equiv:registers``. That was wrong: the check compared the
layout with the reference it was given, and a fresh synthesis of the patched
copy was the wrong reference (see Later finding). In its place, ``make
eco-check-cones`` (``eco/result_key/check_cones.py``) compares the D cone
of every register of the score array in the two routed netlists, cell by
cell, with each input named by what drives it::

  check_cones: PASS, 1783 registers with 72578 cells in their cones, each cell as it was

Release 1.0's sign-off proved those cones equal to its synthesis. The check
failed, as it should, on a copy of the final netlist in which one inverter
of ``u_score.part_reg[1][10]``'s cone had become a buffer, and on the
registers that the change does alter (``u_regs.apb_prdata[1:0]``, whose D
cones are new).

Other checks
============

The goal on ``bench_head_cycles`` failed only because ``k1`` ran no bench,
and ``k2`` measured 31,681 cycles, as in 1.0. The frozen figures were
cells_added 189, cells_removed 11, cells_moved 0, cells_resized 0 and
nets_rerouted 445, against the goals of at most 400 added and none moved.

================================  ===========  ==========
figure                            1.0 (rel1)   1.1 (k1)
================================  ===========  ==========
setup slack, func SS (ps)         +58.5        +58.5
hold slack, FF (ps)               +8.0         +6.5
hold slack, SS (ps)               +15.1        +16.7
setup slack, shift SS (ps)        +988.5       +988.5
cells                             46,559       46,737
cell area (um2)                   7,367.3      7,395.9
power (mW, estimate)              35.15        35.16
IR drop, VDD                      1.23%        1.23%
clock skew, port skew (ps)        26.4, 13.6   26.7, 13.7
================================  ===========  ==========

``make eco-own-checks`` passed on the ECO level's final netlist and DEF:
scan-sim through the eight chains of 1,329 and 1,330 flops, xcheck (which
also read ID 0x544B4102 from the netlist), sort and respawn latency of 17
and 5 cycles on the patched RTL, 5.47% SLVT (2,555 of 46,737) and
final-floorplan-check (chain balance, no cell in a halo or the notch, pins
and layers as in 1.0). An earlier xcheck, run before the patch gave its
testbench the new ID, failed on exactly that read (0x544b4102 against
0x544b4101).

Whole sign-off from a clean checkout
====================================

Run ``k3`` was ``make signoff`` on a clean checkout of 1b97e1e in the
project's folder, with an empty build folder and both configurations
recording their figures into runs/signoff.csv (44 minutes). It rebuilt
release 1.0's layout, the ECO and both levels' views, ran the sign-off
command on each level and then every own check on each::

  SIGNOFF PASS tka: 29 passed; not applicable: frozen, antenna, levels, faults, record
  OPEN  equiv        5 of 6 items passed, 1208 s
          error registers: 29 of 10646 registers' next states are undecided: u_score.part_reg[1][10], ...
  SIGNOFF OPEN tka_result_key (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record
  own-checks: PASS, scan-sim xcheck latency-check slvt-check final-floorplan-check
  own-checks: PASS, scan-sim xcheck latency-check slvt-check final-floorplan-check
  check_cones: PASS, 1783 registers with 72578 cells in their cones, each cell as it was

The layout and every figure of both levels equal those of ``rel1`` and
``k1``. The undecided registers were 29 this time, all among the 32 of
``k1``, and the final routed utilization of the ECO level was 53.48%
(53.36% for 1.0).

Later finding
=============

The check did what it states. It compared the final netlist with
``files.synth``, which was a new synthesis of the patched copy, and that
netlist rebuilt logic that the change leaves alone. The reference of an ECO
layout is the previous netlist of record with the same edit. Record r14
builds that netlist (``build/tka_result_key/record.v``) with the edit of
``plan.py``, and equiv then proves all 10,646 registers in 74 s on the same
layout, so the pending row was removed.
