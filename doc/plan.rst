=================
tka specification
=================

The tka engine picks the 256 best tokens of a 65,536-token attention head for one
query. It reads index tables and keys over an AXI4 read port, scores each key
against the INT8 query by an exact dot product, and sends the winners out best
first as token indices. It is one flat block on ASAP7, clocked at 1.0 GHz, with
eight SRAM macros and about 50,000 cells. Configuration comes over APB on a
clock of its own. What you see at the ports and registers is given in *tka
interface*.

Search
======

A head holds 65,536 tokens. Level L (0 to 7) cuts it into chunks of 128 >> L
tokens, numbered j = 0 to 512 * 2^L - 1, so level 7 is the tokens themselves.
Round r (1 to 8) scores 512 candidates of level r - 1 and keeps the best 256.
A survivor c gives the two candidates 2c and 2c + 1 of the next level. Round 1
takes the numbers 0 to 255 as its survivors, so its candidates are the 512
chunks of level 0.

Index tables
------------

In rounds 1 to 7 a candidate is scored by the key of its representative token.
The representative of candidate j at level L is entry j of level L's index
table, a 32-bit little-endian word. Both entries of a survivor's pair lie in
one aligned 8-byte word, fetched by one index read at::

    pair address = index_base + 2048 * (2^L - 1) + 8c

The read is a single beat of 32 bytes. Its 8 bytes arrive in byte lanes
ARADDR[4:0] to ARADDR[4:0] + 7 of RDATA, entry 2c in the first four and entry
2c + 1 in the last four. Round 8 reads no index, because its candidates are
tokens and each is its own representative.

=====  ==========  ===========  ============  ===========
level  chunk size  chunks       table offset  table bytes
=====  ==========  ===========  ============  ===========
0      128         512          0             2,048
1      64          1,024        2,048         4,096
2      32          2,048        6,144         8,192
3      16          4,096        14,336        16,384
4      8           8,192        30,720        32,768
5      4           16,384       63,488        65,536
6      2           32,768       129,024       131,072
7      1           65,536       none          none
=====  ==========  ===========  ============  ===========

The tables take 260,096 bytes from the index base.

Index check
-----------

Every fetched entry e for candidate j at level L is checked. It is well formed
when e[31:16] is zero and e[15:0] >> (7 - L) equals j, that is, when the token
lies inside the candidate's own chunk. A malformed entry sets STATUS.INDEX_ERR.
The key of token e[15:0] is fetched anyway, and the candidate keeps its number
j, so its children are 2j and 2j + 1 whatever the entry held.

Keys and scores
---------------

The key of token t is 128 signed bytes at key_base + 128t, read as one burst of
four beats. Beat b holds elements 32b to 32b + 31, element 32b + i in
RDATA[8i+7:8i]. The query is laid out the same way over its four beats. Key
and pair addresses are taken modulo 2^40.

The score of a key is computed in three steps:

1. The dot product of query and key is taken exactly. It lies between
   -2,080,768 and 2,097,152, so it fits 23 signed bits.
2. It is shifted right arithmetically by SHIFT (0 to 15), which rounds toward
   minus infinity (-1 stays -1 at any shift).
3. It is saturated to signed 16 bits, -32,768 to 32,767.

Candidates are ordered by score, higher first, and on equal scores by candidate
number, lower first. The order is total because no two candidates of a round
share a number. A round keeps the first 256 in this order. Round 8 sends its
256 survivors out in this order as token indices, 256 words a head.

Errors
------

A beat of either read kind that answers with RRESP[1] set (SLVERR or DECERR)
sets STATUS.READ_ERR, and its data is used as returned. The responses OKAY and
EXOKAY are not errors. Neither error stops the head.

Reference model
---------------

The Python model in model/tka_model.py (function ``run_head``) is the
executable form of this section. The engine's output must equal it bit for bit
in every case, malformed tables and error responses included. The model takes
the memory as two callables, one giving bytes and one telling which beats
answer with an error, and its docstring states for exactly which beats the
second is called. You can run its own tests with::

    python3 model/test_tka_model.py

They cover ties, saturation at both ends, SHIFT 0 and 15 with negative
rounding, malformed entries, error responses, the table addresses and byte
lanes, and a hand-checked head, and they report each test as it runs.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - unit
     - module
     - job
   * - gather engine
     - ``tka_gather``
     - AXI port, index reads, key reads, key credits, key tags,
       representative-index buffers
   * - key buffer
     - ``tka_keybuf``
     - 128-beat FIFO over the two key-buffer macros, with a bypass
   * - score array
     - ``tka_score``
     - LANES 8 by 8 products a cycle, adder tree, 23-bit accumulator, shift
       and saturation
   * - selection unit
     - ``tka_select``
     - group register, 16-input bitonic sorter, three run registers, merge
       engine, candidate banks
   * - round controller
     - ``tka_round``
     - query port, rounds, result port, STATUS and HEADS
   * - APB registers
     - ``tka_regs``
     - CTRL and SHIFT, and the handshakes between the clock domains

Each SRAM, clock gate and synchronizer is used through a wrapper
(``tka_sram_64x256``, ``tka_sram_256x32``, ``tka_clock_gate``, ``tka_sync``,
``tka_reset_sync``).

A survivor leaves the merge engine into the gather engine, which issues its
index read. When the index beat returns, the gather engine reads the survivor's
chunk number back from the round's final list and writes the two children, each
a 16-bit chunk number and a 16-bit token, into the two representative-index
buffers at the survivor's rank. It then issues one key read for each candidate,
in the order rank 0 even, rank 0 odd, rank 1 even and so on, and pushes the
candidate's number into a 32-entry tag FIFO. Key beats pass through the key
buffer into the score array.

After 16 keys the group enters the sorter, and its sorted run waits in one of
three run registers. The score array takes the first beat of a group only when
the selection unit grants a run register (``group_grant``, answered by
``group_start``), so a run never finds the registers full. Each pair of runs is
merged with the round's list, two entries a cycle, into a new list of at most
256 entries. The sixteenth merge of a round streams the 256 survivors out, to
the gather engine in rounds 1 to 7 and to the result port in round 8. From
round 7's survivors the gather engine writes round 8's token candidates
straight into the representative-index buffers.

LANES is the sizing parameter. It must divide 128, and the planned value is 32,
which scores one beat a cycle. At 16 lanes a beat takes two cycles, and the sort
latency bound then needs two compare-exchange stages a cycle.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 8 22 50

   * - macro
     - count
     - role
     - access
   * - ``fakeram7_64x256``
     - 2
     - key buffer, 16 keys each
     - Beat b of the FIFO is held in macro b mod 2. A write always goes
       ahead, and a colliding read waits one cycle. A beat bypasses the FIFO
       only when the FIFO is empty and no read from it is in flight.
   * - ``fakeram7_256x32``
     - 2
     - representative-index buffers
     - Buffer 0 holds even children and buffer 1 odd children, at the
       survivor's rank. A returning index beat writes first, and a colliding
       read by the key-request side waits.
   * - ``fakeram7_256x32``
     - 4
     - candidate banks, two pairs
     - The list lives in one pair, even ranks in one bank and odd ranks in the
       other. A merge reads that pair and writes the other, so each bank has
       one access a cycle. The readback of a survivor's number goes before the
       merge, which stalls for that cycle.

Every macro is single-ported and reads in one cycle (218 ps from clock to
output in its typical-only view, timed with a 10% derate), and needs 50 ps of
hold on its inputs. Read data is valid only in the cycle after a read. The
round's final list stays in its pair until the last index beat of the next
round has returned, because the readback still needs it.

Budgets
=======

The derivations below are the plan's estimates. The measured figures, from the
testbenches at the RTL of commit 9e104e1, are a head time of 31,681 cycles, a
sort latency of 17 cycles and a respawn latency of 5 cycles.

Head time
---------

The head time runs from the first descriptor beat to the last result, at 32
lanes and a fabric latency of 200 cycles. Its bound is 45,000 cycles, which the
top-level testbench's workload run (``test=workload``) reports as ``FIGURE
head_cycles``.

Key reads pace every round. At most 32 keys fit the key buffer, and a slot
comes free about every 207 cycles (the 200-cycle latency, four beats and a few
cycles to issue and drain). The 512 keys of a round therefore take 16 turns of
the 32 slots, about 3,300 cycles, plus the first latency.

===========================================================  ============
item                                                         cycles
===========================================================  ============
index lead, first survivor to first key read                 about 210
key reads, 512 keys through 32 slots                         about 3,500
last group's sort and last merge                             about 155
one round                                                    about 3,870
eight rounds and the result stream                           about 31,000
bound                                                        45,000
===========================================================  ============

Index reads are not credit-limited, because each of the 256 survivors has its
own place in the representative-index buffers, so the index lead is one fabric
latency and a few cycles.

The merge engine works about 1,700 cycles a round. While the list grows, merge k
(1 to 8) reads 32k entries at two a cycle, 576 cycles in all. The eight later
merges each write 256 entries, 128 cycles apiece and 1,024 in all. A pair of
groups arrives about every 207 cycles, so every merge ends before the next pair
is complete, and three run registers are enough.

Sort latency
------------

The sort latency runs from a group's last key beat at the AXI port (the R
handshake of its sixteenth key's fourth beat) to the first entry of its sorted
run being valid in a run register. Its bound is 20 cycles.

=========================================  ======
stage                                      cycles
=========================================  ======
R input register                           1
bypass into the operand register           1
products and adder tree                    2
accumulate                                 1
shift and saturate                         1
group register                             1
compare-exchange stages (16 inputs)        10
run register                               1
total                                      18
=========================================  ======

Respawn latency
---------------

The respawn latency runs from a survivor's handshake out of the merge engine to
ARVALID of its index read, or in round 8 to ARVALID of its first key read once
a key slot is free. Its bound is 6 cycles. The path is an address add (1), the
AR register (1) and arbitration (1), 3 cycles.

Both latencies are measured by the unit testbench in tests/latency over two whole
heads at 200 cycles of fabric latency, because the top-level testbench sees only
the ports. Round 8 has no index reads, so its first keys return while round 7's
last merge still streams its survivors. That merge must run at one survivor a
cycle to free its run registers in time, so round 7's survivors are written to
the representative-index buffers ahead of the key walker's reads.

