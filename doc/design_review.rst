=================
tka design review
=================

Before any design work, the plan was read against the requirements to find
faults that a concrete case could show. The first reading worked such cases
through it and recomputed its budgets by hand and with small arithmetic models,
without running a flow, and gave the cases S1 to F3 below. A second reading of
the revised plan gave R1 to R5, and a reading of the plan of revision 1.1, which
puts the score into the result word by an ECO on the routed layout, gave E1 to
E4. A reading of the plan of the low-leakage layout, which swaps cells of
revision 1.1 to slower twins, gave L1 to L5, and a reading of the plan of the
1.2 GHz speed grade, which lays out revision 1.1 again for a 0.833 ns main
clock in release 1.0's slot, gave G1 to G5. A reading of the plan of the deep
key-buffer derivative, which holds 128 keys in flight in a new L outline, gave
D1 to D4; its reviewer checked the head-time arithmetic against revision 1.1's
measured head times (31,749 and 37,148 cycles by arithmetic against 31,681
and 37,084 measured) before applying it to the change. A reading of the plan
of the spare cells and of revision 1.2, a KEYREADS limit on key reads
outstanding made as a metal-only change on the derivative's spares, gave M1
to M5; its head times are estimates from revision 1.1's measured ones. A
reading of the plan of the low-power layout, which gates the candidate banks'
clocks and puts the tag FIFO's entry gates behind group gates, gave P1 to P7;
its reviewer worked the power figures from the RTL, the SRAM views and
sign-off's description of its power figures, without running a flow. A
reading of the plan of the low-power layout's 1.2 GHz speed grade, which
implements that RTL again for a 0.833 ns main clock in the derivative's slot,
gave H1 to H5; its reviewer estimated the slacks at 0.833 ns from the
committed slow models, within about 10 ps, without running a flow. Every
fix is part of *tka specification* and *tka interface*.

