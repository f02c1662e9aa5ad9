===================================================
r09: timing on the sign-off extraction, and the ECO
===================================================

Record r08 traced the flow's optimistic hold and pessimistic setup after
routing to the router's own extraction. The layout now extracts every
routed DEF with OpenROAD exactly as sign-off does (``flow/extract.tcl``),
and the router times that SPEF at both corners (``flow/timing.tcl``) for
the route and final reports. The SPEF of the final DEF matches sign-off's
byte for byte apart from its date. On the layout of ``f3``, rebuilt in the
same 46,558 cells, the route stage now reads what sign-off read:

=======================  =====================  ===================  ====================
figure                   router's extraction    OpenROAD extraction  sign-off (``f3``)
=======================  =====================  ===================  ====================
setup slack, func SS     +40.6                  +57.5                +58.5
hold slack, func FF      +6.5                   +5.0                 +5.0
=======================  =====================  ===================  ====================

An ECO stage now runs between route and finish. It times both modes at
both corners on the extraction, mends hold to 6 ps at SS and FF with
BUFx2 cells at the failing load pin, setup to 5 ps at SS by sizing the
drivers of the worst path, and slew and load by sizing or buffering the
driver. The clock tree, the SRAMs, the lockup latch and the synchronizer
flops are never changed. The new cells are placed with every other cell
locked, the decaps around them are taken out and put back before the
touched nets are routed again, and the stage stops on an illegal placement
or any router violation. It then extracts and times again, and writes
``reports/5_eco_changes.txt`` (every change, its reason and its slack
before and after) and ``reports/5_eco_summary.txt``.

To see it mend real misses, run ``e2`` rebuilt the route stage with
``ROUTE_HOLD_REPAIR=0`` on make's command line, so that only the repair
after the clock tree had padded hold. On the extraction, 23 ends then
missed the 6 ps hold margin at FF, four of them also at SS, all in the
round register's query data::

  hold func fast at u_round.q_data_reg[52]$_DFF_P_/D    +0.2  after  +13.9
  hold func fast at u_round.q_data_reg[57]$_DFF_P_/D    +0.5  after  +15.3
  hold func fast at u_round.q_data_reg[104]$_DFF_P_/D   +1.4  after  +16.3
  hold func slow at u_round.q_data_reg[104]$_DFF_P_/D   +2.1  after  +28.6

None of them was negative, because the repair after the tree had kept
10 ps on the placement's estimates. The ECO put one buffer before each of
the 23 pins, took out 460 decaps and fillers around them and routed the 46
touched nets without a violation. The finish stage then found no design
rule markers.

==============================  ==============  ==============
figure (``e2``)                 before ECO      after ECO
==============================  ==============  ==============
hold slack, FF, func and shift  +0.2            +6.4
hold slack, SS, func and shift  +2.1            +12.5
setup slack, func SS            +56.0           +56.0
setup slack, shift SS           +988.5          +988.5
ends under a margin             23              0
cells (SLVT share)              45,677 (5.59%)  45,700 (5.58%)
router violations               0               0
==============================  ==============  ==============

The whole layout ``e1``, with route-stage hold repair as usual, left one
end under the margin (``keys[51]`` of the sorter's first stage, SI at
+5.0 ps at FF in both modes). The ECO buffered it to +18.1 ps, which took
hold at FF to +8.0 ps, with setup unchanged at +57.5 ps. ``e1`` ended with
46,559 cells, 5.48% SLVT, no router violations and no design rule markers,
in 3 minutes against the 90 s before the extraction and the ECO were
added. Run on its own output, the ECO found nothing to mend and wrote the
layout unchanged (the same DEF).

The stage's own checks were each seen to fail once on a broken change
list or report in a copy: sizing a clock gate stopped the router's script
("a change would touch the clock net"), as did a pin that does not exist,
and the planning script refused 23 changes under a limit lowered to 5, a
report line with a missing field and an applied list shorter than the plan.

Setup sizing first ran only in a scratch copy with the setup margin raised
to 70 ps, where eleven drivers were upsized by a guessed gain and setup at
SS fell from +56.0 to +53.2 ps, and slew and load repair never ran. Setup,
slew and load changes are now judged in the router's own session on the
SPEF of the routed layout. For each of the four slowest drivers on a
failing path the planning script offers the next three larger sizes and
the SLVT twins of the cell and of those sizes, and for a slew or load miss
the sizes of the net's driver and a BUFx8 behind it. The router times each
choice at once and undoes it unless the end's slack rises and no worst
slack, setup or hold, at SS or FF gets worse. Of the choices for one driver
or net it keeps the best. SLVT twins are refused once the share would pass
23%. ``applied.tsv`` and ``5_eco_changes.txt`` list every choice as kept,
refused or met (its end had reached the margin before it was tried), with
the slack before and after it was timed. The guessed gain is gone from the
settings.

