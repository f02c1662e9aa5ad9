rtl/tka_sync.sv
rtl/tka_reset_sync.sv
rtl/tka_clock_gate.sv
rtl/tka_sram_64x256.sv
rtl/tka_sram_256x32.sv
rtl/tka_regs.sv
rtl/tka_round.sv
rtl/tka_score.sv
rtl/tka_keybuf.sv
rtl/tka_tag_fifo.sv
rtl/tka_gather.sv
rtl/tka_sorter.sv
rtl/tka_select_runs.sv
rtl/tka_merge.sv
rtl/tka_select.sv
rtl/tka_top.sv
sim/fakeram7_64x256.sv
sim/fakeram7_256x32.sv
sim/ICGx1_ASAP7_75t_L.v
tests/latency/tka_latency_tb.sv
