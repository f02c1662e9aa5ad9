# tka: pruned top-k attention selection engine

tka picks the 256 best tokens of a 65,536-token attention head for one INT8
query. It starts from 512 chunks of 128 tokens, scores each chunk's
representative key, keeps the best 256, splits each in two and repeats, so
that after eight rounds it streams out 256 token indices, best first. Keys and
index tables are read over a 256-bit AXI4 read port, the query arrives on a
256-bit valid/ready port, and the result leaves as a 32-bit stream towards the
attention core. It is one flat block on ASAP7 at 1.0 GHz with eight SRAM
macros, and the die carries 64 of them.

Seven layouts are built from this repository. Release 1.0
returns each token index as {16'b0, token}. Revision 1.1 returns {score,
token}, so that the attention core gets each token's score with it, and
reads ID 0x544B4102. It is made as an ECO on the routed layout of 1.0 (level
`tka_result_key`, `eco/result_key/`), which keeps every cell of 1.0 where it
was. The low-leakage layout of release 1.2 (level `tka_low_leakage`,
`eco/low_leakage/`) is revision 1.1 with about 33,000 cells swapped to slower
threshold-voltage twins on its routed layout, which halves the standard
cells' leakage at SS and changes nothing else. The 1.2 GHz speed grade of
release 1.3 (level `tka_1g2`, `speed_grade/`) is revision 1.1 synthesized
and laid out again for a 0.833 ns main clock in the slot of release 1.0,
with its outline, pins and power straps, so that the top level can take
either abstract. The deep key-buffer derivative of release 1.4 (level
`tka_deep_buffer`, `deep_buffer/`) is revision 1.1 with 128 keys in flight
instead of 32, in key buffers of twice the height, a larger tag FIFO and five
run registers. It keeps the read port busy up to about 500 cycles of fabric
latency, and is laid out anew in its own, larger L. From release 1.5 on its
layout carries a grid of 684 spare cells. Revision 1.2 (level
`tka_read_limit`, `eco/read_limit/`) adds the KEYREADS register, which limits
the key reads outstanding to 128, 64 or 32 for a fabric that takes fewer on
one ID, and reads ID 0x544B4103. It is made on the derivative's routed
layout as a change of metal only: its 36 gates and flops are spare cells,
every cell keeps its master and place, and only M2 to M7 and V1 to V6
change. The low-power layout of release 1.6 (level `tka_low_power`,
`low_power/`) is revision 1.2 laid out anew in the derivative's L, pins and
spare grid, with each candidate bank's clock gated by its accesses and the tag
FIFO's entry gates behind group gates. It has revision 1.2's abstract,
registers and cycles at the ports, and draws 32.6 mW at SS with the workload
against revision 1.2's 37.9 mW.

![Routed layout of tka](doc/tka_layout.png)

The L-shaped outline is 243.54 um by 121.77 um with the attention core's notch
at the top right. The key buffers stand under the notch, the candidate banks in
the upper arm and the representative-index buffers at the bottom left.

## Targets and results

Every column comes from `make signoff` run `rel39` on a clean checkout of
commit a74b4c7 (release 1.6), which gave SIGNOFF PASS at all seven levels;
the release runs `rel40` to `rel47` repeat its figures, and so do the
earlier runs named in each column (`rel31` on 56616b8 for the six older
levels). The 1.0, 1.1, low-leakage and 1.2 GHz layouts are those of
releases 1.0 to 1.4, cell for cell, and the deep buffer and revision 1.2
layouts those of release 1.5. The deep buffer column describes release 1.5's layout of the
derivative, with spare cells; release 1.4's layout of it, without spares,
stays buildable from b15f535, and its figures are in the section Release
1.4. The revision 1.2 column is the metal-only change on that layout. The
low-power column is the new level of release 1.6; its power at TT comes from
run `lp3t` and its latency from its own checks (runs `lp3o` and `rel39`),
on the same layout as `lp3s`. Power
at TT comes from runs `sc5t` and `rl1t` on commit 9400e83, whose layouts
are the same DEFs. SRAM timing and power rest on the macros' typical-only
abstract views and are estimates.

