================
r20: release 1.3
================

Release 1.3 is commit 06c0d9a. It adds the 1.2 GHz speed grade (level
``tka_1g2``) beside releases 1.0, 1.1 and 1.2, whose layouts it keeps. Every
run below was made on a clean clone of that commit beside the project's
folder, with an empty build folder.

make signoff (run rel13)
========================

``make signoff`` built the four layouts to GDS, ran the sign-off command on
the four configurations side by side and the own checks on each level, in
79 minutes, and exited 0.

=================  =======================================  =================
level              verdict                                  not applicable
=================  =======================================  =================
tka                SIGNOFF PASS tka: 30 passed              frozen, antenna,
                                                            levels, faults
tka_result_key     SIGNOFF PASS tka_result_key: 31 passed   antenna, levels,
                                                            faults
tka_low_leakage    SIGNOFF PASS tka_low_leakage: 31 passed  antenna, levels,
                                                            faults
tka_1g2            SIGNOFF PASS tka_1g2: 31 passed          antenna, levels,
                                                            faults
=================  =======================================  =================

The record check passed 16 of 16 items on each level, the speed grade's
against the row that run g2s wrote (record r19). The speed grade's figures
repeat g2s exactly: setup +35.11 ps at SS, hold +6.25 ps, 39.11 mW, 7,433.5 um2
of cells.

The own checks passed on each level (scan shift, four-state reset, latency,
SLVT share, final floorplan), with ``make eco-check-cones`` ("PASS, 1783
registers with 72578 cells in their cones, each cell as it was") and
``make ll-check-models`` ("compare-models: PASS, 5 models"). The latency
testbench gave sort 17 and respawn 5 cycles on every level, a head time of
31,685 cycles at 200 cycles of fabric latency and 1.0 ns on the three older
levels, and 37,084 cycles at 240 cycles and 0.833 ns on the speed grade.

Same layouts as release 1.2
===========================

The final DEFs of releases 1.0, 1.1 and 1.2 have the MD5 sums of release
1.2's clean build (``b56f8fba...``, ``c1ce75c0...`` and ``f9809bc1...``), and
KLayout's ``strmcmp`` finds no difference between each GDS and release 1.2's
(exit 0, no output). The files' own checksums differ only by the time that
each GDS records. ``strmcmp`` of release 1.0's GDS against release 1.1's
fails as it should (exit 1, "Instances differ in cell tka_top"). The committed
views of the three levels differ from release 1.2's only in their first line,
which names the commit of the layout's sources, and sign-off's rebuilt check
passed 6 of 6 on each. The speed grade's DEF is byte for byte that of the
development run g2l (``360fbd2d...``), so its layout repeats exactly.

Hand-off and release runs
=========================

``make handoff`` then wrote the views of each level ("handoff: PASS, 16 views"
in ``build/tka/handoff``, ``build/tka_result_key/handoff``,
``build/tka_low_leakage/handoff`` and ``build/tka_1g2/handoff``). The speed
grade's views are its GDS, LEF, netlist, both SPEF files, the SDC of each mode at
SS and FF (``tka_1g2_func_slow.sdc`` and the like), the functional models at
SS, FF and TT, the shift models at SS and FF, the power intent and the scan
chains.

``signoff run --release`` on each configuration, the four side by side in 39
to 41 minutes, gave SIGNOFF PASS with nothing open and no pending list.

=======  =================  ==========================================
run      configuration      verdict
=======  =================  ==========================================
rel14    tka                SIGNOFF PASS tka: 30 passed
rel15    tka_result_key     SIGNOFF PASS tka_result_key: 31 passed
rel16    tka_low_leakage    SIGNOFF PASS tka_low_leakage: 31 passed
rel17    tka_1g2            SIGNOFF PASS tka_1g2: 31 passed
=======  =================  ==========================================

CI
==

``.ci/run`` on a clean clone of 06c0d9a with an empty HOME ran ``make test``
to the end and exited 0 in 9 minutes, while run rel13 used the machine
beside it. The speed grade's part is its lock, design and bench checks and
the early sign-off of its synthesized netlist.
