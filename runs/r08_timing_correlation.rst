========================================
r08: flow timing against sign-off timing
========================================

The flow repaired hold with a 10 ps margin before routing, yet the sign-off
run ``f3`` measured +5.0 ps at FF, and the flow's own report after routing
read setup at SS 17.9 ps worse than sign-off (+40.6 against +58.5 ps). The
layout of ceca3bd, which the rebuild at 70004f4 reproduced byte for byte,
was timed again for the ten worst FF hold endpoints and the ten worst SS
setup endpoints of ``f3`` (from its per-endpoint figures), one factor at a
time.

Where they part
===============

================================  ==========================================
change to the flow's timing       effect on the twenty endpoints
================================  ==========================================
one corner loaded, not two        none (the design has no generated clock)
sign-off's libraries (RVT too,    none
its copy of the SEQ views)
sign-off's SPEF in place of the   hold equal to sign-off's within 0.1 ps,
router's own extraction           setup within 0 to 5 ps
openroad's timer on the same      setup equal to sign-off's on the nine
inputs                            register ends; the clock gate's enable
                                  2.4 ps better
================================  ==========================================

The extraction is the cause. The router's ``extract_parasitics`` gives
each net 14 to 16% more capacitance than openroad's OpenRCX with the
platform's rules (median ratio 1.14 over 49,133 nets, 59.1 against
54.4 pF in all), which sign-off uses. openroad, with the via resistances
of the platform's setRC.tcl and the rules file, writes a SPEF byte for
byte equal to sign-off's. The remaining 1 to 5 ps of setup lie between the
router's timer and openroad's on identical inputs and were not traced
further; they leave the flow on the pessimistic side.

==============================================================  ========  =============  ===============
endpoint (ps)                                                   sign-off  flow, router   flow, sign-off
                                                                          extraction     extraction
==============================================================  ========  =============  ===============
hold FF u_select.u_sorter.g_stage[1].g_register.keys[51]/SI        5.0       6.5            5.0
hold FF u_score.g_query[0].query_reg[121]/SI                       8.0       8.6            8.0
hold FF u_select.u_runs.g_run[2].keys[286]/SI                      8.2       9.4            8.2
hold FF u_score.g_query[1].query_reg[19]/SI                        8.6       9.3            8.6
hold FF u_score.score[5]/SI                                        9.0      10.2            9.0
hold FF u_select.u_runs.g_run[2].keys[117]/SI                      9.1       9.7            9.1
hold FF u_select.u_sorter.g_stage[3].g_register.keys[227]/S     I  9.3       9.1            9.3
hold FF u_select.u_sorter.g_stage[6].g_register.keys[328]/S     I  9.4       9.5            9.4
hold FF u_score.g_query[3].query_reg[209]/SI                       9.4       9.3            9.3
hold FF u_score.g_query[0].query_reg[32]/SI                        9.4      10.6            9.4
setup SS u_score.part_reg[3][16]/D                                58.5      40.6           57.5
setup SS u_score.part_reg[4][16]/D                                60.3      49.3           59.6
setup SS u_score.part_reg[6][16]/D                                67.0      59.0           65.6
setup SS u_score.part_reg[2][16]/D                                67.1      53.7           66.7
setup SS u_score.part_reg[3][13]/D                                67.5      49.9           66.7
setup SS u_score.part_reg[0][16]/D                                68.1      58.5           66.4
setup SS u_gather.u_cg_readback.u_icg/ENA                         69.2      73.0           71.6
setup SS u_score.part_reg[7][16]/D                                69.7      56.0           64.8
setup SS u_score.slice_reg[19]/D                                  70.7      60.6           70.2
setup SS u_score.part_reg[3][12]/D                                71.1      51.8           70.3
==============================================================  ========  =============  ===============

The worst hold ends are all scan inputs (SI) of neighbouring flops in
functional mode, where a flop's QN reaches the next flop of its chain
through one short wire. The flow's hold margin of 10 ps was spent before
detailed routing, on estimated wires, so the routed wires took the rest.

Fix
===

The flow now extracts the routed layout with openroad as sign-off does and
reads that SPEF into the router's timer after detailed routing, in the
post-route ECO stage and in the final report, so that the slack the flow
reports after routing is the slack that sign-off measures. The ECO stage
then mends hold at FF to its own margin on those parasitics.

After
=====

The layout of ceeffdf (the ECO stage added one hold buffer at the sorter's
``keys[51]``) was timed by the flow's final report and by the whole
sign-off run ``f4``, which passed. The flow's SPEF of final.def equals the
one that ``f4`` extracted, apart from its date. The twenty endpoints are
``f4``'s own ten worst at FF for hold and at SS for setup:

==============================================================  ========  ==========  =====
endpoint (ps)                                                   sign-off  flow        flow
                                                                ``f4``    ceeffdf     less
                                                                                      ``f4``
==============================================================  ========  ==========  =====
hold FF u_score.g_query[0].query_reg[121]/SI                       8.0       8.0       0.0
hold FF u_select.u_runs.g_run[2].keys[286]/SI                      8.2       8.2       0.0
hold FF u_round.q_data_reg[55]/D                                   8.6       9.8      +1.2
hold FF u_score.g_query[1].query_reg[19]/SI                        8.6       8.6       0.0
hold FF u_round.q_data_reg[168]/D                                  8.8      10.0      +1.2
hold FF u_round.q_data_reg[238]/D                                  8.8      10.1      +1.3
hold FF u_score.score[5]/SI                                        9.0       9.0       0.0
hold FF u_round.q_data_reg[132]/D                                  9.0      10.3      +1.3
hold FF u_select.u_runs.g_run[2].keys[117]/SI                      9.1       9.1       0.0
hold FF u_round.q_data_reg[67]/D                                   9.1      10.4      +1.3
setup SS u_score.part_reg[3][16]/D                                58.5      57.5      -1.0
setup SS u_score.part_reg[4][16]/D                                60.3      59.6      -0.7
setup SS u_score.part_reg[6][16]/D                                67.0      65.6      -1.4
setup SS u_score.part_reg[2][16]/D                                67.1      66.7      -0.4
setup SS u_score.part_reg[3][13]/D                                67.5      66.7      -0.8
setup SS u_score.part_reg[0][16]/D                                68.1      66.4      -1.7
setup SS u_gather.u_cg_readback.u_icg/ENA                         69.2      71.6      +2.4
setup SS u_score.part_reg[7][16]/D                                69.7      64.8      -4.9
setup SS u_score.slice_reg[19]/D                                  70.7      70.2      -0.5
setup SS u_score.part_reg[3][12]/D                                71.1      70.3      -0.8
==============================================================  ========  ==========  =====

Register-to-register hold now reads the same in the flow and in sign-off.
The five query inputs read 1.2 to 1.3 ps better in the flow. Their input
delay counts from the clock arrival of one reference register, which the
flow, with both corners loaded, picks for both corners at once, while
sign-off picks it at FF alone. The ECO's hold margin of 6 ps covers this,
and sign-off measured +8.0 ps. Setup in the flow stays 0.4 to 4.9 ps on
the pessimistic side, and the worst ends differ by 1.0 ps.

==========================  ===================  ====================
worst slack (ps)            flow (final report)  sign-off (``f4``)
==========================  ===================  ====================
setup, func SS              +57.5                +58.5
hold, func FF               +8.0                 +8.0
hold, func SS               +14.7                met
setup, shift SS             +988.5               +988.5
==========================  ===================  ====================

Before the change, the flow read +40.6 ps of setup and +6.5 ps of hold for
a layout that sign-off measured at +58.5 and +5.0 ps (``f3``).