Clocks, resets and modes
========================

=======  ========  ==============================  ========
clock    port      func                            shift
=======  ========  ==============================  ========
main     ``clk``   1.0 ns                          10 ns
APB      ``pclk``  10 ns, asynchronous to ``clk``  10 ns
=======  ========  ==============================  ========

The main clock must meet 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV, and hold is also checked at the fast corner. The setup uncertainty is 30 ps
and the hold uncertainty 8 ps.

=========  ===================  ==================
interface  input delay          output delay
=========  ===================  ==================
AXI        550 ps               550 ps
query      400 ps               400 ps
result     350 ps               350 ps
APB        5 ns                 5 ns
scan       5 ns (shift mode)    5 ns (shift mode)
=========  ===================  ==================

The two domains share only handshakes. The crossings are bounded by
``set_max_delay`` with hold false paths, never by clock groups.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low. Each passes a reset
synchronizer (``tka_reset_sync``, DFFASRHQNx1 flops left off the scan chains)
that asserts at once and releases after two edges of its own clock. The
asynchronous output only masks the handshake outputs of its ports. Everything
else, including the force-on of the clock gates, uses a further registered copy,
so every bank is cleared synchronously. ASAP7's scan flops have no asynchronous
reset, which is why the clear is synchronous.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - reset
     - minimum length
     - effect when asserted alone
   * - ``rst_n``
     - 64 ``clk`` cycles
     - The main domain is cleared. A head in progress is dropped, STATUS and
       HEADS read 0, and the key buffer, candidates and credits are cleared.
       CTRL and SHIFT keep their values in the APB domain, which resends them
       when the reset ends. Until the word arrives, the main domain treats
       ENABLE as 0.
   * - ``presetn``
     - 8 ``pclk`` cycles
     - CTRL and SHIFT return to 0. STATUS, HEADS and a running head are
       untouched. The main domain treats ENABLE as 0 until the APB domain has
       sent the reset word again.

Both clocks must run during either reset, and both resets are asserted together
at power-up. Outside the resets, and once the word that the APB domain sends
after either reset has arrived, ``pclk`` may stop between APB accesses, and the
engine runs on. The lengths let each reset pass the other domain's two-flop
synchronizer and let a handshake that was in flight between the domains settle:
64 ``clk`` cycles are 6.4 ``pclk`` periods, and 8 ``pclk`` cycles are 80 ``clk``
cycles. The AXI fabric, the attention scheduler and the attention core are
reset with ``rst_n``, as AXI requires, so no read is outstanding after it.

Modes
-----

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and eight
balanced chains run at 100 MHz, stitched by placement. ASAP7's SDFH flops have
only QN, so each chain inverts. One chain holds the APB registers and then
main-clock registers, with a lockup latch between them. A synchronizer's stages
are stitched in order, and no chain or chain segment ends on a first stage.
``scan_en`` drives the test enable of every clock gate.

Floorplan and clocking
======================

Outline
-------

The die is a 2:1 rectangle, W by H = W/2, with a top-right notch of 0.35 W by
0.45 H removed for the attention core. Its area is 0.8425 W^2 / 2. The outline
is sized from the plan's area estimate:

================================================  ================
item                                              value
================================================  ================
standard cells (estimate)                         about 7,000 um2
key buffers, 2 of 33.25 by 46.8 um                3,112 um2
index buffers and banks, 6 of 8.36 by 42.0 um     2,107 um2
utilization                                       46%
core area, (7,000 + 5,219) / 0.46                 about 26,560 um2
W by H                                            251 by 125.6 um
notch                                             87.9 by 56.5 um
bottom leg height                                 69.1 um
left leg's upper arm                              163.2 by 56.5 um
================================================  ================

The key buffers' height of 46.8 um fits the 69.1 um bottom leg, and the banks'
42.0 um fits the 56.5 um arm, each with room for halos and hold-buffer rows.
These sizes leave out the margin between die and core.

The outline is fixed at RTL freeze from the synthesized area, and the floorplan
check script (flow/check_floorplan.py) measures utilization on the L-shaped
core. At the freeze (RTL of commit 9e104e1) synthesis gave 5,748.7 um2 of
standard cells, which with the macros' 5,218.9 um2 at 46% sets W to 243.54 um
and H to 121.77 um, with the notch from (158.328, 66.960). The floorplan then
measures 46.06% of the L core, and the placed design 50.7% with scan flops,
port buffers and repair.

Placement
---------

The AXI data arrives along the bottom edge, the result leaves from the notch's
vertical edge, and the two wide paths meet at the inside corner of the L.

The macros may be placed in R0, R180, MX and MY only. They cannot be turned by
90 degrees in this process, and their signal pins are on M4, which must stay on
a vertical edge. In R0 the pin edge faces west.

The two key buffers stand side by side under the notch, above the R data pins,
with their pin edges facing west towards the inside corner. The nearer one faces
the score array, which lies beside that edge with the 1,024-bit query register,
and the farther one faces a channel of free rows between the two. The sorter and
its run registers are placed in the bottom leg left of the key buffers, below
the inside corner. The four candidate banks stand in the left leg's upper arm,
with their pin edges facing the merge engine, which lies against the notch edge
next to the result pins. The representative-index buffers and the gather engine
are placed further left in the bottom leg, above the AR pins, and the APB
registers sit at the left edge.

Each macro has a halo. A band of free rows runs along each pin edge to take the
hold buffers that the macros' 50 ps of hold needs.

Pins and layers
---------------

==========================  =====================  =====
ports                       edge                   layer
==========================  =====================  =====
``axi_*``                   bottom                 M5
``q_*``, ``apb_*``          left                   M4
``clk``, ``pclk``, resets   left                   M4
``scan_*``                  left                   M4
``res_*``                   notch, vertical edge   M4
==========================  =====================  =====

Signals route on M1 to M7. The result pins follow the order that the attention
core needs, which the integration notes give.

Clock tree
----------

Every register bank has its own clock gate (ICGx1_ASAP7_75t_L), with the test
enable tied to ``scan_en`` and the enable forced on while its domain is in
reset. The main clock tree is built for about 11,000 sinks (an estimate), and the SRAM clock
pins are moved onto the register tree after tree synthesis. Flops and clock
buffers are LVT, and SLVT stays under 25% of the cells.

Power grid
----------

The grid uses M1 rails and straps up to M7, with M5 also crossing the macros'
M4 power pins. The supply pins are the M7 straps. M8 and M9 are left to the top
level's grid, so the block puts nothing on them. Sign-off feeds the grid where
the top's M8 straps will cross the block's M7 straps, at the pitch that the
integration notes state.

Static IR drop must stay within 3% on each rail. This is the block's share of
the drop, which adds to the top level's. Each SRAM is charged its Liberty power
plus 2 mW, so it is counted at no less than 2 mW.

Size
====

The size estimate is the plan's, before buffering and scan.

==========================================================  ================  ======
part                                                        cells             flops
==========================================================  ================  ======
score array, 32 lanes, and query register                   6,000             1,900
sorter (ten stages of 512 bits), group and run registers    16,000            7,200
merge engine, round controller                              2,500             500
gather engine, AXI, key tags                                3,500             800
key buffer ports, APB, crossings                            3,000             800
total                                                       31,000 to 40,000  11,200
==========================================================  ================  ======

The estimate lies below 50,000 cells, so 32 lanes is expected to come nearest.
LANES is set at the first synthesis to the value (16 or 32) that comes nearest
50,000 cells, and is then fixed. The synthesis of commit 9e104e1 gave 37,613
cells at 32 lanes and 35,657 at 16 (with the sorter unchanged), so LANES is 32.
The placed and routed design holds 46,558 cells. Synthesis may give up to 1.5 times the
estimate, and the sign-off ceiling is 100,000 cells.

Revision 1.1
============

Revision 1.1 returns each token's score beside it, as *tka interface*, section
Result port, gives. It is built as a functional ECO on the routed layout of
release 1.0, whose RTL, testbench and layout scripts stay as they are, so that
``make signoff`` still rebuilds and signs off release 1.0 as well.

Logic
-----

.. list-table::
   :header-rows: 1
   :widths: 18 62 10

   * - unit
     - change
     - registers
   * - merge engine
     - ``survivor_key`` beside ``survivor_cand``, under the same clock gate,
       loaded from the chosen output entry's upper half with the sign bit
       restored (the sorter stores it inverted)
     - 16
   * - round controller
     - ``res_key`` beside ``res_token`` and ``skid_key`` beside
       ``skid_token``, under the result and skid clock gates, with
       ``res_data`` = {``res_key``, ``res_token``}
     - 32
   * - APB registers
     - ID reads 0x544B4102
     - none

No clock gate, pipeline stage or port is added, so the sort and respawn
latencies and the head time are those of release 1.0. In rounds 1 to 7
``survivor_key`` is loaded and not read.

Build
-----

The RTL, model and testbench changes stand as one patch,
eco/result_key/result_key.patch, which make applies to a copy of the sources in
build/tka_result_key/src. The copy is synthesized with release 1.0's script
and settings. That netlist only lends the cones of the change, because
synthesis builds logic that the change leaves alone (the score array's sums
among it) with other gates than release 1.0's, and the layout keeps release
1.0's gates.

The netlist of record of revision 1.1 is therefore release 1.0's synthesized
netlist with the edit of step 1 below, made by the same script before the
routed database is touched (build/tka_result_key/record.v). It is the ECO
level's synthesized netlist in sign-off.

The change is then made on the routed database of release 1.0:

1. A script compares the new netlist with the routed one. The 48 new registers
   go onto the clock nets of the registers they extend. The D cones of the new
   registers, of ``res_data[31:16]`` and of ``apb_prdata[1:0]`` are copied from
   the new netlist, reusing every routed gate of the same function on the same
   nets. The ID constant has no tie cell, because synthesis folded it into
   the read-data logic, so the two ``apb_prdata`` cones are replaced. Cells
   that then drive nothing are removed, which are the two tie cells behind
   ``res_data[31:16]`` and the old gates of the ID.
