# tka: pruned top-k attention selection engine

tka picks the 256 best tokens of a 65,536-token attention head for one INT8
query. It starts from 512 chunks of 128 tokens, scores each chunk's
representative key, keeps the best 256, splits each in two and repeats, so
that after eight rounds it streams out 256 token indices, best first. Keys and
index tables are read over a 256-bit AXI4 read port, the query arrives on a
256-bit valid/ready port, and the result leaves as a 32-bit stream towards the
attention core. It is one flat block on ASAP7 with eight SRAM macros, and the
die carries 64 of them.

Eight levels are built from this repository: release 1.0 (`tka`), revision
1.1 with the score in the result (`tka_result_key`), its low-leakage layout
(`tka_low_leakage`) and 1.2 GHz speed grade (`tka_1g2`), the deep key-buffer
derivative (`tka_deep_buffer`), revision 1.2 on it (`tka_read_limit`), the low-power layout of revision 1.2 (`tka_low_power`) and
its 1.2 GHz speed grade (`tka_low_power_1g2`).

![Routed layout of tka_low_power_1g2](doc/tka_low_power_1g2_layout.png)

## Targets and results

Every column comes from the sign-off runs `n1t` to `n1q` (one a level, each
SIGNOFF PASS) and the own checks `n1o`, on layouts built from an empty build
folder on a clean clone of this repository (run `n1`). A figure from any
other run names it. SRAM timing and power rest on typical-only views and are
estimates. The 1.2 GHz columns are timed at 0.833 ns. `doc/releases.rst` has
the full table of each release.

| target | limit | 1.0 | 1.1 | low-leakage | 1.2 GHz | deep buffer | revision 1.2 | low power | low power 1.2 GHz |
|---|---|---|---|---|---|---|---|---|---|
| setup at SS, 5% OCV (ps) | period | +50.0 | +50.0 | +15.1 | +41.0 | +57.9 | +39.7 | +15.4 | +15.3 |
| hold at FF, both modes (ps) | 0 | +7.7 | +6.6 | +8.5 | +7.1 | +7.1 | +7.0 | +6.4 | +2.5 |
| scan shift setup at SS (ps) | 10 ns | +989.9 | +989.9 | +989.9 | +816.8 | +989.4 | +992.8 | +990.4 | +811.4 |
| port budgets from the mean arrival | AXI 550, query 400, result 350 ps | met | met | met | met | met | met | met | met, no handshake at a gate |
| utilization, start and final (%) | 46, at most 55 | 46.04, 53.16 | 46.04, 53.28 | 46.04, 53.28 | 46.37, 53.63 | 45.94, 53.56 | 46.01, 53.55 | 45.91, 53.72 | 46.14, 54.39 |
| outline | frozen | 243.54 x 121.77 um | 1.0's | 1.0's | 1.0's | 280.26 x 140.13 um | deep's | deep's | deep's |
| SLVT share of cells (%) | 25 | 6.34 | 6.33 | 2.56 | 17.36 | 4.84 | 2.70 | 1.89 | 5.39 |
| static IR drop, SS and TT (%) | 3 | 1.23 | 1.23 | 1.51 | 1.68, 1.36 (`n1gt`) | 1.64, 1.33 (`n1dt`) | 1.65, 1.33 (`n1rt`) | 1.26, 1.02 (`n1pt`) | 1.36, 1.14 (`n1qt`) |
| workload power at SS (mW) | 37.943 for low power 1.2 GHz |  |  | 34.1 | 39.2 | 38.3 | 37.9 | 32.6 | 36.5 |
| leakage at SS (mW) |  |  |  | 1.317 | 1.927 | 1.854 | 1.796 | 1.786 | 1.911 |
| head time at 200 cycles of fabric latency (bench) | 45,000 (27,000 goal from deep on) | 31,681 | 31,681 | 31,681 | 31,681 | 21,856 | 21,856 | 21,856 | 21,856 |
| head time, latency testbench, LIMIT 0 | 27,000 and 45,000 | 31,685 at 200 | 31,685 | 31,685 | 37,084 at 240 | 21,860 at 200, 26,402 at 500 | 21,860, 26,402 | 21,860, 26,402 | 22,460 at 240, 30,142 at 600 |
| sort and respawn latency (cycles) | 20, 6 | 17, 5 | 17, 5 | 17, 5 | 17, 5 | 17, 5 | 17, 5 | 17, 5 | 17, 5 |
| cells, synthesized and placed | about 50,000 | 37,567, 46,245 | 37,708, 46,414 | as 1.1 | 38,179, 47,156 | 43,536, 56,759 | 43,809, 56,601 | 43,445, 57,554 | 44,081, 59,106 |
| registers proved equivalent | all | 10,598 | 10,646 | 10,646 | 10,646 | 13,222 | 13,230 | 13,234 | 13,234 |
| DRC markers, LVS | clean | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass |
| coverage, mutants caught | 90%, 26/30 and 14/20 | 99.7%, all | 99.7%, all | 99.7%, all | 99.7%, all | 99.7%, all | 99.7%, all | 99.7%, all | 99.7%, all |
| spare cells at every row point within 40 um | 8 flops, 24 gates |  |  |  |  | 12, 36 | 12, 36 | 12, 36 | 12, 36 |