To see it mend real misses, run ``e3`` degraded a copy of ``e1``'s routed
layout with a short router script kept in its build folder
(``degrade.tcl``, no part of the flow). Six times it took the worst setup
path at SS and set a driver on it to the smallest size of its function and
threshold voltage, barred sizes included, until no driver on the path was
left to shrink. It then set the driver of the longest buffered net of 16
or more pins (``net2059``, 17 pins over 108 um) from BUFx5 to HB1xp67, and
routed the touched nets again without a violation::

  degrade: _62821_ INVxp67_ASAP7_75t_SL -> INVxp33_ASAP7_75t_SL ... worst setup now 51.1 ps
  degrade: _62765_ INVx2_ASAP7_75t_SL -> INVxp33_ASAP7_75t_SL ... worst setup now 23.3 ps
  degrade: _55491_ AO32x2_ASAP7_75t_L -> AO32x1_ASAP7_75t_L ... worst setup now 7.7 ps
  degrade: _55490_ INVx1_ASAP7_75t_L -> INVxp33_ASAP7_75t_L ... worst setup now -6.1 ps
  degrade: _55488_ AO21x2_ASAP7_75t_L -> AO21x1_ASAP7_75t_L ... worst setup now -7.5 ps
  degrade: _39940_ AO21x2_ASAP7_75t_L -> AO21x1_ASAP7_75t_L ... worst setup now -10.3 ps
  degrade: rebuffer2059 BUFx5_ASAP7_75t_L -> HB1xp67_ASAP7_75t_L driving net2059 (17 pins, 107.622 um across)

On the new extraction three ends were under the 5 ps setup margin at SS,
all in the scoring unit: ``u_score.key_operand[113]`` to
``u_score.part_reg[3][16]`` at -12.0 ps, and ``part_reg[3][13]`` and
``part_reg[3][12]`` at +1.4 and +5.0 ps. The 17 pins of ``net2059`` missed
the slew limit at SS by up to 100 ps, and its driver the load limit at FF
by 0.9 fF. The ECO offered 10 changes as 23 choices. The first one tried,
the SLVT twin of the carry cell ``_55776_`` (FAx1, which has no larger
size), took the worst end from -12.0 to +7.9 ps, which brought every
failing end over the margin, so the other 20 choices were not tried. The
BUFx8 behind ``rebuffer2059`` was kept, and ``e1``'s hold buffer went in as
before::

  2 size   FAx1_ASAP7_75t_SL  kept  _55776_         ... part_reg[3][16]$_DFF_P_/D  -12.0   -12.00 to 7.93    +7.9
  23 drive BUFx8_ASAP7_75t_L  kept  eco_drive11130  ... slew func slow at _66371_/A  -100.0  -99.98 to 257.54  met

==============================  ==============  ==============
figure (``e3``)                 before ECO      after ECO
==============================  ==============  ==============
setup slack, func SS            -12.0           +7.9
setup TNS, func SS              -12.0           0.0
hold slack, FF, func and shift  +5.0            +8.0
hold slack, SS, func and shift  +14.7           +14.7
slew misses at SS               17              0
load misses at FF               1               0
changes kept (refused)          none            3 (0)
cells (SLVT share)              46,558 (5.48%)  46,560 (5.48%)
router violations               0               0
==============================  ==============  ==============

The setup slack judged in the session matched the one after extraction
(+7.93 and +7.9 ps), since a new master keeps its wires. A drive buffer's
new net has no parasitics until the layout is extracted again, so its slew
is judged optimistically (+257.5 ps in the session), and only the
extraction after the stage shows that the limits are met.

On ``e1``'s own routed layout the stage again put in the one hold buffer
and wrote a 5_eco DEF identical to ``e1``'s, with the same summary (plus
``refused_choices 0``). Run on that output it found nothing to mend and
wrote the layout unchanged.

No choice was refused in ``e3``, so the undo of a size and the removal of a
refused drive buffer have not been seen to work on a real layout, nor the
SLVT ceiling. Hold is judged in the session in the functional mode only,
and the shift mode only by the timing after the stage.
The sign-off command was not run on ``e1``, ``e2`` or ``e3``, and equivalence was not
rerun on the netlist with the ECO's buffers. Ends at SRAM pins or clock
gate enables are left alone by the rule above; none missed in any of the three runs.