2. Each new register is stitched after the one it extends. This puts 14 new
   flops on chain 5 and 34 on chain 6, so runs of flops at the heads of the
   chains' main-clock sections move to the neighbouring chain until every chain
   has gained six. Only scan links change.
3. The router places the new cells in free sites next to their registers and
   gates with every other cell held, refills decaps and routes the changed nets.
4. The layout is extracted and timed, and the flow's ECO stage repairs setup,
   hold, slew and load with new buffers. It resizes only new cells, since a
   resized cell of release 1.0 could move. Fill, the final checks and the GDS
   follow as in release 1.0.

The ECO level's sign-off configuration compares the result with release 1.0's
routed layout. Ports, pins, pin order, outline and the place of every cell are
kept, except for the cells that the change removes. No cell may move and at
most 400 cells may be added, twice the estimate of about 200. Every other limit
is release 1.0's.

Function is then checked as for release 1.0. Equivalence proves the final
netlist equal to the netlist of record. The RTL check matches the final
netlist with revision 1.1's RTL by proof, and over random cycles where the
proof is incomplete, which leaves the score array's sums of products resting
on random cycles as in release 1.0. The testbench runs on both netlists. Beside
these, ``make eco-check-cones`` shows that every score-array register of the
final netlist keeps release 1.0's routed cone, cell for cell.

Low-leakage layout
==================

The die carries 64 engines, so the standard cells' leakage at the hot corner
counts 64 times. Revision 1.1 is built of LVT cells with about 5% SLVT, and
most of its paths have far more setup slack than they need. The low-leakage
layout gives those cells slower twins of the same function, drive, outline
and pins, on the routed database of revision 1.1. Nothing moves and no net is
rerouted, so only the masters in the DEF and the threshold-voltage layers in
the GDS change. Function, ID, netlist of record, placement, routing, clock
tree and port timing stay those of revision 1.1, and ``make signoff`` still
builds and signs off releases 1.0 and 1.1 as they are.

The level is ``tka_low_leakage``, with its configuration in
signoff/tka_low_leakage.toml, its scripts in eco/low_leakage/ and its build in
build/tka_low_leakage/.

Rules
-----

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - cells
     - rule
     - reason
   * - logic, hold buffers, tie cells
     - may take a slower twin (SLVT to LVT or RVT, LVT to RVT)
     - the leakage is in them
   * - flops
     - as logic, with the other registers on the same clock net checked too
     - an RVT flop's clock pin loads its clock net about 0.014 fF less, which
       moves the arrival at every register of that net a little
   * - synchronizer flops and the scan lockup latch, by the flow's patterns
       (``scan_lockup_*``, ``u_main_reset.stage*``,
       ``u_regs.u_apb_reset.stage*``, ``u_regs.u_sync_*.stage*``)
     - kept
     - a slower flop lengthens a synchronizer's resolution time
   * - port paths: registers that launch to or capture from a port in either
       mode, every cell between them and the port, and the buffer tree of
       ``scan_en``
     - kept
     - the timing models' port arcs and the ports' loads stay those of
       revision 1.1, so the parent level need not time the block again
   * - flops on the clock net of a port register
     - kept
     - a flop's clock pin load differs between flavours, and swaps on such a
       net moved the port register's clock arrival and the models' port arcs
       by up to 1.3 ps (run v2)
   * - clock-tree buffers, inverters and clock gates
     - kept
     - insertion delay and skew stay those of revision 1.1
   * - SRAMs, fill, taps, decaps
     - kept
     - no twin, or no leakage in their views

The clocks ``clk`` and ``pclk`` are left out of the port-path trace because
their trees are kept whole. ``scan_en`` is a constant in both modes, so it
starts no timed path, and its buffer tree is found through the netlist.

Swap
----

The swap is a script on the routed database of revision 1.1
(``make ll-swap``). It times both modes at SS and FF on the final extraction
of revision 1.1, which is the one that sign-off makes, and reads the RVT, LVT
and SLVT views of the kit at both corners.

1. Every candidate takes each of its slower twins for a moment. The ratio of
   the mean leakage that the twin saves at SS, from the kit's Liberty, to the
   setup slack that the worst path through the cell loses ranks the
   candidate, with the best of its twins. An SLVT cell on a tight path thus
   ranks by its LVT twin, which costs far less time than the RVT one and
   saves nearly as much.
2. In rank order, each candidate takes its slowest twin that passes, and
   keeps its master when none does. A twin passes when every path through the
   cell keeps at least the setup guard at SS, every pin that it drives keeps
   its slew within the limit at SS, and hold at its pins keeps the margin at
   FF and SS in both modes, or does not fall where it is already below. The
   paths through the cells that it drives, and for a flop those of the other
   registers on its clock net, may not fall under the guard or the margin
   either, because the timer carries a gate's worst input slew to its output
   and a flop's clock pin loads its clock net.
3. The whole layout is then checked again, since a swap also changes the
   slews and loads around it. Swapped cells on a path whose setup fell under
   the guard return to their masters one at a time, the latest swap first,
   each only while it is still under the guard, since one return can lift
   the whole path. Every swapped cell in the fanin of an endpoint whose hold
   fell under the margin returns too, and the check repeats.

The setup guard is 15 ps. No repair follows the swap, the level's goal on
worst setup is 10 ps, and the flow's timer read setup up to 5 ps apart from
sign-off's (*tka runs*, record r08), which leaves 15 ps. The hold margin is
6 ps, the flow's own, because the parent level's flat timing reads hold 4 to
6 ps worse than the block alone. RVT scan flops need 2 to 4 ps more hold at SI
at FF than LVT ones, so this margin decides many flop swaps.

The script writes the database, the DEF, a change list (instance, old and new
master, worst setup and hold slack through the cell before and after) and the
list of kept cells with their reasons. The order of candidates is fixed by
name within equal ratios, so the result repeats at the fixed thread count of
the layout settings.

Libraries
---------

The flow of releases 1.0 and 1.1 reads LVT and SLVT views only, and so does
their synthesis. The level has its own lists with the RVT views at SS, FF and
TT, which its swap, final timing report and hand-off read, and the lists of
the older releases stay as they are. Every timing model and final timing
report first checks that each cell of the layout with signal pins has a
Liberty cell, and stops otherwise, because a model would drop the arcs
through such a cell and the leakage report would count it as zero.

Leakage goal
------------

Leakage is judged at SS 0.63 V 100 C, where the cells leak about nine times as
much as at TT. The goal is revision 1.1's sign-off leakage at SS less half of
its standard cells' part, both measured the same way by ``make ll-baseline``,
which runs sign-off's power check with the workload on revision 1.1's layout.
Run b1 gave 1.6926 mW, of which 1.0312 mW are the eight SRAMs and 0.6614 mW
the standard cells, so the goal is 1.6926 - 0.6614 / 2 = 1.3619 mW, held at
1.3618 mW. The SRAMs' part comes from their typical-only view at every corner
and is an estimate. The flow's own final report gives 1.643 mW for the same
layout, because it counts each cell at the mean of its states' leakage rather
than at the workload's state probabilities.

Sign-off
--------

The level's configuration includes the locked limits of ``tka`` and the power
sources, as revision 1.1's does. Its netlist of record is revision 1.1's, so
equiv proves the swapped netlist against it and rtl matches it with revision
1.1's RTL. Its frozen table starts from revision 1.1's final DEF and keeps
ports, pins, pin order, outline, placement, logic, the clock tree and the
wires, vias and fill of M1 to M7, and the goals hold cells moved, added and
removed and nets rerouted at zero. Its power corner is SS. Beside sign-off,
``make signoff`` runs the own checks on the new netlist and DEF, and
``make ll-check-models`` compares every port arc of the level's five timing
models with revision 1.1's committed ones within 1 ps.

1.2 GHz speed grade
===================

The die's faster bin runs its HBM3E stacks at 9.6 Gb/s a pin, so one
pseudo-channel gives one 256-bit beat per cycle at 1.2 GHz. The speed grade is
revision 1.1 laid out again from its RTL for a main clock of 0.833 ns, in the
slot of release 1.0: the same outline, pins, pin order and M7 straps, so that
the top level swaps one abstract for the other. Function, ID (0x544B4102) and
the result stream are revision 1.1's. Releases 1.0, 1.1 and 1.2 stay as they
are, with the same DEF, GDS and views.

The level is ``tka_1g2``, with its configuration in signoff/tka_1g2.toml, its
patch, constraints and settings in speed_grade/ and its build in
build/tka_1g2/. Every target of ``tka`` holds, with the main clock's period
changed.

Budgets
-------

=================================  =========  ===========================================
path                               budget     derivation
=================================  =========  ===========================================
register to register               740 ps     833 - 30 uncertainty - 25 setup - 40 OCV
AXI input to its first register    228 ps     833 - 550 - 30 - 25
AXI output from its register       253 ps     833 - 550 - 30
query input, result output         378, 453   833 - 400 - 55, 833 - 350 - 30
crossings, reset inputs            833 ps     one main-clock period, without latency
scan ports in func mode            416.5 ps   half the period, as in ``tka``
=================================  =========  ===========================================

The port budgets stay in picoseconds, since the fabric router and the
attention core are the same distance away in either bin, so the port paths
lose the full 167 ps of the period. The level's constraints
(speed_grade/tka_1g2_func.sdc and tka_1g2_shift.sdc) set ``main_period`` once
and derive every bound of the main clock from it. The shift mode keeps 10 ns
on both clocks.

At 0.833 ns, 64 ``clk`` cycles of ``rst_n`` are 5.3 ``pclk`` periods, and the
8 ``pclk`` cycles of ``presetn`` are 96 ``clk`` cycles. Both minimum lengths
stay as given under Resets, and the level's bench runs its reset cases with
them at the 12 to 1 clock ratio.

Clock gates and port paths
--------------------------

A clock gate's clock pin sees the edge before the registers' mean arrival,
and its setup is about 80 ps, so a port term in a gate enable has far less
than the port's budget. Timed at 0.833 ns on revision 1.1's layout,
``axi_arready`` missed at five gates of the gather engine (readback -97 ps,
index request -51, survivor FIFO -45, request source -35, AR -10),
``axi_rvalid`` at the R gate (-19 ps) and ``q_valid`` at the query-beat gate
(-1.4 ps).

