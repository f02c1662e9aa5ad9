=========================================================
r26: the control of the low-power level and its breakdown
=========================================================

The low-power level's power goals come from a control: revision 1.2's RTL
(the copy that ``eco/read_limit/read_limit.mk`` lists, without the level's
own patch) synthesized and laid out by the derivative's flow and settings,
with its spare cells, pins and outline. ``make lpc-layout`` built it in
``build/tka_low_power_control`` and ``make lpc-power`` ran sign-off's power
check at SS with the locked workload in a folder of its own (run lpc1). The
scripts were in the working tree and were committed as aeced4c. The layout
took about four minutes and the power run 288 s.

Layout
======

Synthesis gave 43,783 cells (6,910.5 um2, 3.3% SLVT). The routed layout has
56,641 cells with 5.09% SLVT; the flow's final report read setup +44.0 ps at
SS and hold +7.1 ps at FF, with no router marker or antenna. It is not a
released level, and sign-off ran only its power check on it::

    PASS  power        4 of 4 items passed, 288 s
    figures: power_mw=37.988

The derivative's layout of release 1.5, the same function without KEYREADS,
drew 37.94 mW (run rel31), so the two layouts agree within 0.13%.

Power by group
==============

=====================  ==========
figure                 lpc1 (SS)
=====================  ==========
macros                 28.795 mW
clock network          1.588 mW
registers              3.029 mW
logic                  4.576 mW
leakage (in the above) 1.861 mW
total                  37.988 mW
workload               66,490.75 ns
energy                 2,525.9 nJ
=====================  ==========

``make lpc-breakdown`` splits the run's instance list
(``power/instances.tsv``) by the groups that sign-off's own script assigned
(``power/clocks.log``), with each pin's toggle rate and duty from the
workload's activity. low_power/clock_pins.tcl then times each register and
clock gate again on the run's database and parasitics with every pin but the
clock held still, which gives a register's clock-pin power and the power
that a gate spends in every cycle with its enable low. The script fails
unless its group sums match the run's figures within 0.5%; they match to the
microwatt.

SRAMs
-----

The views charge 1.345 pJ on each clock edge, whether or not the chip enable
is asserted. Powers include the specification's 2 mW a macro:

===================  =========  ==========  ============  ========
macro                power mW   clock pin   enable duty   clocked
===================  =========  ==========  ============  ========
candidate bank 0     4.839      2.690       0.578         1.000
candidate bank 1     4.834      2.690       0.578         1.000
candidate bank 2     4.824      2.690       0.545         1.000
candidate bank 3     4.828      2.690       0.545         1.000
index buffer even    2.602      0.470       0.173         0.175
index buffer odd     2.603      0.470       0.173         0.175
key buffer 0         2.133      0.004       0.000         0.002
key buffer 1         2.133      0.004       0.000         0.002
===================  =========  ==========  ============  ========

The four banks spend 4.718 mW on clock edges in cycles in which they are not
accessed. The index and key buffers already take their clocks through their
own gates, so their clocked share follows their enables.

Clock network
-------------

The network has 201 clock gates, all on the free-running clock, 77 trunk
buffers (0.884 mW) and four buffers that hang the banks' clock pins on the
register tree (0.060 mW). Its 248 ungated registers spend 0.072 mW on their
clock pins. The gates spend 0.171 mW in every cycle with their enables low,
of which the tag FIFO's 128 entry gates take 0.117 mW; each is opened in
0.3% of cycles and clocks 16 flops. The 24 buffers that feed only entry
gates take 0.377 mW. The largest gated branches:

===========================  ======  =======  ============  =========  ==============
gate                         enable  buffers  buffers mW    registers  clock pins mW
===========================  ======  =======  ============  =========  ==============
score operand                0.741   20       0.164         514        0.401
AXI read data                0.822   8        0.069         258        0.181
score partial sums           0.741   7        0.038         146        0.095
sorter group                 0.186   11       0.030         516        0.094
merge output pair            0.579   5        0.025         73         0.036
===========================  ======  =======  ============  =========  ==============

Registers and logic by unit
---------------------------

Logic cells carry synthesis's numbers instead of unit names, so each goes to
the unit of the nearest register or SRAM that its output reaches.

=================  =========  ==========  ==============  ========
unit               registers  registers   of which clock  logic
                              mW          pins mW         mW
=================  =========  ==========  ==============  ========
score array        1,774      1.396       0.571           2.569
gather engine      626        0.485       0.231           0.475
sorter             5,134      0.426       0.281           0.274
merge engine       438        0.330       0.186           0.319
tag FIFO           2,070      0.192       0.068           0.086
run registers      2,574      0.140       0.113           0.091
round controller   446        0.033       0.028           0.022
APB registers      139        0.017       0.015           0.003
key buffer         21         0.002       0.001           0.716
spare cells        152        0.003       0.004           0.005
=================  =========  ==========  ==============  ========

The key buffer's logic is mostly the hold buffers on the macros' 256 write
data pins.

Goals
=====

The goals went into signoff/tka_low_power.toml before the RTL changed:

- macros at most 28.795 - 4.718 + 0.016 = 24.094 mW. Gating removes exactly
  the banks' idle edges. The 0.016 mW is the banks' clock pins in the 0.153%
  of the workload under the main reset, when every gate opens (duty of the
  reset synchronizer's output in the activity).
- clock network at most 1.588 - 0.75 x (0.117 + 0.377) = 1.217 mW.
- total at most 37.988 - 4.702 - 0.371 = 32.916 mW.
- leakage at most 1.03 x 1.861 = 1.917 mW.

What was not run: the control has no sign-off beyond power, and its power at
TT was not measured. Every SRAM figure rests on the typical-only views and is
an estimate.
