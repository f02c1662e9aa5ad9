# Timing of the changed paths, one mode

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
set block [ord::get_db_block]
set mode $::env(FLOW_MODE)

# Collect the ends that the change made or rewired
# The change report names the new cells and the rewired pins of old ones.
set ends [dict create]
set handle [open $::env(FLOW_CHANGES)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] change cell master pin
  set name [string map {[ \\[ ] \\]} $cell]
  if {$change eq "added" && [string match SDF* $master]} {
    foreach end {D SI} {
      dict set ends "$name/$end" register
    }
  } elseif {$change eq "rewired" && [regexp {^(D|SI)$} $pin]} {
    dict set ends "$name/$pin" register
  } elseif {$change eq "rewired" && [regexp {^drives (res_data\[[0-9]+\])} [lindex [split $line \t] 6] -> port]} {
    dict set ends $port port
  }
}
close $handle

# Report the worst setup and hold slack at each end and corner
set out [open $::env(FLOW_PATHS) w]
puts $out "mode\tend\tcorner\tsetup_ps\thold_ps"
set missing 0
dict for {end kind} $ends {
  if {$kind eq "port"} {
    set object [get_ports $end]
  } else {
    set object [get_pins -quiet $end]
  }
  if {$object eq ""} {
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
  error "paths: $missing changed ends not found in the layout"
}
puts "paths: [dict size $ends] changed ends of mode $mode timed into $::env(FLOW_PATHS)"
