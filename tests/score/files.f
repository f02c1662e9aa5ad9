sim/ICGx1_ASAP7_75t_L.v
rtl/tka_clock_gate.sv
rtl/tka_score.sv
tests/score/tka_score_tb.sv