The level's patch (speed_grade/speed_grade.patch, applied after revision
1.1's) opens each of these gates on a registered condition that covers the old
enable.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - gate
     - opens on
     - hold select at the D inputs
   * - AR
     - a waiting index or key request
     - ``ar_load`` (``!ar_valid_q`` or ARREADY) loads ARID and ARADDR
   * - index request
     - a valid source that is not a level 7 token
     - the take of the source loads the candidate
   * - request source
     - a valid source, or the head's start
     - the take steps the rank and level
   * - survivor FIFO control
     - a push, or a held survivor
     - the pop selects the pointer and one of two finished counts
   * - readback
     - a waiting index request, a readback, a chunk pop, the level's end or
       the head's start
     - the take of the index request selects the owed count, as before
   * - R
     - RREADY (``rready_q``)
     - none: the words load in every cycle of RREADY
   * - query beat
     - QREADY (``q_ready``)
     - none: the beat loads in every cycle of QREADY

Every reader of the R and query-beat words is qualified by the registered
valid of the beat (``r_valid_q``, ``beat_pending``), so their words need no
hold select, and 515 multiplexers would cost about 50 um2 that the area
budget does not have. Each register that holds state keeps revision 1.1's
value in every cycle.

After the clock tree, the main clock's gate enables that a port still reaches
are the result and skid gates (``res_ready``) and the SHIFT gate
(``q_valid``), with +127 ps or more on the final layout (run g2). These are
judged against the gates' own clock arrival, with the tree built, because
placed timing with ideal clocks cannot show them.

Area
----

The L core is 23,812 um2 and the macros take 5,219 um2, so the starting
utilization of 46% within the floorplan check's 0.5 points allows at most
5,854 um2 of synthesized cells. Synthesis of revision 1.1's RTL at 0.833 ns
gave 5,856 um2, and with the level's patch 5,868 to 5,947 um2 whatever its
goal, effort or seed (runs g0 and g1). Two changes bring it within the budget
without loosening the clock (run g2, 5,818 um2, 46.35%):

* Synthesis times the ports from the registers' mean clock arrival, as the
  constraints do, rather than handing the inputs a clock tree of its own
  estimate. This gives the late ARREADY the last select of every counter it
  steps, where the first build had made it the carry input of the
  ``readback_owed`` adder.
* The R and query-beat words carry no hold select, as above.

The final utilization is 53.63% against the limit of 55% (run n1o).

Floorplan and SLVT
------------------

The floorplan is release 1.0's, macro places, halos and hold buffer bands
included, with one addition: below the lower corner of each key buffer's pin
edge, a region 4.32 um deep keeps the hold band's density
(``pin_corner_depth``), so that the read data can turn down past the corner
to the bypass multiplexers under the buffer (run mg3,
``runs/r32_status_snapshot.rst``). Neither layout pass showed an elbow path among the worst: the
placed paths that missed (worst -18 ps, run g2) were all ARREADY's paths into
the gather engine, and after routing the worst are the score array's sums of
products (+31.8 ps), then ARREADY's (+33.1 ps). The level's settings
(speed_grade/settings.tcl) also change two things. Detailed routing starts
only within 5% of the period (-42 ps) at SS, and M2 holds back 0.3 of its
tracks instead of 0.4, because the gcells in the halo beside the lower corner
of the left key buffer's pin edge came out one M2 track over (runs g2 and
mg3).

SLVT twins are the first lever, since they cost no area. Synthesis mixes LVT
and SLVT views (10.1% SLVT), and the repairs after the clock tree and after
global routing take SLVT twins until the share comes within 2 points of the
limit. The final layout has 8,187 SLVT cells of 47,156 (17.36%, run n1o). No RTL stage
was needed, so the sort and respawn latencies are revision 1.1's, 17 and 5
cycles.

Sign-off
--------

The level's configuration includes its locked limits, with the period at
0.833 ns, and the power sources. Its synthesized netlist is the netlist of
record, so equiv proves the layout against it and rtl matches it with the
level's RTL. The frozen table starts from release 1.0's final DEF and keeps
ports, pins, pin order and outline, which proves the drop-in. The bench runs
every case at ``+period_ns=0.833``, and ``FIGURE head_cycles`` is the locked
workload's at 200 cycles of fabric latency. ``make signoff`` also runs the own
checks on the level: scan shift, the four-state reset, the SLVT share, the
floorplan targets on the final DEF, and the latency testbench at 240 cycles of
fabric latency (the fabric's 200 ns) and 0.833 ns, which gives the sort and
respawn latencies and a head time held to 45,000 cycles.

Deep key-buffer derivative
==========================

Each engine is given one HBM3E pseudo-channel, one 256-bit beat a cycle, but
revision 1.1 keeps its read port busy only about 58% of a head at 200 cycles of
fabric latency. At most 32 keys are in flight, and a key slot comes free only a
full fabric latency after its read, so each round waits out 16 latencies and
the head time grows by about 135 cycles for each cycle of latency. The latency
testbench gives revision 1.1 31,685 cycles at 200 and 72,226 at 500 (run
d3t), against the specification's 45,000.

The derivative holds 128 keys in flight. Its key buffers are two
``fakeram7_256x256`` macros of 64 keys each, the gather engine allows 128 key
reads outstanding, the tag FIFO holds 128 candidate numbers and the selection
unit has five run registers instead of three. Function, ID (0x544B4102) and the
result word are revision 1.1's, and every other macro and unit is unchanged.
The level is ``tka_deep_buffer``, with its patch, constraints and settings in
deep_buffer/, its configuration in signoff/tka_deep_buffer.toml and its build in
build/tka_deep_buffer/. Every target of ``tka`` holds, and the outline is sized
again from the level's own synthesis. Releases 1.0 to 1.3 are built from their
own sources as before.

Budgets
-------

With 128 slots, a slot comes free every 1.6 cycles at 200 cycles of latency,
faster than the score array takes a key (one in four cycles), so keys arrive
at the read port's rate. A round then takes about two latencies (the index
lead and the first key), its 2,304 beats on the read port and the last group's
sort and merge (about 155 cycles): about 2,860 cycles at 200 and 3,460 at 500.
At 500 cycles a slot comes free every 3.9 cycles, just enough for one key in
four, so 500 cycles is about the end of full rate.

==========================  ===========  ===========  ==========
head time, cycles           revision     derivative   bound
                            1.1
==========================  ===========  ===========  ==========
fabric latency 200          31,685       21,860       27,000
fabric latency 500          72,226       26,402       45,000
locked workload (200)       31,681       21,856       27,000
==========================  ===========  ===========  ==========

The latency testbench's figures are from runs d3t and d1o, the locked
workload's from the bench of run d1s. The 27,000-cycle bound at 200 is 15%
under revision 1.1 and is a goal of the level's configuration.

The merge engine must keep pace. A round's index beats arrive as one block
before its keys, so from the first key on a pair of groups (32 keys, 128
beats) arrives every 128 cycles. A later merge of the round takes 128 steps
(256 survivors, two a cycle) and about four cycles of prefetch and end, and it
holds both of its run registers until it ends. With three registers only one
more group can be scored while a merge runs, so the next pair's second group
waits on ``group_grant``. Its first beat then holds the port's later beats in
the key buffer, which the score array drains at one beat a cycle, and every
later group of the round misses the 20-cycle sort latency. With five
registers the two groups after a merge's pair are scored and sorted while it
runs.

The derivative's RTL with revision 1.1's three-register selection unit shows
this (run d3r, 200 cycles): 10,464 cycles with a first beat waiting on
``group_grant``, a worst sort latency of 652 cycles and a head time of 28,396
cycles. The level waits on ``group_grant`` in no cycle at 200 or 500 cycles,
with a sort latency of 17 and a respawn latency of 5 at both (run d1o). The
latency check of ``make signoff`` holds all of these.

Logic
-----

=======================  ============  ===========================================
unit                     revision 1.1  derivative
=======================  ============  ===========================================
key buffer FIFO          128 beats     512 beats, 10-bit pointers, beat b in macro
                                       b mod 2 at address b[8:1]
key reads outstanding    32            128 (8-bit slot count in the assertions)
tag FIFO                 32 x 16 bits  128 x 16 bits, 7-bit pointers
run registers            3             5, counts of 3 bits, one-hot read and pair
                                       pointers
=======================  ============  ===========================================

The write-ahead and bypass rules of the key buffer are unchanged. The tag FIFO
keeps 16 bits, since round 8's candidate numbers reach 65,535. The read and
pair pointers of the run registers are one-hot, because the pair's window
select lies on the merge engine's longest path, and a binary five-way select
put the run data about 60 ps later there than revision 1.1's three-way select
did in the synthesized netlist. The pipeline stages are revision 1.1's, so the
sort and respawn latencies are too.

Area and outline
----------------

The first full synthesis of the level gave 44,193 cells and 6,926.2 um2 of
cells (run d0). One-hot run pointers then gave 43,747 cells and 6,896.6 um2
(run d1), which fixed the outline; the level's netlist today has 43,536
cells (run n1d). The macros take 7,692.7 um2: two key
buffers of 33.25 by 84.0 um and six 256x32 macros of 8.36 by 42.0 um. The
outline is the specification's L, a W by W/2 rectangle minus a top-right notch
of 0.35 W by 0.45 H, with the core 1.62 um inside the die. flow/floorplan.py
solves for the W that puts 46% of the L core under cells and macros, in steps
of two rows (0.54 um). Both netlists give the same width.

========================================  ============================
item                                      value
========================================  ============================
die                                       280.26 by 140.13 um
notch                                     from (182.196, 76.95) um
bottom leg under the notch                98.1 by 76.95 um
left leg's upper arm                      182.2 by 63.2 um
L core                                    31,725.6 um2
starting utilization                      45.99% (d1), 46.08% (d0)
final utilization                         53.37% (d1l), limit 55%
bounding box, the level's die-area goal   39,273 um2
========================================  ============================

The width is frozen in deep_buffer/settings.tcl and as the die-area goal in the
level's configuration. Later RTL changes of the level need a reason from a
report, a review or a failing test.

