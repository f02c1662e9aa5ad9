=====================================
r16: threshold-voltage swap of 1.1
=====================================

Revision 1.1 leaks most of its standard-cell power in LVT cells on paths with
far more setup slack than they need. The low-leakage layout (level
``tka_low_leakage``) swaps cells of its routed database to slower twins, as
*tka specification*, section Low-leakage layout, describes. This record
covers the baseline and four passes of the swap script, each judged by
sign-off on its layout.

Baseline (run b1)
=================

``make ll-baseline`` ran sign-off's power and IR checks with the workload on
revision 1.1's final layout, once at SS and once at TT, with the level's own
configuration (``-D layout=tka_result_key``). The standard cells' part is the
sum over the instance list (``power/instances.tsv``) without the SRAMs.

=================  ============  ============
figure             SS            TT
=================  ============  ============
total power        34.665 mW     35.160 mW
leakage            1.6926 mW     1.1058 mW
of it, cells       0.6614 mW     0.0746 mW
of it, SRAMs       1.0312 mW     1.0312 mW
clock network      1.010 mW      1.234 mW
IR drop            1.515%        1.228%
=================  ============  ============

The leakage goal is 1.6926 - 0.6614 / 2 = 1.3619 mW, held at 1.3618 mW in
signoff/tka_low_leakage.toml. The flow's own final report of the same layout
gives 1.643 mW (cells 0.611 mW), because it counts each cell at the mean
leakage of its states, while sign-off weights the states by the workload's
probabilities. The SRAMs' part comes from their typical-only view at every
corner and is an estimate.

Pass v1
=======

The first script ranked each candidate by the leakage that its RVT twin
saves per ps of setup that it costs, swapped in that order with the checks of
the specification, then checked the whole layout and gave back every swapped
cell on a path under the 15 ps guard.

It swapped 34,059 cells (33,157 LVT to RVT, 684 SLVT to RVT, 218 SLVT to
LVT, 9,301 of them flops) and gave back 1,192 in its last check. Sign-off
measured leakage 1.2992 mW at SS, setup +15.5 ps and hold +7.8 ps, and the
frozen check passed. Three faults were found by reading its outputs:

- A slow timing model written from its layout differed from revision 1.1's
  by up to 32 ps at the ports, so the port paths had not been kept. The
  database escapes the brackets in its instance names and the timer does
  not, so every kept register with a bracket in its name (``paddr_reg[0]``,
  ``apb_prdata[5]`` and the like) was looked up under another name and
  swapped. The input buffers of ``rst_n`` and ``presetn``, whose recovery
  paths are port arcs of the models, had been left out of the trace too.
- The final hold check gave its bound in seconds where the timer reads ps,
  so it could not find an endpoint. Sign-off's hold of +7.8 ps at FF showed
  that none had fallen.
- 1,545 SLVT logic cells (0.071 mW by the kit's mean leakage) were left,
  because their RVT twin costs much time and ranked them last.

Pass v2
=======

Names are now the timer's throughout, the port trace starts at every port
but the clocks, ``scan_en``'s buffer tree is kept, a candidate ranks by the
best of its twins, and a flop's swap is also checked at the other registers
of its clock net.

It swapped 32,181 cells (31,313 LVT to RVT, 636 SLVT to RVT, 232 SLVT to
LVT) and gave back 1,233 for setup. Sign-off passed every check but the two
that need committed files (rebuilt views, the record row), with leakage
1.3516 mW, setup +15.5 ps and hold +7.9 ps. Two things were left to fix:

- The port arcs of the models moved by up to 1.27 ps at SS: the clock to
  ``scan_out[4]`` to ``scan_out[7]`` came 1.0 to 1.3 ps earlier and the setup
  of ``axi_arready`` grew by 1.2 ps. Those port registers kept their cells,
  but flops on their clock nets were swapped, and an RVT flop's clock pin is
  0.014 fF lighter, which moves the arrival at the whole net.
- Of the SLVT logic cells left, 1,041 had over 100 ps of setup slack on the
  final layout. They had been given back together with every other swapped
  cell of a path that fell under the guard, which lifted the path far above
  it.

Pass v3
=======

Two rules were added from v2's findings. The flops on the clock net of a
port register keep their cells (388 flops). Each swap is also checked on the
paths through the outputs of the cells that it drives, because the timer
carries a gate's worst input slew to its output, so a slower twin slows paths
that pass its loads through other inputs. That was the cause of v2's
give-backs: with the check, the last check gave back 21 swaps instead of
1,233.

It swapped 32,774 cells (31,265 LVT to RVT, 1,160 SLVT to RVT, 349 SLVT to
LVT), and sign-off's power check at SS measured leakage 1.3189 mW (cells
0.2877 mW). The models' port arcs now agreed within 1 ps at FF and TT, and
at SS but for one: the setup of ``axi_arready`` was 1.04 ps larger. A gate on
its port path has a side input driven by a swapped cell, and the slower slew
there reaches the port path's output in the same way.

Pass v4
=======

The last check now gives back one cell at a time, the latest swap first, and
only while it is still under the guard. It gave back 3 cells instead of 21,
and swapped 32,792 (31,267 LVT to RVT, 1,172 SLVT to RVT, 353 SLVT to LVT).
The first 32,795 swaps were those of v3, cell for cell, so the order and the
checks repeat exactly between runs. Its full sign-off with ``--record``
(run v4s) wrote the level's first row of runs/signoff.csv.

