# tka_low_power_1g2 scan shift mode: the 1.2 GHz speed grade of the low-power layout

# The shift clocks are the derivative's. The reset inputs' bound is one
# period of the functional main clock, which is the only difference.
set main_period 833

# Times are in ps and capacitances in fF, the units of the kit's Liberty.

# Shift clocks
# The tester drives clk and pclk from one shift clock, so paths between them
# are timed as within one clock. The chain that runs from the APB registers
# into the main registers depends on that, with its lockup latch covering the
# skew between the two trees.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Uncertainty of both clocks
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift on
# scan_en opens every clock gate through its SE pin and selects SI at every
# scan flop, which is what this mode times.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of
# the cells to cover the slow and fast corners.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival clk]

# Scan chains
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$shift_outside -max 5000 $scan_inputs
set_input_delay {*}$shift_outside -min 0 $scan_inputs
set_output_delay {*}$shift_outside -max 5000 $scan_outputs
set_output_delay {*}$shift_outside -min 0 $scan_outputs

# Functional ports
# The tester holds these still while the chains shift. They get the scan
# ports' budget only so that every path of the mode stays timed.
set functional_inputs [get_ports -filter "direction == input" {q_* axi_* res_*}]
set functional_outputs [get_ports -filter "direction == output" {q_* axi_* res_*}]
set_input_delay {*}$shift_outside -max 5000 $functional_inputs
set_input_delay {*}$shift_outside -min 0 $functional_inputs
set_output_delay {*}$shift_outside -max 5000 $functional_outputs
set_output_delay {*}$shift_outside -min 0 $functional_outputs

# APB ports against the APB clock, whose registers drive and take them
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Crossings from the APB clock into the main clock
# While the chains shift, every scan flop takes SI, so no D input captures.
# The main domain's ends of the crossings from pclk are D inputs only: the
# first stages of the three synchronizers, the main copy of {ENABLE, SHIFT}
# and the two clear requests. Their hold is checked here only because this
# mode times both clocks as one, and the main tree arrives about 140 ps after
# the APB tree. In functional mode their hold is false like every crossing's.
# The chain's own step from the APB section into the main section, through
# its lockup latch onto an SI input, stays timed.
set main_crossing_ends [get_pins {
  u_regs.u_sync_apb_reset.stage1*/D
  u_regs.u_sync_config_request.stage1*/D
  u_regs.u_sync_status_request.stage1*/D
  u_regs.config_main*/D
  u_regs.clear_index_error*/D
  u_regs.clear_read_error*/D
}]
set_false_path -hold -from [get_clocks pclk] -to $main_crossing_ends

# Asynchronous resets
# rst_n and presetn are held inactive while the chains shift. They are still
# asynchronous inputs, so their nets are bounded as in the functional mode
# and their hold is not checked.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $main_period
set_false_path -hold -from [get_ports {rst_n presetn}]