Floorplan
---------

The new key buffers are 84 um tall. The bottom leg under the notch has 73.7 um
of core height and the upper arm 59.6 um, so both key buffers stand in the left
part, where the core is 136.9 um high. That turns revision 1.1's floorplan
round: the key buffers move to the left part and the candidate banks under the
notch, beside the result pins.

.. list-table::
   :header-rows: 1
   :widths: 20 26 14 40

   * - macros
     - place (um)
     - orientation
     - reason
   * - key buffers
     - (12.42, 6.48) and (67.28, 6.48)
     - MY and R0
     - On the bottom edge of the left part, pin edges facing each other across
       a channel of 21.6 um, where R data writes both and the score array reads
       both. A band of 10.8 um on the left keeps the APB registers by their
       pins.
   * - candidate banks
     - x 187.60 to 245.11, y 32.40
     - R0
     - Under the notch, flush with its lower edge, pins facing the merge engine
       at the inside corner, with channels of 10.8 um.
   * - representative-index buffers
     - (117.72, 12.96) and (136.89, 12.96)
     - MY
     - Above the AR pins, pins facing the sorter and the gather engine.

Each macro keeps the flow's halo (2.16 by 1.08 um) and a hold buffer band along
its pin edge (2.32 um for a key buffer, 0.76 um for the others). Placement puts
the score array beside the key buffers, the sorter toward the inside corner in
the upper arm, and the run registers and merge engine under the notch next to
the banks, so that the adder tree and the sorter's wide paths meet at the
elbow. Placed timing at SS, with scan flops, clock gates, OCV and uncertainty
in, is +32.1 ps, and the worst placed paths are the score array's partial sums
(run d1l).

Pins
----

The edges and layers are release 1.0's, and so is the result pin order. The
level sets its own spans, as shares of the edge.

===============  =====  =============  ====================================
group            pins   span           place
===============  =====  =============  ====================================
R                262    0.04 to 0.36   bottom, 11.4 to 100.7 um, under the
                                       key buffers
AR               51     0.40 to 0.62   bottom, 112.7 to 173.1 um, under the
                                       representative-index buffers
query            258    0.60 to 0.98   left, 84.2 to 137.2 um, above the key
                                       buffers
clocks, resets   5      0.54 to 0.58   left
APB              81     0.12 to 0.52   left, 17.1 to 72.5 um
scan             16     0.02 to 0.10   left
result           35     0.06 to 0.94   notch edge, 81.5 to 135.6 um
===============  =====  =============  ====================================

Release 1.0's spans would have put most R pins under the notch, below the
candidate banks.

Power grid
----------

The grid is release 1.0's scheme, laid out on the new outline by
flow/pdn.tcl: rails on M1 and M2, straps on M5, M6 and M7, and M5 across the
macros' M4 supply pins. The top level's M8 straps are expected at 21.6 um
across the block's M7 straps, which gives 123 feed points on VDD and 129 on
VSS. They stand in signoff/tka_deep_buffer.power.toml, copied from the
floorplan stage at the outline freeze.

Sign-off
--------

The level's configuration includes its locked limits, in which the new key
buffer is charged 2 mW, and its power file. It adds the die-area goal and the
27,000-cycle goal on the locked workload's head time. The level's synthesized
netlist is its netlist of record, there is no frozen table, since the layout is
new, and the committed views in views/tka_deep_buffer/ are compared with
rebuilt ones. ``make signoff`` also runs the own checks on the level: scan
shift through the eight chains, the four-state reset, the SLVT share, the
floorplan targets on the final DEF with both utilizations of the L core, and
the latency testbench at 200 and at 500 cycles of fabric latency, which must
give head times within 27,000 and 45,000 cycles, sort and respawn latencies
within 20 and 6 cycles, and no cycle waiting on ``group_grant``. CI runs the
level's lock, design, bench, coverage and mutants, its unit testbenches, its
flow through placement with the constraint and floorplan checks, and the
early sign-off on its placed DEF.

Revision 1.2
============

Revision 1.2 lets you lower the number of key reads that the deep key-buffer
derivative keeps outstanding on ID 1, from 128 to 64 or 32, for each head. It
adds the register KEYREADS and reads ID 0x544B4103. The results are revision
1.1's, bit for bit, for every value of the limit, and only the timing of the
read port changes. The level is ``tka_read_limit``, made on the derivative's
routed layout. Its RTL is the derivative's with a third patch,
eco/read_limit/read_limit.patch, applied after revision 1.1's and the
derivative's.

Register
--------

The limit needs a register of its own, because CTRL's upper bits are not free.
Writes to bits that a register does not name are ignored, and existing
drivers write random values there, so a field in CTRL would take a random
limit from them.

======  ========  ======  =====  ==============
offset  name      access  reset  fields
======  ========  ======  =====  ==============
0x018   KEYREADS  RW      0      bits 1:0 LIMIT
======  ========  ======  =====  ==============

=====  =====================
LIMIT  key reads outstanding
=====  =====================
0      128
1      64
2      32
3      32, and reads back 3
=====  =====================

Bits 31:2 read 0, and writes to them are ignored. 0x014 stays unmapped.

KEYREADS is an APB-domain register in the bank of CTRL and SHIFT, under their
clock gate, and ``presetn`` clears it with them. A write to it starts the
configuration transfer as a CTRL or SHIFT write does, and completes once the
main domain holds the new word, or at once while the main domain is in reset.
A read answers without waiting. The configuration word grows from {ENABLE,
SHIFT} to {LIMIT, ENABLE, SHIFT}, seven bits with LIMIT in bits 6:5, and
keeps its four-phase handshake and its rules on both resets. An APB reset
therefore resends LIMIT 0.

Limit of a head
---------------

The round controller captures LIMIT from the main domain's copy in the cycle
of the descriptor transfer, in the bank that takes SHIFT, and holds it to the
end of the head. The gather engine reads the head's LIMIT from there. A new
value applies from the next head, exactly as SHIFT does. The gather engine's
key-base bank would be too late a place, because it loads when the head
starts, after the fourth query beat: a write or an APB reset between the
descriptor and that beat would then still change the head's limit. Two cases
need the capture:

* An APB reset in mid-head resends LIMIT 0. Taken at once, it would raise the
  running head's limit to 128 on a fabric that was set up for fewer.
* A key read is walked a few cycles before AR issues it. A limit that took
  effect within a head could let a read walked under the old limit be issued
  after a write that lowers it had completed.

A head's key reads have all returned before its last result leaves, and so
before the next descriptor is accepted. Each head therefore runs under one
limit from its first key read to its last.

Key reads outstanding
---------------------

The gather engine holds a tag FIFO entry for each key read from the read's
walk until its key has been scored, which is after its last beat has
returned. The FIFO's count is therefore never below the key reads
outstanding, and a key read is walked only while the count is below the
head's limit.

=====  ===================================  =============
LIMIT  a key read is walked while            count
=====  ===================================  =============
0      the FIFO is not full (``tag_full``)  under 128
1      bits 7:6 of the count are 0          under 64
2, 3   bits 7:5 of the count are 0          under 32
=====  ===================================  =============

A walk is blocked while an earlier walk or key request is pending, so the
earlier read's tag has been pushed and the count is exact whenever a read is
considered. The bound thus holds exactly. LIMIT 0 keeps ``tag_full`` as its only term, so that the
derivative's timing stays as it was.

Limits offered
--------------

The limits stop at 32, the key reads outstanding of revision 1.1. Sixteen would miss the
specification's head time. The head time of revision 1.1 at 32 key reads
grows by about 135 cycles for each cycle of fabric latency (31,685 cycles at
200 and 72,226 at 500 in the latency testbench, run d3t), which is about 17
latencies a round. Sixteen key reads would double a round's 16 turns of the
key slots to 32, each of about 207 cycles at 200 cycles of latency. The eight
rounds would then add about 26,500 cycles, for a head time of about 58,000
cycles against the bound of 45,000. This figure is an estimate from revision
1.1's measured head times.

Logic
-----

=====================  ========  =================================  =====
register               clock     bank                               flops
=====================  ========  =================================  =====
``keyreads_limit``     ``pclk``  CTRL and SHIFT, ``u_cg_config``    2
``config_word[6:5]``   ``pclk``  configuration word                 2
``config_main[6:5]``   ``clk``   main copy of the word              2
``limit`` (round)      ``clk``   SHIFT of the head, ``u_cg_shift``  2
=====================  ========  =================================  =====

The eight flops come with about 20 to 25 gates. The APB registers take most
of them: the decode of 0x018 and its terms in the unmapped and start
conditions, the bank's load select, the readback and ID bit 0. The gather
engine takes about five for the compare on the tag count and its term in
``walk_read``.

No clock gate, pipeline stage or port of the block is added. The tag FIFO gives its count
to the gather engine as a new output, the APB registers give the main
domain's LIMIT to the round controller beside ``cfg_shift``, and the round
controller gives the head's LIMIT to the gather engine.

Spare cells
===========

The deep key-buffer derivative carries a grid of unused cells, so that a
later fix such as revision 1.2 can be made on its routed layout by a change of
metal alone, without new base masks. The cells are placed by a stage of the
layout flow, flow/spare_cells.tcl, between global placement and the scan
stitch. The stage runs only where a level's settings set ``spare_cells`` to
1, which deep_buffer/settings.tcl does, and the older levels run exactly the
commands that they ran before.

Placement or RTL
----------------

Spare cells could also be instantiated by a wrapper module in the RTL. The
sign-off command was run on the derivative's placed layout with three
clusters added by the stage (run sc0, ``runs/r23_spare_cells.rst``), and
again on the whole grid of the routed layout (run sc2s):

===========  ==========================================================
check        finding
===========  ==========================================================
equiv        13,222 of 13,222 registers proved, as without spares. The
             spare flops, whose outputs are open, are not compared.
rtl          13,075 of 13,230 registers proved and the rest equal over
             the random runs, with no spare cell named.
structure    no unlisted finding: the open outputs, the tie nets and
             the spare inputs on them are not reported.
crossings    no register whose clock can switch without a clock of the
             SDC, and no unlisted crossing.
constrained  nothing unconstrained, on the placed layout (early run)
             and on the routed one.
