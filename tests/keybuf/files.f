sim/ICGx1_ASAP7_75t_L.v
sim/fakeram7_64x256.sv
rtl/tka_clock_gate.sv
rtl/tka_sram_64x256.sv
rtl/tka_keybuf.sv
tests/keybuf/tka_keybuf_tb.sv
