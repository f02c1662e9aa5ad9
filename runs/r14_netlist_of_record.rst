=====================================================
r14: revision 1.1 against its netlist of record
=====================================================

Release 1.1 left revision 1.1 at SIGNOFF OPEN, with 29 to 32 score-array
registers undecided by equiv (records r12 and r13). The check compared the
final netlist with ``files.synth``, which was a new synthesis of the patched
copy. That synthesis built the sums of ``u_score.part_reg[1]`` and
``u_score.part_reg[4]`` with other gates than release 1.0's, and the layout
keeps 1.0's gates, so the check was given the wrong reference.

Netlist of record
=================

``eco/result_key/plan.py --record`` now makes the change's netlist edit on
release 1.0's synthesized netlist, with the same code that edits the routed
netlist, and writes ``build/tka_result_key/record.v`` before the routed
database is touched. ``make eco-layout`` at commit 113bdab logged::

  result_key: 37621 cells in build/tka/synth.v, 37626 in the new netlist
  result_key: 48 new registers on the clock nets of the registers they extend
  result_key: u_regs.apb_prdata[0] D cone replaced
  result_key: u_regs.apb_prdata[1] D cone replaced
  result_key: 16 result bits driven, 9 cells removed in all
  result_key: 147 cells added (48 registers), 9 removed: _42306_ _42305_ _42289_ _42287_ _42283_ _42280_ _42316_ _42315_ _42314_

The nine removed gates are those of the ID that the routed edit removes. The
two tie cells that the routed edit removes are the router's copies of one tie
net, which in the synthesized netlist also drives other constant outputs, so
it stays there. The routed edit adds 149 cells, two more than on the
synthesized netlist, because it finds fewer gates to reuse. The edit list,
the scan order and the change report of the routed edit are byte for byte
those of release 1.1, and so is ``final.def``.

The record netlist is ``files.synth`` of signoff/tka_result_key.toml, and CI's
early run of revision 1.1 reads it too.

Sign-off
========

Run ``k4`` was the whole sign-off command on level ``tka_result_key`` at
commit 7bd71d7 (the layout of release 1.1, four cores, 35 minutes)::

  PASS  equiv        6 of 6 items passed, 301 s
  PASS  rtl          7 of 7 items passed, 1157 s
  PASS  gatesim      24 of 24 items passed, 1856 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS tka_result_key: 31 passed; not applicable: antenna, levels, faults

================================  =========================  ======================
equiv item                        against the new synthesis  against the record
================================  =========================  ======================
registers proved                  10,617 of 10,646 (k3)      10,646 of 10,646
outputs proved                    120 of 120                 120 of 120
time of the check                 1,208 s (k3)               301 s (74 s alone)
================================  =========================  ======================

The rtl check matches the final netlist with revision 1.1's RTL: 10,499 of
10,654 registers by proof, and 155 of 32,860 compare points
(``u_score.slice_reg`` and ``u_score.part_reg``) over 64 random runs of
20,000 cycles with no difference, as in release 1.0. gatesim ran the 12 bench
runs on the record netlist and on the final netlist. Only ``synth_cells``
moved (37,751 against 37,618 recorded), since the figure now counts the record
netlist.

The row ``tka_result_key:equiv:registers`` was removed from signoff/pending,
which is then empty. ``make eco-check-cones`` stays in ``make signoff``.
