# Slack at the enables of the new clock gates

source flow/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)

# Take the extraction where there is one, else estimate from placement
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_SPEF)
  }
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Time each gate's enable and each bank's chip enable
set ends [concat \
  [get_pins -quiet u_select.u_merge.g_bank*.u_cg_bank.u_icg/ENA] \
  [get_pins -quiet u_gather.u_tags.g_group*.u_cg_group.u_icg/ENA] \
  [get_pins -quiet u_select.u_merge.g_bank*.u_bank.u_ram/ce_in]]
if {[llength $ends] == 0} {
  error "gate_slack: none of the new gates' enables is in the layout"
}
set out [open $::env(FLOW_PATHS) w]
puts $out "end\tcorner\tsetup_ps\thold_ps"
foreach end $ends {
  foreach corner {slow fast} {
    set values {}
    foreach side {max min} {
      set found [find_timing_paths -to $end -path_delay $side -scenes $corner]
      if {[llength $found]} {
        lappend values [format %.1f [get_property [lindex $found 0] slack]]
      } else {
        lappend values -
      }
    }
    puts $out [join [list [get_full_name $end] $corner {*}$values] \t]
  }
}
close $out

# Show the worst bank-enable path in full
report_checks -to [get_pins u_select.u_merge.g_bank*.u_cg_bank.u_icg/ENA] -path_delay max \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "gate_slack: [llength $ends] ends timed into $::env(FLOW_PATHS)"