| target | limit | 1.0 (`rel39`, a74b4c7) | 1.1 (`rel39`, a74b4c7) | low-leakage (`rel39`, a74b4c7) | 1.2 GHz (`rel39`, a74b4c7) | deep buffer, with spares (`rel39`, a74b4c7) | revision 1.2 (`rel39`, a74b4c7) | low power (`rel39`, a74b4c7; `lp3s`) | source |
|---|---|---|---|---|---|---|---| --- |---|
| main clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 ns | setup slack +58.5 ps | +58.5 ps | +15.3 ps (goal +10 ps) | 0.833 ns: setup slack +35.1 ps | setup slack +37.0 ps | setup slack +37.0 ps | setup slack +16.0 ps | sign-off slack |
| hold at FF, 8 ps uncertainty | 0 ps | +8.0 ps (func and shift) | +6.5 ps | +7.9 ps | +6.9 ps (func and shift) | +8.7 ps (func and shift) | +5.7 ps (func and shift) | +8.1 ps (func and shift) | sign-off slack |
| APB clock, asynchronous | 10 ns | met | met | met | met | met | met | met | sign-off slack, crossings |
| scan shift, eight chains | 10 ns | setup +988 ps (SS); every chain shifts | setup +988 ps; every chain shifts | setup +988 ps; every chain shifts | setup +817.6 ps (the 0.833 ns bound on `rst_n`); every chain shifts | setup +952.5 ps; every chain shifts | setup +952.5 ps; every chain shifts, the 8 new flops on them | setup +990.3 ps; every chain shifts | sign-off slack, `make signoff` (scan-sim) |
| port budgets (AXI 550 ps, query 400 ps, result 350 ps, APB 5 ns) | from mean clock arrival | met, port register skew 14 ps | met, also on `res_data[31:16]`; 14 ps | met; port arcs of the models within 0.45 ps of 1.1's | met in picoseconds at 0.833 ns; no AXI or query handshake reaches a clock-gate enable | met; input setup arcs at most 12 ps longer than 1.1's, most shorter | met; input setup arcs within 2.2 ps of the derivative's | met; input setup arcs at most 12.1 ps longer than revision 1.2's (`axi_rid`), most shorter | sign-off clocks, sdc; `make ll-check-models` |
| outline fixed at RTL freeze | 29,656 um2 (bounding box) | 243.54 x 121.77 um, 29,655.9 um2 | the same outline | the same outline | 1.0's outline, pins and pin order, kept by sign-off frozen | a new L of 280.26 x 140.13 um, 39,272.8 um2 (its own goal of 39,273), sized from its synthesis | the derivative's outline, pins and pin order, kept by sign-off frozen | the derivative's outline, pins and pin order, kept by sign-off frozen | sign-off goals, frozen |
| starting utilization | 46% | 46.06% of the L core; 53.4% routed, without fill and decaps | 46.06%; 53.5% routed | 46.06%; 53.5% routed | 46.35%; 53.64% routed (limit 55%) | 45.99%; 53.50% routed with the spares, 53.17% without | as the derivative: no cell changed | 45.87%; 53.99% routed with the spares | `make signoff` (final-floorplan-check) |
| keep-outs, pin edges and layers, macro orientation, eight chains, layers M1 to M7 | as specified | met: no cell in a halo or the notch, R0 and MY only, chains of 1,323 and 1,324 flops, nothing above M7 | met, chains of 1,329 and 1,330 flops | met, as 1.1 | met, chains of 1,329 and 1,330 flops | met, key buffers MY and R0, banks R0, chains of 1,651 and 1,652 flops, 152 unused spare flops off the chains | met, chains of 1,652 and 1,653 flops | met, chains of 1,652 and 1,653 flops, 152 unused spare flops off the chains | `make signoff` (final-floorplan-check) |
| SLVT share | 25% of cells | 5.48% of 46,559 | 5.47% of 46,737 | 2.22% of 46,737 | 19.60% of 47,357 | 2.70% of 56,622 | 2.70% of 56,622 | 1.58% of 58,759 | `make signoff` (slvt-check) |
| static IR drop on each rail | 3% | 1.23% | 1.23% | 1.51% at SS | 1.68% at SS, 1.36% at TT (`g2t`) | 1.64% at SS, 1.33% at TT (`sc5t`) | 1.64% at SS, 1.33% at TT (`rl1t`) | 1.26% at SS, 1.03% at TT (`lp3t`) | sign-off ir |
| leakage at SS 0.63 V 100 C, with the workload | goal for the low-leakage layout: 1.3618 mW | | 1.6926 mW (run `b1`) | 1.3192 mW | 1.977 mW | 1.795 mW | 1.796 mW | 1.788 mW (goal 1.917 mW) | sign-off power (SRAMs' 1.031 mW an estimate) |
| head time at 200 cycles of fabric latency | 45,000 cycles | 31,681 | 31,681; 72,226 at 500 cycles (latency testbench, run `d3t`) | 31,681 | 31,681; 37,084 at 240 cycles and 0.833 ns (latency-check) | 21,856 (goal 27,000); 21,860 at 200 and 26,402 at 500 cycles (latency-check, goals 27,000 and 45,000) | 21,856 (goal 27,000); LIMIT 0: 21,860 at 200 and 26,402 at 500; LIMIT 1: 21,860 and LIMIT 2: 31,685 at 200 (limit 45,000) | 21,856 (goal 27,000); LIMIT 0: 21,860 at 200 and 26,402 at 500; LIMIT 1: 21,860 and LIMIT 2: 31,685 at 200 (run `lp3o`) | bench `FIGURE head_cycles` |
| sort latency, last key beat to sorted run | 20 cycles | 17 | 17 | 17 | 17 | 17 at 200 and 500 cycles | 17, at every LIMIT | 17, at every LIMIT | `make signoff` (latency-check) |
| respawn latency, survivor to its first read | 6 cycles | 5 | 5 | 5 | 5 | 5 at 200 and 500 cycles | 5, at every LIMIT | 5, at every LIMIT | `make signoff` (latency-check) |
| score array waiting on `group_grant` | never, at 200 and 500 cycles (deep buffer) | | | | | 0 cycles at 200 and 500 | 0 cycles at 200 and 500 (LIMIT 0) | 0 cycles at 200 and 500 (LIMIT 0) | `make signoff` (latency-check) |
| size | about 50,000 cells | 37,613 synthesized, 46,559 placed | 37,751 in the netlist of record, 46,737 placed | as 1.1 | 38,153 synthesized, 47,357 placed | 43,747 synthesized, 56,622 placed, 684 of them spare cells | 43,783 in the netlist of record, 56,622 placed | 43,351 synthesized, 58,759 placed, 684 of them spare cells | sign-off size |
| change on a routed layout | none moved | | 0 moved, 189 added, 11 removed (on 1.0) | 0 moved, added, removed or rerouted; 32,730 masters swapped (on 1.1) | laid out anew in 1.0's outline and pins | laid out anew in release 1.4's L, with spare cells | 0 added, removed, resized or moved; 110 nets routed again; masks M2 to M7 and V1 to V6 (on the derivative) | laid out anew in the derivative's L, pins and spare grid | sign-off frozen, goals |
| DRC and LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | sign-off drc, lvs |
| equivalence of the final netlist | proved | with the synthesized netlist: 10,598 of 10,598 registers | with the netlist of record: 10,646 of 10,646 registers | with 1.1's netlist of record: 10,646 of 10,646 | with the synthesized netlist: 10,646 of 10,646 registers | with the synthesized netlist: 13,222 of 13,222 registers | with the netlist of record: 13,230 of 13,230 registers | with the synthesized netlist: 13,234 of 13,234 registers | sign-off equiv |
| coverage, lines and branches | 90% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | 99.7%, 99.7% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| power of the workload at TT | none | 35.1 mW, 28.5 mW of it in the SRAMs | 35.2 mW, 28.5 mW in the SRAMs | 34.9 mW (run `rel9t`), 28.5 mW in the SRAMs; 34.0 mW at SS | 39.3 mW (`g2t`), 30.8 mW in the SRAMs; 39.1 mW at SS | 39.0 mW (`sc5t`), 28.8 mW in the SRAMs; 37.9 mW at SS | 39.0 mW (`rl1t`), 28.8 mW in the SRAMs; 37.9 mW at SS | 33.5 mW (`lp3t`), 24.1 mW in the SRAMs; 32.6 mW at SS | sign-off power (estimate) |
| power of the workload at SS, low-power layout | goals from its control (run `lpc1`): macros 24.094, clock network 1.217, total 32.916, leakage 1.917 mW | | | | | | | macros 24.084, clock network 1.117, total 32.607, leakage 1.788 mW | sign-off goals |
| spare cells within 40 um of every row point | 8 flops and 24 gates (deep buffer) | | | | | worst point 12 flops and 36 gates; 684 spares, 103.6 um2, 1.12% of the cells' area | 36 of them used | worst point 12 flops and 36 gates; 684 spares | `make signoff` (db-spare-report) |
| key reads outstanding with LIMIT 1, 2, 3 | at most 64, 32, 32, and reaching it | | | | | | never above and reaching 64, 32, 32; results equal to the model at every LIMIT | as revision 1.2, with the same testbench copy | bench (the level's testbench copy) |

### Power and threshold voltage

Power is sign-off's figure for the workload run (`test=workload,lat=200`).
Level `tka_low_leakage` is judged at SS, where its leakage goal stands, and
the TT figures of both 1.1 and the low-leakage layout come from the same
check run at TT (`make ll-baseline`, run `b1`, and `make ll-power-typical`,
run `rel9t`). 1.1's SS figures are run `b1`, and the low-leakage layout's SS figures run `rel9`.
The speed grade's SS figures come from its sign-off (runs `rel13`,
`rel24` and `rel31`) and its TT
figures from `make sg-power-typical` (run `g2t`), with the workload at
0.833 ns, which finishes in 80.2 us instead of 96.0 us. The deep key-buffer
derivative's figures are those of release 1.5's layout, with spare cells:
SS from its sign-off (runs `sc5s` and `rel31`) and TT from `make db-power-typical` (run
`sc5t`); its workload finishes in 66.5 us. Release 1.4's layout of it gave
38.132 mW at SS and 39.046 mW at TT (runs `d1s` and `d1t`). Revision 1.2's
come from its sign-off (runs `rl1s` and `rel31`) and `make rl-power-typical` (run `rl1t`),
with the workload at LIMIT 0, and the low-power layout's from its sign-off
(run `lp3s`) and `make lp-power-typical` (run `lp3t`). The SRAMs' parts come from
their typical-only views at every corner and are estimates. Cells are
counted by threshold voltage on each final DEF by `make signoff`
(slvt-check), without fill, decaps, taps and the SRAMs. Swaps come from the
swap's change list (`build/tka_low_leakage/reports/swaps.tsv`).

| figure | 1.1 | low-leakage | 1.2 GHz | deep buffer, with spares | revision 1.2 | low power |
|---|---|---|---|---|---| --- |
| leakage, SS | 1.6926 mW (cells 0.6614, SRAMs 1.0312) | 1.3192 mW (cells 0.2880, SRAMs 1.0312) | 1.977 mW (cells 0.945, SRAMs 1.031) | 1.795 mW (cells 0.764, SRAMs 1.031) | 1.796 mW (cells 0.765, SRAMs 1.031) | 1.788 mW (cells 0.757, SRAMs 1.031) |
| total power, SS | 34.665 mW | 33.993 mW | 39.110 mW | 37.939 mW | 37.943 mW | 32.607 mW |
| clock network, SS | 1.010 mW | 1.007 mW | 1.229 mW | 1.602 mW | 1.603 mW | 1.117 mW |
| leakage, TT | 1.1058 mW (cells 0.0746) | 1.0615 mW (cells 0.0303) | 1.156 mW (cells 0.125) | 1.113 mW (cells 0.082) | 1.113 mW (cells 0.082) | 1.111 mW (cells 0.080) |
| total power, TT | 35.160 mW | 34.932 mW | 39.307 mW | 38.966 mW | 38.969 mW | 33.466 mW |
| clock network, TT | 1.234 mW | 1.231 mW | 1.510 mW | 1.958 mW | 1.959 mW | 1.362 mW |
| IR drop, SS and TT | 1.515%, 1.228% | 1.515%, 1.227% | 1.684%, 1.364% | 1.640%, 1.328% | 1.640%, 1.328% | 1.261%, 1.028% |
| RVT cells | 0 | 32,376 (69.27%) | 0 | 0 | 0 | 0 |
| LVT cells | 44,182 (94.53%) | 13,325 (28.51%) | 38,075 (80.40%) | 55,094 (97.30%) | 55,094 (97.30%) | 57,828 (98.42%) |
| SLVT cells | 2,555 (5.47%) | 1,036 (2.22%) | 9,282 (19.60%) | 1,528 (2.70%) | 1,528 (2.70%) | 931 (1.58%) |
| worst setup at SS, func and shift | +58.5 ps, +988.5 ps | +15.3 ps, +988.4 ps | +35.1 ps, +817.6 ps (at 0.833 ns) | +37.0 ps, +952.5 ps | +37.0 ps, +952.5 ps | +16.0 ps, +990.3 ps |
| worst hold at FF, func and shift | +6.5 ps, +6.5 ps | +7.9 ps, +7.9 ps | +6.9 ps, +6.9 ps | +8.7 ps, +8.7 ps | +5.7 ps, +5.7 ps | +8.1 ps, +8.1 ps |
| worst hold at SS, func and shift | +16.7 ps, +16.7 ps | +15.6 ps, +15.6 ps | +6.2 ps, +6.2 ps | +21.5 ps, +21.5 ps | +21.5 ps, +21.5 ps | +18.0 ps, +18.0 ps |
| swaps | | 32,730: 31,211 LVT to RVT (7,961 of them flops), 1,165 SLVT to RVT, 354 SLVT to LVT | | | | 3,890 SLVT to LVT |

## State

The seven levels of release 1.6 are signed off: on a clean checkout of
commit a74b4c7, `make signoff` (run `rel39`) gave SIGNOFF PASS at every
level, with the record check and every own check passing, and `signoff run
--release` gave SIGNOFF PASS on each of the seven configurations (runs
`rel40` to `rel47`, section Release 1.6). Releases 1.0 to 1.5 rebuild to
the same DEFs and GDS files. In release 1.5, the derivative laid out again
with spare cells and revision 1.2 on it
each gave SIGNOFF PASS in a full sign-off of commit 9400e83 (runs `sc5s` and
`rl1s`), and every own check passed on both: scan shift, four-state reset,
latency at 200 and 500 cycles (and at LIMIT 1 and 2 on revision 1.2), SLVT
share, the floorplan targets on the final DEF and the spare report.
Releases 1.0 to 1.3 rebuild from the changed flow to the same DEFs
(b56f8fba, c1ce75c0, f9809bc1, 360fbd2d), and their views differ only in
their first line. No item is pending. The block is
flat, so the sign-off command's own timing is its flat timing. The
constraints set no slew limit on clock paths, so no own clock-slew script is
needed.

The low-power layout is revision 1.2's RTL with one more patch
(`low_power/low_power.patch`): each candidate bank takes its clock through a
gate opened by its own access, and the tag FIFO's 128 entry gates sit behind
eight group gates (`doc/plan.rst`, section Power recovery). Its goals come
from a control, revision 1.2 laid out by the same flow without the patch
(`make lpc-layout lpc-power lpc-breakdown`, run `lpc1`), whose power was
split by SRAM, clock gate and unit: the banks' idle clock edges cost 4.718 mW
and the entry gates with the buffers that feed only them 0.494 mW. The gated
layout met the macro and clock goals at once, but its synthesis picked more
SLVT logic and its deeper tree more hold buffers, and it missed the total by
0.144 mW and the leakage by 0.015 mW (run `lp1`). A power recovery in the
clock tree stage made both worse (`lp2`). The low-leakage level's swap, run
after the ECO stage with LVT and SLVT views only, took 3,890 cells from SLVT
to LVT and met every goal (`lp3`, `runs/r27_low_power.rst`). The bank
enables kept +142.1 ps at SS after the clock tree, so none was widened. The
level gave SIGNOFF PASS in a full sign-off of commit 2e0fb3c (run `lp3s`),
and every own check passed on it (run `lp3o`).

![Routed layout of the low-power layout of revision 1.2](doc/tka_low_power_layout.png)

Revision 1.2 is made in metal on the derivative's spare cells
(`doc/plan.rst`, sections Spare cells and Metal-only change of revision 1.2).
A flow stage places 38 clusters of 4 scan flops, 12 gates and two ties by
region, 1.1% of the cells' area, so that every row point has 8 spare flops
and 24 spare gates within 40 um (`make db-spare-report`, worst point 12 and
36). The change is a list of 28 gates and 8 flops on the derivative's
synthesized netlist (`eco/read_limit/change.txt`), which
`eco/read_limit/plan.py` maps onto the nearest spares and joins to the scan
chains beside flops of their clock gates. Only the touched nets are routed
again, the flow's ECO stage may change nothing, and sign-off's frozen check
finds no cell added, removed, resized or moved. The masks of M2 to M7 and V1
to V6 change (`make rl-masks`). The testbench's copy found that the change's
first place for the head's limit, the gather engine's key-base bank, loads
too late, after the query beats, so the round controller takes LIMIT with
SHIFT at the descriptor transfer (`runs/r24_read_limit.rst`).

![Routed layout of revision 1.2, with the spare cells that it uses marked (flops red, gates white)](doc/tka_read_limit_layout.png)

The deep key-buffer derivative is revision 1.1's RTL with its own patch
(`deep_buffer/deep_buffer.patch`): two `fakeram7_256x256` key buffers behind
a 512-beat FIFO, 128 key reads outstanding, a 128-entry tag FIFO and five run
registers, so that the merge engine keeps pace with keys that arrive at the
read port's rate. Its first full synthesis set the L at 280.26 by 140.13 um
for 46%, and its floorplan turns revision 1.1's round: the 84 um tall key
buffers stand on the bottom edge of the left part with the R pins under
them, and the candidate banks under the notch beside the result pins
(`doc/plan.rst`, section Deep key-buffer derivative). Its first layout closed
without a change of RTL, floorplan or flow settings, and its full sign-off
(run `d1s`) passed once the configuration named the layout's lockup latch
(`runs/r21_deep_buffer.rst`). Its latency check holds the head time at 200
and 500 cycles of fabric latency and requires that the score array never
waits for a run register. It was seen to fail on revision 1.1 (72,226 cycles
at 500) and on the derivative with three run registers (10,464 waiting
cycles and a sort latency of 652 at 200).

![Routed layout of the deep key-buffer derivative with spare cells (release 1.5)](doc/tka_deep_buffer_layout.png)

The 1.2 GHz speed grade is synthesized from revision 1.1's RTL with its own
patch (`speed_grade/speed_grade.patch`), which opens the clock gates of the
AXI and query handshakes on registered conditions, and laid out by the flow
of release 1.0 with its own constraints and settings, read after the flow's.
Its synthesis times the ports from the mean clock arrival, which keeps the
late ARREADY out of the carry chains, and the R and query-beat words carry no
hold select, which keeps the netlist within the 46% starting utilization
(`runs/r18_speed_grade_synthesis.rst`). The layout closed with SLVT twins and
the flow's repairs, without an RTL stage or a change of the floorplan. Its
settings only give M2 one more track in twenty at a key buffer's corner,
where global routing came out one track over, and start detailed routing
within 42 ps of the clock (`runs/r19_speed_grade_layout.rst`). The latency
testbench now takes the fabric latency and the clock period and gives the
head time, which the speed grade's latency check holds at 240 cycles and
0.833 ns.

The low-leakage layout is proved against revision 1.1's netlist of record,
and its DEF differs from revision 1.1's only in the masters of the swapped
cells (`eco/low_leakage/compare_def.py` in `make ll-layout`). Its level has
its own RVT, LVT and SLVT Liberty lists, and every timing model and final
timing report stops on a cell without a Liberty view. The five timing
models keep every port arc of revision 1.1 within 1 ps; the clock pins' own
limits (minimum period, pulse width) follow the registers inside and have
moved, as `doc/integration.rst` says. How the swap works and why it keeps
what it keeps is in `doc/plan.rst`, section Low-leakage layout, and its
passes are in `runs/r16_low_leakage_swap.rst`.

Revision 1.1 is proved against its netlist of record: release 1.0's
synthesized netlist with the same edit that `eco/result_key/plan.py` makes
on the routed one (`build/tka_result_key/record.v`). Release 1.1 had
given sign-off a new synthesis of the patched copy as the reference
instead, which rebuilt the score array's sums with other gates than the
layout keeps, so 29 to 32 registers stayed undecided and the item was
wrongly listed as a fault of the tool (`runs/r14_netlist_of_record.rst`).
The rtl check matches the final netlist with the RTL of each revision,
with 155 compare points of the score array's sums resting on 20,000
random cycles, as in release 1.0.

The layout flow extracts the routed layout as sign-off does, so its own
slack after routing is the slack that sign-off reports (within 5 ps of
setup, equal hold on register ends, `runs/r08_timing_correlation.rst`). A
post-route ECO stage then mends what is left. On this layout it adds one
hold buffer, which takes hold at FF from +5.0 to +8.0 ps. Its mending of
setup, slew and load was shown on a deliberately degraded copy of the
routed layout (`runs/r09_eco_stage.rst`).

RTL freeze is declared at commit 9e104e1: 5,748.7 um2 of standard cells and
5,218.9 um2 of macros (by their LEF outlines) at 46% utilization give the
outline above, with the notch from (158.328, 66.960). The flow settings fix
that width. From there on an RTL change needs a reason from a report, a
review or a failing test.

## Release 1.0

Release 1.0 is commit 3bbb132. On a clean checkout of it, `make signoff`
gave SIGNOFF PASS (30 checks, the lock, the record and the rebuilt views
included) with every own check passing, `make handoff` wrote every view,
and `signoff run signoff/tka.toml --release` gave SIGNOFF PASS with nothing
open (`runs/r11_release_1_0.rst`). Its figures are those of the table above.

Signed off: function on RTL and on the synthesized and final netlists,
equivalence, crossings, setup and hold in both modes at SS, TT and FF on the
sign-off extraction, electrical limits, port budgets, placement, routing,
the power grid and static IR drop, DRC and LVS, the die-area and head-time
goals, and the project's own scan, four-state, latency, SLVT and floorplan
checks.

Estimates: every path into or out of an SRAM, the SRAMs' share of power
(28.5 of 35.1 mW) and the IR drop, which rest on the macros' typical-only
abstract views. The GDS holds the SRAMs as black boxes drawn from their LEF
pins, so DRC and LVS cover the block around them only.

Release 1.0's hand-off held the GDS, the LEF abstract, the final netlist,
Liberty and SPEF at SS and FF, plain SDC for each mode and corner, and the
scan chain order. Release 1.1.1 adds to it (see below).

## Release 1.1

Release 1.1 is commit fbf3883. It holds release 1.0 unchanged and revision
1.1 as the ECO level `tka_result_key`. On a clean checkout of it in the
project's folder (`runs/r13_release_1_1.rst`):

- `make signoff` (run `rel3`) rebuilt both levels and gave SIGNOFF PASS for
  `tka` (30 checks, lock, record and rebuilt views included) and SIGNOFF
  OPEN for `tka_result_key` (30 checks passed, equiv open with 32 undecided
  registers). Every own check and `make eco-check-cones` passed on both
  levels.
- `make handoff` wrote the twelve views of each level.
- `signoff run signoff/tka.toml --release` (run `rel4`) gave SIGNOFF PASS,
  and `signoff run signoff/tka_result_key.toml --release` (run `rel5`) gave
  SIGNOFF FAIL, since the release bars let nothing stay open: "30 passed;
  failed: equiv".

Revision 1.1 was therefore handed off without the sign-off command's PASS.
The item that it lacked, the equivalence of 29 to 32 score-array registers
with a new synthesis of the patched copy, was listed in `signoff/pending`
as a fault of the tool. It was not: the check had been given the wrong
reference, and release 1.1.1 proves the same layout against its netlist of
record.

The hand-off of revision 1.1 is in `build/tka_result_key/handoff`, with the
same views as 1.0's. `doc/integration.rst`, section Revision 1.1, says what
changes for the top level: the new arcs on `res_data[31:16]`, the longer
scan chains and their new order, and the hold slack at FF of +6.5 ps.

## Release 1.1.1

Release 1.1.1 is commit bd18b34. Its layouts of both levels are those of
release 1.1: on a clean checkout of it, `final.def` of each level is byte
for byte that of release 1.1, and `strmcmp` finds no difference between
the GDS files (cells, placement and routing). What changes is the
reference of revision 1.1's equivalence (State) and the hand-off. On that
checkout, with an empty build folder (`runs/r15_release_1_1_1.rst`):

- `make signoff` (run `rel6`, 44 minutes) gave "SIGNOFF PASS tka: 29
  passed" and "SIGNOFF PASS tka_result_key: 30 passed", and every own check
  and `make eco-check-cones` passed on both levels. runs/signoff.csv was
  written again with `--record`, where only revision 1.1's `synth_cells`
  moved (37,618 to 37,751, the netlist of record).
- `make handoff` wrote sixteen views of each level.
- `signoff run signoff/tka.toml --release` (run `rel7`) gave "SIGNOFF PASS
  tka: 30 passed", and `signoff run signoff/tka_result_key.toml --release`
  (run `rel8`) gave "SIGNOFF PASS tka_result_key: 31 passed", with nothing
  open.

The hand-off now holds, for each level, timing models of the functional
mode at SS, FF and TT and of the shift mode at SS and FF, and a power-intent
file for the block's one always-on domain on VDD and VSS, beside the views
of release 1.0. The shift models have the same arcs as the functional ones,
since the timer keeps every scan flop's data and scan checks whatever
`scan_en` is, and a model holds no port delays or period. A view is written
again only when the content of one of its inputs changes.
`doc/integration.rst` explains every view and lists what is not handed
off: noise and current-source models, for which the kit's NLDM-only
libraries give no data, and the SRAMs' own views.

## Release 1.2

Release 1.2 is commit 49f1997. It holds releases 1.0 and 1.1 unchanged
(their final DEFs are byte for byte those of release 1.1, and their views
differ only in the first line) and adds the low-leakage layout of revision
1.1 as level `tka_low_leakage`. On a clean checkout of it in the project's
folder, with an empty build folder (`runs/r17_release_1_2.rst`):

- `make signoff` (run `rel9`, 68 minutes) gave "SIGNOFF PASS tka: 30
  passed", "SIGNOFF PASS tka_result_key: 31 passed" and "SIGNOFF PASS
  tka_low_leakage: 31 passed", and every own check passed on each level,
  with `make eco-check-cones` ("1783 registers ... each cell as it was")
  and `make ll-check-models` ("compare-models: PASS, 5 models", largest
  port-arc difference 0.45 ps).
- The low-leakage layout's DEF differs from 1.1's only in masters: "compare-def:
  PASS, 32730 masters changed flavour and nothing else changed", and
  sign-off's frozen check counts 0 cells moved, added or removed and 0 nets
  rerouted. Its DEF is byte for byte that of the development run v5, so the
  swap repeats exactly.
- `make handoff` wrote sixteen views of each level.
- `signoff run --release` gave "SIGNOFF PASS tka: 30 passed" (run `rel10`),
  "SIGNOFF PASS tka_result_key: 31 passed" (`rel11`) and "SIGNOFF PASS
  tka_low_leakage: 31 passed" (`rel12`), with nothing open.

Leakage at SS with the workload fell from 1.6926 mW to 1.3192 mW, below the
goal of 1.3618 mW: the standard cells' part from 0.6614 to 0.2880 mW (56%
less), while the SRAMs' 1.0312 mW (an estimate) stays. For 64 engines that
is 84.4 mW instead of 108.3 mW. The price is setup slack: +15.3 ps at SS
instead of +58.5 ps, at the swap's guard. `doc/integration.rst`, section
Low-leakage layout, says what the top level sees differently.

