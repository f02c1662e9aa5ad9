==================================================
r23: spare cells on the deep key-buffer derivative
==================================================

The derivative was laid out again with a grid of 38 spare clusters, placed by
the new flow stage flow/spare_cells.tcl between global placement and the
scan stitch, so that revision 1.2 can later be made in metal only. This
record covers the study of how sign-off takes the spares (run sc0), the
rebuild of release 1.0 from the changed flow (sc1), the layout with spares
and its checks (sc2, sc2o, sc2s), the derivative without spares from the same
flow (sc2n), and the two checks seen to fail (sc3 and sc4). Every run was made
on commit 2e7be51 with the new scripts in the working tree, in scratch build
folders, and each layout took about four minutes.

Study (run sc0)
===============

The stage added three clusters (54 cells) to the placed database of release
1.4's derivative, two in the APB band and one at (164, 45) um, with a scratch
settings file. The cells were placed on free sites without regard to the
placed cells, which does not matter to the logic checks. A copy of
signoff/tka_deep_buffer.toml that named this DEF, and nothing else changed,
passed::

    signoff run build/sp_study/study.toml --only equiv,rtl,structure,crossings -j 3 --out build/sp_study/study

    PASS  structure    7 of 7 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  crossings    9 of 9 items passed, 64 s
    PASS  rtl          7 of 7 items passed, 275 s

equiv proved 13,222 of 13,222 registers, the count of release 1.4, and listed
only ``scan_lockup_2`` as "only in the final netlist". crossings found "0
registers whose clock pin can switch and takes no clock of the SDC",
structure no unlisted constant output, unread input or undriven net, and rtl
proved 13,075 of 13,230 registers with the other 155 equal over its random
runs. Sign-off thus takes spares with open outputs and tied inputs as logic
that reaches nothing, and the configuration needs no ``[[allow]]`` or
``[[inserted]]`` entry for them.

The notes of ``signoff help closing`` (section ECOs) advise setting dont_touch
on spare gates only, because a dont_touch spare flop was seen to stop the
clock tree builder. The clock tree stage (flow/cts.tcl) was run on three
variants of the study's database. With the spare flops free of dont_touch,
and with them set dont_touch, it passed. A spare flop set dont_touch and hung
on ``clk`` was connected to a leaf of the tree, also without an error. The
refusal came from odb itself, when a script disconnected a pin of a
dont_touch instance, or a pin on a dont_touch net. In this flow a dont_touch
spare flop does not stop the tree builder, so the stage sets dont_touch on
every spare cell and tie net, flops included, and a change that uses a spare
must clear it first.

Release 1.0 from the changed flow (run sc1)
===========================================

``make layout BUILD=build/sp_tka THREADS=4`` rebuilt level ``tka`` to GDS:

::

    b56f8fba95bf05eb577d187157e20f3c  build/sp_tka/final.def
    b56f8fba95bf05eb577d187157e20f3c  /var/cache/tka-rel14b-build/tka/final.def

Its scan stitch printed "10589 scan flops, 0 unused spare flops left off the
chains". ``make -n`` of ``layout``, ``sg-layout`` and ``db-layout`` (before
the level's settings turned the stage on) printed the same commands as the
flow of 2e7be51, and ``make SG_BUILD=build/sp_1g2 sg-layout`` gave the speed
grade's DEF of release 1.4 (360fbd2da3d189f262130b726f78fbe1). The ECO levels start from the routed
layout of 1.0 and run no stage of the flow.

Layout with spares (runs sc2, sc2o, sc2s and sc2n)
==================================================

``make DB_BUILD=build/sp_db db-layout THREADS=4`` carried the override to the
level's make and laid out the derivative to GDS (run sc2). The stage put 38
clusters, 684 cells of 103.6 um2, within 1.0 um of their points. Every spare
cell of final.def stands where the stage put it, fixed, with its master, and
the 76 tie nets have the same pins as after the stage, with no buffer on
them. ``make DB_BUILD=build/sp_db db-own-checks`` passed (run sc2o), with the
spare report::

    spare_report: 38 clusters
    spare_report: 2127 rows, 84208 points 1 um apart, each needs 8 flops and 24 gates within 40 um
    spare_report: worst point (158.620, 1.755) on ROW_0: 12 flops and 36 gates within 40 um, the 8 flops and 24 gates it needs within 35.5 um
      cluster      flops gates nearest um
      spare_c7         4    12        8.9
      spare_c26        4    12       34.5
      spare_c10        4    12       34.7
    spare_report: PASS

and the floorplan check's "152 unused spare flops, with clock, scan enable
and scan input on tie cells, left off the chains" and "13213 stitched, 13213
scan flops in the layout besides the unused spares". Sign-off's equiv, rtl,
structure, crossings, placement, slack, electrical and constrained checks on
the routed layout, with the level's configuration pointed at it and nothing
added, passed (run sc2s), and so did the early run on its placed DEF, which
CI makes. Its constrained check found "0 register clock pins have no clock".
With ``spare_cells`` set to 0 in a scratch copy of the level's settings, the
same flow gave release 1.4's derivative again, final.def
3e20258623e5be0b0bc861d328475423 (run sc2n).

