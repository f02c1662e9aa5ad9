=================
r28: release 1.6
=================

Release 1.6 adds the low-power layout of revision 1.2 (level
``tka_low_power``) to the six levels of release 1.5, whose layouts it keeps.
Every run below was made on a clean clone beside the project's folder, with
an empty build folder.

First candidate, 4ecf181 (run rel38)
====================================

``make -j3 signoff SIGNOFF_JOBS=3`` was stopped during its layouts, before any
sign-off run. Commit aeced4c had changed the Makefile, which is one of the
layout's sources, so ``make views-built`` wrote the first line of every older
level's abstract with that commit, where the committed views still named
2d78db6. Sign-off compares the abstract as text, so the rebuilt check would
have failed on six levels. The views that it had built by then (five of the
six older levels) were byte for byte the committed ones with that first line
changed, and a74b4c7 commits all six levels' views so.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 5504386 in 13
minutes 46 seconds, beside the low-power level's full sign-off (run ci16),
with the derivative's levels run beside release 1.0's. The commits since
change no file that ``make test`` reads but the committed views.

make signoff on a74b4c7 (run rel39)
===================================

``make -j3 signoff`` built the seven layouts and their views, ran the
sign-off command three at a time with three threads each, and the own checks
on each level. The make was held for 32 minutes near the end of its layouts, while
release runs that had started early finished, so that no more than four
sign-off runs shared the machine. It exited 0 after 170 minutes.

====================  ==========================================  =================
level                 verdict                                     not applicable
====================  ==========================================  =================
tka                   SIGNOFF PASS tka: 30 passed                 frozen, antenna,
                                                                  levels, faults
tka_result_key        SIGNOFF PASS tka_result_key: 31 passed      antenna, levels,
                                                                  faults
tka_low_leakage       SIGNOFF PASS tka_low_leakage: 31 passed     antenna, levels,
                                                                  faults
tka_1g2               SIGNOFF PASS tka_1g2: 31 passed             antenna, levels,
                                                                  faults
tka_deep_buffer       SIGNOFF PASS tka_deep_buffer: 30 passed     frozen, antenna,
                                                                  levels, faults
tka_read_limit        SIGNOFF PASS tka_read_limit: 31 passed      antenna, levels,
                                                                  faults
tka_low_power         SIGNOFF PASS tka_low_power: 31 passed      antenna, levels,
                                                                  faults
====================  ==========================================  =================

The record check passed 16 of 16 items on each level. The seven final DEFs
have the development builds' checksums: b56f8fba, c1ce75c0, f9809bc1,
360fbd2d, 87a897a7 and 37e4900b for releases 1.0 to 1.5, the same as in
release 1.5, and bf3c9e25 for the low-power layout. KLayout's strmcmp finds
the GDS files of revision 1.1, the speed grade, the derivative, revision 1.2
and the low-power layout equal to those of the development builds (exit 0),
and the derivative's against the low-power layout's exits 1 as a control.

Every own check passed: scan shift, four-state reset, latency, SLVT share and
the final floorplan on each level, ``make eco-check-cones`` ("PASS, 1783
registers with 72578 cells in their cones, each cell as it was"),
``make ll-check-models`` ("PASS, 5 models"), the spare reports of the
derivative and the low-power layout, and the latency checks of revision 1.2
and the low-power layout at LIMIT 0, 1 and 2.

Release runs (rel40 to rel47)
=============================

``signoff run --release -j 3 --out build/release_LEVEL`` ran on the same
clone and build, started by a script as each level's views appeared, at
most four sign-off runs at a time:

=======  =================  =====================================================  =======
run      level              verdict                                                minutes
=======  =================  =====================================================  =======
rel40    tka                SIGNOFF PASS tka: 30 passed                            36
rel41    tka_result_key     SIGNOFF PASS tka_result_key: 31 passed                 36
rel42    tka_low_leakage    SIGNOFF PASS tka_low_leakage: 31 passed                42
rel43    tka_1g2            SIGNOFF FAIL: frozen, no file build/tka/final.def       37
rel44    tka_1g2            SIGNOFF PASS tka_1g2: 31 passed                        33
rel45    tka_deep_buffer    SIGNOFF PASS tka_deep_buffer: 30 passed                45
rel46    tka_read_limit     SIGNOFF PASS tka_read_limit: 31 passed                 49
rel47    tka_low_power      SIGNOFF PASS tka_low_power: 31 passed                  49
=======  =================  =====================================================  =======

Run rel43 started as soon as the speed grade's own views existed, while
``make`` was still laying out release 1.0, whose final DEF the speed grade's
frozen table starts from::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/tka/final.def

Its other 30 checks passed. The fault was the starting script's, which waited
for the level's own files only; rel44 ran the same configuration again once
that DEF was there. Each release run repeats rel39's figures:

=================  ==========  =========  ========  ===========  ===========
level              setup, SS   hold       power SS  cell area    record
=================  ==========  =========  ========  ===========  ===========
tka                +58.47 ps   +8.00 ps   35.146    7,367.3 um2  16 of 16
tka_result_key     +58.48 ps   +6.54 ps   35.160    7,395.9 um2  16 of 16
tka_low_leakage    +15.30 ps   +7.86 ps   33.993    7,395.9 um2  16 of 16
tka_1g2            +35.11 ps   +6.25 ps   39.110    7,433.5 um2  16 of 16
tka_deep_buffer    +36.95 ps   +8.74 ps   37.939    9,122.4 um2  16 of 16
tka_read_limit     +36.96 ps   +5.74 ps   37.943    9,122.4 um2  16 of 16
tka_low_power      +15.97 ps   +8.11 ps   32.607    9,277.4 um2  16 of 16
=================  ==========  =========  ========  ===========  ===========

The hold column is sign-off's worst over its corners. The low-power level's
goals passed in rel47 as in lp3s (macros 24.084, clock network 1.117, total
32.607 and leakage 1.788 mW), and its frozen check kept the ports, pins, pin
order and outline of the derivative's final DEF.

``make handoff`` on the same build wrote sixteen views of each of the seven
levels ("handoff: PASS, 16 views" for each).

With these, every configuration of release 1.6 has SIGNOFF PASS from
``--release`` on a clean checkout of a74b4c7, nothing is open and no item is
pending. Release 1.6 is declared on a74b4c7.
