# Repair and detailed placement

source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(FLOW_IN).odb
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Buffer the ports
# Some ports meet gates rather than their registers (the handshakes, masked by
# the reset state), and the top level sees one buffer at every pin.
buffer_ports -inputs -outputs

# Repair slew, load and fanout
# scan_en is held by case analysis in this mode, so it is buffered only on
# request; it drives every scan flop and clock gate.
estimate_parasitics -placement
repair_design -case_ports

# Close the hold buffer bands
# Global placement kept them sparse, but the legalizer reads a partial
# blockage as open and fills the narrow bands beside the 256x32 macros with
# the logic at their pins. They are closed while cells are legalized.
set block [ord::get_db_block]
set bands {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    lappend bands $blockage
  }
}

# Legalize
detailed_placement
improve_placement

# Soften the hold buffer bands
# From here on they only mark the room that hold repair will use, and the
# endcaps of the rows beside the macros stand in them.
foreach blockage $bands {
  $blockage setSoft
}
check_placement -verbose

# Report utilization on the L core
# The core polygon's area is taken from the floorplan, since the bounding
# box includes the notch.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
source $::env(FLOW_VALUES)
set core_area 0.0
set points $core_polygon
set count [expr {[llength $points] / 2}]
for {set i 0} {$i < $count} {incr i} {
  set j [expr {($i + 1) % $count}]
  set core_area [expr {$core_area + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]] \
    - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
}
set core_area [expr {abs($core_area) / 2.0}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "place: cells %.1f um2, macros %.1f um2, L core %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_area $utilization]

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/3_place_setup.txt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $reports/3_place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/3_place_electrical.txt
report_checks -path_delay max -digits 1
set summary [open $reports/3_place_summary.txt w]
puts $summary [format "utilization_pct %.2f" $utilization]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "wns_ps %.1f" [sta::worst_slack_cmd max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack_cmd max]]
close $summary

# Report the scan enable tree
set scan_enable [$block findNet scan_en]
puts "place: scan_en drives [llength [$scan_enable getITerms]] pins after repair"

# Save
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
# Taps carry no logic, so the netlist for the equivalence check leaves them out
write_verilog -remove_cells [list $tap_cell] $::env(FLOW_NETLIST_OUT)
