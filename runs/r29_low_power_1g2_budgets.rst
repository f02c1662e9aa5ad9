==============================================================
r29: budgets of the low-power layout's speed grade at 0.833 ns
==============================================================

Before the level's RTL changed, the low-power layout's routed database and
its final extraction (build/tka_low_power, release 1.6) were timed with the
level's constraints at 0.833 ns and propagated clocks by ``make
lp12-budgets-low-power`` (run b0, low_power_1g2/budgets.tcl). The run takes
six seconds. Its table is the start of the plan's section "1.2 GHz speed
grade of the low-power layout", Budgets.

Ports
=====

The 616 port registers of ``clk`` lie within 10.6 ps of the mean arrival
(279.1 ps at SS) and 9.0 ps at FF, so the port budgets lose nothing to skew.
The misses are the handshake paths and one output::

    axi_ar  input   -115.5  axi_arready -> u_gather.survivor_count[1]$_DFF_P_/D
    axi_ar  output   -20.6  u_main_reset.stage2$_DFF_PN0_/QN -> axi_arvalid
    axi_r   input    -26.5  axi_rvalid -> u_gather.u_cg_r.u_icg/ENA
    q_      input    +53.8  q_valid -> u_round.u_cg_q_data.u_icg/ENA
    res_    input    +33.9  res_ready -> u_round.u_cg_heads.u_icg/ENA

The data inputs keep their setup (``axi_rdata`` +11.4 ps, ``axi_rresp``
+24.3 ps, ``q_data`` +173.0 ps) and hold at FF (+11.3 ps or more).

Gate enables
============

Eleven clock-gate enables are reached from a port: five gates of the gather
engine from ARREADY (readback -102.9 ps, survivor control -31.3, index
request -25.8, request source -24.2, AR -9.1), its R gate from RVALID
(-26.5), and in the round controller the query-beat and SHIFT gates from
QVALID (+53.8, +117.8) and the heads, skid and result gates from RREADY
(+33.9, +99.5, +198.3). The candidate banks' enables, from registered state,
miss by 13.5 to 48.0 ps (bank 3 worst, from ``r_id_q``); bank 1 keeps +9.8
ps. The tag FIFO's group gates keep +245.8 ps or more.

Internal paths
==============

The worst internal paths miss by 150 to 152 ps, the score array's partial
sums (``key_operand`` to ``part_reg``) and the sorter's stages into the run
registers, where the layout closed at 1.0 ns with +16 ps.

Check
=====

low_power_1g2/check_budgets.py holds a budgets table to the level's rules.
On this table, the low-power layout's, it fails as it must::

    check_budgets: axi_arready reaches u_gather.u_cg_readback.u_icg/ENA (-102.9 ps)
    ...
    check_budgets: a bank or group enable misses by 48.0 ps
    check_budgets: FAIL, 15 faults on the low-power layout
