===================
r13: release 1.1
===================

Release 1.1 of tka is commit fbf3883. It holds release 1.0 unchanged and
revision 1.1, built as an ECO on 1.0's routed layout (record r12). On a
clean checkout of it, in the project's folder and with an empty build
folder, these runs were made one after the other at six layout threads and
eight or six sign-off cores, from 06:22 to 07:35.

``make signoff`` (run ``rel3``, 42 minutes) rebuilt 1.0's layout, the ECO,
both levels' committed views and every own check of both levels::

  SIGNOFF PASS tka: 30 passed; not applicable: frozen, antenna, levels, faults
  OPEN  equiv        5 of 6 items passed, 1192 s
          error registers: 32 of 10646 registers' next states are undecided: u_score.part_reg[1][10], ...
  SIGNOFF OPEN tka_result_key (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults
  own-checks: PASS, scan-sim xcheck latency-check slvt-check final-floorplan-check
  own-checks: PASS, scan-sim xcheck latency-check slvt-check final-floorplan-check
  check_cones: PASS, 1783 registers with 72578 cells in their cones, each cell as it was

The lock, the record against runs/signoff.csv (from ``k3``, 16 of 16
figures at each level), the rebuilt check of the three committed views of
each level, the frozen check and the goals (0 cells moved, 189 added) passed
in it. The figures of both levels equal those of ``k3``::

  figures: bench_head_cycles=31681 synth_cells=37613 die_area_um2=29656 core_area_um2=28483
    cell_area_um2=7367.3 wire_length_um=3.4677e+05 power_mw=35.146 period_ns=1
    setup_slack_ns=0.058465 hold_slack_ns=0.008002 timed_endpoints=44332 exceptions=11
  figures: bench_head_cycles=31681 synth_cells=37618 die_area_um2=29656 core_area_um2=28483
    cell_area_um2=7395.9 wire_length_um=3.4983e+05 power_mw=35.16 period_ns=1
    setup_slack_ns=0.058476 hold_slack_ns=0.006545 timed_endpoints=44556 exceptions=11

``make handoff`` then wrote the twelve views of each level::

  handoff: PASS, 12 views in build/tka_result_key/handoff
  handoff: PASS, 12 views in build/tka/handoff

``make check-handoff-sdc`` on each level read every hand-off SDC in fresh
sessions of the router's timer with that level's hand-off netlist, Liberty
and SPEF, once with the project's constraints and once with the hand-off
file. All port and path-end slacks agreed within 0.001 ps:

=====  ======  ======  ===========  ==========  ======  ===========
level  mode    corner  setup (ps)   hold (ps)   ends    largest gap
=====  ======  ======  ===========  ==========  ======  ===========
1.0    func    SS      57.450       14.938      22,783  0.000
1.0    func    FF      224.390      7.976       22,783  0.001
1.0    shift   SS      988.461      14.938      22,783  0.001
1.0    shift   FF      993.721      7.976       22,783  0.001
1.1    func    SS      57.461       16.067      22,880  0.000
1.1    func    FF      224.800      6.577       22,880  0.000
1.1    shift   SS      988.463      16.067      22,880  0.000
1.1    shift   FF      993.722      6.577       22,880  0.001
=====  ======  ======  ===========  ==========  ======  ===========

Level 1.1 has 97 more ends than 1.0, from its new registers and result
bits. ``signoff run signoff/tka.toml --release`` (run
``rel4``) and ``signoff run signoff/tka_result_key.toml --release`` (run
``rel5``) ran side by side on the same build::

  SIGNOFF PASS tka: 30 passed; not applicable: frozen, antenna, levels, faults
  ERROR equiv        5 of 6 items passed, 1094 s
          error registers: 32 of 10646 registers' next states are undecided: u_score.part_reg[1][10], ...
  SIGNOFF FAIL tka_result_key (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

Release 1.0 is thus signed off again in release 1.1's commit. Revision 1.1
is not: at the release bars its one open item, the undecided equivalence
of score-array registers, fails the run, as it must. signoff/pending listed
that item as a fault of the tool, which it was not, since equiv had been given
a fresh synthesis of the patched copy as reference; record r14 proves the
same layout against its netlist of record. Every other check passed at both
levels, and so did the cone check that stands in for the open item.

Not applicable, with the command's reasons: frozen at level tka (its
configuration freezes nothing), antenna (the kit has no antenna rules),
levels (the block holds no hardened block) and faults (no project fault is
listed). The SRAMs' timing and power rest on their typical-only views and
are estimates, and the GDS holds them as black boxes drawn from their LEF
pins.