The project's constraint check of the placed design (``make db-flow-place``,
which CI runs) fails on the spares in both modes. It lists the clock pins of
the 152 spare flops as unclocked register pins, under one heading::

    check_sdc: FAIL, 153 findings in deep_buffer/tka_deep_buffer_func.sdc

A case analysis of 0 on the spare clock pins in a scratch copy of the
constraints did not clear the finding. tools/check_sdc.tcl must therefore
allow a ``spare_*/CLK`` pin whose net a tie cell drives, as it allows the
asynchronous inputs. A scratch copy of the script with that rule passed both
modes on sc2's placed DEF ("152 clock pins of unused spare flops held by tie
cells"), and still failed on a copy of the DEF in which a spare inverter
drove one spare clock pin instead of the tie cell, listing that pin
(``spare_c0_sdfh_0/CLK``) and its heading::

    check_sdc: 151 clock pins of unused spare flops held by tie cells
    check_sdc: FAIL, 2 findings in deep_buffer/tka_deep_buffer_func.sdc

========================================  ================  ================
figure                                    without spares    with spares
                                          (d1l, rel24)      (sc2, sc2s)
========================================  ================  ================
setup at SS, func (flow, final)           +48.8 ps          +36.0 ps
setup at SS, func (sign-off)              +41.2 ps          +37.0 ps
hold at FF, func and shift (flow)         +6.2 ps           +8.8 ps
hold at FF, func and shift (sign-off)     +6.1 ps           +8.7 ps
setup at SS, shift (sign-off)             +4,519.7 ps       +4,498.6 ps
starting, placed, final utilization       45.99, 50.26,     45.99, 50.59,
                                          53.37%            53.50%
cells, without fill, decaps and taps      56,485            56,622
SLVT share                                5.74%             2.70%
cell area (sign-off, without taps)        9,080.5 um2       9,122.4 um2
leakage of the cells at SS (flow)         0.769 mW          0.704 mW
DRC markers, wiring faults                0, 0              0, 0
========================================  ================  ================

The spares themselves leak 0.009 mW at SS. The rest of the layout came out
with 547 fewer cells and about half the SLVT cells, because legalization
around the fixed clusters sent placement and repair another way. The flow
does not report IR drop, and sign-off's power and ir checks were not run on
this layout.

Seen to fail (runs sc3 and sc4)
===============================

Run sc3 laid out the derivative with a sparser grid, five clusters on the
upper arm's line instead of seven and three in the APB band instead of five,
in a scratch copy of the level's settings::

    make DB_BUILD=build/sp_sparse DB_SETTINGS=build/sp_sparse/settings.tcl db-layout db-spare-report

    spare_report: 34 clusters
    spare_report: worst point (57.620, 138.375) on ROW_506: 5 flops and 17 gates within 40 um, the 8 flops and 24 gates it needs within 40.8 um
      cluster      flops gates nearest um
      spare_c1         4    12       23.5
      spare_c0         1     5       39.5
    spare_report: FAIL, 93 of 84208 row points have fewer than 8 flops or 24 gates within 40 um
    db-spare-report: FAIL on build/sp_sparse/final.def

Run sc4 moved the clock pin of ``spare_c0_sdfh_0`` from its tie net to
``clk`` in a scratch copy of sc2's placed DEF, and ran the floorplan check on
it::

    python3 flow/check_floorplan.py --def build/sp_study/clocked_spare.def --floorplan build/sp_db/floorplan.json \
      --settings flow/settings.tcl deep_buffer/settings.tcl --chains build/sp_db/scan_chains.txt \
      --result-order flow/result_pins.txt --lef ...

    check_floorplan: 151 unused spare flops, with clock, scan enable and scan input on tie cells, left off the chains
    check_floorplan: FAIL chain membership: 13213 stitched, 13214 scan flops in the layout besides the unused spares, 1 off the chains ['spare_c0_sdfh_0']
    check_floorplan: FAIL, 1 checks missed

The stitch was also run on sc2's database with the scan enable of
``spare_c0_sdfh_0`` moved to ``scan_en``, and stopped as before on a flop
clocked from a tie cell::

    scan_stitch: clock net spare_c0_tie_low is driven by TIELOx1_ASAP7_75t_L spare_c0_tielo_0

Open and not checked
====================

The constraint check of the placed design fails on the spare flops until
tools/check_sdc.tcl allows their tied clock pins, as above, so ``make test``
fails at ``db-flow-place``. The whole sign-off of the layout with spares
(DRC, LVS, power, IR drop, the views and the rest) was not run, and the
level's committed views and its row in runs/signoff.csv are those of release
1.4, which this layout no longer matches. No spare was used in a change yet.
