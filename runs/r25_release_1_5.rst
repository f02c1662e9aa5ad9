=================
r25: release 1.5
=================

Release 1.5 adds the derivative's layout with spare cells and revision 1.2
on it (level ``tka_read_limit``) to the levels of release 1.4, whose older
layouts it keeps. Every run below was made on a clean clone beside the
project's folder, with an empty build folder.

First candidate, 851edc3 (run rel30, and CI run ci15)
=====================================================

``make -j3 signoff SIGNOFF_JOBS=3`` built the six layouts and their views,
passed every own check, and started the six sign-off runs side by side. The
final DEFs of the four older levels had release 1.4's checksums (b56f8fba,
c1ce75c0, f9809bc1 and 360fbd2d), and those of the derivative and revision
1.2 the development layouts' (87a897a7 and 37e4900b). Fourteen minutes into
the sign-off runs the kernel killed the speed grade's::

    Out of memory: Killed process 10375 (python3) total-vm:8997484kB, anon-rss:5397132kB
    tka_1g2.status: 137

Each sign-off run holds about 5 GB of its own besides the tools that it
starts, and six at once, with the own checks beside them, took the 47 GB of
the machine. Release 1.4 had run five. The run was stopped. Commit 2d78db6
runs at most three side by side (``SIGNOFF_PARALLEL``), and 56616b8 commits
the views, which differ only in their first line.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 851edc3 in 21
minutes 10 seconds, while rel30 ran beside it on the same machine. The
Makefile change since then does not touch ``make test``.

make signoff on 56616b8 (run rel31)
===================================

``make -j3 signoff`` built the six layouts, ran the sign-off command three at
a time with three threads each, and the own checks on each level.

It exited 0 after 122 minutes:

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
====================  ==========================================  =================

The record check passed 16 of 16 items on each level, the derivative's and
revision 1.2's against the rows that runs sc5s and rl1s wrote (record r24).
Their figures repeat those runs exactly: setup +36.95 and +36.96 ps at SS,
hold +8.74 and +5.74 ps at FF, 37.939 and 37.943 mW. The six final DEFs have
the checksums of rel30, the four older ones those of release 1.4, and KLayout's
strmcmp finds the GDS files of five levels equal to those of the development
builds (exit 0; the derivative's against revision 1.2's exits 1 as a
control; level ``tka`` had no development GDS to compare).

Every own check passed: scan shift, four-state reset, latency, SLVT share
and the final floorplan on each level, ``make eco-check-cones`` ("PASS, 1783
registers with 72578 cells in their cones, each cell as it was"),
``make ll-check-models`` ("PASS, 5 models"), the derivative's spare report,
and revision 1.2's latency checks at LIMIT 0, 1 and 2.

Release runs (rel32 to rel34) and the hand-off
==============================================

``signoff run --release`` on ``signoff/tka.toml`` (run rel32, 38 minutes,
beside the last three sign-off runs of rel31) gave::

    SIGNOFF PASS tka: 30 passed; not applicable: frozen, antenna, levels, faults

and on the configurations of revision 1.1 and of the low-leakage layout
(runs rel33 and rel34, 39 and 40 minutes, side by side with the
derivative's and revision 1.2's)::

    SIGNOFF PASS tka_result_key: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tka_low_leakage: 31 passed; not applicable: antenna, levels, faults

``make handoff`` on the same build wrote sixteen views of each of the six
levels ("handoff: PASS, 16 views").

The release runs of the derivative's and revision 1.2's configurations had
passed 21 and 22 checks, with none failed, when every run on the machine was
stopped. They were run again below.

Release runs rel35 to rel37
===========================

The three runs left were made on the same clone and build, whose six final
DEFs still had the checksums above, three side by side with three threads
each and an empty HOME::

    signoff run signoff/tka_1g2.toml --release -j 3 --out build/release_tka_1g2

    SIGNOFF PASS tka_1g2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tka_deep_buffer: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tka_read_limit: 31 passed; not applicable: antenna, levels, faults

They took 38, 46 and 50 minutes. Each repeats rel31's figures:

=================  ==========  =========  ========  ===========  ===========
level              setup, SS   hold       power SS  cell area    record
=================  ==========  =========  ========  ===========  ===========
tka_1g2            +35.11 ps   +6.25 ps   39.110    7,433.5 um2  16 of 16
tka_deep_buffer    +36.95 ps   +8.74 ps   37.939    9,122.4 um2  16 of 16
tka_read_limit     +36.96 ps   +5.74 ps   37.943    9,122.4 um2  16 of 16
=================  ==========  =========  ========  ===========  ===========

The hold column is sign-off's worst over its corners, which for the speed
grade is at SS (+6.9 ps at FF). Revision 1.2's frozen check passed 5 of 5
items against the derivative's final DEF, and its rtl check matched the
final netlist with revision 1.2's RTL.

With these, every configuration of release 1.5 has SIGNOFF PASS from
``--release`` on a clean checkout of 56616b8, nothing is open and no item is
pending. Release 1.5 is declared on 56616b8.
