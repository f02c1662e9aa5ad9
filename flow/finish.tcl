# Fill and final database

source flow/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# Fill the gaps that repairs after routing left
filler_placement -prefix FILLER_ $filler_cells
global_connect
check_placement

# Check that every supply pin is on its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "finish: $open_supplies supply pins are not on their nets"
}

# Check the wiring
# The kit has no antenna rules, so the count is kept only for the record.
set antennas [check_antennas]
puts "finish: $antennas antenna violations"
set faults [check_wiring]
puts "finish: $faults wiring faults"
drt::check_drc -output_file $reports/6_final_drc.rpt
set markers 0
set report [open $reports/6_final_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "finish: $markers design rule markers"

# Save the final views
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(FLOW_NETLIST_OUT)

# Keep the counts for the timing report's summary
set checks [open $reports/6_final_checks.txt w]
puts $checks "wiring_faults $faults"
puts $checks "drc_markers $markers"
puts $checks "antenna_violations $antennas"
close $checks
