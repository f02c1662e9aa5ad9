===================
tka release history
===================

This is the release history of tka, newest release first. Each release gives
its commit, the runs that signed it off, the level that it added with that
level's figures and notes, and what it changed for the top level. The targets
table in the README holds every level's figures at the current release.

Release 1.7
===========

Release 1.7 is commit d716022. It holds releases 1.0 to 1.6 unchanged and
adds the low-power layout's 1.2 GHz speed grade as level
``tka_low_power_1g2`` (``low_power_1g2/``). The level is the low-power
layout's RTL implemented again for the faster bin's 0.833 ns main clock, in
the derivative's L, pins, pin order, power grid and spare grid, with no
handshake input at a clock-gate enable. It has revision 1.2's registers, ID
and cycles at the ports, and it draws 36.6 mW at SS with the workload against
the bound of 37.943 mW, revision 1.2's on the derivative's layout at 1.0 GHz.

Release 1.7 was signed off on a clean checkout beside the project's folder,
with an empty build folder (``runs/r31_release_1_7.rst``):

- ``make signoff`` (run ``rel48``, four sign-off runs at a time) gave SIGNOFF
  PASS at all eight levels ("SIGNOFF PASS tka_low_power_1g2: 31 passed").
  The record check passed 16 of 16 items on each level, and every own check
  passed, with the new level's latency checks at 240 and 600 cycles and at
  LIMIT 1 and 2, its spare reports and its budgets.
- ``make handoff`` wrote sixteen views of each level.
- ``signoff run --release`` gave SIGNOFF PASS on each of the eight
  configurations (runs ``rel49`` to ``rel56``), with nothing open.

The final DEFs of releases 1.0 to 1.6 are byte for byte those of release 1.6,
and ``strmcmp`` finds the GDS files of all eight levels equal to those of the
development builds. Before the release, the speed grade's own full sign-off
with ``--record`` (run ``lg2s``) wrote its row into runs/signoff.csv, and CI
passed on 6851999 in 15 minutes 11 seconds (run ``ci17``).

Notes on the low-power layout's speed grade
-------------------------------------------

The level's patch opens the gather engine's AR, index request, request
source, survivor control, readback and R gates and the round controller's
query-beat, SHIFT and LIMIT, result, skid and heads gates on registered
conditions, so ARREADY, RVALID, QVALID and RREADY select only D inputs.
Synthesis at 0.833 ns kept the start at 46.13%, no RTL stage was needed, and
the SLVT cells that the repairs took went back to LVT after routing, to 4.91%.
The ECO stage mends setup to 15 ps in this level, because sign-off read the
AXI inputs 7 to 8 ps worse than the flow on the first layout. The banks'
enables closed by sizing and placement (+60.7 ps or more), so no bank cycle
was added. The sections of *tka specification*, *tka integration notes* and
records r29 and r30 give the budgets, the layout and the power by group.

.. figure:: tka_low_power_1g2_layout.png
   :alt: Routed layout of the low-power layout's 1.2 GHz speed grade

   Routed layout of the low-power layout's 1.2 GHz speed grade

Release 1.6
===========

Release 1.6 is commit a74b4c7. It holds releases 1.0 to 1.5 unchanged and
adds the low-power layout of revision 1.2 as level ``tka_low_power``
(``low_power/``). The level is revision 1.2 laid out anew in the derivative's
L, pins and spare grid, with each candidate bank's clock gated by its accesses
and the tag FIFO's entry gates behind group gates. It has revision 1.2's
abstract, registers and cycles at the ports, and it draws 32.6 mW at SS with
the workload against revision 1.2's 37.9 mW.

Release 1.6 was signed off on a clean checkout beside the project's folder,
with an empty build folder (``runs/r28_release_1_6.rst``):

