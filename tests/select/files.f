rtl/tka_clock_gate.sv
rtl/tka_sram_256x32.sv
rtl/tka_sorter.sv
rtl/tka_select_runs.sv
rtl/tka_merge.sv
rtl/tka_select.sv
sim/ICGx1_ASAP7_75t_L.v
sim/fakeram7_256x32.sv
tests/select/tka_select_tb.sv