The last column names the tests and runs that cover each case. Their results
are kept with the runs, and a case counts as closed only when they pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Four single-port candidate banks cannot serve a merge by binary
       counter. Once the first 256-entry run fills one bank, every later merge
       needs the other three, and group 22 of round 2 has no bank for its
       sorted run.
     - serious
     - The round's best 256 are kept as one list in a bank pair, even ranks in
       one bank and odd ranks in the other. Each pair of sorted runs is merged
       with it, two entries a cycle, into the other pair. Runs wait in three
       run registers.
     - tests/select over whole rounds at 200 cycles of fabric latency, with
       the assertion that no bank gets two accesses in a cycle; ``test=workload``
   * - S2
     - Read credits paced the final merge. With 32 index credits round 1's last
       merge took 1,568 cycles, and round 8's key credits held it for 3,285,
       so a head took about 35,000 cycles.
     - minor
     - Index reads are not credit-limited. The survivor's number is read back
       from the final list when its index beat returns, and round 8's token
       candidates are written straight into the representative-index buffers.
     - tests/latency (respawn latency, 5 cycles); ``FIGURE head_cycles`` of
       ``test=workload`` (31,681 cycles)
   * - S3
     - At 16 lanes a group's last beat is scored four cycles later, so the
       sort latency is 22 cycles against a bound of 20.
     - minor
     - With LANES = 16 the sorter must do two compare-exchange stages a cycle.
     - tests/latency (sort latency, 17 cycles at the 32 lanes chosen)
   * - K1
     - A beat that bypasses the key buffer can reach the operand register on
       the same edge as a buffered beat read after a score-array stall. One
       beat is lost and every later key is misframed.
     - serious
     - A beat bypasses the buffer only when the buffer is empty and no read
       from it is in flight.
     - ``test=stalls_short``, ``test=stalls_two`` and ``test=stalls_mid`` (random R gaps and score-array stalls); tests/keybuf
       and its assertion that the two never meet
   * - K2
     - Clearing ENABLE, or pulsing ``presetn``, between a descriptor and its
       last query beat drops ``q_ready``. The head never completes and BUSY
       stays 1.
     - serious
     - ENABLE gates only descriptor beats. The query beats of an accepted
       descriptor are always taken.
     - ``test=reset_apb`` (ENABLE cleared and presetn between a descriptor and its query beats)
   * - K3
     - A clear of an APB-side copy of STATUS is undone by the next status word,
       clears can be lost, and after ``presetn`` alone HEADS can read 0 and
       then 5 with no head completed.
     - serious
     - STATUS and HEADS live in the main domain. A clear is a request that the
       main domain acknowledges before the write completes. ``presetn`` leaves
       STATUS and HEADS alone, and no read returns a value from before it.
     - ``test=errors`` (clears during new errors, clears back to back);
       ``test=reset_apb`` (reads in the first cycle after the reset);
       tests/regs
   * - K4
     - With a synchronous reset behind per-bank clock gates, banks whose gates
       stay closed keep stale credits, pointers and beats, and stay unknown
       from a random start.
     - serious
     - Every clock gate's enable is forced on while its domain is in reset.
     - ``test=reset_main`` (mid-traffic, reads outstanding);
       ``test=reset_both`` from a random start; the four-state reset
       simulation
   * - K5
     - Through a plain two-flop synchronizer the handshake outputs stay active
       for two or more cycles after ``rst_n`` falls, which breaks AXI's reset
       rule and lets a transfer complete in reset.
     - serious
     - Each reset synchronizer asserts at once and masks its ports' handshake
       outputs, and releases on its own clock.
     - the testbench's assertion that the handshake outputs are low while
       their reset is asserted, in ``test=reset_main``, ``test=reset_apb`` and
       ``test=reset_both``
   * - K6
     - Chains stitched by placement can end a chain or a chain segment on a
       synchronizer's first stage, which the crossings check rejects.
     - minor
     - A synchronizer's stages are stitched in order, and no chain or segment
       ends on a first stage.
     - sign-off crossings on the stitched netlist
   * - K7
     - A SHIFT write completes, a descriptor follows 20 ns later, and the head
       runs with the old SHIFT because the main domain has not yet received
       the new word.
     - minor
     - A CTRL or SHIFT write completes only once the main domain holds the new
       word, or at once while the main domain is in reset.
     - ``test=reset_apb`` (a descriptor right after a SHIFT write completes); ``test=reset_main`` and ``test=reset_sweep`` (SHIFT writes just after a reset)
   * - F1
     - The inside corner cannot hold the sorter as first placed: about
       3,900 um2 at 70% local density against 3,310 um2 left in the bands
       beside the key buffers.
     - serious
     - The key buffers stand under the notch, the score array beside their pin
       edges, the sorter left of them below the inside corner, and the
       representative-index buffers and gather engine further left. Density is
       checked again at RTL freeze.
     - flow/check_floorplan.py; placed density and global-route congestion
   * - F2
     - Sign-off adds the configured macro power to each SRAM's Liberty power,
       so 2 mW is not the whole SRAM figure.
     - minor
     - The basis is stated. Each SRAM is charged its Liberty power plus 2 mW,
       no less than the 2 mW required and conservative for IR drop. SRAM
       clocks are gated when idle.
     - sign-off power and ir
   * - F3
     - The plan built its own M8 and M9 mesh, though M8 and M9 belong to the
       top level's grid, whose drop adds to the block's.
     - minor
     - The grid ends on M7 and its supply pins are the M7 straps, fed where
       the top's M8 straps cross them.
     - sign-off ir; flow/check_floorplan.py (routing layers)
   * - R1
     - When the fabric answers in less than about 120 cycles, groups complete
       faster than merges free run registers, and a sorted run is lost.
     - serious
     - A run register is reserved when a group's first beat enters the score
       array (``group_grant`` and ``group_start``).
     - ``test=stalls_one``, ``test=stalls_two`` and ``test=stalls_short`` at short latencies; tests/select
   * - R2
     - Returning index beats read the final list while the last merge of the
       round writes it, so a survivor's number can be read wrong.
     - serious
     - The readback has priority and the merge stalls in a conflicting cycle.
       The pair holding the final list is kept until the round's last index
       beat has returned.
     - tests/select at odd, even and short latencies; ``test=stalls_two`` (index reads held back 1,500 cycles)
   * - R3
     - The floorplan turned the key buffers pins up, which needs an SRAM
       rotated by 90 degrees. This process cannot do that, because the M4
       pins must stay on a vertical edge.
     - serious
     - Only R0, R180, MX and MY are allowed. The key buffers' pin edges face
       sideways towards the inside corner.
     - flow/check_floorplan.py
   * - R4
     - The asynchronously asserted reset fed synchronous clears and clock-gate
       enables, an unsynchronized path into every bank.
     - serious
     - The clears and the gates' force-on come from a further registered copy
       of the reset. The asynchronous one only masks the port handshakes.
     - sign-off crossings; ``test=reset_main``, ``test=reset_apb``,
       ``test=reset_both``
   * - R5
     - After ``rst_n`` alone nothing restores ENABLE and SHIFT in the main
       domain.
     - serious
     - CTRL and SHIFT are kept through ``rst_n``, and the APB side resends the
       word when the main reset ends. Until it arrives, the main copy holds
       ENABLE at 0.
     - ``test=reset_main``
   * - E1
     - Each new flop stitched into the chain of its strip puts 34 on chain 6,
       where the result, skid and survivor registers lie, and 14 on chain 5.
       Chain lengths then differ by 34 flops, against at most one.
     - serious
     - Every chain gains exactly six. Runs of flops at the heads of the chains'
       main-clock sections move to the neighbouring chain, which changes scan
       links only.
     - final-floorplan-check (chain balance) and scan-sim on the ECO level
   * - E2
     - The ID constant has no tie cell to rewire. Synthesis folded it into the
       read-data logic, where the ID address match sets bit 0 and blocks bit
       1, so rewiring constants leaves ID at 0x544B4101 and equivalence fails
       on ``apb_prdata[1:0]``.
     - serious
     - The gates of the two D cones are taken from the synthesis of the
       changed RTL and proven by equivalence.
     - sign-off equiv and rtl on the ECO level; the ID read of the testbench
       on its netlists and of xcheck
   * - E3
     - Two tie cells drive the ``res_data[31:16]`` port buffers, not one, and
       fill cells are not compared by the frozen check, so an except list of
       one tie cell and the fill fails both ways.
     - minor
     - The except list names exactly the two tie cells and the replaced gates
       of the ID.
     - sign-off frozen on the ECO level
   * - E4
     - The estimate of 120 added cells counted multiplexers that the kit lacks,
       and no inverters for the QN-only scan flops or hold buffers. The token
       path of the same 48 bits holds about 115 cells besides its flops.
     - minor
     - The estimate is about 200 cells, and the goal on added cells is at most
       400.
     - the ECO level's cells_added goal
   * - L1
     - Every timing session of the flow reads LVT and SLVT Liberty only, and
       release 1.0's synthesis reads the same list. After the swap each RVT
       instance has a LEF master and no Liberty cell, so the timing models
       lose every arc through it, the flow's leakage report counts it as zero,
       and the rebuilt check compares two wrong models. Adding RVT to the
       shared list changes release 1.0's synthesis.
     - serious
     - The level has its own lists of RVT, LVT and SLVT views at SS, FF and
       TT for the swap, its final report and its hand-off, and the lists of
       releases 1.0 and 1.1 stay. A timing model or final report whose layout
       holds a master without a Liberty cell stops.
     - the model of run v1's layout built without the RVT views, which stops
       on 87 masters; sign-off timing of the level
   * - L2
     - The swap checked setup only. An RVT scan flop needs 2 to 4 ps more hold
       at SI at FF, and revision 1.1's worst hold is +6.5 ps at an SI pin, so
       pairs of an LVT launch and an RVT capture keep +2.6 to +4.6 ps. Sign-off
       passes, but the parent level's flat timing, 4 to 6 ps worse, fails.
     - serious
     - A swap keeps hold at FF and SS, in both modes, at least 6 ps at every
       endpoint that it reaches, or no lower where it is already below.
     - sign-off hold of the level in both modes; the change list with hold
       before and after
   * - L3
     - The bound of 1.33 mW is not 1.031 + 0.611 / 2 = 1.336 mW, 77% of it is
       the SRAMs' constant from a typical view at 25 C, and the 0.611 mW
       baseline is the flow's figure with default activity while the goal is
       sign-off's with the workload's state probabilities.
     - serious
     - The goal is revision 1.1's sign-off leakage at SS less half of its
       standard cells' part, both from sign-off at SS with the workload, and
       the SRAMs' part is marked an estimate.
     - make ll-baseline (run b1) on revision 1.1's layout; sign-off power of
       the level
   * - L4
     - Port registers and port buffers have slack to give and would be
       swapped. An RVT SDFHx1 adds 18 to 27 ps of clock-to-output at SS, so
       every output arc of the slow model moves, while the plan said that port
       timing stays that of revision 1.1.
     - serious
     - The port paths (registers that launch to or capture from a port, and
       every cell between them and the port) keep their flavour, and the
       models' port arcs are compared with revision 1.1's within 1 ps.
     - make ll-check-models in make signoff, seen to fail on a model with
       one port flop swapped
   * - L5
     - The kept cells named the two reset synchronizers and the request and
       acknowledge synchronizers, and missed the two that pass each domain's
       reset state to the other, whose flops would go RVT with about a third
       more clock-to-output.
     - minor
     - Kept cells are named by the flow's own patterns (``scan_lockup_*``,
       ``u_main_reset.stage*``, ``u_regs.u_apb_reset.stage*``,
       ``u_regs.u_sync_*.stage*``).
     - the swap's change list, which holds none of them
   * - G1
     - The handshake inputs reach clock-gate enables, whose clock pins see the
       edge before the registers' mean arrival, and a gate's own setup is
       about 80 ps. On revision 1.1's layout timed at 0.833 ns,
       ``axi_arready`` misses by 97 ps at the readback gate and by 10 to
       50 ps at the index-request, survivor, request and AR gates,
       ``axi_rvalid`` by 19 ps at the R gate and ``q_valid`` by 1.4 ps at the
       query-beat gate.
     - serious
     - The level's RTL opens each of these gates on a registered condition
       that covers its old enable. ARREADY and the requests that follow it
       select between the new and the held value at the registers' D inputs.
       The R and query-beat words load in every cycle of RREADY and QREADY,
       since only the registered valid makes them a beat, and 515 hold
       selects would take the area that G2 leaves.
     - sign-off setup of ``tka_1g2`` in func mode at SS; after the clock tree
       only ``res_ready`` and ``q_valid`` reach the main clock's gate
       enables, with at least +127 ps (run g2); the input setup arcs of ``axi_*`` and ``q_*`` in the
       level's slow model, listed in record r19
   * - G2
     - The outline is fixed, and the starting utilization of 46% allows at
       most 5,854 um2 of synthesized cells. Synthesis at 0.833 ns gave 5,856
       to 5,947 um2 whatever its goal, effort or seed.
     - serious
     - Synthesis keeps its structure and times the ports from the mean clock
       arrival, SLVT twins and repair close the clock, and the R and
       query-beat words carry no hold select (G1).
     - the floorplan check on the level's netlist (46.35%, run g2) and the
       final floorplan check on its DEF (53.64%)
   * - G3
     - The locked workload fails on any fabric latency but 200 cycles, and the
       latency testbench fixed 200 cycles and a 1 ns clock.
     - serious
     - ``FIGURE head_cycles`` stays the locked workload's at 200 cycles. The
       latency testbench takes the fabric latency and the clock period, and
       the level's latency check gives the head time at 240 cycles and
       0.833 ns against 45,000 cycles.
     - the level's bench (31,681 cycles); its latency check (37,084 cycles),
       seen to fail with the bound at 37,083
   * - G4
     - The flow's settings file is shared with release 1.0, whose layout
       revisions 1.1 and 1.2 edit, so any edit there breaks them.
     - minor
     - The level's settings file is read after flow/settings.tcl, through
       ``LEVEL_SETTINGS``.
     - ``make signoff`` keeping the DEF and GDS checksums of releases 1.0,
       1.1 and 1.2 (record r20)
   * - G5
     - A parameter cannot select the level's RTL without changing release
       1.0's sources.
     - minor
     - The level's change is a patch of its own copy of the sources, applied
       after revision 1.1's.
     - the same checksum comparison
   * - D1
     - With three run registers, a later merge of a round (128 steps and about
       four cycles) holds two registers, so only one more group is scored
       while it runs, and the next pair's second group waits on
       ``group_grant``. Merges then start about 212 cycles apart instead of
       128, and the head time at 200 cycles of latency is about 28,500 cycles,
       over the derivative's 27,000.
     - serious
     - The selection unit has five run registers, so the two groups after a
       merge's pair are scored and sorted while it runs.
     - the latency check at 200 and 500 cycles (21,860 and 26,402 cycles, run
       d1o) and ``FIGURE head_cycles`` of the locked workload against the
       level's 27,000-cycle goal (21,856, run d1s); with three registers the
       derivative measures 28,396 cycles (run d3r)
   * - D2
     - The sort latency runs from a group's last beat at the port. A first
       beat that waits on ``group_grant`` leaves the port's later beats in the
       key buffer, which drains at one beat a cycle, so every later group of
       the round misses the 20-cycle bound. The plan's allowance of 5% waiting
       cannot coexist with that bound.
     - serious
     - The score array never waits on ``group_grant`` at 200 and 500 cycles
       of latency. The latency testbench counts the waiting cycles
       (``FIGURE group_wait_cycles``), and the level's latency check requires
       zero.
     - the latency check at 200 and 500 cycles (0 waiting cycles, sort 17,
       run d1o), seen to fail with three run registers (10,464 waiting cycles
       and a sort latency of 652, run d3r)
   * - D3
     - The tag FIFO holds 16-bit candidate numbers, since round 8's reach
       65,535, so 96 more entries cost 1,536 flops, 96 entry clock gates and a
       128-to-1 multiplexer of 16 bits, about 650 um2 rather than 450.
     - minor
     - The area estimate counts 16 bits, and the outline follows from the
       level's synthesis.
     - the level's synthesis record (43,747 cells, 6,896.6 um2, W = 280.26 um,
       run d1)
   * - D4
     - Release 1.0's pin spans put about 154 of the 262 R pins under the notch,
       below the candidate banks, while the key buffers must stand in the
       left part over the AR span.
     - minor
     - The level sets its own spans: R from 0.04 W to 0.36 W under the key
       buffers, AR from 0.40 W to 0.62 W beside the representative-index
       buffers and the gather engine.
     - the floorplan check's pin sides on the level's placed and final DEFs,
       and the placed timing of the R inputs in the placement record (run
       d1l)
   * - M1
     - CTRL's bits 5:4 are not free for the limit. The interface ignores
       writes to bits that a row does not name, and a driver of release 1.4,
       the locked testbench among them, writes random values there, so one
       seed in four would set a limit of 16 (about 59,000 cycles a head) and
       one in four a limit of 32, missing the level's 27,000-cycle goal.
     - serious
     - The limit has its own register, KEYREADS at 0x018, which release 1.4
       answers with an error and the testbench never probes. 0x014 stays
       unmapped, since the testbench probes it.
     - the locked testbench's copy on the level with only the ID changed,
       every run passing (sign-off bench, run rl1s), and the added KEYREADS
       cases in the reset_both run
   * - M2
     - An APB reset in mid-head resends LIMIT 0, so a running head set up for
       16 or 32 reads could then hold 128 on ID 1. A read walked under the old
       limit could also be issued after a lowering write has completed.
     - serious
     - A head takes LIMIT once and holds it to its end. The change placed the
       capture in the gather engine's key-base bank, which loads at head
       start, after the fourth query beat; the testbench's copy showed a
       write between the descriptor and that beat changing the head's limit
       (33 reads outstanding against 32). LIMIT is therefore taken with SHIFT
       by the round controller in the cycle of the descriptor transfer.
     - the testbench copy's KEYREADS cases: ``presetn`` in mid-head with
       LIMIT 2, never above 32 to the end of the head; a write between the
       descriptor and its query beats; the register unit bench's head at
       round 8
   * - M3
     - A uniform spare grid at 28 um pitch cannot give 8 flops and 24 gates
       within 40 um where the change needs them most: the APB registers sit
       in a band 8.6 um wide left of the MY key buffer, and every edge and
       corner sees two or three clusters at most.
     - serious
     - The grid is derived by region, with a column of clusters in the APB
       band at 20 um pitch and clusters along the edges and beside the
       macros, and a spare report gives the worst row point.
     - the spare report on the derivative's final DEF (worst point
       (158.62, 1.755) um with 12 flops and 36 gates, run sc2o), seen to fail
       on a sparser grid (93 points short, run sc3)
   * - M4
     - The scan stitch stops on a flop clocked from a tie cell and the
       floorplan check wants every scan flop on a chain, so unused spare flops
       fail both. On the change, only chain 2 has a ``pclk`` section behind
       the one lockup latch, so the new ``pclk`` flops can join only chain 2,
       which breaks the balance of one flop.
     - serious
     - A ``spare_`` flop whose clock, scan enable and scan input are tied is
       left out and counted apart, and any other flop off a chain fails. The
       new ``pclk`` flops join chain 2's ``pclk`` section and flops move from
       chain 2 to the others by rewiring, so the chains stay within one flop.
     - the floorplan check on both levels' final DEFs (runs sc2o and rl1o),
       seen to fail on a spare flop with a connected clock (run sc4); the scan
       shift simulation of all eight chains on the change's layout (run rl1o)
   * - M5
     - A limit of 16 reads takes about 59,000 cycles a head at 200 cycles of
       fabric latency, beyond the specification's 45,000, and the plan
       measured only the default limit.
     - serious
     - The limit offers 128, 64 and 32 (LIMIT 3 acts as 2), and the latency
       testbench gives the head time at each, each within 45,000.
     - the latency check at 200 cycles with LIMIT 1 and 2 (21,860 and 31,685
       cycles, run rl1o)
   * - P1
     - A clock-network goal of 1.45 mW scaled from revision 1.1 by registers
       and outline ignores that the derivative runs the workload in 66,491 ns
       against 95,961 ns. Revision 1.1's 96.9 nJ of clock energy is already
       1.458 mW at the derivative's pace, over the goal, and the registers'
       own clock pins count in the register figure, not the clock figure.
     - serious
     - Every power goal comes from a control layout of revision 1.2 by the
       level's flow, broken down by clock gate into free-running and gated
       parts, and energy a workload is given beside power.
     - the control's power run and breakdown (run lpc1, r26); the goals in
       signoff/tka_low_power.toml, committed before the RTL patch
   * - P2
     - The suspects named for the clock excess do not qualify: the tag FIFO
       already gates each of its 128 entries, and a run register loads all
       512 bits at once. What grew is the number of gates whose clock pins see
       every edge, about 202 against 104, and splitting gates adds more.
     - serious
     - The entry gates go behind group gates opened by a write into their
       group; any other gate change is judged by the clock and register
       figures together.
     - the level's power against the control's: gates on the free-running
       clock 201 to 85, their every-cycle power 0.171 to 0.063 mW, clock
       network 1.588 to 1.117 mW and registers 3.029 to 2.828 mW (runs lpc1,
       lp3)
   * - P3
     - Gating removes exactly the idle edges and the gates' power falls in
       the clock figure, so a macro goal that allows a tenth of the saving
       lets each bank stay clocked in a tenth of its idle cycles, and the
       total goal passes on the bank gates alone.
     - serious
     - The macro goal is the control's figure less the whole idle clock-pin
       power, with only counted cycles added back (the reset cycles, 0.016
       mW); the gates' allowance is in the clock goal.
     - sign-off's ``macro_power_mw`` goal, 24.084 against 24.094 mW (run
       lp3s)
   * - P4
     - A leakage bound of the derivative's 1.795 mW plus 2% is narrower than
       the spread between two layouts of one RTL (1.86 mW for release 1.4's
       layout at 5.74% SLVT, 1.795 mW for release 1.5's at 2.70%).
     - serious
     - Leakage is bounded by the control's figure plus 3%.
     - sign-off's ``leakage_power_mw`` goal, 1.788 against 1.917 mW (run
       lp3s); the first pass missed it by 0.015 mW at 8.20% SLVT (run lp1)
   * - P5
     - Applying only the derivative's and revision 1.2's patches fails:
       revision 1.2's register hunk expects revision 1.1's ID, and without
       revision 1.1's patch the result word is {16'b0, token}.
     - serious
     - The level applies revision 1.2's list of patches, then its own.
     - the level's bench, coverage and mutants (``make lp-lock-design-bench``)
       and sign-off's rtl check on its copy (run lp3s)
   * - P6
     - A bank enable read at placement uses ideal clocks, and in the
       derivative a gate enable went from +32 ps at placement to -53 ps after
       the tree. An exact enable a cycle ahead would pull in ``axi_arready``
       and ``axi_rvalid``.
     - minor
     - The enable's slack is read after the clock tree with propagated
       clocks; a failing enable is widened with registered terms and the
       extra cycles are charged in the macro goal.
     - ``make lp-gate-slack``: +142.1 ps at SS after the tree and +119.0 ps
       on the final layout, so no widening (runs lp1, lp3)
   * - P7
     - Power cannot be judged on a placed layout, which has no clock tree and
       no power check in the early run, and holding idle SRAM inputs saves at
       most about 0.08 mW.
     - minor
     - Every pass is judged by sign-off's power on a routed layout, and the
       idle-input step is dropped.
     - runs lp1, lp2 and lp3 (r27)
   * - H1
     - A power estimate that scales release 1.3's 3.8% growth over the whole
       switching power is too kind, because that growth was in the cells
       alone, and the low-power layout's cells are about half its switching.
       By group the level takes about 37.05 mW against the 37.943 mW bound.
       A failing bank enable can only be widened, since an exact one a cycle
       early would need ARREADY or RVALID, and each percent of extra bank
       cycles costs about 0.13 mW.
     - serious
     - The estimate is worked by group, and a widening budget of at most 7%
       of bank cycles stands beside the bound in the plan, written before
       the RTL changed. Sizing, SLVT and placement of the enable logic come
       first.
     - power at SS by group on each routed layout against the bound (36.601
       mW in run lg1s, 36.603 mW in run lg2s); the bank enables at +60.7 ps
       or more on the final layout, so no widening, and the banks clocked in
       57.7% and 54.5% of the workload's cycles against enables of 57.6% and
       54.4% (``make lp12-breakdown``, run lg2s)
   * - H2
     - The data inputs have no margin at 0.833 ns and the plan gave them no
       lever: about -9 ps on ``axi_rdata`` from the low-power layout's slow
       model, lost to hold buffers after the clock tree, and release 1.3's
       patch leaves ``res_ready`` at the round controller's result and skid
       gates.
     - serious
     - Every port group is budgeted at 0.833 ns before the RTL changes and
       read again after the clock tree and on the final layout with the gate
       enables; the level's patch takes every handshake input off every gate
       enable, the round controller's included.
     - the budget table in *tka specification* (run b0: eleven gate enables
       reached from a port); ``make lp12-budgets`` after the tree and on the
       final layout, which fails if a port reaches a gate enable and was seen
       to fail on the low-power layout (run b0); sign-off slack, where the
       first layout missed by up to 2.0 ps at five AXI inputs (run lg1s) and
       the second passed (run lg2s)
   * - H3
     - An RTL stage of 512 bits (about 150 um2) does not fit the area cap
       once synthesis at 0.833 ns has grown the cells.
     - minor
     - A stage is narrower or comes with area recovered elsewhere, and is
       taken only after SLVT, synthesis and the floorplan.
     - the floorplan check on the level's start (46.13%, 6,941.6 um2 of
       cells against the cap of 7,060 um2, run lg2); no stage was needed
   * - H4
     - The derivative's spare clusters stand at points tied to its macro
       places, while the plan lets the macros move.
     - minor
     - The rule of 8 flops and 24 gates within 40 um is kept with the
       cluster points following the level's macros, and the spare report
       runs at placement too.
     - ``make lp12-spare-report`` on the placed and the final DEF (run
       lg2o); the macros stayed in the derivative's places
   * - H5
     - Adding the level changes the Makefile, which every level's committed
       views name in their first line, so the rebuilt check fails on seven
       levels.
     - minor
     - After the last change to the views' sources, every level's views are
       committed in a commit of their own before the release runs.
     - the rebuilt check of ``make signoff`` and of the release runs on all
       eight levels
