=============================
r07: the project's own checks
=============================

Each check that the project writes was run once on a deliberately broken
input and seen to fail. The broken inputs were copies outside the
repository, and none of them is kept.

==========================  ==============================================  ==================================================
check                       broken input                                    what it said
==========================  ==============================================  ==================================================
flow/check_floorplan.py     key buffer turned R90; a flop in the notch;     exit 1 on each, naming the macro, cell, pin or
                            a result pin on M5; chains of unequal length    chain
flow/check_place.tcl        a macro at R90 over its neighbour; one VDD      exit 1
                            pin disconnected
floorplan pin clearance     the notch's M4 obstruction left at the edge     "35 pins within 0.072 um of an obstruction"
check-sdc                   a misspelled port; outputs without delays       "port 'reset_typo' not found"; 33 unconstrained
                                                                            endpoints; exit 2
make equiv                  one NAND2 of the netlist changed to AND2        NOT-EQUIVALENT, exit 1, naming the gate
make handoff                an empty fast Liberty view; a missing input     "is missing or empty", exit 2
flow/check_abstract.py      the writer's raw abstracts                      three misses (pin access, notch, parent layers)
layout stage guards         93% of tracks held back; setup floor +100 ps;   global route stops with 20,000 edges listed;
                            SLVT limit 5%                                   detailed route not started; repair stops at 8.31%
make scan-sim               two flops of chain 3 swapped; chain 5 cut;      states wrong after flush; X at scan_out;
                            one flop missing from the chain file            "shift length 1319, expected 1318"
make xcheck                 the main reset synchronizer's output cut        handshakes unknown in reset, ID read as X
tests/latency               bounds set one cycle under the measured worst   "sort latency 17 exceeds 16 cycles",
                                                                            "respawn latency 5 exceeds 4 cycles"
make latency-check          the sorter with four more output registers,     "sort latency 25 cycles, over the limit of 20",
                            in a copied file list; a simulator that         the testbench's exit 1; with the empty log,
                            writes nothing                                  "no readable FIGURE" for both figures
make slvt-check             10,000 LVT cells of final.v renamed to _SL      "SLVT share 26.96% is above the limit of 25%",
                                                                            exit 1
make final-floorplan-check  final.def with an M8 wire, a key buffer at      six checks missed, naming the macro at R90,
                            R90 and res_data[0] on M5; a VIA78 on M7        res_data[0] on M5 and one statement on M8;
                            alone; the NETS section removed                 "1 vias" above M7; "NETS not found"
unit testbenches            13 (select), 18 (gather, key buffer) and 18     each fails, with the wrong survivor, bank
                            (score, regs, round) single RTL changes         overlap, latency or register value named
tests/check_model.py        an edited EXPECT line                           CHECK FAIL
model/test_tka_model.py     eight single changes to the model               1 to 13 of 21 tests fail for each
==========================  ==============================================  ==================================================

The unit testbenches' RTL changes were made in copies; the files in rtl/
were never edited for them. The broken netlist and DEF were copies of a
routed build on which slvt-check and final-floorplan-check pass.