## Release 1.3

Release 1.3 is commit 06c0d9a. It holds releases 1.0, 1.1 and 1.2 unchanged
(their final DEFs are byte for byte those of release 1.2, and their views
differ only in the first line) and adds the 1.2 GHz speed grade of revision
1.1 as level `tka_1g2`. On a clean checkout of it in the project's folder,
with an empty build folder (`runs/r20_release_1_3.rst`):

- `make signoff` (run `rel13`, 79 minutes) gave "SIGNOFF PASS tka: 30
  passed", "SIGNOFF PASS tka_result_key: 31 passed", "SIGNOFF PASS
  tka_low_leakage: 31 passed" and "SIGNOFF PASS tka_1g2: 31 passed", and every
  own check passed on each level, with the speed grade's latency check at 240
  cycles of fabric latency and 0.833 ns (head time 37,084 cycles).
- `make handoff` wrote sixteen views of each level.
- `signoff run --release` gave SIGNOFF PASS on each of the four
  configurations (runs `rel14` to `rel17`), with nothing open.

The speed grade meets 0.833 ns with +35.1 ps of setup at SS and +6.9 ps of
hold at FF, in release 1.0's outline and pins at 46.35% starting and 53.64%
final utilization, with 19.60% SLVT cells and no RTL stage. No AXI or query
handshake reaches a clock-gate enable any longer, as `doc/plan.rst`, section
1.2 GHz speed grade, describes. Its power with the workload is 39.3 mW at TT
(revision 1.1: 35.2 mW). `doc/integration.rst`, section 1.2 GHz speed grade,
says what the top level sees differently.

