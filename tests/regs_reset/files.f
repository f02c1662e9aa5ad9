sim/ICGx1_ASAP7_75t_L.v
rtl/tka_clock_gate.sv
rtl/tka_sync.sv
rtl/tka_reset_sync.sv
rtl/tka_regs.sv
tests/regs_reset/tka_regs_reset_tb.sv
