# Timing of the ends that revision 1.2 feeds, one mode

source flow/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
set mode $::env(FLOW_MODE)

# Read the ends from the change's plan
set ends {}
set handle [open $::env(FLOW_ENDS)]
while {[gets $handle line] >= 0} {
  if {$line ne ""} {
    lappend ends $line
  }
}
close $handle

# Report the worst setup and hold slack at each end and corner
# A spare flop's inputs have no clock before the change, so they show no path.
set out [open $::env(FLOW_PATHS) w]
puts $out "mode\tend\tcorner\tsetup_ps\thold_ps"
set missing 0
foreach end $ends {
  if {[string first / $end] < 0} {
    set object [get_ports -quiet $end]
  } else {
    set object [get_pins -quiet $end]
  }
  if {$object eq ""} {
    puts "paths: no pin $end"
    incr missing
    continue
  }
  foreach corner {slow fast} {
    set values {}
    foreach side {max min} {
      set found [find_timing_paths -to $object -path_delay $side -scenes $corner]
      if {[llength $found]} {
        lappend values [format %.1f [get_property [lindex $found 0] slack]]
      } else {
        lappend values -
      }
    }
    puts $out [join [list $mode $end $corner {*}$values] \t]
  }
}
close $out
if {$missing} {
  error "paths: $missing ends not found in the layout"
}
puts "paths: [llength $ends] ends of mode $mode timed into $::env(FLOW_PATHS)"
