# tka: pruned top-k attention selection engine

tka picks the 256 best tokens of a 65,536-token attention head for one INT8
query. It starts from 512 chunks of 128 tokens, scores each chunk's
representative key, keeps the best 256, splits each in two and repeats, so
that after eight rounds it streams out 256 token indices, best first. Keys and
index tables are read over a 256-bit AXI4 read port, the query arrives on a
256-bit valid/ready port, and the result leaves as a 32-bit stream towards the
attention core. It is one flat block on ASAP7 at 1.0 GHz with eight SRAM
macros, and the die carries 64 of them.

![Routed layout of tka](doc/tka_layout.png)

The L-shaped outline is 243.54 um by 121.77 um with the attention core's notch
at the top right. The key buffers stand under the notch, the candidate banks in
the upper arm and the representative-index buffers at the bottom left.

## Targets and results

Figures come from `make signoff` run `c2` on a clean checkout of commit
7449cc9 (SIGNOFF PASS), whose layout and sign-off figures equal those of the
whole sign-off run `f4`, unless the row says otherwise. SRAM timing and power
rest on the macros' typical-only abstract views and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 ns | setup slack +58.5 ps (func, SS) | c2 |
| hold at FF, 8 ps uncertainty | 0 ps | +8.0 ps (func and shift, FF) | c2 |
| APB clock, asynchronous | 10 ns | met | c2 |
| scan shift, eight chains | 10 ns | setup +988 ps (SS), hold +8.0 ps (FF); every chain shifts a flush and a random pattern | c2, `make signoff` (scan-sim) |
| port budgets (AXI 550 ps, query 400 ps, result 350 ps, APB 5 ns) | from mean clock arrival | met; port register skew 14 ps | c2 |
| outline fixed at RTL freeze | 29,656 um2 (bounding box) | 243.54 x 121.77 um, 29,655.9 um2 | c2 |
| starting utilization | 46% | 46.06% of the L core at the frozen outline; 53.4% routed, without fill and decaps | `make signoff` (final-floorplan-check), c2 |
| keep-outs, pin edges and layers, macro orientation, eight chains, layers M1 to M7 | as specified | met on the final DEF: no cell in a halo or the notch, R0 and MY only, chains of 1,323 and 1,324 flops, nothing above M7 | `make signoff` (final-floorplan-check), c2 |
| SLVT share | 25% of cells | 5.48% of 46,559 | `make signoff` (slvt-check), c2 |
| static IR drop on each rail | 3% | 1.23% | c2 |
| head time at 200 cycles of fabric latency | 45,000 cycles | 31,681 | c2 bench `FIGURE head_cycles` |
| sort latency, last key beat to sorted run | 20 cycles | 17 | `make signoff` (latency-check), c2 |
| respawn latency, survivor to its first read | 6 cycles | 5 | `make signoff` (latency-check), c2 |
| size | about 50,000 cells | 37,613 synthesized, 46,559 placed | c2 |
| DRC and LVS | clean | 0 markers, LVS pass | c2 |
| coverage, lines and branches | 90% | 99.7%, 99.7% | c2 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | c2 |
| power of the workload | none | 35.1 mW, 28.5 mW of it in the SRAMs | c2 (estimate) |

## State

The clean-checkout run `c2` ends in SIGNOFF PASS, with the die-area goal met
and every own check passing: scan shift, four-state reset, latency, SLVT
share and the floorplan targets on the final DEF (`runs/r10_clean_signoff.rst`).
Its checkout lay outside the project's folder, where the lock comparison does
not apply; the whole run `f4` on the same layout passed it, and the record. Nothing stands in
`signoff/pending`. The records in `runs/` say how each failure on the way
was found and what was done. The block is flat, so the sign-off command's
own timing is its flat timing. The constraints set no slew limit on clock
paths, so no own clock-slew script is needed. The sign-off clock check
measured 43 ps at the clock pins at the typical corner, against its 60 ps.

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

## Release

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

The hand-off (`make handoff`) holds the GDS, the LEF abstract, the final
netlist, Liberty and SPEF at SS and FF, plain SDC for each mode and corner,
and the scan chain order; `doc/integration.rst` explains them. It does not
hold timing models of the shift mode or of the typical corner, the SRAMs'
own views or layout, a power-intent file, or noise and current-source
models.

## Use

    make test        # what CI runs: sign-off's lock, design, bench, coverage
                     # and mutants; model and unit tests; the flow through
                     # placement with its checks; equivalence; early sign-off
    make layout      # the whole layout to GDS in build/tka
    make signoff     # layout, the sign-off command, then make own-checks:
                     # scan shift, four-state, latency, SLVT share and
                     # the floorplan targets on the final DEF
    make handoff     # GDS, LEF, Liberty, netlist, SPEF and SDC in build/tka/handoff
    make check-handoff-sdc  # hand-off SDC against the project's, within 1 ps
    make clock-report       # clock insertion and skew at SS and FF
    make views       # the committed LEF and Liberty views in views/

The project needs the `signoff` command, which is the project's sign-off,
and the tools named in `tools/README.rst`. `build/` may be a link to a
cache folder.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/integration.rst`: notes for the top level
- `doc/design_review.rst`: the review of the plan and where each case is tested
- `runs/`: the table of runs and a record of each that decided something
