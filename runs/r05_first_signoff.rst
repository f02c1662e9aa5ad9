=============================
r05: the first whole sign-off
=============================

The first whole run of the sign-off command (``f1``, layout of 01b42de,
12 minutes 53 seconds at 8 cores) passed 24 checks and failed five::

  FAIL  structure    1 latches not listed ...: scan_lockup_1
                     25 constant outputs ...: axi_araddr[0], axi_araddr[1], axi_araddr[2], axi_arlen[2] ...
                     30 unread inputs ...: apb_pwdata[10], apb_pwdata[11] ...
  FAIL  crossings    52 crossings with no [[crossing]] entry
  FAIL  electrical   18 ports meet logic with no buffer or pad between: apb_penable, apb_pready ...
  FAIL  slack        hold/shift/SS: -0.11012 ns, u_regs.config_word[1] to u_regs.config_main[1]
                     output_hold/shift/SS: -0.027932 ns, u_regs.apb_pslverr to apb_pslverr
  ERROR record       runs/signoff.csv has no row for tka

The structure items are the interface's own fixed values: the lockup
latch, address bits 2:0, ARLEN above bit 1, the upper half of each result
word, write-data bits above 3, RRESP[0] and RLAST. Each is now listed with
its reason. The crossings are the two resets, the four request and
acknowledge synchronizers and the three words they qualify, now listed by
scheme, and the check then verified all nine.

Every port now gets a buffer in placement. The shift mode had timed the
APB ports against the main clock, whose mean arrival is 140 ps after the
APB clock's, so its outputs missed hold; they are now timed against pclk.
The same 140 ps made the main-domain ends of the crossings from pclk miss
hold, since shift mode times both clocks as one. While the chains shift
every scan flop takes SI, so those D inputs capture nothing; their hold
from pclk is false in shift mode, with the reason in the constraints. The
first attempt named only the main copy of the configuration word, and the
second run (``f2``, layout of ceca3bd) still showed the other five ends::

  fail hold/shift/SS: -0.032124 ns, u_regs.config_request to u_regs.u_sync_config_request.stage1

The exception now names all six groups of ends, and the timing rerun
``timing3`` on the same layout passed every slack item.

=========================  ======  ======  =======
figure                     f1      f2      timing3
=========================  ======  ======  =======
failed checks              5       3       0 of 6 run
setup slack, func SS (ps)  +51.9   +58.5   +58.5
hold slack, func FF (ps)   +6.7    +5.0    +5.0
hold slack, shift SS (ps)  -110.1  -32.1   met
IR drop                    1.23%   1.23%   not run
placed cells               46,218  46,558  46,558
=========================  ======  ======  =======

``f2`` also failed exceptions, because the shift constraints were edited
while it ran, so its exceptions were read from a different file than its
timing. ``timing3`` reran slack, sdc, constrained, exceptions, clocks and
electrical on the final file.

The third whole run (``f3``, the same layout with the constraints of
d8f7e70, 15 minutes 10 seconds at 8 cores, with ``--record``) ended in
``SIGNOFF PASS tka: 28 passed``, with hold in shift mode at +15.1 ps at SS,
setup +58.5 ps and hold +5.0 ps in functional mode, and an IR drop of
1.23% (8.6 mV). Its figures are in runs/signoff.csv.

A ``make signoff`` from a clean checkout of c85cbd6 (``c1``) rebuilt the
layout from the RTL to GDS with the same 46,558 cells, ran the sign-off
command (``SIGNOFF PASS tka: 29 passed``, the record check against
runs/signoff.csv included) and then the scan shift and four-state checks,
which passed, in 10 minutes 31 seconds.