- ``make signoff`` (run ``rel39``, three sign-off runs at a time) gave
  SIGNOFF PASS at all seven levels ("SIGNOFF PASS tka_low_power: 31
  passed"). The record check passed 16 of 16 items on each level, and every
  own check passed, with the low-power layout's latency checks at LIMIT 0, 1
  and 2 and its spare report.
- ``make handoff`` wrote sixteen views of each level.
- ``signoff run --release`` gave SIGNOFF PASS on each of the seven
  configurations (runs ``rel40`` to ``rel47``), with nothing open. The speed
  grade's first release run (``rel43``) was started before release 1.0's
  final DEF, the start of its frozen table, had been built, and it failed
  that check alone. Run ``rel44`` passed on the finished build.

The final DEFs of releases 1.0 to 1.5 are byte for byte those of release 1.5,
and ``strmcmp`` finds the GDS files of five older levels and of the low-power
layout equal to those of the development builds. A first candidate, 4ecf181
(run ``rel38``), was stopped before sign-off because its committed views named
an older commit in their first line than the views that make builds.

Power against revision 1.2
--------------------------

The table compares the low-power layout with revision 1.2's two layouts at SS
with the locked workload. Figures are in mW, and the SRAM parts are estimates.

.. list-table:: Low-power layout against revision 1.2, SS, locked workload
   :header-rows: 1

   * - figure
     - revision 1.2, release 1.5 (``rel31``)
     - control, revision 1.2 by the level's flow (``lpc1``)
     - low power (``rel39``)
     - goal
   * - SRAMs
     - 28.796
     - 28.795
     - 24.084
     - 24.094
   * - clock network
     - 1.603
     - 1.588
     - 1.117
     - 1.217
   * - registers
     - 3.006
     - 3.029
     - 2.828
     -
   * - logic
     - 4.537
     - 4.576
     - 4.577
     -
   * - leakage
     - 1.796
     - 1.861
     - 1.788
     - 1.917
   * - total
     - 37.943
     - 37.988
     - 32.607
     - 32.916
   * - energy of the workload
     - 2,522.8 nJ
     - 2,525.9 nJ
     - 2,168.1 nJ
     -
   * - total at TT
     - 38.969 (``rl1t``)
     -
     - 33.466 (``lp3t``)
     -
   * - IR drop, SS and TT
     - 1.64%, 1.33%
     -
     - 1.26%, 1.03%
     - 3%
   * - worst setup at SS, hold at FF
     - +37.0 ps, +5.7 ps
     - +44.0 ps, +7.1 ps (flow)
     - +16.0 ps, +8.1 ps
     - 0 ps
   * - SLVT share
     - 2.70%
     - 5.09%
     - 1.58%
     - 25%


The control is not a released level. ``make lpc-layout lpc-power
lpc-breakdown`` rebuilds it in ``build/tka_low_power_control``. The top level
sees the same abstract, registers and ID 0x544B4103 as release 1.5's revision
1.2 (``doc/integration.rst``, section Low-power layout).

Notes on the low-power layout
-----------------------------

The low-power layout is revision 1.2's RTL with one more patch
(``low_power/low_power.patch``). Each candidate bank takes its clock through a
gate opened by its own access, and the tag FIFO's 128 entry gates sit behind
eight group gates (``doc/plan.rst``, section Power recovery).

Its goals come from a control, which is revision 1.2 laid out by the same flow
without the patch (``make lpc-layout lpc-power lpc-breakdown``, run
``lpc1``). The control's power was split by SRAM, clock gate and unit. The
banks' idle clock edges cost 4.718 mW there, and the entry gates with the
buffers that feed only them cost 0.494 mW.

The gated layout met the macro and clock goals at once. Its synthesis picked
more SLVT logic and its deeper clock tree more hold buffers, however, and it
missed the total by 0.144 mW and the leakage by 0.015 mW (run ``lp1``). A
power recovery in the clock tree stage made both worse (run ``lp2``). The
low-leakage level's swap, run after the ECO stage with LVT and SLVT views
only, took 3,890 cells from SLVT to LVT and met every goal (run ``lp3``,
``runs/r27_low_power.rst``). The bank enables kept +142.1 ps of slack at SS
after the clock tree, so none was widened. The level gave SIGNOFF PASS in a
full sign-off of commit 2e0fb3c (run ``lp3s``), and every own check passed on
it (run ``lp3o``).

.. figure:: tka_low_power_layout.png
   :alt: Routed layout of the low-power layout of revision 1.2

   Routed layout of the low-power layout of revision 1.2

Power and threshold voltage of every level
------------------------------------------

Power is sign-off's figure for the workload run (``test=workload,lat=200``).
Level ``tka_low_leakage`` is judged at SS, where its leakage goal stands. The
TT figures of both 1.1 and the low-leakage layout come from the same check
run at TT (``make ll-baseline``, run ``b1``, and ``make ll-power-typical``,
run ``rel9t``). The SS figures of 1.1 are run ``b1``, and those of the
low-leakage layout run ``rel9``.

The speed grade's SS figures come from its sign-off (runs ``rel13``, ``rel24``
and ``rel31``) and its TT figures from ``make sg-power-typical`` (run
``g2t``). Its workload runs at 0.833 ns and finishes in 80.2 us instead of
96.0 us.

The deep key-buffer derivative's figures are those of release 1.5's layout,
with spare cells. SS comes from its sign-off (runs ``sc5s`` and ``rel31``) and
TT from ``make db-power-typical`` (run ``sc5t``), and its workload finishes in
66.5 us. Release 1.4's layout of it gave 38.132 mW at SS and 39.046 mW at TT
(runs ``d1s`` and ``d1t``).

Revision 1.2's figures come from its sign-off (runs ``rl1s`` and ``rel31``)
and ``make rl-power-typical`` (run ``rl1t``), with the workload at LIMIT 0.
The low-power layout's come from its sign-off (run ``lp3s``) and ``make
lp-power-typical`` (run ``lp3t``).

The SRAMs' parts come from their typical-only views at every corner and are
estimates. ``make signoff`` (slvt-check) counts the cells by threshold voltage
on each final DEF, without fill, decaps, taps and the SRAMs. The swaps come
from the swap's change list (``build/tka_low_leakage/reports/swaps.tsv``).