Pass v5
=======

The cells that drive a gate of a port path keep their cells too (78 cells),
and this is the committed script (84866e2, ``make ll-layout``, 32 minutes at
the layout settings' six threads). It swapped 32,730 cells and gave back 3.
All five timing models now keep every port arc of revision 1.1 within 0.45 ps
(``make ll-check-models``: "compare-models: PASS, 5 models"). Only the
clocks' own limits moved: the minimum period of ``clk`` at SS is 985.4 ps
(revision 1.1: 942.5 ps) and that of ``pclk`` 656.2 ps (519.1 ps).

Before and after
----------------

Revision 1.1 is run b1 (power) and release 1.1.1's sign-off ``rel6``
(timing). The low-leakage layout is the sign-off ``rel9`` of release 1.2,
whose layout is that of pass v5 byte for byte, with its TT power from run
``rel9t`` (``make ll-power-typical`` on the same build). Cells are counted on
each final DEF without fill, decaps, taps and SRAMs.

=================================  ===================  ===================
figure                             revision 1.1         low-leakage layout
=================================  ===================  ===================
leakage, SS                        1.6926 mW            1.3192 mW
of it, standard cells, SS          0.6614 mW            0.2880 mW
total power, SS                    34.665 mW            33.993 mW
clock network, SS                  1.010 mW             1.007 mW
leakage, TT                        1.1058 mW            1.0615 mW
total power, TT                    35.160 mW            34.932 mW
clock network, TT                  1.234 mW             1.231 mW
IR drop, SS and TT                 1.515%, 1.228%       1.515%, 1.227%
RVT cells                          0                    32,376 (69.27%)
LVT cells                          44,182 (94.53%)      13,325 (28.51%)
SLVT cells                         2,555 (5.47%)        1,036 (2.22%)
setup, func at SS                  +58.5 ps             +15.3 ps
setup, shift at SS                 +988.5 ps            +988.4 ps
hold, func and shift at FF         +6.5 ps              +7.9 ps
hold, func and shift at SS         +16.7 ps             +15.6 ps
=================================  ===================  ===================

Swaps of pass v5 by unit, from ``eco/low_leakage/summary.py`` (a cell that
is not a register counts with the unit of the first register it feeds):

==========  ============  ============  ===========  ============  ==========  ======
unit        LVT to RVT,   LVT to RVT,   SLVT to      SLVT to RVT,  SLVT to     total
            flops         logic         LVT, logic   flops         RVT, logic
==========  ============  ============  ===========  ============  ==========  ======
u_select    5,744         14,910        169          4             739         21,566
u_score     1,275         5,673         181          0             366         7,495
u_gather    767           1,706         2            0             34          2,509
u_round     137           624           2            0             13          776
u_regs      23            182           0            0             2           207
u_keybuf    15            140           0            0             6           161
other       0             15            0            0             1           16
all         7,961         23,250        354          4             1,161       32,730
==========  ============  ============  ===========  ============  ==========  ======

Hold at FF rose from +6.5 to +7.9 ps, because the launching flops of the
tightest scan links became RVT and launch later. The worst setup path at SS
now runs from ``u_round.heads_count[2]`` through the head counter's carry
chain, which like every path through a swapped cell stops at the 15 ps guard.

What limits further recovery
----------------------------

The leakage left in standard cells at SS, by sign-off's instance list of
pass v5:

=======================================  ======  ============  ===========
cells                                    count   before (mW)   after (mW)
=======================================  ======  ============  ===========
kept: port paths                         3,260   0.0608        0.0608
swapped                                  32,730  0.4297        0.0563
not swapped: LVT flops                   1,584   0.0487        0.0487
not swapped: LVT logic                   7,305   0.0456        0.0456
not swapped: SLVT logic                  919     0.0410        0.0410
kept: clock trees                        451     0.0229        0.0229
kept: flops on port registers' clocks    387     0.0105        0.0105
kept: side drivers of port paths         78      0.0013        0.0013
kept: synchronizers                      21      0.0006        0.0006
=======================================  ======  ============  ===========

The cells left unswapped lie on paths that the swaps brought to the 15 ps
guard, or are flops whose SI hold at FF or whose clock-net neighbours would
fall under the 6 ps margin. The kept port paths and clock trees hold 0.096 mW
by rule, a third of what is left. A lower guard would free more, but the
guard comes from the level's 10 ps goal on setup and the 5 ps by which the
flow's timer may read setup apart from sign-off's.

Checks seen to fail
===================

- ``flow/require_liberty.tcl``: the slow model of v1's layout, built with the
  LVT and SLVT views only, stopped with "require_liberty: 87 masters of the
  layout have no Liberty cell" (exit 1). With the level's lists it passed.
- ``eco/low_leakage/compare_models.py``: a slow model of revision 1.1's
  layout with the port register ``u_round.res_token[0]`` swapped to its RVT
  twin failed on that port's four clock-to-output tables ("largest
  difference 32.33 ps at res_data[0] <- clk rising_edge cell_rise[1][1],
  FAIL"), while the model of the unchanged layout matched the committed one
  exactly. A copy with one value 2 ps off, one arc or pin deleted, or a cut
  file failed too.
- ``eco/low_leakage/compare_def.py``: a DEF with one swapped flop also moved
  by 0.216 um failed on that line.
