================
r22: release 1.4
================

Release 1.4 is commit b15f535. It adds the deep key-buffer derivative (level
``tka_deep_buffer``) beside releases 1.0 to 1.3, whose layouts it keeps.
Every run below was made on a clean clone beside the project's folder, with
an empty build folder.

A first candidate, commit 51e3bea, passed every run of the release (runs
rel18 to rel23), but the derivative's sign-off printed one note that the
other levels do not::

    PASS  sdc          21 of 21 items passed, 2118 s
            note: the design's flow.sdc names constraints/tka_func.sdc, which the main [[mode]] does not list

The level's copy of the design description still named release 1.0's
functional constraints, whose SRAM derate names ``fakeram7_64x256``. The
flow takes the level's SDC from make and sign-off from the configuration's
modes, so no run had read that file and no figure depended on it, but a user
of the copy would have found the wrong constraints in it. Commit 35f52ce adds
the change to the level's patch, as the speed grade's patch makes it, and
b15f535 commits the level's views, which differ only in their first line.
The release runs were then made again on b15f535 (runs rel24 to rel29).

make signoff (run rel24)
========================

``make signoff SIGNOFF_JOBS=3`` built the five layouts to GDS, ran the
sign-off command on the five configurations side by side, three threads each,
and the own checks on each level, in 72 minutes, and exited 0.

====================  ========================================  =================
level                 verdict                                   not applicable
====================  ========================================  =================
tka                   SIGNOFF PASS tka: 30 passed               frozen, antenna,
                                                                levels, faults
tka_result_key        SIGNOFF PASS tka_result_key: 31 passed    antenna, levels,
                                                                faults
tka_low_leakage       SIGNOFF PASS tka_low_leakage: 31 passed   antenna, levels,
                                                                faults
tka_1g2               SIGNOFF PASS tka_1g2: 31 passed           antenna, levels,
                                                                faults
tka_deep_buffer       SIGNOFF PASS tka_deep_buffer: 30 passed   frozen, antenna,
                                                                levels, faults
====================  ========================================  =================

The record check passed 16 of 16 items on each level, the derivative's
against the row that run d1s wrote (record r21). The derivative's figures
repeat d1s exactly: setup +41.21 ps at SS, hold +6.14 ps at FF, 38.132 mW,
9,080.5 um2 of cells, 43,747 synthesized cells and a head time of 21,856
cycles in the locked workload. The derivative's sdc check no longer printed
the note on the design description's constraints.

The own checks passed on each level (scan shift, four-state reset, latency,
SLVT share, final floorplan), with ``make eco-check-cones`` ("PASS, 1783
registers with 72578 cells in their cones, each cell as it was") and
``make ll-check-models`` ("compare-models: PASS, 5 models"). The latency
testbench gave sort 17 and respawn 5 cycles on every level, 31,685 cycles of
head time at 200 cycles of fabric latency on the three older levels, 37,084
cycles at 240 cycles and 0.833 ns on the speed grade, and 21,860 and 26,402
cycles at 200 and 500 cycles on the derivative, with no cycle waiting on
``group_grant`` (limits 27,000 and 45,000 cycles and 0 waiting cycles). On
the derivative the scan shift passed on all eight chains (1,651 and 1,652
flops), the SLVT count gave 3,240 of 56,485 cells (5.74%) and the floorplan
check 45.99% starting and 53.37% final utilization of the L core.

Run rel18 on 51e3bea had given the same verdicts, figures and own checks in
82 minutes.

Same layouts as release 1.3
===========================

Release 1.3's four layouts were built again beside run rel18, from a clean
clone of 06c0d9a with an empty build folder (``make layout eco-layout
ll-layout sg-layout``). The final DEFs of releases 1.0, 1.1, 1.2 and 1.3 in
rel18 and rel24 have the MD5 sums of that build and of release 1.3's run
rel13 (``b56f8fba...``, ``c1ce75c0...``, ``f9809bc1...`` and
``360fbd2d...``), and KLayout's ``strmcmp`` finds no difference between each
GDS of rel24 and that build's (exit 0, no output). The files' own checksums
differ only by the time that each GDS records. ``strmcmp`` of release 1.0's
GDS against release 1.1's fails as it should (exit 1, "Instances differ in
cell tka_top"). The committed views of the four levels differ from release
1.3's only in their first line, which names the commit of the layout's
sources, and sign-off's rebuilt check passed 6 of 6 on each of the five
levels. The derivative's DEF is byte for byte that of the development run
d1l and of rel18 (``3e202586...``), so its layout repeats exactly and the
change of its design description moved nothing.

Hand-off and release runs
=========================

``make handoff`` then wrote the views of each level ("handoff: PASS, 16
views" in ``build/tka/handoff``, ``build/tka_result_key/handoff``,
``build/tka_low_leakage/handoff``, ``build/tka_1g2/handoff`` and
``build/tka_deep_buffer/handoff``). The derivative's views are those of the
other levels: its GDS, LEF, netlist, both SPEF files, the SDC of each mode at
SS and FF (``tka_deep_buffer_func_slow.sdc`` and the like), the functional
models at SS, FF and TT, the shift models at SS and FF, the power intent and
the scan chains.

``signoff run --release`` on each configuration, the five side by side with
three threads each, gave SIGNOFF PASS with nothing open and no pending list,
in 37 to 47 minutes. On 51e3bea the same five runs had given the same
verdicts in 39 to 48 minutes, with the note on the derivative's design
description that rel29 no longer printed.

=======  =================  ==================================  ======================
run      configuration      verdict on b15f535                  on 51e3bea
=======  =================  ==================================  ======================
rel25    tka                SIGNOFF PASS tka: 30 passed         rel19, the same
rel26    tka_result_key     SIGNOFF PASS ...: 31 passed         rel20, the same
rel27    tka_low_leakage    SIGNOFF PASS ...: 31 passed         rel21, the same
rel28    tka_1g2            SIGNOFF PASS ...: 31 passed         rel22, the same
rel29    tka_deep_buffer    SIGNOFF PASS ...: 30 passed         rel23, the same
=======  =================  ==================================  ======================

CI
==

``.ci/run`` on a clean clone of b15f535 with an empty HOME ran ``make test``
to the end and exited 0 in 11 minutes 21 seconds, while run rel24 built the layouts beside
it. On 51e3bea it had passed in 12 minutes 19 seconds. The derivative's part
is its lock, design, bench, coverage and mutants, its unit testbenches in
its copy, its latency check at 200 cycles, its flow through placement with
the constraint and floorplan checks, and the early sign-off of its placed
DEF. An earlier CI run, on d8f5d01, failed at the derivative's unit tests,
because the copy's latency file list names its files from the project's
folder; commit 1338d37 runs the latency testbench there as the level's
latency check instead.