.. list-table:: Power and threshold voltage at release 1.6
   :header-rows: 1

   * - figure
     - 1.1
     - low-leakage
     - 1.2 GHz
     - deep buffer, with spares
     - revision 1.2
     - low power
   * - leakage, SS
     - 1.6926 mW (cells 0.6614, SRAMs 1.0312)
     - 1.3192 mW (cells 0.2880, SRAMs 1.0312)
     - 1.977 mW (cells 0.945, SRAMs 1.031)
     - 1.795 mW (cells 0.764, SRAMs 1.031)
     - 1.796 mW (cells 0.765, SRAMs 1.031)
     - 1.788 mW (cells 0.757, SRAMs 1.031)
   * - total power, SS
     - 34.665 mW
     - 33.993 mW
     - 39.110 mW
     - 37.939 mW
     - 37.943 mW
     - 32.607 mW
   * - clock network, SS
     - 1.010 mW
     - 1.007 mW
     - 1.229 mW
     - 1.602 mW
     - 1.603 mW
     - 1.117 mW
   * - leakage, TT
     - 1.1058 mW (cells 0.0746)
     - 1.0615 mW (cells 0.0303)
     - 1.156 mW (cells 0.125)
     - 1.113 mW (cells 0.082)
     - 1.113 mW (cells 0.082)
     - 1.111 mW (cells 0.080)
   * - total power, TT
     - 35.160 mW
     - 34.932 mW
     - 39.307 mW
     - 38.966 mW
     - 38.969 mW
     - 33.466 mW
   * - clock network, TT
     - 1.234 mW
     - 1.231 mW
     - 1.510 mW
     - 1.958 mW
     - 1.959 mW
     - 1.362 mW
   * - IR drop, SS and TT
     - 1.515%, 1.228%
     - 1.515%, 1.227%
     - 1.684%, 1.364%
     - 1.640%, 1.328%
     - 1.640%, 1.328%
     - 1.261%, 1.028%
   * - RVT cells
     - 0
     - 32,376 (69.27%)
     - 0
     - 0
     - 0
     - 0
   * - LVT cells
     - 44,182 (94.53%)
     - 13,325 (28.51%)
     - 38,075 (80.40%)
     - 55,094 (97.30%)
     - 55,094 (97.30%)
     - 57,828 (98.42%)
   * - SLVT cells
     - 2,555 (5.47%)
     - 1,036 (2.22%)
     - 9,282 (19.60%)
     - 1,528 (2.70%)
     - 1,528 (2.70%)
     - 931 (1.58%)
   * - worst setup at SS, func and shift
     - +58.5 ps, +988.5 ps
     - +15.3 ps, +988.4 ps
     - +35.1 ps, +817.6 ps (at 0.833 ns)
     - +37.0 ps, +952.5 ps
     - +37.0 ps, +952.5 ps
     - +16.0 ps, +990.3 ps
   * - worst hold at FF, func and shift
     - +6.5 ps, +6.5 ps
     - +7.9 ps, +7.9 ps
     - +6.9 ps, +6.9 ps
     - +8.7 ps, +8.7 ps
     - +5.7 ps, +5.7 ps
     - +8.1 ps, +8.1 ps
   * - worst hold at SS, func and shift
     - +16.7 ps, +16.7 ps
     - +15.6 ps, +15.6 ps
     - +6.2 ps, +6.2 ps
     - +21.5 ps, +21.5 ps
     - +21.5 ps, +21.5 ps
     - +18.0 ps, +18.0 ps
   * - swaps
     -
     - 32,730, which are 31,211 LVT to RVT (7,961 of them flops), 1,165 SLVT to RVT and 354 SLVT to LVT
     -
     -
     -
     - 3,890 SLVT to LVT


Targets and results at release 1.6
----------------------------------

