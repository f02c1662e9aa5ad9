=================
r31: release 1.7
=================

Release 1.7 adds the low-power layout's 1.2 GHz speed grade (level
``tka_low_power_1g2``) to the seven levels of release 1.6, whose layouts it
keeps. The release commit is d716022, which commits every level's views as
``make views`` writes them after a49ebca, the last change to the layouts'
sources (the Makefile, flow/eco.tcl, the power breakdown and the level's own
folder). Every run below was made on a clean clone of d716022 beside the
project's folder, with an empty build folder.

make signoff (run rel48)
========================

``make -j3 signoff SIGNOFF_PARALLEL=4`` built the eight layouts and their
views, ran the sign-off command four at a time with three threads each, and
the own checks on each level. It exited 0 after 120 minutes.

====================  ==========================================  ============  ========  ========
level                 verdict                                     setup (ps)    hold      power
====================  ==========================================  ============  ========  ========
tka                   SIGNOFF PASS tka: 30 passed                 +58.5         +8.0      35.146
tka_result_key        SIGNOFF PASS tka_result_key: 31 passed      +58.5         +6.5      35.160
tka_low_leakage       SIGNOFF PASS tka_low_leakage: 31 passed     +15.3         +7.9      33.993
tka_1g2               SIGNOFF PASS tka_1g2: 31 passed             +35.1         +6.2      39.110
tka_deep_buffer       SIGNOFF PASS tka_deep_buffer: 30 passed     +37.0         +8.7      37.939
tka_read_limit        SIGNOFF PASS tka_read_limit: 31 passed      +37.0         +5.7      37.943
tka_low_power         SIGNOFF PASS tka_low_power: 31 passed       +16.0         +8.1      32.607
tka_low_power_1g2     SIGNOFF PASS tka_low_power_1g2: 31 passed   +7.6          +8.6      36.603
====================  ==========================================  ============  ========  ========

Setup is at SS and hold the worst of every mode and corner, in ps; power is
at SS with the locked workload, in mW, and its SRAM part is an estimate. The
record check passed 16 of 16 items on each level, so every level's figures
are those of its row in runs/signoff.csv. The not-applicable items are those
of release 1.6 (frozen, antenna, levels and faults on the first level and the
derivative, antenna, levels and faults on the others).

The eight final DEFs have the development builds' checksums: b56f8fba,
c1ce75c0, f9809bc1, 360fbd2d, 87a897a7, 37e4900b and bf3c9e25 for releases
1.0 to 1.6, the same as in release 1.6, and e1c192ba for the new level.
KLayout's strmcmp finds the GDS files of all eight levels equal to those of
the development builds or, for release 1.0, of release 1.6's build (exit 0),
and the low-power layout's against the new level's exits 1 as a control.

Every own check passed: scan shift, four-state reset, latency, SLVT share and
the final floorplan on each level, ``make eco-check-cones`` ("PASS, 1783
registers with 72578 cells in their cones, each cell as it was"), ``make
ll-check-models`` ("PASS, 5 models"), the spare reports, the latency checks
of revision 1.2, the low-power layout and the new level at LIMIT 0, 1 and 2,
and the new level's budgets ("check_budgets: PASS on the final layout").

``make handoff`` then wrote sixteen views of each of the eight levels
("handoff: PASS, 16 views").

Release runs (rel49 to rel56)
=============================

``signoff run --release -j 3 --out build/release_LEVEL`` ran on the same
clone and build, started by a script once make's own sign-off runs had begun
and a slot was free, at most four sign-off runs at a time. Each took 36 to 50
minutes:

====================  =====  ==========================================
level                 run    verdict
====================  =====  ==========================================
tka                   rel49  SIGNOFF PASS tka: 30 passed
tka_result_key        rel50  SIGNOFF PASS tka_result_key: 31 passed
tka_low_leakage       rel51  SIGNOFF PASS tka_low_leakage: 31 passed
tka_1g2               rel52  SIGNOFF PASS tka_1g2: 31 passed
tka_deep_buffer       rel53  SIGNOFF PASS tka_deep_buffer: 30 passed
tka_read_limit        rel54  SIGNOFF PASS tka_read_limit: 31 passed
tka_low_power         rel55  SIGNOFF PASS tka_low_power: 31 passed
tka_low_power_1g2     rel56  SIGNOFF PASS tka_low_power_1g2: 31 passed
====================  =====  ==========================================

Each repeats the figures of make signoff, with the record check at 16 of 16
items, and nothing was left open. CI (``.ci/run`` with an empty HOME) passed
on a clean clone of 6851999 in 15 minutes 11 seconds beside the new level's
full sign-off (run ci17); the commits since change no file that ``make test``
reads but the committed views and the documents.

Not run: the new level has no SRAM view beyond the typical one, so its SRAM
paths and power are estimates as in every other level.
