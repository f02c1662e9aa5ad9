# tka: pruned top-k attention selection engine

tka picks the 256 best tokens of a 65,536-token attention head for one INT8
query. It starts from 512 chunks of 128 tokens, scores each chunk's
representative key, keeps the best 256, splits each in two and repeats, so
that after eight rounds it streams out 256 token indices, best first. Keys and
index tables are read over a 256-bit AXI4 read port, the query arrives on a
256-bit valid/ready port, and the result leaves as a 32-bit stream towards the
attention core. It is one flat block on ASAP7 at 1.0 GHz with eight SRAM
macros, and the die carries 64 of them.

Two revisions are built from this repository. Release 1.0
returns each token index as {16'b0, token}. Revision 1.1 returns {score,
token}, so that the attention core gets each token's score with it, and
reads ID 0x544B4102. It is made as an ECO on the routed layout of 1.0 (level
`tka_result_key`, `eco/result_key/`), which keeps every cell of 1.0 where it
was.

![Routed layout of tka](doc/tka_layout.png)

The L-shaped outline is 243.54 um by 121.77 um with the attention core's notch
at the top right. The key buffers stand under the notch, the candidate banks in
the upper arm and the representative-index buffers at the bottom left.

## Targets and results

Both columns come from `make signoff` run `rel6` on a clean checkout of
commit bd18b34 (release 1.1.1), which gave SIGNOFF PASS at both levels. The
1.0 figures are those of the earlier runs `c2` (7449cc9) and `rel1`
(3bbb132), and the 1.1 layout is that of release 1.1 (`k3`, 1b97e1e), cell
for cell. SRAM timing and power rest on the macros' typical-only abstract
views and are estimates.

| target | limit | 1.0 (`rel6`, bd18b34) | 1.1 (`rel6`, bd18b34) | source |
|---|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 ns | setup slack +58.5 ps | +58.5 ps | sign-off slack |
| hold at FF, 8 ps uncertainty | 0 ps | +8.0 ps (func and shift) | +6.5 ps | sign-off slack |
| APB clock, asynchronous | 10 ns | met | met | sign-off slack, crossings |
| scan shift, eight chains | 10 ns | setup +988 ps (SS), hold +8.0 ps (FF); every chain shifts | setup +988 ps, hold +6.5 ps; every chain shifts | sign-off slack, `make signoff` (scan-sim) |
| port budgets (AXI 550 ps, query 400 ps, result 350 ps, APB 5 ns) | from mean clock arrival | met, port register skew 14 ps | met, also on `res_data[31:16]`; 14 ps | sign-off clocks, sdc |
| outline fixed at RTL freeze | 29,656 um2 (bounding box) | 243.54 x 121.77 um, 29,655.9 um2 | the same outline | sign-off goals, frozen |
| starting utilization | 46% | 46.06% of the L core; 53.4% routed, without fill and decaps | 46.06%; 53.5% routed | `make signoff` (final-floorplan-check) |
| keep-outs, pin edges and layers, macro orientation, eight chains, layers M1 to M7 | as specified | met: no cell in a halo or the notch, R0 and MY only, chains of 1,323 and 1,324 flops, nothing above M7 | met, chains of 1,329 and 1,330 flops | `make signoff` (final-floorplan-check) |
| SLVT share | 25% of cells | 5.48% of 46,559 | 5.47% of 46,737 | `make signoff` (slvt-check) |
| static IR drop on each rail | 3% | 1.23% | 1.23% | sign-off ir |
| head time at 200 cycles of fabric latency | 45,000 cycles | 31,681 | 31,681 | bench `FIGURE head_cycles` |
| sort latency, last key beat to sorted run | 20 cycles | 17 | 17 | `make signoff` (latency-check) |
| respawn latency, survivor to its first read | 6 cycles | 5 | 5 | `make signoff` (latency-check) |
| size | about 50,000 cells | 37,613 synthesized, 46,559 placed | 37,751 in the netlist of record, 46,737 placed | sign-off size |
| change on the routed layout of 1.0 | none moved, at most 400 added | | 0 moved, 189 added, 11 removed | sign-off frozen, goals |
| DRC and LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | sign-off drc, lvs |
| equivalence of the final netlist | proved | with the synthesized netlist: 10,598 of 10,598 registers | with the netlist of record: 10,646 of 10,646 registers | sign-off equiv |
| coverage, lines and branches | 90% | 99.7%, 99.7% | 99.7%, 99.7% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| power of the workload | none | 35.1 mW, 28.5 mW of it in the SRAMs | 35.2 mW, 28.5 mW in the SRAMs | sign-off power (estimate) |

### Power and threshold voltage

Power is sign-off's figure for the workload run (`test=workload,lat=200`)
at its power corner, TT, in run `rel6`. Leakage at SS 0.63 V 100 C comes
from the flow's own final timing (`6_final_summary.txt`) in the same run,
and needs no activity. The SRAMs' parts come from their typical-only
views and are estimates. Cells are counted by threshold voltage on each
final DEF by `make signoff` (slvt-check), without fill, decaps, taps and
the SRAMs.

| figure | 1.0 | 1.1 |
|---|---|---|
| total power, TT | 35.15 mW | 35.16 mW |
| leakage, TT | 1.106 mW | 1.106 mW |
| clock network, TT | 1.232 mW | 1.234 mW |
| SRAMs, TT | 28.49 mW | 28.49 mW |
| leakage, SS 0.63 V 100 C | 1.640 mW (cells 0.609, SRAMs 1.031) | 1.643 mW (cells 0.611, SRAMs 1.031) |
| LVT cells | 44,007 (94.52%) | 44,182 (94.53%) |
| SLVT cells | 2,552 (5.48%) | 2,555 (5.47%) |

## State

Both levels are signed off. Run `rel6`, `make signoff` from a clean
checkout of bd18b34, gave SIGNOFF PASS for `tka` (29 checks) and for
`tka_result_key` (30 checks), and every own check passed on both levels:
scan shift, four-state reset, latency, SLVT share and the floorplan targets
on the final DEF, and `make eco-check-cones`. `signoff/pending` is empty
and has been removed. The block is flat, so the sign-off command's own
timing is its flat timing. The constraints set no slew limit on clock
paths, so no own clock-slew script is needed.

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

## Use

    make test        # what CI runs: sign-off's lock, design, bench, coverage
                     # and mutants; model and unit tests; the flow through
                     # placement with its checks; equivalence; early sign-off;
                     # then lock, design, bench, coverage, mutants and early
                     # sign-off of revision 1.1 on its patched copy
    make layout      # the whole layout of 1.0 to GDS in build/tka
    make eco-layout  # revision 1.1 on 1.0's routed layout, in build/tka_result_key
    make signoff     # both layouts, the sign-off command on each level, then
                     # the own checks on each: scan shift, four-state, latency,
                     # SLVT share and the floorplan targets on the final DEF,
                     # and make eco-check-cones
    make handoff     # GDS, LEF, Liberty (functional at SS, FF and TT, shift
                     # at SS and FF), netlist, SPEF, SDC and power intent of
                     # both levels, in build/tka/handoff and
                     # build/tka_result_key/handoff
    make check-handoff-sdc  # hand-off SDC against the project's, within 1 ps
    make clock-report       # clock insertion and skew at SS and FF
    make views       # the committed LEF and Liberty views in views/ and
                     # views/tka_result_key/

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
