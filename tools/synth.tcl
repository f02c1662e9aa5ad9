# tka synthesis

# The make include passes every setting through the environment.
foreach name {SYNTH_TOP SYNTH_RTL SYNTH_INCLUDE SYNTH_LIBS SYNTH_MACRO_LIBS SYNTH_SDC
              SYNTH_SDC_DIR SYNTH_OUT SYNTH_DIR SYNTH_DONT_USE THREADS} {
  if {![info exists ::env($name)]} {
    error "synth.tcl: $name is not set"
  }
}
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
puts "synth: top $::env(SYNTH_TOP), [llength $::env(SYNTH_RTL)] source files, $::env(THREADS) threads"

# Pin the threads
set_thread_count $::env(THREADS)

# Read the slow corner
# LVT comes first, so flops, clock gates and buffers are taken from it and
# the first library sets the units (ps, fF). The SRAM views come last.
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# Bar cells the layout cannot take
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which the scan
# step swaps for SDFH. Scan flops come from that step alone, and clock gates
# only from the RTL, since gating is not inferred.
set_dont_use $::env(SYNTH_DONT_USE)

# Read the RTL
foreach dir $::env(SYNTH_INCLUDE) {
  read_rtl -include $dir
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

# Keep registers by name
# The sign-off check against the RTL follows registers by name and cannot
# follow registers that are joined or dropped as constant from reset, so all
# of them stay, each with the polarity the RTL gives it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Time the ports from the mean clock arrival
# Where the port budgets count from the registers' mean clock arrival, the
# clock tree neither delays the inputs' registers nor the outputs, so the
# estimate is given no tree. Without it the estimate hands the inputs the
# tree's delay, which hides their late handshakes.
if {[info exists ::env(SYNTH_PORTS_AT_MEAN_ARRIVAL)] && $::env(SYNTH_PORTS_AT_MEAN_ARRIVAL)} {
  set_layout_estimate -figures {latency 0}
}

# Build at high effort, which is cheap at this size
synthesize -effort high -stages $out_dir/stages

# Write the netlist
write_netlist $::env(SYNTH_OUT)
puts "synth: wrote $::env(SYNTH_OUT)"

# Report results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/synth_paths.txt
report_checks -path_count 200 -format end -digits 1 > $out_dir/synth_ends.txt
report_check_types -digits 1 > $out_dir/synth_electrical.txt

# Count cells, macros and the SLVT share
set cell_count 0
set slvt_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    incr slvt_count
  }
}
set slvt_pct [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0.0}]
set summary [open $out_dir/synth_summary.txt w]
puts $summary [format "cells %d" $cell_count]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macros %d" $macro_count]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "slvt_cells %d" $slvt_count]
puts $summary [format "slvt_pct %.1f" $slvt_pct]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
close $summary
puts "synth: [format {%d cells, %.1f um2, %d macros of %.1f um2, SLVT %.1f%%, worst slack %.1f ps} \
  $cell_count $cell_area $macro_count $macro_area $slvt_pct [worst_slack -max]]"
