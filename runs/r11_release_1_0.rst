===================
r11: release 1.0
===================

Release 1.0 of tka is commit 3bbb132. On a clean checkout of it, in the
project's folder and with an empty build folder, three runs were made one
after the other at six layout threads and eight sign-off cores, from
02:34 to 03:10.

``make signoff`` (run ``rel1``, 17 minutes 32 seconds) rebuilt the layout
to GDS, the committed views' copies and every own check::

  SIGNOFF PASS tka: 30 passed; not applicable: frozen, antenna, levels, faults
  figures: bench_head_cycles=31681 synth_cells=37613 die_area_um2=29656 core_area_um2=28483
    cell_area_um2=7367.3 wire_length_um=3.4677e+05 power_mw=35.146 period_ns=1
    setup_slack_ns=0.058465 hold_slack_ns=0.008002 timed_endpoints=44332 exceptions=11
  latency-check: sort latency 17 cycles, limit 20
  latency-check: respawn latency 5 cycles, limit 6
  count_slvt: 46559 cells, 2552 SLVT, share 5.48%, limit 25%
  check_floorplan: PASS floorplan utilization: 46.06% of the L core from the netlist, target 46.0 +/- 0.5
  own-checks: PASS, scan-sim xcheck latency-check slvt-check final-floorplan-check

The lock, the record against runs/signoff.csv (from ``c2``) and the
rebuilt check of the three committed views passed in it.

``make handoff`` then wrote the twelve views (GDS, LEF, netlist, SS and FF
Liberty and SPEF, four SDC files and the chain order)::

  handoff: PASS, 12 views in build/tka/handoff

``make check-handoff-sdc`` read each hand-off SDC in fresh sessions of the
router's timer with the hand-off netlist, the corner's Liberty and the
hand-off SPEF, once with the project's constraints and once with the
hand-off file. Each loaded without a warning, and all 22,783 port and
path-end slacks of each agreed:

=========  ======  ===========  ===========  ==========  ==========  ===========
mode       corner  setup, own   setup,       hold, own   hold,       largest
                   (ps)         hand-off     (ps)        hand-off    gap (ps)
=========  ======  ===========  ===========  ==========  ==========  ===========
func       SS      57.450       57.450       14.938      14.938      0.000
func       FF      224.390      224.389      7.976       7.976       0.001
shift      SS      988.461      988.461      14.938      14.938      0.001
shift      FF      993.721      993.721      7.976       7.976       0.001
=========  ======  ===========  ===========  ==========  ==========  ===========

``signoff run signoff/tka.toml --release`` (run ``rel2``, 17 minutes) on
the same build applied the release bars::

  SIGNOFF PASS tka: 30 passed; not applicable: frozen, antenna, levels, faults

signoff/pending does not exist, so nothing was open. The figures of both
sign-off runs equal those of ``c2`` and ``f4``.

Not applicable, with the command's reasons: frozen (the configuration
freezes nothing, since the ECO stage is part of the flow), antenna (the kit
has no antenna rules), levels (the block holds no hardened block) and
faults (no project fault is listed). The SRAMs' timing and power rest on
their typical-only views and are estimates, and the GDS holds them as
black boxes drawn from their LEF pins.
