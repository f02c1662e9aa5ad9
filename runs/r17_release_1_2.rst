=====================
r17: release 1.2
=====================

Release 1.2 is commit 49f1997. It adds the low-leakage layout of revision
1.1 (level ``tka_low_leakage``, record r16) to releases 1.0 and 1.1, whose
layouts it leaves as they were. The runs below were made on a clean checkout
of that commit in the project's folder, with an empty build folder.

make signoff (run rel9)
=======================

``make signoff`` built the three layouts (1.0, its ECO revision 1.1, and the
swap on 1.1), wrote the committed views again, ran the three sign-off runs
side by side with four cores each, and ran the own checks beside them. It
took 67.5 minutes and ended with exit 0::

    SIGNOFF PASS tka: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tka_result_key: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tka_low_leakage: 31 passed; not applicable: antenna, levels, faults

Own checks on each level::

    own-checks: PASS, scan-sim xcheck latency-check slvt-check final-floorplan-check
    check_cones: PASS, 1783 registers with 72578 cells in their cones, each cell as it was
    compare-models: PASS, 5 models

On the low-leakage level the slvt-check counted "LVT 13325 cells, 28.51%",
"RVT 32376 cells, 69.27%" and "SLVT 1036 cells, 2.22%", and the latency check
gave 17 and 5 cycles as on the other levels. ``make ll-check-models`` found
every port arc within 0.45 ps of revision 1.1's committed models (the clock
to ``scan_out[7]`` at SS), and printed the clocks' own limits apart.

Layouts
-------

The final DEFs of 1.0 and 1.1 have the checksums of release 1.1 (b56f8fba...
and c1ce75c0...). The low-leakage layout's DEF (f9809bc1...) is byte for byte
that of development pass v5, and the layout step's DEF comparison gave
"compare-def: PASS, 32730 masters changed flavour and nothing else changed".
Sign-off's frozen check on the level passed 20 of 20 items, with
cells_moved, cells_added, cells_removed and nets_rerouted at 0 and
cells_resized at 32,730, and its goals passed 8 of 8:

=====================  ==============  ===========
goal                   bound           rel9
=====================  ==============  ===========
leakage_power_mw       at most 1.3618  1.3192
setup_slack_ns         at least 0.010  0.0153
cells_moved            0               0
cells_added            0               0
cells_removed          0               0
nets_rerouted          0               0
=====================  ==============  ===========

Its record check compared the figures with the level's row of
runs/signoff.csv, which pass v4's sign-off (run v4s) wrote before the
release commit, and passed 16 of 16 items. Power differs by 0.003%, setup and
hold slack by under 0.1 ps.

Power at TT (run rel9t)
=======================

``make ll-power-typical`` on the same build ran sign-off's power and IR
checks at TT: 34.932 mW in total, leakage 1.0615 mW (standard cells 0.0303
mW), clock network 1.231 mW and IR drop 1.227%. Revision 1.1 gives 35.160
mW, 1.1058 mW, 1.234 mW and 1.228% (run b1).

Hand-off
========

``make handoff`` wrote the sixteen views of each level: "handoff: PASS, 16
views" for build/tka, build/tka_result_key and build/tka_low_leakage.

Release runs
============

``signoff run`` with ``--release`` on each configuration, side by side, each
with its own output folder (``--record`` is refused with ``--release``, so
the record rows stay those described above)::

    SIGNOFF PASS tka: 30 passed; not applicable: frozen, antenna, levels, faults                (rel10)
    SIGNOFF PASS tka_result_key: 31 passed; not applicable: antenna, levels, faults            (rel11)
    SIGNOFF PASS tka_low_leakage: 31 passed; not applicable: antenna, levels, faults           (rel12)

Nothing was open in any of them, and no pending list exists.

CI
==

``.ci/run`` (``make test``) passed on a clean clone of 49f1997 with an empty
HOME in 6 minutes 22 seconds, with the new early run of the low-leakage
level on the netlist of record ("SIGNOFF PARTIAL tka_low_leakage: 4
passed").

Not checked
===========

SRAM timing and power rest on the macros' typical-only views, at every
corner, and are estimates, so the SRAMs' 1.031 mW of leakage at SS is one
too. The GDS draws the SRAMs as black boxes from their LEF pins.
