# tka_low_power_1g2 functional mode: the 1.2 GHz speed grade of the low-power layout

# The derivative's constraints (fakeram7_256x256 key buffers) with every
# bound of the main clock following its period.
set main_period 833

# Times are in ps and capacitances in fF, the units of the kit's Liberty.

# Main clock
create_clock -name clk -period $main_period [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Uncertainty of both clocks
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree exists, so the same file serves synthesis,
# placement and the timing after clock tree synthesis.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift off
# Every clock gate's SE pin and every scan flop's select follow scan_en, so
# holding it low times the gated clocks by their own enables and the flops by D.
set_case_analysis 0 [get_ports scan_en]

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
set main_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# AXI read port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$main_outside -max 550 $axi_inputs
set_input_delay {*}$main_outside -min 0 $axi_inputs
set_output_delay {*}$main_outside -max 550 $axi_outputs
set_output_delay {*}$main_outside -min 0 $axi_outputs

# Query port
set query_inputs [get_ports -filter "direction == input" q_*]
set query_outputs [get_ports -filter "direction == output" q_*]
set_input_delay {*}$main_outside -max 400 $query_inputs
set_input_delay {*}$main_outside -min 0 $query_inputs
set_output_delay {*}$main_outside -max 400 $query_outputs
set_output_delay {*}$main_outside -min 0 $query_outputs

# Result port
set result_inputs [get_ports -filter "direction == input" res_*]
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$main_outside -max 350 $result_inputs
set_input_delay {*}$main_outside -min 0 $result_inputs
set_output_delay {*}$main_outside -max 350 $result_outputs
set_output_delay {*}$main_outside -min 0 $result_outputs

# APB port
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# scan_in only reaches SI pins and scan_out only reads the last flop of each
# chain, so neither carries data while scan_en is low. They are timed against
# the main clock at half its period only to keep every path of the mode timed.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$main_outside -max [expr {$main_period / 2.0}] $scan_inputs
set_input_delay {*}$main_outside -min 0 $scan_inputs
set_output_delay {*}$main_outside -max [expr {$main_period / 2.0}] $scan_outputs
set_output_delay {*}$main_outside -min 0 $scan_outputs

# Asynchronous resets
# rst_n and presetn assert at any time and are released through their own
# two-flop synchronizers, so only the length of their nets is bounded, to one
# main-clock period, and their hold is not checked.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $main_period
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Every word that crosses is held in its source register until the far side
# has seen a request through a two-flop synchronizer, so it only has to
# settle before the request does. One main-clock period from launch to
# capture, with clock latency left out, keeps each word ahead of its request
# in either direction.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $main_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $main_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