===========  ==========================================================

The configuration therefore needs no entry for the spares, neither
``[[allow]]`` nor ``[[inserted]]``, and none is made. The cells are placed in
the layout flow, because a wrapper in the RTL would change the derivative's
locked RTL, its bench, coverage and mutants for cells that carry no
function, synthesis would have to be told to keep cells that drive nothing,
and the grid would still have to be placed by the flow.

Need
----

Revision 1.2 adds 8 flops and about 20 to 25 gates (section Revision 1.2),
most of them in the APB registers at the left edge and the rest in the round
controller and the gather engine. Since any one place may have to take all of
them, every point of every standard-cell row must have at least 8 spare
flops and 24 spare gates whose centres lie within 40 um of it. Tie cells and
fill are not counted as gates.

=========================  =============================================
setting                    value
=========================  =============================================
``spare_reach``            40 um
``spare_flops_needed``     8
``spare_gates_needed``     24
=========================  =============================================

Cluster
-------

A cluster holds half of that, so every row point needs two clusters within
reach. Smaller clusters at a finer pitch serve the narrow row areas beside
the macros and at the edges better than whole ones would. Every cell is LVT
and counts in no SLVT budget.

===================  =====  ====================================  ==========
cell                 count  use                                   area (um2)
===================  =====  ====================================  ==========
SDFHx1_ASAP7_75t_L   4      the design's scan flop                1.458
NAND2x1_ASAP7_75t_L  2      two-input NAND                        0.175
NOR2x1_ASAP7_75t_L   2      two-input NOR                         0.175
INVx1_ASAP7_75t_L    2      inverter                              0.087
AO21x1_ASAP7_75t_L   1      AND-OR                                0.087
AO22x1_ASAP7_75t_L   1      AND-OR, also a two-input multiplexer  0.131
OA21x2_ASAP7_75t_L   1      OR-AND                                0.102
OA22x2_ASAP7_75t_L   1      OR-AND                                0.146
XOR2x1_ASAP7_75t_L   1      two-input XOR                         0.175
BUFx4_ASAP7_75t_L    1      buffer for a long wire                0.102
TIEHIx1_ASAP7_75t_L  1      ties the gates' inputs                0.044
TIELOx1_ASAP7_75t_L  1      ties the flops' inputs                0.044
total                18     4 flops and 12 gates                  2.727
===================  =====  ====================================  ==========

The flops' clock, scan enable, scan input and D are on the tie-low cell and
the gates' inputs on the tie-high cell, and every output is left open, so no
spare loads a net of the design, the clock tree included. Instances are
named ``spare_c<cluster>_<function>_<index>``, such as
``spare_c12_nand2_0``, and the tie nets ``spare_c<cluster>_tie_high`` and
``spare_c<cluster>_tie_low``.

Grid
----

Each cluster has a point in the level's settings, and each of its cells is
placed on the free site nearest that point. Sites under the hold buffer bands
and the notch (every placement blockage) and under taps are not used, and the
rows leave out the macro halos. The cells stand within 1 um of their point.
The grid is laid out for two clusters within 35 um of every row point, which
leaves 5 um of the 40 um for the spread of a cluster's cells and for the
shift to free sites.

The points are given as lines ``{x0 y0 x1 y1 n}``, with n clusters spread
evenly from the first point to the last, and are grouped by region. The
columns beside the banks stand in the channels at x = 182.63, 200.98, 220.15
and 239.32 um.

=================  ==========================  ========================  ========  ==========
region             rows                        points (um)               clusters  pitch (um)
=================  ==========================  ========================  ========  ==========
interior           upper arm                   y 114, x 25.75 to 156.25  7         21.75
interior           right of the key buffers    x 164, y 10 to 80         3         35
interior           under the banks             y 14, x 192 to 276        4         28
edges and corners  ends of the upper arm       (4, 114), (178, 114)      2
edges and corners  under the key buffers       (30, 3), (84, 3)          2
edges and corners  right of the banks          (275, 70)                 1
beside the macros  between the key buffers     x 56.48, y 10 to 88       4         26
beside the macros  right of the R0 key buffer  x 105, y 10 to 70         3         30
beside the macros  between the index buffers   x 131.86, y 25 and 75     2         50
beside the macros  beside the banks            y 60, x 182.63 to 239.32  4
beside the macros  right of the banks          (262, 45)                 1
APB band           left of the MY key buffer   x 5.94, y 14 to 94        5         20
total                                                                    38
=================  ==========================  ========================  ========  ==========

A strip of rows of height h is served by one line along it. A point on the
strip's edge then lies d = h/2 from the line, so its two clusters must be
within sqrt(35^2 - d^2) along the line, which bounds the pitch:

* Upper arm: 47 um of rows above the key buffers, with the line 24.4 um from
  the top row. The bound is 25.1 um, and the pitch is 21.75 um.
* Under the banks: 29.7 um of rows, the line 17.3 um from the farther edge.
  The bound is 30.4 um, and the pitch is 28 um.
* APB band: 8.6 um of rows left of the MY key buffer, from 5.4 to 91.6 um.
  No other line comes within 40 um of the band's middle, so the band has a
  column of its own. Near its ends both clusters lie on one side, at p/2
  and 3p/2 for a column that starts about half a pitch in, so 3p/2 must
  stay within 35 um and p within 23.3 um. The pitch is 20 um.

At the core's edges and corners a point has clusters on one side only, so a
line ends on the edge, and the corners of the upper arm, of the strip under
the key buffers (3.8 um of rows) and of the space right of the banks have
clusters of their own. Beside the macros the free rows are 4.1 to 12.7 um
wide channels: the channel between the key buffers takes a column at 26 um
pitch, the rows right of the R0 key buffer one at 30 um, the channel between
the representative-index buffers two clusters, and the channels beside the
candidate banks one each. The right part's interior between the
representative-index buffers and the notch takes a column at x = 164 um.

The 38 clusters hold 152 flops, 456 gates and 76 tie cells, 684 cells of
103.6 um2. That is 1.12% of the standard-cell area of the routed layout
(9,281.9 um2 with taps, without fill and decaps) and 0.33 points of the L
core's utilization.

After placement
---------------

The cells are placed fixed, and they and their tie nets are set dont_touch.
The level's ``eco_keep_cells`` also lists ``spare_*``, so that the ECO stage
after routing neither sizes nor buffers them. Timing repair, the clock tree,
fill and the ECO stage then leave them as placed: every spare cell of the
routed layout of run sc2 stands where the stage put it, with its master and
its tie nets unchanged. A spare flop set dont_touch does not stop the clock
tree builder in this flow (run sc0). A change that uses a spare must clear
dont_touch on the cell and on its tie net first, because odb refuses to
connect or disconnect their pins.

Scan
----

The spare flops are not stitched. flow/scan_stitch.tcl leaves out a flop
named ``spare_*`` whose clock, scan enable and scan input are all driven by
tie cells, and prints how many it left out. Every other scan flop is
stitched as before. The stitch still stops on a flop whose clock comes from a
tie cell, so a spare flop with a tied clock but a connected scan enable or
scan input stops it, and a spare flop with a connected clock is stitched
like any other. flow/check_floorplan.py counts the unused spare flops by the same rule from
the DEF's nets and requires every other scan flop to be on a chain, a spare
flop with a connected clock among them. A flop that revision 1.2 takes from
the grid joins a chain when the change stitches it.

Report
------

You can check the grid of the level's final DEF with ``make db-spare-report``,
which ``make db-own-checks`` also runs. flow/spare_report.py takes points every 1 um along the
centre of every row, counts the spare flops and gates within 40 um of each,
and prints the worst point, the one that needs the largest distance to reach
its 8 flops and 24 gates, with the clusters within reach of it, and the
spares by kind with their area. It fails when a point has fewer than 8 flops
or 24 gates within reach.

Layout
------

Run sc2 laid out the derivative with the spare stage to GDS. Its figures
against those of release 1.4, which has no spares (runs d1l and rel24):

========================================  ================  ================
figure                                    release 1.4       with spares
                                                            (sc2, sc2s)
========================================  ================  ================
setup at SS, func (flow, final)           +48.8 ps          +36.0 ps
setup at SS, func (sign-off)              +41.2 ps          +37.0 ps
hold at FF, func and shift (flow)         +6.2 ps           +8.8 ps
hold at FF, func and shift (sign-off)     +6.1 ps           +8.7 ps
setup at SS, shift (sign-off)             +4,519.7 ps       +4,498.6 ps
starting utilization                      45.99%            45.99%
placed utilization                        50.26%            50.59%
final utilization (limit 55%)             53.37%            53.50%
cells, without fill, decaps and taps      56,485            56,622
SLVT share (limit 25%)                    5.74%             2.70%
cell area (sign-off, without taps)        9,080.5 um2       9,122.4 um2
leakage of the cells at SS (flow)         0.769 mW          0.704 mW
DRC markers, wiring faults                0, 0              0, 0
========================================  ================  ================

The 684 spares leak 0.009 mW at SS. The layout around them came out with 547
fewer cells than release 1.4's and half its SLVT cells, since placement and
repair took another path from the fixed clusters on, which also explains the
lower setup slack. The spare report's worst point is (158.62, 1.755) um on
the bottom row, right of the representative-index buffers, which reaches its 8
flops and 24 gates within 35.5 um (12 flops and 36 gates within 40 um).

Layout of revision 1.2
======================

Revision 1.2 (level ``tka_read_limit``) is laid out by the derivative's flow,
with the derivative's settings, outline, pins, pin order, power grid and spare
grid, so your top level can take its abstract in place of the derivative's.
Its RTL is the derivative's copy with eco/read_limit/read_limit.patch, and its
testbench copy takes eco/read_limit/read_limit_tb.patch as well. Sign-off
compares the layout with its own synthesized netlist and holds its ports,
pins, pin order and outline to the derivative's final layout. Both modes are
timed with the derivative's constraints, whose crossing ends in the main copy
of the configuration word (``u_regs.config_main*``) take LIMIT's two bits as
well.

The KEYREADS logic is 8 flops and about 30 gates: the decode of 0x018, the
register and its readback, two more bits in the configuration word and its
main copy, the head's LIMIT captured with SHIFT, and the limit compare on the
tag count where ``walk_read`` reads the full flag.

