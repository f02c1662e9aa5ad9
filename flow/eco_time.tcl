# Timing for the ECO, one mode

source flow/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set stage $::env(FLOW_STAGE)
set out $::env(FLOW_ECO_OUT)
set block [ord::get_db_block]
file mkdir $::env(FLOW_REPORTS) [file dirname $out]

# Read the extracted wires at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
report_corners $stage

# List the cells that the ECO keeps as they are
# These are the SRAMs, every cell that drives a clock net and the cells that
# the settings name.
set keep [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    dict set keep $name macro
    continue
  }
  foreach pattern $eco_keep_cells {
    if {[string match $pattern $name]} {
      dict set keep $name setting
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      dict set keep $name clock
    }
  }
}
set handle [open ${out}_keep.tsv w]
dict for {name reason} $keep {
  puts $handle "$name\t$reason"
}
close $handle

# Describe a pin: its cell, net and the net's driver
set described [dict create]
proc describe {pin_name} {
  global described block
  if {[dict exists $described $pin_name]} {
    return
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    dict set described $pin_name [list - - - - - - - -]
    return
  }
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set net_name -
  set type -
  set driver -
  set driver_inst -
  set driver_master -
  if {$net ne "NULL"} {
    set net_name [$net getName]
    set type [$net getSigType]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getName]
        set driver_inst [[$other getInst] getName]
        set driver_master [[[$other getInst] getMaster] getName]
      }
    }
    if {$driver eq "-" && [llength [$net getBTerms]]} {
      set driver port
    }
  }
  dict set described $pin_name [list [$inst getName] [[$inst getMaster] getName] [$iterm getIoType] \
    $net_name $type $driver $driver_inst $driver_master]
}

# Collect the ends under the margins
set ends [open ${out}_ends.tsv w]
set paths [open ${out}_paths.tsv w]
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    puts $ends [format "hold\t%s\t%s\t%.2f" $corner $name [get_property $path slack]]
    describe $name
  }
}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  set name [get_full_name [get_property $path endpoint]]
  puts $ends [format "setup\tslow\t%s\t%.2f" $name [get_property $path slack]]
  set index 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    puts $paths [format "%s\t%d\t%s\t%.2f" $name $index $pin_name [get_property $point arrival]]
    describe $pin_name
    incr index
  }
}

# Collect slew and load violations
# The report lists each failing pin with its limit, value and slack.
foreach corner {slow fast} {
  foreach {check kind} {-max_slew slew -max_capacitance capacitance} {
    with_output_to_variable text {
      report_check_types $check -violators -scenes $corner -digits 2 -no_line_splits
    }
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
        puts $ends [format "%s\t%s\t%s\t%s" $kind $corner $pin $slack]
        describe $pin
      }
    }
  }
}
close $ends
close $paths

# Setup slack of every register input and output
# A hold buffer must fit in the setup slack of both modes, and an end may
# miss hold in one mode only.
set handle [open ${out}_setup.tsv w]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  puts $handle [format "%s\t%.2f" [get_full_name $pin] [get_property $pin slack_max]]
}
close $handle

# Slack of the pins to watch
if {[info exists ::env(FLOW_ECO_WATCH)] && [file exists $::env(FLOW_ECO_WATCH)]} {
  set watch [open $::env(FLOW_ECO_WATCH)]
  set handle [open ${out}_watch.tsv w]
  while {[gets $watch name] >= 0} {
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "eco: no pin $name to watch"
    }
    foreach {check corner delay} {hold slow min hold fast min setup slow max} {
      set found [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
      set slack -
      if {[llength $found]} {
        set slack [format %.2f [get_property [lindex $found 0] slack]]
      }
      puts $handle "$check\t$corner\t$name\t$slack"
    }
  }
  close $handle
  close $watch
}

# Write what the pins are
set handle [open ${out}_pins.tsv w]
dict for {name fields} $described {
  puts $handle [join [list $name {*}$fields] \t]
}
close $handle
puts "eco: timed $stage"
