# Port and gate-enable budgets at the level's period

# Times a routed layout with the level's constraints and propagated clocks:
# the worst setup and hold of every port group, every clock-gate enable that
# a port reaches, and the worst internal paths. Before the level's RTL exists
# this reads the low-power layout, so the figures show what 0.833 ns takes
# from a design that closed at 1.0 ns.

source flow/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
read_db $::env(FLOW_IN).odb
source flow/require_liberty.tcl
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
set out [open $::env(FLOW_BUDGETS) w]

proc worst_path {args} {
  set found [find_timing_paths {*}$args]
  if {[llength $found] == 0} {
    return {}
  }
  return [lindex $found 0]
}

proc slack_ps {path} {
  if {$path eq ""} {
    return -
  }
  format %.1f [get_property $path slack]
}

proc end_name {path} {
  if {$path eq ""} {
    return -
  }
  get_full_name [get_property $path endpoint]
}

proc start_name {path} {
  if {$path eq ""} {
    return -
  }
  get_full_name [get_property $path startpoint]
}

# Port groups
# Setup at the slow corner, hold at the fast corner.
puts $out "# port groups"
puts $out "group\tdirection\tsetup_ps\tsetup_path\thold_ps\thold_path"
foreach group {axi_ar axi_r q_ res_ apb_} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" ${group}*]
    if {[llength $ports] == 0} {
      continue
    }
    if {$direction eq "input"} {
      set setup [worst_path -from $ports -path_delay max -scenes slow]
      set hold [worst_path -from $ports -path_delay min -scenes fast]
      set setup_text "[start_name $setup] -> [end_name $setup]"
      set hold_text "[start_name $hold] -> [end_name $hold]"
    } else {
      set setup [worst_path -to $ports -path_delay max -scenes slow]
      set hold [worst_path -to $ports -path_delay min -scenes fast]
      set setup_text "[start_name $setup] -> [end_name $setup]"
      set hold_text "[start_name $hold] -> [end_name $hold]"
    }
    puts $out [join [list $group $direction [slack_ps $setup] $setup_text [slack_ps $hold] $hold_text] \t]
  }
}

# Each handshake and data input alone
puts $out "# inputs"
puts $out "port\tsetup_ps\tend\thold_ps\tend"
foreach name {axi_arready axi_rvalid axi_rid axi_rdata* axi_rresp* axi_rlast q_valid q_data* q_last res_ready} {
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 0} {
    continue
  }
  set setup [worst_path -from $ports -path_delay max -scenes slow]
  set hold [worst_path -from $ports -path_delay min -scenes fast]
  puts $out [join [list $name [slack_ps $setup] [end_name $setup] [slack_ps $hold] [end_name $hold]] \t]
}

# Clock-gate enables that a port reaches
# A gate's clock pin sees the edge ahead of the registers, so these are read
# with the tree's own arrival.
puts $out "# gate enables reached from ports"
puts $out "gate\tsetup_ps\tport"
set inputs [get_ports -filter "direction == input" {axi_* q_* res_*}]
set gates 0
foreach pin [get_pins -hierarchical */ENA] {
  set path [worst_path -from $inputs -to $pin -path_delay max -scenes slow]
  if {$path eq ""} {
    continue
  }
  incr gates
  puts $out [join [list [get_full_name $pin] [slack_ps $path] [start_name $path]] \t]
}
puts "budgets: $gates gate enables reached from ports"

# Bank and tag FIFO group enables, from registers
puts $out "# bank and group enables"
puts $out "gate\tsetup_ps\tstart"
foreach pin [concat [get_pins -quiet u_select.u_merge.g_bank*.u_cg_bank.u_icg/ENA] \
    [get_pins -quiet u_gather.u_tags.g_group*.u_cg_group.u_icg/ENA]] {
  set path [worst_path -to $pin -path_delay max -scenes slow]
  puts $out [join [list [get_full_name $pin] [slack_ps $path] [start_name $path]] \t]
}

# Worst internal paths, one per end
puts $out "# internal paths"
puts $out "setup_ps\tstart\tend"
set registers [all_registers -clock_pins]
foreach path [find_timing_paths -from $registers -to [all_registers -data_pins] -path_delay max -scenes slow \
    -group_path_count 40 -endpoint_path_count 1] {
  puts $out [join [list [slack_ps $path] [start_name $path] [end_name $path]] \t]
}

close $out
report_port_registers budgets
puts "budgets: written to $::env(FLOW_BUDGETS)"