![Routed layout of the 1.2 GHz speed grade](doc/tka_1g2_layout.png)

## Release 1.4

Release 1.4 is commit b15f535. It holds releases 1.0 to 1.3 unchanged
(their final DEFs are byte for byte those of release 1.3, their GDS files
match release 1.3's under `strmcmp`, and their views differ only in the first
line) and adds the deep key-buffer derivative of revision 1.1 as level
`tka_deep_buffer`. On a clean checkout of it in the project's folder, with
an empty build folder (`runs/r22_release_1_4.rst`):

- `make signoff` (run `rel24`, 72 minutes) gave SIGNOFF PASS at all five
  levels ("SIGNOFF PASS tka_deep_buffer: 30 passed" for the derivative), and
  every own check passed on each level, with the derivative's latency check
  at 200 and 500 cycles of fabric latency.
- `make handoff` wrote sixteen views of each level.
- `signoff run --release` gave SIGNOFF PASS on each of the five
  configurations (runs `rel25` to `rel29`), with nothing open.

A first candidate, commit 51e3bea, had passed the same runs (`rel18` to
`rel23`), but its derivative's copy of the design description still named
release 1.0's functional constraints, which sign-off noted. No flow or check
read that entry, and the rebuilt layout of b15f535 is byte for byte the same.

