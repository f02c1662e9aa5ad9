=====================================================
r10: make signoff from a clean checkout, with the ECO
=====================================================

Run ``c2`` was ``make signoff`` on a clean checkout of 7449cc9 with an empty
build folder, at six layout threads and eight sign-off cores, with
``--record`` added to the sign-off command. The checkout lay outside the
project's folder, so the lock comparison had nothing to compare with and
was not applicable. It took 17 minutes 6 seconds::

  SIGNOFF PASS tka: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  figures: bench_head_cycles=31681 synth_cells=37613 die_area_um2=29656 core_area_um2=28483
    cell_area_um2=7367.3 wire_length_um=3.4677e+05 power_mw=35.146 period_ns=1
    setup_slack_ns=0.058465 hold_slack_ns=0.008002 timed_endpoints=44332 exceptions=11
  own-checks: PASS, scan-sim xcheck latency-check slvt-check final-floorplan-check

The layout equals that of the whole run ``f4`` (the same DEF apart from its
date), and so do the sign-off figures. ``runs/signoff.csv`` now holds
``c2``'s figures. Against ``f3``, the last whole run before the ECO stage, hold at FF rose from +5.0 to +8.0 ps
through the ECO stage's one buffer, and the cell area by 0.1 um2.

====================================  =================  =================
figure                                ``f3`` (ceca3bd)   ``c2`` (7449cc9)
====================================  =================  =================
setup slack, func SS (ps)             +58.5              +58.5
hold slack, FF (ps)                   +5.0               +8.0
hold slack, SS (ps)                   +15.1              +15.1
die area, goal 29,656 um2             not a goal yet     29,655.9
placed cells                          46,558             46,559
SLVT share (own check)                5.48% (flow)       5.48%
sort and respawn latency (own check)  17, 5 (bench)      17, 5
floorplan targets on the final DEF    not checked        pass
IR drop                               1.23%              1.23%
power (estimate)                      35.1 mW            35.1 mW
====================================  =================  =================

The own checks printed their figures: sort latency 17 cycles against 20,
respawn 5 against 6, 2,552 SLVT cells of 46,559 (5.48% against 25%),
46.06% floorplan utilization at the frozen outline and 53.36% routed
without fill and decaps, eight chains of 1,323 and 1,324 flops, and no
statement above M7.
