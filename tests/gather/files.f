sim/ICGx1_ASAP7_75t_L.v
sim/fakeram7_256x32.sv
sim/fakeram7_64x256.sv
rtl/tka_clock_gate.sv
rtl/tka_sram_256x32.sv
rtl/tka_sram_64x256.sv
rtl/tka_tag_fifo.sv
rtl/tka_gather.sv
rtl/tka_keybuf.sv
tests/gather/tka_gather_tb.sv