The derivative keeps 128 key reads in flight instead of 32, so the read port
stays busy and the head time follows the port's bandwidth rather than the
fabric latency:

| figure | revision 1.1 | deep buffer |
|---|---|---|
| head time, locked workload at 200 cycles (`head_cycles`) | 31,681 cycles | 21,856 cycles (goal 27,000) |
| head time, latency testbench at 200 cycles | 31,685 cycles | 21,860 cycles (limit 27,000) |
| head time, latency testbench at 500 cycles | 72,226 cycles (run `d3t`) | 26,402 cycles (limit 45,000) |
| cycles waiting on `group_grant`, 200 and 500 cycles | | 0 and 0 |
| power of the workload, TT and SS | 35.2 mW (`b1`), 34.7 mW (`b1`) | 39.0 mW (`d1t`), 38.1 mW |
| power of 64 engines at TT | 2.25 W | 2.50 W |
| outline | 243.54 x 121.77 um, 29,656 um2 | 280.26 x 140.13 um, 39,273 um2 |
| starting and final utilization of the L core | 46.06%, 53.5% | 45.99%, 53.37% |
| cells by threshold voltage (final DEF) | LVT 44,182 (94.53%), SLVT 2,555 (5.47%) | LVT 53,245 (94.26%), SLVT 3,240 (5.74%) |
| worst setup at SS, worst hold at FF | +58.5 ps, +6.5 ps | +41.2 ps, +6.1 ps |

