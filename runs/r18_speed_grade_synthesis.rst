=========================================
r18: synthesis of the 1.2 GHz speed grade
=========================================

The speed grade (level ``tka_1g2``) is revision 1.1 synthesized and laid out
again for a main clock of 0.833 ns, as *tka specification*, section 1.2 GHz
speed grade, describes. Its cells must fit 5,854 um2, so that the floorplan
check holds the starting utilization at 46% in release 1.0's outline. This
record covers the synthesis runs g0 to g2 and the placement of g1. Runs g0
and g1 were made with the level's scripts before they were committed on top
of 31e09a5, and g2 with the files of 9482223.

Revision 1.1 at 0.833 ns (run g0)
=================================

Revision 1.1's RTL synthesized with the level's constraints gave 38,618 cells
and 5,856.3 um2, 2.3 um2 over the budget, with 9.0% SLVT and -109.7 ps on the
score array's sums. Timing revision 1.1's routed layout with the same
constraints showed the handshake inputs at the clock-gate enables, which
placement cannot mend (see *tka design review*, G1).

==========================================  =========
gate enable reached from the port           slack
==========================================  =========
gather readback, ``axi_arready``            -97.4 ps
gather index request, ``axi_arready``       -50.5 ps
gather survivor FIFO, ``axi_arready``       -44.6 ps
gather request source, ``axi_arready``      -34.5 ps
gather R, ``axi_rvalid``                    -19.0 ps
gather AR, ``axi_arready``                  -10.0 ps
round query beat, ``q_valid``               -1.4 ps
==========================================  =========

First build of the level (run g1)
=================================

With the level's patch, which opens these gates on registered conditions and
holds the words at their D inputs, synthesis gave 38,693 cells and 5,879.9 um2
(46.61% at the start), and its worst path missed by 196.5 ps:

::

   550.0   550.0   input delay and latency
    18.0   569.4 ^ _40695_/A -> Y (INVx1_ASAP7_75t_SL)     axi_arready
    56.0   625.4 ^ _51804_/A1 -> Y (AO21x2_ASAP7_75t_L)
    48.1   673.4 v _68046_/A -> Y (INVx1_ASAP7_75t_SL)
    48.7   722.1 v _68062_/B2 -> Y (AO32x1_ASAP7_75t_SL)
    43.5   765.6 ^ _68063_/CI -> CON (FAx1_ASAP7_75t_L)
   ...
           983.1   arrival at u_gather.readback_owed[8]$_DFFE_PP_/D
          -196.5   slack (violated)

The RTL counts ``readback_owed`` both ways ahead of the AR handshake and lets
the take only select between the finished sums, but synthesis had made the
take the carry input of one adder. Its own estimate gave the port paths a
clock tree of about 140 ps, since it knows nothing of the port budgets'
mean-arrival reference, and named a reset-to-output path as its latest.
Placement of g1 showed the same family: -103.2 ps worst and -1,836.5 ps total.
Of the 100 worst endpoints, all short, 60 were the gather engine's registers
behind ARREADY and RVALID and 40 the score array's sums (``part_reg``,
``slice_reg``).

Five further builds of g1's RTL with other goals, efforts and seeds gave no
smaller netlist:

=========================  =========  ==========  =========
build                      cells      area (um2)  slack
=========================  =========  ==========  =========
g1, as in the flow         38,693     5,879.9     -196.5
goal area                  38,769     5,887.9     -127.8
seed 1                     39,231     5,923.7     -180.4
seed 2                     39,282     5,946.5     -187.5
effort max                 38,609     5,879.0     -197.1
4 tries                    38,693     5,879.9     -196.5
ports at mean arrival      38,504     5,868.2     -60.8
=========================  =========  ==========  =========

Fix (run g2)
============

Two changes went into the level, each on its own cause.

1. Synthesis of the level now times the ports from the mean clock arrival
   (``SYNTH_PORTS_AT_MEAN_ARRIVAL=1``, tools/README.rst), as the constraints
   do once the tree is built. ARREADY then selects last in every counter it
   steps, and the worst path falls from -196.5 to -60.8 ps.
2. The R and query-beat words load in every cycle of RREADY and QREADY
   rather than holding by RVALID and QVALID. Every reader of these words is
   qualified by the registered valid of the beat, so no value that the
   engine uses changes, and 515 hold selects are saved.

=========================  ========  ========  ========
figure                     g0        g1        g2
=========================  ========  ========  ========
cells                      38,618    38,693    38,153
area (um2)                 5,856.3   5,879.9   5,818.1
utilization at the start   46.51%    46.61%    46.35%
SLVT share                 9.0%      13.0%     10.1%
worst slack (ps)           -109.7    -196.5    -62.2
=========================  ========  ========  ========

The utilizations are those of the floorplan step on each netlist
(5,218.9 um2 of macros, 23,812.3 um2 of L core). g2's worst path runs from
``u_score.part_reg[0][1]`` to ``u_score.slice_reg[19]`` by the estimate, and
its worst reported path is on the score array's sums, which the layout's
repair closes (record r19). The level's bench passes at 0.833 ns on g2's RTL
(``make sg-lock-design-bench``: lock, design and bench, 16 of 16 bench items,
``bench_head_cycles=31681``).

Not done: no RTL stage was tried, since the layout closed without one.
