# tka_low_power_1g2: limits from the specification, 1.2 GHz speed grade of the low-power layout

kind = "block"
kit = "asap7"

# planned size, held as a ceiling of twice the estimate of 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# each SRAM is charged at least 2 mW: its Liberty power plus this
[power]
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeram7_256x32 = 2.0

# main clock, 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the main clock
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# AXI read manager
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# query and descriptor
[[timing.port]]
name = ["q_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# result stream
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# head time at 32 lanes with a fabric latency of 200 cycles
[[goal]]
figure = "bench_head_cycles"
max = 45000