## State

Every level is signed off. The register block keeps the STATUS and HEADS
snapshot through a main reset, so every level's netlist differs from release
1.7 (d716022) and every level was laid out again. On a clean clone, with an
empty build folder, the eight layouts were built and the sign-off command gave
SIGNOFF PASS at each level (runs `n1t`, `n1k`, `n1l`, `n1g`, `n1d`, `n1r`,
`n1p` and `n1q`, each with `--record`, which writes the level's row of
`runs/signoff.csv`), and every own check passed (`n1o`). The committed views
are those layouts' views, and a sign-off run of the lock and rebuilt checks
on the final commit passes at each level. `make signoff` on the final
commit, in the same clone with those layouts already built (run `n2`), gave
SIGNOFF PASS at all eight levels, its record check included, and every own
check passed. No release run with `--release` was made on these layouts.
Revision 1.2 is now laid out by the derivative's flow. Its earlier form, a
change of metal alone on the derivative's spare cells, stays in
`eco/read_limit/`, and make at d716022 runs it. No sign-off item is pending.
These stay open:

- Every path into or out of an SRAM, the SRAMs' share of power and the IR
  drop rest on the macros' typical-only views and are estimates.
- The GDS holds the SRAMs as black boxes drawn from their LEF pins, so DRC
  and LVS cover the block around them only.
- Noise and current-source models are not handed off, because the kit's
  NLDM-only libraries give no data for them, and neither are the SRAMs' own
  views.
- The low-power speed grade keeps +2.5 ps of hold at FF, on the input
  `q_data[7]`, where its first layout kept +8.6 ps.

## Use

    make test              # what CI runs
    make layout            # 1.0 to GDS, in build/tka
    make eco-layout        # revision 1.1 on 1.0's routed layout
    make ll-layout         # the low-leakage swap on 1.1's routed layout (about 35 minutes)
    make sg-layout         # the 1.2 GHz speed grade
    make db-layout         # the derivative, with spare cells
    make rl-layout         # revision 1.2, by the derivative's flow
    make lp-layout         # the low-power layout, with its SLVT to LVT swap
    make lp12-layout       # its 1.2 GHz speed grade, with the same swap
    make lpc-layout lpc-power lpc-breakdown  # the low-power control, with power
                           # at SS by SRAM, clock gate and unit
    make lp-breakdown      # the same split of a level's sign-off power, also lp12-
    make lp-gate-slack     # slack at the low-power gates' enables, after the
                           # clock tree and on the final layout
    make lp12-budgets      # the speed grade's port and gate-enable budgets, after
                           # the clock tree and on the final layout
    make db-spare-report   # spare cells within 40 um of every row point, also rl-, lp-, lp12-
    make signoff           # every layout, signed off and checked
    make handoff           # GDS, LEF, Liberty (func at SS, FF, TT, shift at SS, FF),
                           # netlist, SPEF, SDC and power intent, in build/*/handoff
    make ll-baseline       # power and IR drop of 1.1 at SS and TT
    make ll-power-typical  # power and IR drop at TT, also sg-, db-, rl-, lp- and lp12-
    make check-handoff-sdc # hand-off SDC against the project's, within 1 ps
    make clock-report      # clock insertion and skew at SS and FF
    make views             # the committed LEF and Liberty views in views/ and views/<level>/

Each level builds in `build/<level>`, and `build/` may be a link to a cache
folder. `make test` gives every level an early sign-off and, except the
low-leakage layout, sign-off's lock, design and bench checks. Coverage and
mutants run on 1.0, revision 1.1 (on its patched copy), the derivative,
revision 1.2 and the low-power layout, unit tests on 1.0, the derivative and
revision 1.2, and the flow through placement with its checks on 1.0 and the
derivative. Model tests and equivalence run on 1.0. The derivative's levels
run beside the others, with logs in `build/test_logs`.

`make signoff` runs the sign-off command on the eight layouts, three at a
time (`SIGNOFF_PARALLEL`, logs in `build/signoff_logs`), then the own checks
of each level: scan shift, four-state, latency, SLVT share, floorplan
targets, `make eco-check-cones`, `make ll-check-models`, the spare reports and
the speed grade's budgets. For a release, `signoff run signoff/<level>.toml
--release` must give SIGNOFF PASS on each configuration with nothing open.

The project needs the machine's `signoff` command, which is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. The synthesis,
layout, simulation and equivalence tools are listed in `tools/README.rst`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and each level's budgets
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/integration.rst`: notes for the top level
- `doc/design_review.rst`: the review of the plan and where each case is tested
- `doc/releases.rst`: the releases, their runs and power tables, and the notes on each level
- `runs/`: the table of runs and a record of each that decided something
- `eco/`, `speed_grade/`, `deep_buffer/`, `low_power/`, `low_power_1g2/`: each level's patches, constraints, settings and make rules