The derivative's figures are run `rel24` unless named, and every power figure
rests on the SRAMs' typical-only views and is an estimate. The top level
places the derivative in a larger slot, with the same pin edges, layers and
result pin order, and its fabric must accept 128 key reads outstanding on
one ID. `doc/integration.rst`, section Deep key-buffer derivative, says what
the top level sees differently, and `doc/plan.rst`, section Deep key-buffer
derivative, how the floorplan was derived.

## Release 1.5

Release 1.5 is commit 56616b8. It holds releases 1.0 to 1.3 unchanged, lays
out the deep key-buffer derivative again with a grid of 684 spare cells, and
adds revision 1.2 as level `tka_read_limit`, made in metal on those spares.
On a clean checkout of it beside the project's folder, with an empty build
folder (`runs/r25_release_1_5.rst`):

- `make signoff` (run `rel31`, 122 minutes, three sign-off runs at a time)
  gave SIGNOFF PASS at all six levels ("SIGNOFF PASS tka_read_limit: 31
  passed" for revision 1.2), the record check passed 16 of 16 items on each,
  and every own check passed, with revision 1.2's latency check at LIMIT 0,
  1 and 2 and the derivative's spare report.
- `make handoff` wrote sixteen views of each level.
- `signoff run --release` gave SIGNOFF PASS on each of the six
  configurations (runs `rel32` to `rel37`), with nothing open.

The final DEFs of releases 1.0 to 1.3 are byte for byte those of release
1.4, and `strmcmp` finds the GDS files of five levels equal to those of the
development builds. A first candidate, commit 851edc3 (run `rel30`), ran
six sign-off runs side by side and the machine out of memory, so `make
signoff` now runs three at a time.

The spares cost the derivative 1.1% of its cell area and 0.009 mW of
leakage, and its targets hold with them. Revision 1.2 changes no cell of that
layout:

| figure | deep buffer, release 1.4 | deep buffer, with spares | revision 1.2 |
|---|---|---|---|
| cells placed, without fill, decaps and taps | 56,485 | 56,622, 684 of them spares | 56,622, 36 spares used |
| cell area, sign-off | 9,080.5 um2 | 9,122.4 um2 (spares 103.6 um2) | 9,122.4 um2 |
| final utilization of the L core | 53.37% | 53.50% (53.17% without the spares) | 53.50% |
| SLVT share | 5.74% | 2.70% | 2.70% |
| worst setup at SS, worst hold at FF | +41.2 ps, +6.1 ps | +37.0 ps, +8.7 ps | +37.0 ps, +5.7 ps |
| leakage at SS | 1.86 mW | 1.795 mW (spares 0.009 mW) | 1.796 mW |
| power of the workload, SS and TT | 38.1 mW, 39.0 mW | 37.9 mW, 39.0 mW | 37.9 mW, 39.0 mW |
| head time at 200 cycles (latency testbench) | 21,860 | 21,860 | LIMIT 0 and 1: 21,860, LIMIT 2: 31,685 |
| head time at 500 cycles | 26,402 | 26,402 | LIMIT 0: 26,402 |
| changed against the layout before | | laid out anew in release 1.4's outline and pins | 0 cells added, removed, resized or moved; 110 nets routed again |
| masks changed | | all | M2 to M7 and V1 to V6 |

The release 1.4 column is run `rel24` but for its power and leakage (runs
`d1s` and `d1t`), the others are run `rel31`, with power at TT from runs
`sc5t` and `rl1t`. Head times come from the latency checks of `make
signoff`. Every power figure rests on the SRAMs'
typical-only views and is an estimate. The top level sees the same outline,
pins and pin order as release 1.4's derivative, the KEYREADS register and ID
0x544B4103 (`doc/integration.rst`, section Revision 1.2).

## Release 1.6

Release 1.6 is commit a74b4c7. It holds releases 1.0 to 1.5 unchanged and
adds the low-power layout of revision 1.2 as level `tka_low_power`. On a
clean checkout of it beside the project's folder, with an empty build folder
(`runs/r28_release_1_6.rst`):

- `make signoff` (run `rel39`, three sign-off runs at a time) gave SIGNOFF
  PASS at all seven levels ("SIGNOFF PASS tka_low_power: 31 passed"), the
  record check passed 16 of 16 items on each, and every own check passed,
  with the low-power layout's latency checks at LIMIT 0, 1 and 2 and its
  spare report.
- `make handoff` wrote sixteen views of each level.
- `signoff run --release` gave SIGNOFF PASS on each of the seven
  configurations (runs `rel40` to `rel47`), with nothing open. The speed
  grade's first release run (`rel43`) was started before release 1.0's
  final DEF, the start of its frozen table, was built, and failed that
  check alone; `rel44` passed on the finished build.

The final DEFs of releases 1.0 to 1.5 are byte for byte those of release
1.5, and `strmcmp` finds the GDS files of five older levels and the
low-power layout equal to those of the development builds. A first
candidate, 4ecf181 (run `rel38`), was stopped before sign-off because its
committed views named an older commit in their first line than the views
that make builds.

The low-power layout against revision 1.2's two layouts, at SS with the
locked workload (mW; SRAM parts are estimates):

| figure | revision 1.2, release 1.5 (`rel31`) | control, revision 1.2 by the level's flow (`lpc1`) | low power (`rel39`) | goal |
|---|---|---|---|---|
| SRAMs | 28.796 | 28.795 | 24.084 | 24.094 |
| clock network | 1.603 | 1.588 | 1.117 | 1.217 |
| registers | 3.006 | 3.029 | 2.828 | |
| logic | 4.537 | 4.576 | 4.577 | |
| leakage | 1.796 | 1.861 | 1.788 | 1.917 |
| total | 37.943 | 37.988 | 32.607 | 32.916 |
| energy of the workload | 2,522.8 nJ | 2,525.9 nJ | 2,168.1 nJ | |
| total at TT | 38.969 (`rl1t`) | | 33.466 (`lp3t`) | |
| IR drop, SS and TT | 1.64%, 1.33% | | 1.26%, 1.03% | 3% |
| worst setup at SS, hold at FF | +37.0 ps, +5.7 ps | +44.0 ps, +7.1 ps (flow) | +16.0 ps, +8.1 ps | 0 ps |
| SLVT share | 2.70% | 5.09% | 1.58% | 25% |

The control is not a released level; `make lpc-layout lpc-power
lpc-breakdown` rebuilds it. The top level sees the same abstract, registers
and ID 0x544B4103 as release 1.5's revision 1.2 (`doc/integration.rst`,
section Low-power layout).

