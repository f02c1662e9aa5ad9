=====================
r15: release 1.1.1
=====================

Release 1.1.1 of tka is commit bd18b34. It keeps the layouts of release 1.1
and signs off revision 1.1 against its netlist of record (record r14), with
the hand-off completed by the shift-mode and typical timing models and the
power intent. On a clean checkout of it, in the project's folder and with an
empty build folder, these runs were made one after the other.

``make signoff`` (run ``rel6``, 44 minutes, both configurations with
``--record -j 8``) rebuilt both layouts, both levels' views, ran the sign-off
command on each level and every own check on each::

  SIGNOFF PASS tka: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS tka_result_key: 30 passed; not applicable: antenna, levels, faults, record
  own-checks: PASS, scan-sim xcheck latency-check slvt-check final-floorplan-check
  own-checks: PASS, scan-sim xcheck latency-check slvt-check final-floorplan-check
  check_cones: PASS, 1783 registers with 72578 cells in their cones, each cell as it was

``record`` is not applicable because ``--record`` writes the figures. Of
them only ``tka_result_key,synth_cells`` moved, from 37,618 to 37,751, since
the figure now counts the netlist of record. The rebuilt check compared six
committed views of each level with the rebuilt ones and passed.

``make handoff`` then gave ``handoff: PASS, 16 views`` for each level.

The two release runs, ``signoff run`` with ``--release -j 6`` on each
configuration side by side (runs ``rel7`` and ``rel8``, 19 minutes each),
let nothing stay open::

  SIGNOFF PASS tka: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS tka_result_key: 31 passed; not applicable: antenna, levels, faults

Not applicable, with the command's reasons: frozen at level tka (its
configuration freezes nothing), antenna (the kit has no antenna rules),
levels (the block holds no hardened block) and faults (no project fault is
listed).

Same layout as release 1.1
==========================

The final DEF of each level has the same checksum as in the clean build of
release 1.1 (``c1ce75c0...`` for tka_result_key, ``b56f8fba...`` for tka),
and KLayout's ``strmcmp`` reports no difference between either GDS and
release 1.1's, exit 0 (it exits 1, listing the differing instances, on the
GDS of 1.0 against that of 1.1).

Figures
=======

=============================  ==============  ==============
figure (rel6)                  tka             tka_result_key
=============================  ==============  ==============
setup slack, SS                +58.5 ps        +58.5 ps
hold slack, FF                 +8.0 ps         +6.5 ps
equiv registers proved         10,598/10,598   10,646/10,646
power, TT                      35.15 mW        35.16 mW
leakage, TT                    1.106 mW        1.106 mW
clock power, TT                1.232 mW        1.234 mW
SRAM power, TT (estimate)      28.49 mW        28.49 mW
leakage, SS, flow              1.640 mW        1.643 mW
LVT, SLVT cells (final DEF)    44,007, 2,552   44,182, 2,555
=============================  ==============  ==============

The SRAMs' timing and power rest on their typical-only views and are
estimates, and the GDS holds them as black boxes drawn from their LEF pins.