This table stood in the README at release 1.6. Every column comes from
``make signoff`` run rel39 on a74b4c7, and the low-power layout also from
run lp3s; a figure from any other run names that run.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - check
     - 1.0 (``rel39``, a74b4c7)
     - 1.1 (``rel39``, a74b4c7)
     - low-leakage (``rel39``, a74b4c7)
     - 1.2 GHz (``rel39``, a74b4c7)
     - deep buffer, with spares (``rel39``, a74b4c7)
     - revision 1.2 (``rel39``, a74b4c7)
     - low power (``rel39``, a74b4c7; ``lp3s``)
   * - main clock setup slack, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty
     - 1.0 ns
     - slack
     - +58.5 ps
     - +58.5 ps
     - +15.3 ps (goal +10)
     - +35.1 ps at 0.833 ns
     - +37.0 ps
     - +37.0 ps
     - +16.0 ps
   * - hold slack at FF, func and shift, 8 ps uncertainty
     - 0 ps
     - slack
     - +8.0 ps
     - +6.5 ps
     - +7.9 ps
     - +6.9 ps
     - +8.7 ps
     - +5.7 ps
     - +8.1 ps
   * - APB clock, asynchronous
     - 10 ns
     - slack, crossings
     - met
     - met
     - met
     - met
     - met
     - met
     - met
   * - scan shift setup at SS, eight chains, each seen to shift
     - 10 ns
     - slack, scan-sim
     - +988 ps
     - +988 ps
     - +988 ps
     - +817.6 ps (0.833 ns bound on ``rst_n``)
     - +952.5 ps
     - +952.5 ps, 8 new flops on the chains
     - +990.3 ps
   * - port budgets (AXI 550 ps, query 400 ps, result 350 ps, APB 5 ns)
     - from mean clock arrival
     - clocks, sdc, ll-check-models
     - met, port register skew 14 ps
     - met, also on ``res_data[31:16]``, 14 ps
     - met, model port arcs within 0.45 ps of 1.1's
     - met in ps at 0.833 ns, no AXI or query handshake at a clock-gate enable
     - met, input setup arcs at most 12 ps over 1.1's, most shorter
     - met, input setup arcs within 2.2 ps of the derivative's
     - met, input setup arcs at most 12.1 ps over revision 1.2's (``axi_rid``), most shorter
   * - outline fixed at RTL freeze
     - 29,656 um2 (bounding box)
     - goals, frozen
     - 243.54 x 121.77 um, 29,655.9 um2
     - the same outline
     - the same outline
     - 1.0's outline, pins and pin order (frozen)
     - new L, 280.26 x 140.13 um, 39,272.8 um2 (own goal 39,273) from its synthesis
     - the derivative's outline, pins and pin order (frozen)
     - the derivative's outline, pins and pin order (frozen)
   * - utilization, starting and routed without fill and decaps
     - 46%
     - final-floorplan-check
     - 46.06%, 53.4%
     - 46.06%, 53.5%
     - 46.06%, 53.5%
     - 46.35%, 53.64% (limit 55%)
     - 45.99%, 53.50% with spares, 53.17% without
     - as the derivative, no cell changed
     - 45.87%, 53.99% with spares
   * - keep-outs, pin edges and layers, macro orientation, eight chains, layers M1 to M7
     - as specified
     - final-floorplan-check
     - met, no cell in a halo or the notch, R0 and MY only, chains of 1,323 and 1,324 flops, nothing above M7
     - met, chains 1,329 and 1,330
     - met, as 1.1
     - met, chains 1,329 and 1,330
     - met, key buffers MY and R0, banks R0, chains 1,651 and 1,652, 152 unused spare flops off the chains
     - met, chains 1,652 and 1,653
     - met, chains 1,652 and 1,653, 152 unused spare flops off the chains
   * - SLVT share
     - 25% of cells
     - slvt-check
     - 5.48% of 46,559
     - 5.47% of 46,737
     - 2.22% of 46,737
     - 19.60% of 47,357
     - 2.70% of 56,622
     - 2.70% of 56,622
     - 1.58% of 58,759
   * - static IR drop on each rail, SS and TT
     - 3%
     - ir
     - 1.23%
     - 1.23%
     - 1.51% at SS
     - 1.68%, 1.36% (``g2t``)
     - 1.64%, 1.33% (``sc5t``)
     - 1.64%, 1.33% (``rl1t``)
     - 1.26%, 1.03% (``lp3t``)
   * - leakage at SS 0.63 V 100 C, workload (SRAMs' 1.031 mW an estimate)
     - low-leakage goal 1.3618 mW
     - power
     -  
     - 1.6926 mW (``b1``)
     - 1.3192 mW
     - 1.977 mW
     - 1.795 mW
     - 1.796 mW
     - 1.788 mW (goal 1.917)
   * - head time at 200 cycles of fabric latency
     - 45,000 cycles
     - bench ``FIGURE head_cycles``
     - 31,681
     - 31,681, 72,226 at 500 (latency testbench, ``d3t``)
     - 31,681
     - 31,681, 37,084 at 240 and 0.833 ns (latency-check)
     - 21,856 (goal 27,000), 21,860 at 200 and 26,402 at 500 (latency-check, goals 27,000 and 45,000)
     - 21,856 (goal 27,000), LIMIT 0 21,860 at 200 and 26,402 at 500, LIMIT 1 21,860 and LIMIT 2 31,685 at 200 (limit 45,000)
     - 21,856 (goal 27,000), LIMIT 0 21,860 at 200 and 26,402 at 500, LIMIT 1 21,860 and LIMIT 2 31,685 at 200 (``lp3o``)
   * - sort latency, last key beat to sorted run
     - 20 cycles
     - latency-check
     - 17
     - 17
     - 17
     - 17
     - 17 at 200 and 500
     - 17 at every LIMIT
     - 17 at every LIMIT
   * - respawn latency, survivor to its first read
     - 6 cycles
     - latency-check
     - 5
     - 5
     - 5
     - 5
     - 5 at 200 and 500
     - 5 at every LIMIT
     - 5 at every LIMIT
   * - score array waiting on ``group_grant``
     - never at 200 and 500 (deep buffer)
     - latency-check
     -  
     -  
     -  
     -  
     - 0 cycles at 200 and 500
     - 0 cycles at 200 and 500 (LIMIT 0)
     - 0 cycles at 200 and 500 (LIMIT 0)
   * - size, synthesized (or netlist of record) and placed
     - about 50,000 cells
     - size
     - 37,613, 46,559
     - 37,751 (record), 46,737
     - as 1.1
     - 38,153, 47,357
     - 43,747, 56,622 with 684 spares
     - 43,783 (record), 56,622
     - 43,351, 58,759 with 684 spares
   * - change on a routed layout
     - none moved
     - frozen, goals
     -  
     - 0 moved, 189 added, 11 removed (on 1.0)
     - 0 moved, added, removed or rerouted, 32,730 masters swapped (on 1.1)
     - anew in 1.0's outline and pins
     - anew in release 1.4's L, with spares
     - 0 added, removed, resized or moved, 110 nets routed again, masks M2 to M7 and V1 to V6 (on the derivative)
     - anew in the derivative's L, pins and spare grid
   * - DRC markers, LVS
     - clean
     - drc, lvs
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - registers proved equivalent to the synthesized netlist, or to the netlist of record where marked
     - all
     - equiv
     - 10,598 of 10,598
     - 10,646 of 10,646 (record)
     - 10,646 of 10,646 (1.1's record)
     - 10,646 of 10,646
     - 13,222 of 13,222
     - 13,230 of 13,230 (record)
     - 13,234 of 13,234
   * - coverage, lines and branches
     - 90%
     - coverage
     - 99.7%, 99.7%
     - 99.7%, 99.7%
     - 99.7%, 99.7%
     - 99.7%, 99.7%
     - 99.7%, 99.7%
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - mutants caught
     - 26 of 30, 14 of 20
     - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - workload power at TT, its SRAM part, and at SS (estimates)
     - none
     - power
     - 35.1, 28.5 mW
     - 35.2, 28.5 mW
     - 34.9 (``rel9t``), 28.5, 34.0 mW
     - 39.3 (``g2t``), 30.8, 39.1 mW
     - 39.0 (``sc5t``), 28.8, 37.9 mW
     - 39.0 (``rl1t``), 28.8, 37.9 mW
     - 33.5 (``lp3t``), 24.1, 32.6 mW
   * - workload power at SS, low-power layout (mW)
     - goals of its control (``lpc1``), macros 24.094, clock network 1.217, total 32.916, leakage 1.917
     - goals
     -  
     -  
     -  
     -  
     -  
     -  
     - macros 24.084, clock network 1.117, total 32.607, leakage 1.788
   * - spare cells within 40 um of every row point
     - 8 flops and 24 gates (deep buffer)
     - db-spare-report
     -  
     -  
     -  
     -  
     - worst point 12 flops and 36 gates, 684 spares, 103.6 um2, 1.12% of cell area
     - 36 of them used
     - worst point 12 flops and 36 gates, 684 spares
   * - key reads outstanding with LIMIT 1, 2, 3
     - at most 64, 32, 32, and reaching it
     - the level's testbench copy
     -  
     -  
     -  
     -  
     -  
     - never above and reaching 64, 32, 32, results equal to the model at every LIMIT
     - as revision 1.2, same testbench copy

Release 1.5
===========

Release 1.5 is commit 56616b8. It holds releases 1.0 to 1.3 unchanged, lays
out the deep key-buffer derivative again with a grid of 684 spare cells, and
adds revision 1.2 as level ``tka_read_limit`` (``eco/read_limit/``), made in
metal on those spares. Revision 1.2 adds the KEYREADS register, which limits
the key reads outstanding to 128, 64 or 32 for a fabric that takes fewer on
one ID, and it reads ID 0x544B4103. It is made on the derivative's routed
layout as a change of metal only. Its 36 gates and flops are spare cells,
every cell keeps its master and place, and only M2 to M7 and V1 to V6 change.

Release 1.5 was signed off on a clean checkout beside the project's folder,
with an empty build folder (``runs/r25_release_1_5.rst``):

- ``make signoff`` (run ``rel31``, 122 minutes, three sign-off runs at a
  time) gave SIGNOFF PASS at all six levels ("SIGNOFF PASS tka_read_limit:
  31 passed" for revision 1.2). The record check passed 16 of 16 items on
  each level, and every own check passed, with revision 1.2's latency check
  at LIMIT 0, 1 and 2 and the derivative's spare report.
- ``make handoff`` wrote sixteen views of each level.
- ``signoff run --release`` gave SIGNOFF PASS on each of the six
  configurations (runs ``rel32`` to ``rel37``), with nothing open.

The final DEFs of releases 1.0 to 1.3 are byte for byte those of release 1.4,
and ``strmcmp`` finds the GDS files of five levels equal to those of the
development builds. A first candidate, commit 851edc3 (run ``rel30``), ran six
sign-off runs side by side and the machine out of memory, so ``make signoff``
now runs three at a time.

Before the release, the derivative laid out again with spare cells and
revision 1.2 on it each gave SIGNOFF PASS in a full sign-off of commit 9400e83
(runs ``sc5s`` and ``rl1s``). Every own check passed on both: scan shift,
four-state reset, latency at 200 and 500 cycles (and at LIMIT 1 and 2 on
revision 1.2), SLVT share, the floorplan targets on the final DEF and the
spare report. Releases 1.0 to 1.3 rebuild from the changed flow to the same
DEFs (b56f8fba, c1ce75c0, f9809bc1, 360fbd2d), and their views differ only in
their first line.

Spare cells and revision 1.2
----------------------------

The spares cost the derivative 1.1% of its cell area and 0.009 mW of leakage,
and its targets hold with them. Revision 1.2 changes no cell of that layout.

.. list-table:: The derivative before and after the spares, and revision 1.2
   :header-rows: 1

   * - figure
     - deep buffer, release 1.4
     - deep buffer, with spares
     - revision 1.2
   * - cells placed, without fill, decaps and taps
     - 56,485
     - 56,622, 684 of them spares
     - 56,622, 36 spares used
   * - cell area, sign-off
     - 9,080.5 um2
     - 9,122.4 um2 (spares 103.6 um2)
     - 9,122.4 um2
   * - final utilization of the L core
     - 53.37%
     - 53.50% (53.17% without the spares)
     - 53.50%
   * - SLVT share
     - 5.74%
     - 2.70%
     - 2.70%
   * - worst setup at SS, worst hold at FF
     - +41.2 ps, +6.1 ps
     - +37.0 ps, +8.7 ps
     - +37.0 ps, +5.7 ps
   * - leakage at SS
     - 1.86 mW
     - 1.795 mW (spares 0.009 mW)
     - 1.796 mW
   * - power of the workload, SS and TT
     - 38.1 mW, 39.0 mW
     - 37.9 mW, 39.0 mW
     - 37.9 mW, 39.0 mW
   * - head time at 200 cycles (latency testbench)
     - 21,860
     - 21,860
     - LIMIT 0 and 1: 21,860, LIMIT 2: 31,685
   * - head time at 500 cycles
     - 26,402
     - 26,402
     - LIMIT 0: 26,402
   * - changed against the layout before
     -
     - laid out anew in release 1.4's outline and pins
     - 0 cells added, removed, resized or moved, 110 nets routed again
   * - masks changed
     -
     - all
     - M2 to M7 and V1 to V6


The release 1.4 column is run ``rel24``, except its power and leakage (runs
``d1s`` and ``d1t``). The other columns are run ``rel31``, with power at TT
from runs ``sc5t`` and ``rl1t``. Head times come from the latency checks of
``make signoff``. Every power figure rests on the SRAMs' typical-only views
and is an estimate. The top level sees the same outline, pins and pin order
as release 1.4's derivative, the KEYREADS register and ID 0x544B4103
(``doc/integration.rst``, section Revision 1.2).

A flow stage places the spares as 38 clusters of 4 scan flops, 12 gates and
two ties by region, 1.1% of the cells' area, so that every row point has 8
spare flops and 24 spare gates within 40 um (``make db-spare-report``, worst
point 12 and 36). ``doc/plan.rst``, sections Spare cells and Metal-only change
of revision 1.2, describes both.

The change is a list of 28 gates and 8 flops on the derivative's synthesized
netlist (``eco/read_limit/change.txt``). ``eco/read_limit/plan.py`` maps it
onto the nearest spares and joins them to the scan chains beside flops of
their clock gates. Only the touched nets are routed again, and the flow's ECO
stage may change nothing. Sign-off's frozen check finds no cell added,
removed, resized or moved, and the masks of M2 to M7 and V1 to V6 change
(``make rl-masks``).

The testbench's copy showed that the change's first place for the head's
limit, the gather engine's key-base bank, loads too late, after the query
beats. The round controller therefore takes LIMIT with SHIFT at the
descriptor transfer (``runs/r24_read_limit.rst``).

.. figure:: tka_read_limit_layout.png
   :alt: Routed layout of revision 1.2 with the spare cells that it uses marked

   Routed layout of revision 1.2, with the spare cells that it uses marked
   (flops red, gates white)

.. figure:: tka_deep_buffer_layout.png
   :alt: Routed layout of the deep key-buffer derivative with spare cells

   Routed layout of the deep key-buffer derivative with spare cells (release
   1.5)

Release 1.4
===========

Release 1.4 is commit b15f535. It holds releases 1.0 to 1.3 unchanged and
adds the deep key-buffer derivative of revision 1.1 as level
``tka_deep_buffer`` (``deep_buffer/``). The derivative is revision 1.1 with 128
keys in flight instead of 32, in key buffers of twice the height, with a
larger tag FIFO and five run registers. It keeps the read port busy up to
about 500 cycles of fabric latency and is laid out anew in its own, larger L.

The final DEFs of releases 1.0 to 1.3 are byte for byte those of release 1.3,
their GDS files match release 1.3's under ``strmcmp``, and their views differ
only in the first line.

Release 1.4 was signed off on a clean checkout in the project's folder, with
an empty build folder (``runs/r22_release_1_4.rst``):

- ``make signoff`` (run ``rel24``, 72 minutes) gave SIGNOFF PASS at all five
  levels ("SIGNOFF PASS tka_deep_buffer: 30 passed" for the derivative), and
  every own check passed on each level, with the derivative's latency check
  at 200 and 500 cycles of fabric latency.
- ``make handoff`` wrote sixteen views of each level.
- ``signoff run --release`` gave SIGNOFF PASS on each of the five
  configurations (runs ``rel25`` to ``rel29``), with nothing open.

A first candidate, commit 51e3bea, had passed the same runs (``rel18`` to
``rel23``), but its derivative's copy of the design description still named
release 1.0's functional constraints, which sign-off noted. No flow or check
read that entry, and the rebuilt layout of b15f535 is byte for byte the same.

Deep key buffer against revision 1.1
------------------------------------

The derivative keeps 128 key reads in flight instead of 32, so the read port
stays busy and the head time follows the port's bandwidth rather than the
fabric latency.

.. list-table:: Revision 1.1 and the deep key-buffer derivative of release 1.4
   :header-rows: 1

   * - figure
     - revision 1.1
     - deep buffer
   * - head time, locked workload at 200 cycles (``head_cycles``)
     - 31,681 cycles
     - 21,856 cycles (goal 27,000)
   * - head time, latency testbench at 200 cycles
     - 31,685 cycles
     - 21,860 cycles (limit 27,000)
   * - head time, latency testbench at 500 cycles
     - 72,226 cycles (run ``d3t``)
     - 26,402 cycles (limit 45,000)
   * - cycles waiting on ``group_grant``, 200 and 500 cycles
     -
     - 0 and 0
   * - power of the workload, TT and SS
     - 35.2 mW (``b1``), 34.7 mW (``b1``)
     - 39.0 mW (``d1t``), 38.1 mW
   * - power of 64 engines at TT
     - 2.25 W
     - 2.50 W
   * - outline
     - 243.54 x 121.77 um, 29,656 um2
     - 280.26 x 140.13 um, 39,273 um2
   * - starting and final utilization of the L core
     - 46.06%, 53.5%
     - 45.99%, 53.37%
   * - cells by threshold voltage (final DEF)
     - LVT 44,182 (94.53%), SLVT 2,555 (5.47%)
     - LVT 53,245 (94.26%), SLVT 3,240 (5.74%)
   * - worst setup at SS, worst hold at FF
     - +58.5 ps, +6.5 ps
     - +41.2 ps, +6.1 ps


The derivative's figures are run ``rel24`` unless another run is named, and
every power figure rests on the SRAMs' typical-only views and is an estimate.
The top level places the derivative in a larger slot, with the same pin
edges, layers and result pin order, and its fabric must accept 128 key reads
outstanding on one ID. ``doc/integration.rst``, section Deep key-buffer
derivative, says what the top level sees differently, and ``doc/plan.rst``,
section Deep key-buffer derivative, how the floorplan was derived.

Notes on the deep key-buffer derivative
---------------------------------------

The derivative is revision 1.1's RTL with its own patch
(``deep_buffer/deep_buffer.patch``). It has two ``fakeram7_256x256`` key
buffers behind a 512-beat FIFO, 128 key reads outstanding, a 128-entry tag
FIFO and five run registers, so that the merge engine keeps pace with keys
that arrive at the read port's rate.

Its first full synthesis set the L at 280.26 by 140.13 um for 46%. Its
floorplan turns revision 1.1's round. The 84 um tall key buffers stand on the
bottom edge of the left part with the R pins under them, and the candidate
banks stand under the notch beside the result pins (``doc/plan.rst``, section
Deep key-buffer derivative). Its first layout closed without a change of RTL,
floorplan or flow settings. Its full sign-off (run ``d1s``) passed once the
configuration named the layout's lockup latch (``runs/r21_deep_buffer.rst``).

Its latency check holds the head time at 200 and 500 cycles of fabric latency
and requires that the score array never waits for a run register. The check
was seen to fail on revision 1.1 (72,226 cycles at 500) and on the derivative
with three run registers (10,464 waiting cycles and a sort latency of 652 at
200).

Release 1.3
===========

Release 1.3 is commit 06c0d9a. It holds releases 1.0, 1.1 and 1.2 unchanged
and adds the 1.2 GHz speed grade of revision 1.1 as level ``tka_1g2``
(``speed_grade/``). The speed grade is revision 1.1 synthesized and laid out
again for a 0.833 ns main clock in the slot of release 1.0, with its outline,
pins and power straps, so that the top level can take either abstract. The
final DEFs of the older levels are byte for byte those of release 1.2, and
their views differ only in the first line.

Release 1.3 was signed off on a clean checkout in the project's folder, with
an empty build folder (``runs/r20_release_1_3.rst``):

- ``make signoff`` (run ``rel13``, 79 minutes) gave "SIGNOFF PASS tka: 30
  passed", "SIGNOFF PASS tka_result_key: 31 passed", "SIGNOFF PASS
  tka_low_leakage: 31 passed" and "SIGNOFF PASS tka_1g2: 31 passed". Every
  own check passed on each level, with the speed grade's latency check at 240
  cycles of fabric latency and 0.833 ns (head time 37,084 cycles).
- ``make handoff`` wrote sixteen views of each level.
- ``signoff run --release`` gave SIGNOFF PASS on each of the four
  configurations (runs ``rel14`` to ``rel17``), with nothing open.

The speed grade meets 0.833 ns with +35.1 ps of setup at SS and +6.9 ps of
hold at FF, in release 1.0's outline and pins, at 46.35% starting and 53.64%
final utilization, with 19.60% SLVT cells and no RTL stage. No AXI or query
handshake reaches a clock-gate enable any longer, as ``doc/plan.rst``, section
1.2 GHz speed grade, describes. Its power with the workload is 39.3 mW at TT,
against 35.2 mW for revision 1.1. ``doc/integration.rst``, section 1.2 GHz
speed grade, says what the top level sees differently.

.. figure:: tka_1g2_layout.png
   :alt: Routed layout of the 1.2 GHz speed grade

   Routed layout of the 1.2 GHz speed grade

Notes on the speed grade
------------------------

The speed grade is synthesized from revision 1.1's RTL with its own patch
(``speed_grade/speed_grade.patch``), which opens the clock gates of the AXI
and query handshakes on registered conditions. It is laid out by the flow of
release 1.0 with its own constraints and settings, which are read after the
flow's.

Its synthesis times the ports from the mean clock arrival, which keeps the
late ARREADY out of the carry chains. The R and query-beat words carry no hold
select, which keeps the netlist within the 46% starting utilization
(``runs/r18_speed_grade_synthesis.rst``). The layout closed with SLVT twins and
the flow's repairs, without an RTL stage or a change of the floorplan. Its
settings only give M2 one more track in twenty at a key buffer's corner,
where global routing came out one track over, and start detailed routing
within 42 ps of the clock (``runs/r19_speed_grade_layout.rst``).

The latency testbench now takes the fabric latency and the clock period and
gives the head time, which the speed grade's latency check holds at 240
cycles and 0.833 ns.

Release 1.2
===========

Release 1.2 is commit 49f1997. It holds releases 1.0 and 1.1 unchanged and
adds the low-leakage layout of revision 1.1 as level ``tka_low_leakage``
(``eco/low_leakage/``). The layout is revision 1.1 with about 33,000 cells
swapped to slower threshold-voltage twins on its routed layout, which halves
the standard cells' leakage at SS and changes nothing else. The final DEFs of
the older levels are byte for byte those of release 1.1, and their views
differ only in the first line.

Release 1.2 was signed off on a clean checkout in the project's folder, with
an empty build folder (``runs/r17_release_1_2.rst``):

- ``make signoff`` (run ``rel9``, 68 minutes) gave "SIGNOFF PASS tka: 30
  passed", "SIGNOFF PASS tka_result_key: 31 passed" and "SIGNOFF PASS
  tka_low_leakage: 31 passed". Every own check passed on each level, with
  ``make eco-check-cones`` ("1783 registers ... each cell as it was") and
  ``make ll-check-models`` ("compare-models: PASS, 5 models", largest
  port-arc difference 0.45 ps).
- The low-leakage layout's DEF differs from 1.1's only in masters
  ("compare-def: PASS, 32730 masters changed flavour and nothing else
  changed"), and sign-off's frozen check counts 0 cells moved, added or
  removed and 0 nets rerouted. Its DEF is byte for byte that of the
  development run v5, so the swap repeats exactly.
- ``make handoff`` wrote sixteen views of each level.
- ``signoff run --release`` gave "SIGNOFF PASS tka: 30 passed" (run
  ``rel10``), "SIGNOFF PASS tka_result_key: 31 passed" (``rel11``) and
  "SIGNOFF PASS tka_low_leakage: 31 passed" (``rel12``), with nothing open.

Leakage at SS with the workload fell from 1.6926 mW to 1.3192 mW, below the
goal of 1.3618 mW. The standard cells' part fell from 0.6614 to 0.2880 mW (56%
less), while the SRAMs' 1.0312 mW (an estimate) stays. For 64 engines that is
84.4 mW instead of 108.3 mW. The price is setup slack, which is +15.3 ps at SS
instead of +58.5 ps, at the swap's guard. ``doc/integration.rst``, section
Low-leakage layout, says what the top level sees differently.

Notes on the low-leakage layout
-------------------------------

The low-leakage layout is proved against revision 1.1's netlist of record, and
its DEF differs from revision 1.1's only in the masters of the swapped cells
(``eco/low_leakage/compare_def.py`` in ``make ll-layout``). Its level has its
own RVT, LVT and SLVT Liberty lists, and every timing model and final timing
report stops on a cell without a Liberty view.

The five timing models keep every port arc of revision 1.1 within 1 ps. The
clock pins' own limits (minimum period, pulse width) follow the registers
inside and have moved, as ``doc/integration.rst`` says. ``doc/plan.rst``,
section Low-leakage layout, explains how the swap works and why it keeps what
it keeps, and ``runs/r16_low_leakage_swap.rst`` records its passes.

Release 1.1.1
=============

Release 1.1.1 is commit bd18b34. Its layouts of both levels are those of
release 1.1. On a clean checkout of it, ``final.def`` of each level is byte for
byte that of release 1.1, and ``strmcmp`` finds no difference between the GDS
files (cells, placement and routing). What changes is the reference of
revision 1.1's equivalence (see the notes below) and the hand-off.

Release 1.1.1 was signed off on that checkout, with an empty build folder
(``runs/r15_release_1_1_1.rst``):

- ``make signoff`` (run ``rel6``, 44 minutes) gave "SIGNOFF PASS tka: 29
  passed" and "SIGNOFF PASS tka_result_key: 30 passed", and every own check
  and ``make eco-check-cones`` passed on both levels. ``runs/signoff.csv`` was
  written again with ``--record``, and only revision 1.1's ``synth_cells``
  moved there (37,618 to 37,751, the netlist of record).
- ``make handoff`` wrote sixteen views of each level.
- ``signoff run signoff/tka.toml --release`` (run ``rel7``) gave "SIGNOFF
  PASS tka: 30 passed", and ``signoff run signoff/tka_result_key.toml
  --release`` (run ``rel8``) gave "SIGNOFF PASS tka_result_key: 31 passed",
  with nothing open.

Hand-off
--------

Beside the views of release 1.0, the hand-off now holds timing models of the
functional mode at SS, FF and TT and of the shift mode at SS and FF for each
level, and a power-intent file for the block's one always-on domain on VDD
and VSS. The shift models have the same arcs as the functional ones, since
the timer keeps every scan flop's data and scan checks whatever ``scan_en``
is, and a model holds no port delays or period. A view is written again only
when the content of one of its inputs changes.

``doc/integration.rst`` explains every view and lists what is not handed off.
Noise and current-source models are not, because the kit's NLDM-only
libraries give no data for them, and neither are the SRAMs' own views.

Notes on the netlist of record
------------------------------

Revision 1.1 is proved against its netlist of record. This is release 1.0's
synthesized netlist with the same edit that ``eco/result_key/plan.py`` makes
on the routed one (``build/tka_result_key/record.v``). Release 1.1 had given
sign-off a new synthesis of the patched copy as the reference instead. That
synthesis rebuilt the score array's sums with other gates than the layout
keeps, so 29 to 32 registers stayed undecided, and the item was wrongly
listed as a fault of the tool (``runs/r14_netlist_of_record.rst``).

The rtl check matches the final netlist with the RTL of each revision. As in
release 1.0, 155 compare points of the score array's sums rest on 20,000
random cycles.

Release 1.1
===========

Release 1.1 is commit fbf3883. It holds release 1.0 unchanged and adds
revision 1.1 as the ECO level ``tka_result_key`` (``eco/result_key/``).
Revision 1.1 returns each token as {score, token}, so that the attention core
gets each token's score with it, and it reads ID 0x544B4102. It is made as an
ECO on the routed layout of 1.0, which keeps every cell of 1.0 where it was.

Release 1.1 was run on a clean checkout in the project's folder
(``runs/r13_release_1_1.rst``):

- ``make signoff`` (run ``rel3``) rebuilt both levels. It gave SIGNOFF PASS
  for ``tka`` (30 checks, lock, record and rebuilt views included) and
  SIGNOFF OPEN for ``tka_result_key`` (30 checks passed, equiv open with 32
  undecided registers). Every own check and ``make eco-check-cones`` passed
  on both levels.
- ``make handoff`` wrote the twelve views of each level.
- ``signoff run signoff/tka.toml --release`` (run ``rel4``) gave SIGNOFF
  PASS, and ``signoff run signoff/tka_result_key.toml --release`` (run
  ``rel5``) gave SIGNOFF FAIL ("30 passed; failed: equiv"), since the release
  bars let nothing stay open.

Revision 1.1 was therefore handed off without the sign-off command's PASS.
The item that it lacked, the equivalence of 29 to 32 score-array registers
with a new synthesis of the patched copy, was listed in ``signoff/pending``
as a fault of the tool. It was not. The check had been given the wrong
reference, and release 1.1.1 proves the same layout against its netlist of
record.

The hand-off of revision 1.1 is in ``build/tka_result_key/handoff``, with the
same views as 1.0's. ``doc/integration.rst``, section Revision 1.1, says what
changes for the top level: the new arcs on ``res_data[31:16]``, the longer
scan chains and their new order, and the hold slack at FF of +6.5 ps.

Release 1.0
===========

Release 1.0 is commit 3bbb132. Its level ``tka`` returns each token index as
{16'b0, token}. On a clean checkout of it, ``make signoff`` gave SIGNOFF PASS
(30 checks, the lock, the record and the rebuilt views included) with every
own check passing, and ``make handoff`` wrote every view. ``signoff run
signoff/tka.toml --release`` gave SIGNOFF PASS with nothing open
(``runs/r11_release_1_0.rst``). Its figures are those of the 1.0 column of the
targets table in the README.

.. figure:: tka_layout.png
   :alt: Routed layout of tka

   Routed layout of tka

Signed off and estimated
------------------------

Release 1.0 signs off the following:

- function on RTL and on the synthesized and final netlists, and equivalence
- crossings, and setup and hold in both modes at SS, TT and FF on the sign-off
  extraction
- electrical limits, port budgets, placement and routing
- the power grid and static IR drop, DRC and LVS
- the die-area and head-time goals
- the project's own scan, four-state, latency, SLVT and floorplan checks

The block is flat, so the sign-off command's own timing is its flat timing.
The constraints set no slew limit on clock paths, so no own clock-slew script
is needed.

Every path into or out of an SRAM, the SRAMs' share of power (28.5 of
35.1 mW) and the IR drop are estimates, because they rest on the macros'
typical-only abstract views. The GDS holds the SRAMs as black boxes drawn from
their LEF pins, so DRC and LVS cover the block around them only.

Release 1.0's hand-off held the GDS, the LEF abstract, the final netlist,
Liberty and SPEF at SS and FF, plain SDC for each mode and corner, and the
scan chain order. Release 1.1.1 adds to it (section Release 1.1.1).

Notes on the layout flow
------------------------

The layout flow extracts the routed layout as sign-off does, so its own slack
after routing is the slack that sign-off reports (within 5 ps of setup, equal
hold on register ends, ``runs/r08_timing_correlation.rst``). A post-route ECO
stage then mends what is left. On this layout it adds one hold buffer, which
takes hold at FF from +5.0 to +8.0 ps. Its mending of setup, slew and load was
shown on a deliberately degraded copy of the routed layout
(``runs/r09_eco_stage.rst``).

RTL freeze is declared at commit 9e104e1. At 46% utilization, 5,748.7 um2 of
standard cells and 5,218.9 um2 of macros (by their LEF outlines) give the
outline of 243.54 um by 121.77 um, with the notch from (158.328, 66.960). The
flow settings fix that width. From there on an RTL change needs a reason from
a report, a review or a failing test.