## Use

    make test        # what CI runs: sign-off's lock, design, bench, coverage
                     # and mutants; model and unit tests; the flow through
                     # placement with its checks; equivalence; early sign-off;
                     # then lock, design, bench, coverage, mutants and early
                     # sign-off of revision 1.1 on its patched copy, and early
                     # sign-off of the low-leakage level; lock, design, bench
                     # and early sign-off of the speed grade; lock, design,
                     # bench, coverage, mutants, unit tests, the flow through
                     # placement with its checks and early sign-off of the
                     # deep key-buffer derivative; lock, design, bench,
                     # coverage, mutants, unit tests and early sign-off (on
                     # the netlist of record, after the derivative's
                     # layout) of revision 1.2; lock, design, bench,
                     # coverage, mutants and early sign-off of the
                     # low-power layout. The derivative's levels run
                     # beside the others (logs in build/test_logs)
    make layout      # the whole layout of 1.0 to GDS in build/tka
    make eco-layout  # revision 1.1 on 1.0's routed layout, in build/tka_result_key
    make ll-layout   # the low-leakage layout on 1.1's routed layout, in
                     # build/tka_low_leakage (about 35 minutes)
    make sg-layout   # the 1.2 GHz speed grade to GDS, in build/tka_1g2
    make db-layout   # the deep key-buffer derivative, with spare cells, to
                     # GDS in build/tka_deep_buffer
    make rl-layout   # revision 1.2 in metal on the derivative's spares, in
                     # build/tka_read_limit, with the layers that it changes
                     # (reports/masks.txt)
    make lp-layout   # the low-power layout of revision 1.2 to GDS, with its
                     # SLVT to LVT swap, in build/tka_low_power
    make lpc-layout lpc-power lpc-breakdown  # its control: revision 1.2 by the
                     # same flow, its power at SS and the power by SRAM,
                     # clock gate and unit (build/tka_low_power_control)
    make lp-breakdown     # the same split of the level's sign-off power
    make lp-gate-slack    # slack at the new gates' enables, after the clock
                          # tree and on the final layout
    make db-spare-report  # spare flops and gates within 40 um of every row point
    make signoff     # the seven layouts, the sign-off command on each level,
                     # three at a time (SIGNOFF_PARALLEL; logs in
                     # build/signoff_logs), and the own
                     # checks on each: scan shift, four-state, latency, SLVT
                     # share and the floorplan targets on the final DEF,
                     # make eco-check-cones and make ll-check-models; the
                     # speed grade's latency check runs at 240 cycles of
                     # fabric latency and 0.833 ns, the derivative's at 200
                     # and 500 cycles, revision 1.2's and the low-power
                     # layout's also at LIMIT 1 and 2, and the spare report
                     # of the derivative and the low-power layout
    make handoff     # GDS, LEF, Liberty (functional at SS, FF and TT, shift
                     # at SS and FF), netlist, SPEF, SDC and power intent of
                     # each level, in build/*/handoff
    make ll-baseline       # power and IR drop of 1.1 at SS and TT, as the
                           # low-leakage level measures its own
    make ll-power-typical  # power and IR drop of the low-leakage layout at TT
    make sg-power-typical  # power and IR drop of the speed grade at TT
    make db-power-typical  # power and IR drop of the derivative at TT
    make rl-power-typical  # power and IR drop of revision 1.2 at TT
    make lp-power-typical  # power and IR drop of the low-power layout at TT
    make check-handoff-sdc # hand-off SDC against the project's, within 1 ps
    make clock-report      # clock insertion and skew at SS and FF
    make views       # the committed LEF and Liberty views in views/,
                     # views/tka_result_key/, views/tka_low_leakage/,
                     # views/tka_1g2/, views/tka_deep_buffer/,
                     # views/tka_read_limit/ and views/tka_low_power/

The project needs the `signoff` command, which is the project's sign-off,
and the tools named in `tools/README.rst`. `build/` may be a link to a
cache folder.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/integration.rst`: notes for the top level
- `doc/design_review.rst`: the review of the plan and where each case is tested
- `runs/`: the table of runs and a record of each that decided something
- `eco/result_key/`: the patch of revision 1.1 and the scripts that build it on the routed layout of 1.0
- `eco/low_leakage/`: the threshold-voltage swap on the routed layout of 1.1 and its checks
- `eco/read_limit/`: revision 1.2's RTL and testbench patches, its change list on the derivative's spare cells and the scripts that make it in metal
- `speed_grade/`: the patch, constraints and layout settings of the 1.2 GHz speed grade
- `deep_buffer/`: the patch, constraints and layout settings of the deep key-buffer derivative
- `low_power/`: the low-power layout's patch and make rules, the power breakdown of a sign-off run and the slack read at its new gates
