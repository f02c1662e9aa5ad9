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

Figures come from the sign-off command's whole run `f3` (SIGNOFF PASS) on the
layout of commit ceca3bd with the constraints of d8f7e70 (RTL of 9e104e1),
unless the row says otherwise. SRAM timing and power rest on the macros'
typical-only abstract views and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 ns | setup slack +58.5 ps (func, SS) | f3 |
| hold at FF, 8 ps uncertainty | 0 ps | +5.0 ps (func, FF) | f3 |
| APB clock, asynchronous | 10 ns | met | f3 |
| scan shift, eight chains | 10 ns | setup +988 ps, hold +15 ps (SS); every chain shifts a flush and a random pattern | f3, `make scan-sim` |
| port budgets (AXI 550 ps, query 400 ps, result 350 ps, APB 5 ns) | from mean clock arrival | met; port register skew 14 ps | f3 |
| starting utilization | 46% | 46.06% of the L core at the floorplan, 50.7% placed | layout of ceca3bd, floorplan and placement stages |
| SLVT share | 25% of cells | 5.5% | layout of ceca3bd, finish stage |
| static IR drop on each rail | 3% | 1.23% | f3 |
| head time at 200 cycles of fabric latency | 45,000 cycles | 31,681 | f3 bench `FIGURE head_cycles` |
| sort latency, last key beat to sorted run | 20 cycles | 17 | `tests/latency` |
| respawn latency, survivor to its first read | 6 cycles | 5 | `tests/latency` |
| size | about 50,000 cells | 37,613 synthesized, 46,558 placed | f3 |
| DRC and LVS | clean | 0 markers, LVS pass | f3 |
| coverage, lines and branches | 90% | 99.7%, 99.7% | f3 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | f3 |
| power of the workload | none | 35.1 mW, 28.5 mW of it in the SRAMs | f3 (estimate) |

## State

The whole sign-off run `f3` ends in SIGNOFF PASS, and the project's own
scan shift and four-state checks pass on the same routed netlist, so nothing
stands in `signoff/pending`. A `make signoff` from a clean checkout of commit
c85cbd6 rebuilt the layout to GDS in the same 46,558 cells and gave SIGNOFF
PASS (29 checks, the record included) with both own checks passing, in
10.5 minutes. The records in `runs/` say how each failure on
the way was found and what was done. The block is flat, so the sign-off
command's own timing is its flat timing. The constraints set no slew limit
on clock paths, so no own clock-slew script is needed. The sign-off clock
check measured 43 ps at the clock pins at the typical corner, against its
60 ps.

RTL freeze is declared at commit 9e104e1: 5,748.7 um2 of standard cells and
5,218.9 um2 of macros (by their LEF outlines) at
46% utilization give the outline above, with the notch from (158.328, 66.960).
From there on an RTL change needs a reason from a report, a review or a
failing test.

## Use

    make test        # what CI runs: sign-off's lock, design, bench, coverage
                     # and mutants; model and unit tests; the flow through
                     # placement with its checks; equivalence; early sign-off
    make layout      # the whole layout to GDS in build/tka
    make signoff     # layout, the sign-off command, scan shift and four-state checks
    make handoff     # GDS, LEF, Liberty, netlist, SPEF and SDC in build/tka/handoff

The project needs the `signoff` command, which is the project's sign-off,
and the tools named in `tools/README.rst`. `build/` may be a link to a
cache folder.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/integration.rst`: notes for the top level
- `doc/design_review.rst`: the review of the plan and where each case is tested
- `runs/`: the table of runs and a record of each that decided something