eco/read_limit/ also keeps the form in which release 1.5 to 1.7 made revision
1.2: a change of metal alone on the spare cells of the derivative's routed
layout. Its change list (change.txt) names cells of that layout's synthesized
netlist, so the scripts that map it onto spares (plan.py), route it
(apply.tcl), compare the masks (masks.py) and mark the picture, with the
level's own shift constraints and ECO settings, serve only that layout. make
at commit d716022 (release 1.7) runs them as ``make rl-layout``. Neither the
build nor CI runs them any longer, because every layout of the derivative
after it is new.

Result
------

Synthesis gave 43,809 cells, and the layout starts at 46.01% of the
derivative's L core and ends at 53.55%, with 56,601 cells (2.70% SLVT)
including the 684 unused spare cells (runs mr and n1o). Sign-off (run n1r) passed at
every check: setup +39.7 ps at SS, hold +7.0 ps at FF, 13,230 registers
proved equal to the synthesized netlist, 37.929 mW at SS with the locked
workload (1.796 mW leakage) and a static drop of 1.65%, the power and drop
resting on the SRAMs' estimates. The latency testbench gives 21,860 cycles a
head at 200 cycles of fabric latency and 26,402 at 500 with LIMIT 0, 21,860
with LIMIT 1 and 31,685 with LIMIT 2 at 200, and the spare report's worst
point has 12 flops and 36 gates within 40 um (run n1o).


Power recovery
==============

The low-power layout (level ``tka_low_power``) is revision 1.2 laid out anew
with less power. Its results, registers, ID (0x544B4103), cycles at the ports
and latency figures are revision 1.2's, and the reference model is
unchanged. The outline, pins, pin order, power grid and spare grid are the
derivative's, so your top level can take its abstract in place of the
derivative's or revision 1.2's. Its RTL is revision 1.2's copy (the list of
patches in ``eco/read_limit/read_limit.mk``) with one more patch,
low_power/low_power.patch. The ports see nothing new.

Where the power goes
--------------------

The goals come from a control, revision 1.2's RTL without the level's patch,
laid out by the same flow and settings (``make lpc-layout``) and run through
sign-off's power check at SS with the locked workload (``make lpc-power``,
run lpc1, ``runs/r26_low_power_control.rst``). ``make lpc-breakdown`` splits
that power by SRAM, clock gate and unit. Of the control's 37.988 mW, 28.795
mW are the SRAMs, 16 mW of which is the specification's fixed 2 mW a macro.
The views charge 1.345 pJ on every clock edge, enabled or not, so each
candidate bank's clock pin takes 2.690 mW on the free-running clock, and the
banks are accessed in only 57.8% (banks 0 and 1) and 54.5% (banks 2 and 3)
of the workload's cycles. Their idle edges cost 4.718 mW. The clock network
takes 1.588 mW. Its 201 gates spend 0.171 mW in every cycle with their
enables low, 0.117 mW of that in the tag FIFO's 128 entry gates, each opened
in 0.3% of cycles, and the 24 clock buffers that feed only entry gates take
0.377 mW more.

Goals
-----

Each goal is the control's figure less what the change removes, and went
into signoff/tka_low_power.toml before the RTL changed:

================  ==========================================  =========
figure            arithmetic (mW)                             goal (mW)
================  ==========================================  =========
macros            28.795 - 4.718 + 0.016                      24.094
clock network     1.588 - 0.75 x (0.117 + 0.377)              1.217
total             37.988 - 4.702 - 0.371                      32.916
leakage           1.03 x 1.861                                1.917
================  ==========================================  =========

A gated bank keeps exactly its access cycles, and the cycles under the main
reset, when every gate opens (0.153% of the workload, 0.016 mW). The gates'
own power falls in the clock figure, and three quarters of the entry gates'
every-cycle power is left to pay for the group gates and the four bank
gates. Leakage may grow by 3%, because two layouts of one RTL differ by that
much. Every other target is the derivative's.

Candidate banks
---------------

Each bank takes its clock through a clock gate opened by its own access
(``bank_readback``, ``bank_list_read`` or ``bank_write``), by reset as every
gate is, and by ``scan_en`` in test. Read data is used only in the cycle
after a read, so a bank that holds its output in other cycles changes
nothing. The enable is formed from registered state in the merge engine and
from the readback request, and its slack was read after the clock tree with
propagated clocks, since a gate sees the edge ahead of the registers: +142.1
ps at SS, and +119.0 ps on the final layout (``make lp-gate-slack``). No
enable needed widening, so no bank is clocked beyond its accesses. The bank
is the only load of its gate, so the tree builder sizes the gate for the
macro's clock pin and balances it with the registers.

Tag FIFO
--------

The 128 entries of 16 bits each keep their own gates, which now take their
clock from one of eight group gates. A group gate opens on a write into its
16 entries (``push`` with the write pointer's upper three bits equal to the
group) and by reset and ``scan_en`` as every gate does. Each gate's enable
is timed against its own clock pin, so two gates in series need nothing
special from the constraints, and ``scan_en`` opens both in test. Only the
group gates' clock pins now see every edge. The group gates' enables had
+376.1 ps at SS after the clock tree.

Threshold voltages after routing
--------------------------------

The level's layout adds one stage after the ECO stage: the low-leakage
level's swap (eco/low_leakage/swap.tcl), run with the LVT and SLVT views
only, returns SLVT cells to their LVT twins wherever every path through them
keeps 15 ps of setup at SS and hold is not worse. Twins share footprint and
pins, so no wire moves. Without it the gated layout met the macro and clock
goals but missed the total by 0.144 mW and the leakage by 0.015 mW (run
lp1), because its synthesis picked more SLVT logic in the score array and its
deeper tree needed more hold buffers. A power recovery inside the clock tree
stage was tried first and made things worse, since the repair after global
routing bought the slack back with SLVT cells (run lp2). Record r27 gives
the passes.

Result
------

At SS with the locked workload (run n1p, against the control's run lpc1),
in mW:

================  ========  ==========  ========
figure            control   low power   goal
================  ========  ==========  ========
macros            28.795    24.081      24.094
clock network     1.588     1.183       1.217
registers         3.029     2.918
logic             4.576     4.452
leakage           1.861     1.786       1.917
total             37.988    32.633      32.916
================  ========  ==========  ========

The workload runs 66,490.75 ns in both layouts, because the cycles are the
same, so energy follows power: 2,169.8 nJ a workload against the control's
2,525.9 nJ, 14.1% less, and 14.0% less than revision 1.2's layout
(2,521.9 nJ, run n1r). The SRAM figures rest on the typical-only views, whose
clock-pin energy does not depend on the chip enable, so the saving on the
banks is an estimate of the same kind.

1.2 GHz speed grade of the low-power layout
===========================================

The faster bin of the die clocks its engines at 1.2 GHz, one 256-bit beat a
cycle from an HBM3E pseudo-channel at 9.6 Gb/s a pin. The level
``tka_low_power_1g2`` gives that bin the low-power layout's function in the
derivative's slot: revision 1.2 with gated candidate banks, implemented again
for a main clock of 0.833 ns. Results, register map and ID (0x544B4103) are
revision 1.2's, and so are the cycles at the ports. The outline, pins, pin
order, power grid and 684 spare cells are the derivative's, so your top level
can take this abstract in place of the derivative's or the low-power
layout's. The two bins are told apart by their hand-off views, not by
software.

The level's RTL is the low-power level's copy with one more patch,
low_power_1g2/low_power_1g2.patch. Its constraints, settings and make rules
are in low_power_1g2/, its configuration in signoff/tka_low_power_1g2.toml and
its build in build/tka_low_power_1g2/. Its settings are read after the flow's
and the derivative's, so no released layout changes.

Budgets
-------

The budgets below were worked before the level's RTL changed, by timing the
low-power layout's routed database and extraction with the level's
constraints at 0.833 ns, propagated clocks and the tree's own arrival at every
gate (``make lp12-budgets-low-power``, run b0, low_power_1g2/budgets.tcl).
The port budgets stay in picoseconds, because the fabric router and the
attention core are as far away at either bin, so every port path loses the
full 167 ps of the period. Port delays count from the registers' mean clock
arrival (279.1 ps at SS, 167.2 ps at FF), and the 616 port registers of
``clk`` lie within 10.6 ps of it at SS and 9.0 ps at FF.

==============  ==========  ===========  ========  ============================================
group           budget      setup at SS  hold at   worst path at 0.833 ns
                (ps)        (ps)         FF (ps)
==============  ==========  ===========  ========  ============================================
AR inputs       833 - 550   -115.5       +28.8     ``axi_arready`` to ``survivor_count``
AR outputs      833 - 550   -20.6        +28.2     main port reset to ``axi_arvalid``
R inputs        833 - 550   -26.5        +19.6     ``axi_rvalid`` to the R gate
R data          833 - 550   +11.4        +19.6     ``axi_rdata`` to ``r_data_q``
R output        833 - 550   +37.0        +49.3     main port reset to ``axi_rready``
query inputs    833 - 400   +53.8        +11.3     ``q_valid`` to the query-beat gate
query output    833 - 400   +138.8       +70.7     ``q_ready``
result input    833 - 350   +33.9        +25.7     ``res_ready`` to the heads gate
result outputs  833 - 350   +100.0       +31.1     main port reset to ``res_valid``
APB             10k - 5k    +4,763.0     +11.3     unchanged at ``pclk``
==============  ==========  ===========  ========  ============================================

Eleven clock-gate enables are reached from a port. Each opens on a
registered condition in the level's patch, and the handshake input then
reaches only the D inputs it selects.

=========================  ===========  ==============  =============================================
gate                       port         setup at SS     opens in the level on
                                        (ps)
=========================  ===========  ==============  =============================================
gather, readback           ARREADY      -102.9          a waiting index request, a readback, a chunk
                                                        pop, the level's end or the head's start
gather, survivor control   ARREADY      -31.3           a push or a held survivor
gather, index request      ARREADY      -25.8           a valid source that is not a level 7 token
gather, request source     ARREADY      -24.2           a valid source or the head's start
gather, AR                 ARREADY      -9.1            a waiting index or key request
gather, R                  RVALID       -26.5           RREADY (``rready_q``)
round, query beat          QVALID       +53.8           QREADY
round, SHIFT and LIMIT     QVALID       +117.8          QREADY with no beat of the head taken
round, heads count         RREADY       +33.9           the head's last result at the port
round, skid                RREADY       +99.5           a result leaving the merge engine
round, result              RREADY       +198.3          a result in the skid or leaving the merge
=========================  ===========  ==============  =============================================

The data inputs keep their margin only if their port registers stay near
the mean arrival and the hold repair adds no more delay than the FF check
needs. SLVT does not shorten a hold buffer, so it is not a lever there.
``make lp12-budgets`` reads the same table after the clock tree and on the
final layout, and fails if any port reaches a gate enable, or, on the final
layout, if any port group or bank enable misses.

The candidate banks' gate enables come from registered state (``r_id_q`` is
the start of the worst). Three of them miss by 13.5 to 48.0 ps at 0.833 ns
and one keeps +9.8 ps, while the tag FIFO's group gates keep +245.8 ps or
more. A bank enable cannot be formed
exactly a cycle early, because a bank write follows ``survivor_ready_q``,
whose next state follows ARREADY, and a readback follows ``r_valid_q``, whose
next state follows RVALID. Sizing, SLVT and placement of the enable logic
come first. An enable that still fails may only be widened by earlier,
registered terms, never put back on the free-running clock. Each bank's clock
pin takes 2 x 1.345 pJ x 1.2 GHz = 3.23 mW when clocked in every cycle, so
every percent of the workload's cycles added to the four banks' clocked
cycles costs about 0.13 mW. The widening budget is at most 7% of bank
cycles, and the extra cycles are counted in the workload.

