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
derivative (`tka_deep_buffer`), revision 1.2 in metal on it
(`tka_read_limit`), the low-power layout of revision 1.2 (`tka_low_power`) and
its 1.2 GHz speed grade (`tka_low_power_1g2`).

![Routed layout of tka_low_power_1g2](doc/tka_low_power_1g2_layout.png)

## Targets and results

Every column comes from `make signoff` run `rel48` on commit d716022
(release 1.7), with SIGNOFF PASS at all eight levels; the release runs
`rel49` to `rel56` repeat its figures. A figure from any other run names it.
SRAM timing and power rest on typical-only views and are estimates. The 1.2
GHz columns are timed at 0.833 ns. `doc/releases.rst` has the full table of
each release.

| target | limit | 1.0 | 1.1 | low-leakage | 1.2 GHz | deep buffer | revision 1.2 | low power | low power 1.2 GHz |
|---|---|---|---|---|---|---|---|---|---|
| setup at SS, 5% OCV (ps) | period | +58.5 | +58.5 | +15.3 | +35.1 | +37.0 | +37.0 | +16.0 | +7.6 |
| hold at FF, both modes (ps) | 0 | +8.0 | +6.5 | +7.9 | +6.9 | +8.7 | +5.7 | +8.1 | +8.6 |
| scan shift setup at SS (ps) | 10 ns | +988 | +988 | +988 | +817.6 | +952.5 | +952.5 | +990.3 | +824.2 |
| port budgets from the mean arrival | AXI 550, query 400, result 350 ps | met | met | met | met | met | met | met | met, no handshake at a gate |
| utilization, start and final (%) | 46, at most 55 | 46.06, 53.4 | 46.06, 53.5 | 46.06, 53.5 | 46.35, 53.64 | 45.99, 53.50 | as deep | 45.87, 53.99 | 46.13, 54.45 |
| outline | frozen | 243.54 x 121.77 um | 1.0's | 1.0's | 1.0's | 280.26 x 140.13 um | deep's | deep's | deep's |
| SLVT share of cells (%) | 25 | 5.48 | 5.47 | 2.22 | 19.60 | 2.70 | 2.70 | 1.58 | 4.91 |
| static IR drop, SS and TT (%) | 3 | 1.23 | 1.23 | 1.51 | 1.68, 1.36 (`g2t`) | 1.64, 1.33 (`sc5t`) | 1.64, 1.33 (`rl1t`) | 1.26, 1.03 (`lp3t`) | 1.38, 1.22 (`lg2t`) |
| workload power at SS (mW) | 37.943 for low power 1.2 GHz | | | 34.0 | 39.1 | 37.9 | 37.9 | 32.6 | 36.6 |
| leakage at SS (mW) | | | 1.693 (`b1`) | 1.319 | 1.977 | 1.795 | 1.796 | 1.788 | 1.898 |
| head time at 200 cycles of fabric latency (bench) | 45,000 (27,000 goal from deep on) | 31,681 | 31,681 | 31,681 | 31,681 | 21,856 | 21,856 | 21,856 | 21,856 |
| head time, latency testbench, LIMIT 0 | 27,000 and 45,000 | | 72,226 at 500 (`d3t`) | | 37,084 at 240 | 21,860 at 200, 26,402 at 500 | 21,860, 26,402 | 21,860, 26,402 | 22,460 at 240, 30,142 at 600 |
| sort and respawn latency (cycles) | 20, 6 | 17, 5 | 17, 5 | 17, 5 | 17, 5 | 17, 5 | 17, 5 | 17, 5 | 17, 5 |
| cells, synthesized and placed | about 50,000 | 37,613, 46,559 | 37,751, 46,737 | as 1.1 | 38,153, 47,357 | 43,747, 56,622 | 43,783, 56,622 | 43,351, 58,759 | 44,023, 59,242 |
| registers proved equivalent | all | 10,598 | 10,646 | 10,646 | 10,646 | 13,222 | 13,230 | 13,234 | 13,234 |
| DRC markers, LVS | clean | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass |
| coverage, mutants caught | 90%, 26/30 and 14/20 | 99.7%, all | 99.7%, all | 99.7%, all | 99.7%, all | 99.7%, all | 99.7%, all | 99.7%, all | 99.7%, all |
| spare cells at every row point within 40 um | 8 flops, 24 gates | | | | | 12, 36 | 36 used | 12, 36 | 12, 36 |

## State

Every level is signed off. Release 1.7 (d716022) signs off all eight, with
SIGNOFF PASS from `make signoff` (run `rel48`) and from `signoff run
--release` on each configuration (runs `rel49` to `rel56`), and releases 1.0
to 1.6 rebuild to the same DEFs and GDS files. Each level was first signed off
by the release that added it, except revision 1.1, which release 1.1 handed
off with SIGNOFF FAIL on equivalence and release 1.1.1 signed off. No
sign-off item is pending. These stay open:

- Every path into or out of an SRAM, the SRAMs' share of power and the IR
  drop rest on the macros' typical-only views and are estimates.
- The GDS holds the SRAMs as black boxes drawn from their LEF pins, so DRC
  and LVS cover the block around them only.
- Noise and current-source models are not handed off, because the kit's
  NLDM-only libraries give no data for them, and neither are the SRAMs' own
  views.

## Use

    make test              # what CI runs
    make layout            # 1.0 to GDS, in build/tka
    make eco-layout        # revision 1.1 on 1.0's routed layout
    make ll-layout         # the low-leakage swap on 1.1's routed layout (about 35 minutes)
    make sg-layout         # the 1.2 GHz speed grade
    make db-layout         # the derivative, with spare cells
    make rl-layout         # revision 1.2 on the spares, masks in reports/masks.txt
    make lp-layout         # the low-power layout, with its SLVT to LVT swap
    make lp12-layout       # its 1.2 GHz speed grade, with the same swap
    make lpc-layout lpc-power lpc-breakdown  # the low-power control, with power
                           # at SS by SRAM, clock gate and unit
    make lp-breakdown      # the same split of a level's sign-off power, also lp12-
    make lp-gate-slack     # slack at the low-power gates' enables, after the
                           # clock tree and on the final layout
    make lp12-budgets      # the speed grade's port and gate-enable budgets, after
                           # the clock tree and on the final layout
    make db-spare-report   # spare cells within 40 um of every row point, also lp12-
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
