=========================
r01: first full synthesis
=========================

The first synthesis of the whole RTL (commit 05083a3 before its gather
change, slow corner, LVT and SLVT, registers kept) gave 38,297 cells and
5,785 um2 of standard cells, with the eight macros at 5,099 um2 by their
Liberty areas. The timing report before placement showed two path families
over the 1,000 ps clock.

The worst ran from the AXI port ``axi_arready`` into the gather engine's
count of owed readbacks::

  Endpoint u_gather.readback_owed[8]$_DFF_P_/D, slack -95.7
  Startpoint axi_arready, rising edge of clk
    550.0   550.0   input delay and latency
   ...      1058.4   arrival at u_gather.readback_owed[8]$_DFF_P_/D

The port arrives 550 ps into the cycle, and synthesis built the count's add
and subtract as one carry chain behind it. The count now forms both the
incremented and the decremented value from its own register, and the AR
handshake only selects between them. The second family, in the score
array's first adder level (-73.7 ps), was cut by moving the query slice
select ahead of the operand register.

LANES was then chosen from two syntheses of the same RTL that differ only
in the score array's width. The 16-lane count keeps the ten-stage sorter,
since the sorter change that 16 lanes would need was not built.

=====  ======  ============  ==================================
LANES  cells   cell area     worst slack before placement (ps)
=====  ======  ============  ==================================
32     37,613  5,748.7 um2   -66.9 (sorter and score stages)
16     35,657  5,496.4 um2   -29.2
=====  ======  ============  ==================================

Both lie below the estimate of 50,000 cells, and 32 lanes comes nearest, so
LANES stays at 32 as planned. Synthesis's own layout estimate reported the
32-lane clock met with 2 ps to spare, and placement (r03) met it.