Power is bounded by the 37.943 mW per engine of revision 1.2 on the
derivative's layout at 1.0 GHz (release 1.5, run rel31), for which the die's
supply was planned. Sign-off charges 16
mW of fixed macro power whatever the clock, and the rest scales with it by
group. The estimate starts from the low-power layout (run rel39) and takes
release 1.3's growth of the cells over revision 1.1 (switching +12.4% a
cycle, leakage +43%, for its buffering and 19.6% SLVT):

===================================  ===============================  ==========
part                                 arithmetic (mW)                  estimate
===================================  ===============================  ==========
SRAMs, fixed and leakage             16 + 1.031                       17.03
SRAMs, switching                     7.05 x 1.2                       8.46
cells, switching                     7.77 x 1.2 x 1.124               10.48
cells, leakage                       0.757 x 1.43                     1.08
total                                                                 37.05
widened bank cycles, at the budget   7 x 0.13                         0.91
===================================  ===============================  ==========

By sign-off's groups that is about 25.49 mW of macros and 11.56 mW of clock,
registers and logic, 0.9 mW under the bound before any widening. The SLVT
cells bought for setup are the main risk to it, so SLVT off the critical
paths goes back to LVT on the routed layout, as in the low-power level, and
power is judged on routed layouts only. Every SRAM figure is an estimate on
the typical-only views.

The derivative's L core is 31,725.6 um2 and its macros take 7,692.7 um2.
The starting utilization of 46%, within the floorplan check's 0.5 points,
allows at most 7,060 um2 of synthesized cells, against the low-power
layout's 6,858.1 um2, and the final 55% allows 9,756 um2. An RTL stage of
512 bits takes about 150 um2, so a stage is narrower or comes with area
recovered elsewhere. The worst internal paths miss by 152 ps at 0.833 ns on
the low-power layout (the score array's partial sums and the sorter's
stages), so the levers are taken in order: SLVT on the worst paths up to the
25% share, synthesis for the real period within the area cap, the floorplan
inside the fixed outline, and only then an RTL stage inside the latency
bounds (the sort latency has three spare cycles, the respawn latency one).

Clock gates and ports
---------------------

The level's patch opens each of the eleven gates on a registered condition
that covers its old enable, and the handshake input selects only the D
inputs of the registers behind it. The gather engine takes release 1.3's
changes, which fit the derivative's gather engine unchanged, and the round
controller takes the rest:

* The SHIFT and LIMIT gate opens while QREADY is high with no beat of the
  head taken, and the descriptor's transfer selects the load.
* The result gate opens on a result in the skid register or one leaving the
  merge engine, and RREADY, through the port's load, selects whether the
  registers take it.
* The skid registers take every result that leaves the merge engine. None
  leaves while the skid holds one, so only a result that the port did not
  take stays there, as before.
* The heads gate opens on the head's last result at the port, and its
  transfer selects the count.

The R gate now opens in every cycle of RREADY, which is high from reset on,
so its 258 flops are clocked in every cycle rather than in the 82% that carry
a beat. That costs about 0.07 mW at 1.2 GHz (run lg2), against about 25
um2 for a hold select on every word, which the area cap does not have. Every reader of the R and query words is qualified by
the registered valid of the beat (``r_valid_q``, ``beat_pending``), so the
words need no select. Every register that holds state keeps revision 1.2's
value in every cycle, and the ports see the same cycles: the level's bench
gives the same ``head_cycles`` (21,856) as revision 1.2's.

After the clock tree no port reaches a gate enable (``make lp12-budgets``,
run lg2). The candidate banks' enables had +65.5 ps or more after the tree and
+60.7 ps or more on the final layout, so sizing and placement closed them and
no enable was widened. The banks stay clocked in exactly their access cycles
(57.6% and 54.4% of the workload) and in the reset cycles, as in the
low-power layout.

Floorplan and layout
--------------------

The floorplan, macro places, pins, power grid and spare grid are the
derivative's. Synthesis at 0.833 ns with the LVT and SLVT views gave 44,023
cells of 6,941.6 um2 (9.0% SLVT), so the starting utilization is 46.13%,
inside the cap. Placed timing with ideal clocks met the period, so detailed
routing went ahead, and the repairs after the tree and after global routing
took SLVT twins up to 18.75% of the cells. No elbow path was left among the
worst: after routing the worst internal paths are the score array's sums of
products, and none of them needed an RTL stage, so the sort and respawn
latencies stay 17 and 5 cycles.

The level's settings (low_power_1g2/settings.tcl) change two things. Detailed
routing starts only within 5% of the period (-42 ps), and the ECO stage mends
setup to 15 ps instead of 5 ps. Sign-off picks the register nearest the mean
clock arrival across its three corners and the flow across two, so on the
first layout sign-off read the AXI input paths 7 to 8 ps worse than the flow,
and five of them missed by up to 2.0 ps (run lg1). The input ``axi_rdata[222]``
had six hold buffers and +38.4 ps of hold at FF, more than the FF check
needs. With the wider margin the ECO stage sizes one such hold buffer up, and
the AXI inputs keep +15.6 ps on the final layout.

After the ECO stage the low-power level's swap returns SLVT cells to their
LVT twins wherever every path through them keeps 15 ps of setup at SS: 8,202
of 10,518 candidates, which brings the share from 18.75% to 4.91%.

Result
------

The layout signed off at its targets (run n1q, with ``--record``).
Setup is +15.3 ps at SS at 0.833 ns and +811.4 ps in shift, and hold +2.5 ps
at FF, on the input ``q_data[7]``, whose delay counts from the register
nearest the mean clock arrival, and +16.5 ps at SS. The final layout has
59,106 cells (684 spares) with 5.39% SLVT and 54.39% utilization (run n1o),
and equivalence proved 13,234 of 13,234 registers against the synthesized
netlist. The first layout of this level (run lg2s) had setup +7.6 ps and hold
+8.6 ps.

At SS with the locked workload, in mW (the SRAM parts are estimates):

===================  ==================  =================  ==========  =======
figure               revision 1.2 at     low power at       level       bound
                     1.0 GHz (n1r)       1.0 GHz (n1p)      (n1q)
===================  ==================  =================  ==========  =======
macros               28.796              24.081             25.463
clock network        1.603               1.183              1.690
registers            2.925               2.918              3.738
logic                4.604               4.452              5.600
leakage              1.796               1.786              1.911
total                37.929              32.633             36.492      37.943
energy (nJ)          2,521.9             2,169.8            2,029.1
===================  ==================  =================  ==========  =======

The workload runs 66,750 cycles, 55,602.6 ns at 0.833 ns. The estimate of
37.05 mW was 0.56 mW high, because the swap took SLVT back to 5.39% where the
estimate allowed for release 1.3's 19.6%. The banks are clocked in 57.7% and
54.5% of the workload's cycles, against their accesses in 57.6% and 54.4%
(``make lp12-breakdown`` on run n1q), so no cycle was added and the widening
budget is untouched. The static drop is 1.36% at SS (run n1q). At TT the
level draws 37.548 mW with a static drop of 1.14% (run n1qt).

The latency testbench at 0.833 ns gives, with LIMIT 0, 22,460 cycles a head
at 240 cycles of fabric latency and 30,142 at 600, and with LIMIT 1 and 2 at
240 cycles 22,460 and 37,084 (run n1o). The sort latency is 17 cycles and
the respawn latency 5 at every one, and no group's first beat waited on
``group_grant``. The bench's locked workload gives ``head_cycles`` 21,856.

Sign-off
--------

signoff/tka_low_power_1g2.toml includes the level's locked limits (the
derivative's at 0.833 ns) and the derivative's power sources, names the
level's constraints per mode, and adds goals on die area (39,273 um2),
``bench_head_cycles`` (27,000) and ``power_mw`` (37.943). Its frozen table
starts from the derivative's final DEF and keeps ports, pins, pin order and
outline, which proves the drop-in. The bench runs every case at
``+period_ns=0.833``, so the 12 to 1 ratio of ``clk`` to ``pclk`` is
simulated in the crossing and reset cases. ``make signoff`` also runs
``make lp12-own-checks`` on the level: scan shift, the four-state reset, the
SLVT share, the floorplan targets on the final DEF, the spare report on the
placed and the final DEF, the latency testbench at 240 and 600 cycles and at
LIMIT 1 and 2, and ``make lp12-budgets``. CI runs the level's bench and its
early sign-off on the synthesized netlist.
