# Stand-alone constraints of one mode and corner

set corner $::env(FLOW_CORNER)
set project_sdc [file normalize $::env(FLOW_SDC)]
set output $::env(FLOW_OUT)

# Read this corner's views and the parasitics handed off with them
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb
read_spef $::env(FLOW_SPEF)

# Record every constraint that the mode's file sets, with its line
# Each command is wrapped, so the values are the ones the file computed in
# this session. Calls made by the sourced port-budget procedures come from
# another file and are left out.
set sdc_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_clock_gating_check set_case_analysis set_logic_zero
  set_logic_one set_logic_dc set_driving_cell set_drive set_input_transition set_load set_fanout_load
  set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
  set_sense set_clock_sense set_ideal_network set_max_time_borrow set_min_pulse_width set_data_check
  set_units set_operating_conditions set_wire_load_model set_resistance group_path
}
set calls {}
namespace eval real {}
proc record_call {command arguments frame} {
  global calls project_sdc
  if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $project_sdc} {
    lappend calls [list [dict get $frame line] $command $arguments]
  }
}
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::real::$command
  proc ::$command {args} [format {
    record_call %1$s $args [info frame -1]
    uplevel 1 [list ::real::%1$s {*}$args]
  } $command]
}

# Read the mode's constraints as sign-off does, after the tree is built
set ::clock_tree_built 1
uplevel #0 [list source $project_sdc]
puts "handoff_sdc: [llength $calls] constraints from $project_sdc at $corner"

# Read the parasitics again
# The loads of the file came after the parasitics, and a later load is timed
# wrongly until they are read again.
read_spef $::env(FLOW_SPEF)

# Bus widths, for writing whole buses as one pattern
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_width $bus
  }
}

proc object_kind {word} {
  if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $word -> kind]} {
    return $kind
  }
  return ""
}

# Write a list of objects as the command that finds them by name
proc object_list {handles} {
  global bus_width
  set kinds [lsort -unique [lmap handle $handles {object_kind $handle}]]
  if {[llength $kinds] != 1} {
    error "handoff_sdc: objects of kinds '$kinds' in one argument"
  }
  switch $kinds {
    Port {
      set query get_ports
      set names [lmap handle $handles {get_full_name $handle}]
      set bits {}
      foreach name $names {
        if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
          dict lappend bits $bus $name
        }
      }
      set whole {}
      dict for {bus members} $bits {
        if {[llength [lsort -unique $members]] == [dict get $bus_width $bus]} {
          lappend whole "$bus\[*\]"
          set names [lmap name $names {if {$name in $members} continue; set name}]
        }
      }
      set names [concat $whole $names]
    }
    Pin {
      set query get_pins
      set names [lmap handle $handles {get_full_name $handle}]
    }
    Clock {
      set query get_clocks
      set names [lmap handle $handles {get_name $handle}]
    }
    Instance {
      set query get_cells
      set names [lmap handle $handles {get_full_name $handle}]
    }
    Net {
      set query get_nets
      set names [lmap handle $handles {get_full_name $handle}]
    }
    LibertyCell {
      set query get_lib_cells
      set names [lmap handle $handles {get_full_name $handle}]
    }
    default {
      error "handoff_sdc: no query for objects of kind $kinds"
    }
  }
  set names [lsort -dictionary -unique $names]
  foreach name $names {
    if {[regexp {[{}\\\s]} $name]} {
      error "handoff_sdc: the name '$name' needs quoting that SDC readers differ on"
    }
  }
  return "\[$query \{[join $names { }]\}\]"
}

# Write one argument, naming any objects it holds
proc argument_text {word} {
  if {[llength $word] > 0 && [object_kind [lindex $word 0]] ne ""} {
    return [object_list $word]
  }
  if {$word eq ""} {
    error "handoff_sdc: an empty argument, which would constrain nothing"
  }
  if {[regexp {^[-+\w.:/]+$} $word]} {
    return $word
  }
  return "\{$word\}"
}

# Split an input or output delay into its options, clock, reference, value and ports
proc delay_parts {arguments} {
  set parts [dict create options {} clock "" reference "" value "" objects ""]
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        dict set parts clock [lindex $arguments [incr index]]
      }
      -reference_pin {
        dict set parts reference [lindex $arguments [incr index]]
      }
      -rise - -fall - -max - -min - -add_delay - -clock_fall - -network_latency_included -
      -source_latency_included {
        dict lappend parts options $word
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "handoff_sdc: option $word of a port delay is not resolved"
        }
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2} {
    error "handoff_sdc: a port delay with [llength $positional] values and port lists"
  }
  dict set parts value [lindex $positional 0]
  dict set parts objects [lindex $positional 1]
  return $parts
}

# Clock arrival at a reference register, rising edge, early and late
proc reference_arrival {clock pin} {
  set reaching [lmap other [get_property $pin clocks] {get_name $other}]
  if {$reaching ne [list $clock]} {
    error "handoff_sdc: [get_full_name $pin] is reached by '$reaching', not by $clock alone"
  }
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# Resolve the port delays
# An input delay counted from a register's clock pin starts that much later,
# so the arrival there is added: the late one for -max and the early one for
# -min. An output delay is required that much later, so the early arrival is
# taken off -max and the late one off -min.
set references {}
set port_delays {}
foreach call $calls {
  lassign $call line command arguments
  if {$command ni {set_input_delay set_output_delay}} {
    lappend port_delays ""
    continue
  }
  set parts [delay_parts $arguments]
  set options [dict get $parts options]
  set sides [lmap side {-max -min} {if {$side ni $options} continue; set side}]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set resolved {}
  foreach side $sides {
    set value [dict get $parts value]
    set pin [dict get $parts reference]
    if {$pin ne ""} {
      set clock [dict get $parts clock]
      dict set references $clock [get_full_name $pin] [reference_arrival $clock $pin]
      lassign [reference_arrival $clock $pin] early late
      if {$command eq "set_input_delay"} {
        set value [expr {$value + ($side eq "-max" ? $late : $early)}]
      } else {
        set value [expr {$value - ($side eq "-max" ? $early : $late)}]
      }
    }
    set kept [lmap option $options {if {$option in {-max -min}} continue; set option}]
    lappend resolved [dict create command $command clock [dict get $parts clock] options [concat $kept $side] \
      side $side value $value objects [dict get $parts objects] referenced [expr {$pin ne ""}]]
  }
  lappend port_delays $resolved
}

proc delay_text {delay value objects} {
  set words [list [dict get $delay command] -clock [dict get $delay clock] {*}[dict get $delay options]]
  lappend words [format %.3f $value] [object_list $objects]
  join $words " "
}

proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

proc slack_gap {first second} {
  if {$first eq "INF" || $second eq "INF"} {
    return ""
  }
  expr {$first - $second}
}

# Give each output its share of common clock path
# An output delay counted from a register leaves out the pessimism of the
# clock path that the register shares with the output's own register, which
# a delay counted from the clock port keeps. The share is measured at each
# output, as the slack that the numbers alone lose, and given back in its
# delay, so the output's worst setup and hold slack stay those of the
# project's constraints.
set outputs {}
set output_clock {}
foreach resolved $port_delays {
  foreach delay $resolved {
    if {[dict get $delay command] eq "set_output_delay" && [dict get $delay referenced]} {
      lappend outputs {*}[dict get $delay objects]
      foreach port [dict get $delay objects] {
        dict set output_clock [get_full_name $port] [dict get $delay clock]
      }
    }
  }
}
set outputs [lsort -unique $outputs]
set before [port_slacks $outputs]
foreach resolved $port_delays {
  foreach delay $resolved {
    if {[dict get $delay command] eq "set_output_delay" && [dict get $delay referenced]} {
      eval [delay_text $delay [dict get $delay value] [dict get $delay objects]]
    }
  }
}
set numbers_only [port_slacks $outputs]
set shares {}
dict for {name slacks} $before {
  foreach index {0 1} check {setup hold} {
    set gap [slack_gap [lindex $slacks $index] [lindex [dict get $numbers_only $name] $index]]
    if {$gap ne ""} {
      dict set shares $name $check [format %.3f $gap]
    }
  }
}

# Split each output delay by its share, keeping ports without a path with the
# most common share so that their bus stays whole
set port_delays [lmap resolved $port_delays {
  set split {}
  foreach delay $resolved {
    if {[dict get $delay command] ne "set_output_delay" || ![dict get $delay referenced]} {
      lappend split [list $delay [dict get $delay value] [dict get $delay objects]]
      continue
    }
    set check [expr {[dict get $delay side] eq "-max" ? "setup" : "hold"}]
    set groups {}
    set unmeasured {}
    foreach port [dict get $delay objects] {
      set name [get_full_name $port]
      if {[dict exists $shares $name $check]} {
        dict lappend groups [dict get $shares $name $check] $port
      } else {
        lappend unmeasured $port
      }
    }
    if {![dict size $groups]} {
      dict set groups 0.000 {}
    }
    set common [lindex [lsort -integer -decreasing -index 1 \
      [lmap {share ports} $groups {list $share [llength $ports]}]] 0 0]
    dict lappend groups $common {*}$unmeasured
    dict for {share ports} $groups {
      set value [expr {$check eq "setup" ? [dict get $delay value] - $share : [dict get $delay value] + $share}]
      lappend split [list $delay $value $ports]
    }
  }
  set split
}]

# Set the final output delays and check that each output's slack is back
foreach resolved $port_delays {
  foreach item $resolved {
    lassign $item delay value ports
    if {[dict get $delay command] eq "set_output_delay" && [dict get $delay referenced]} {
      eval [delay_text $delay $value $ports]
    }
  }
}
set after [port_slacks $outputs]
dict for {name slacks} $before {
  foreach index {0 1} check {setup hold} {
    set gap [slack_gap [lindex $slacks $index] [lindex [dict get $after $name] $index]]
    if {$gap ne "" && abs($gap) > 0.001} {
      error "handoff_sdc: $name $check slack is [lindex [dict get $after $name] $index] ps, not [lindex $slacks $index] ps"
    }
  }
}
set share_counts {}
dict for {name checks} $shares {
  dict incr share_counts [list [dict get $output_clock $name] {*}[dict values $checks]]
}
dict for {key count} $share_counts {
  puts [format "handoff_sdc: %d outputs of %s given back %.3f ps at setup and %.3f ps at hold" $count {*}$key]
}

# Write each recorded call as one or more plain commands
set texts {}
foreach call $calls resolved $port_delays {
  lassign $call line command arguments
  if {$resolved eq ""} {
    lappend texts [join [concat $command [lmap word $arguments {argument_text $word}]] " "]
  } else {
    lappend texts [join [lmap item $resolved {delay_text {*}$item}] \n]
  }
}

# Walk the file and put each command's text where the command stood
# A paragraph whose commands set nothing here, such as the sourcing of the
# port-budget procedures, is left out with its comments.
set handle [open $project_sdc]
set lines [split [read $handle] \n]
close $handle
set written {}
set paragraph {}
set paragraph_commands 0
set paragraph_texts 0
set used {}
proc end_paragraph {} {
  global written paragraph paragraph_commands paragraph_texts
  if {!$paragraph_commands || $paragraph_texts} {
    lappend written {*}$paragraph
  }
  if {[llength $paragraph] && [lindex $written end] ne ""} {
    lappend written ""
  }
  set paragraph {}
  set paragraph_commands 0
  set paragraph_texts 0
}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set text [lindex $lines $index]
  if {[string trim $text] eq ""} {
    end_paragraph
    continue
  }
  if {[string index [string trim $text] 0] eq "#"} {
    lappend paragraph $text
    continue
  }
  set first [expr {$index + 1}]
  while {![info complete "$text\n"]} {
    append text \n [lindex $lines [incr index]]
  }
  set last [expr {$index + 1}]
  set word [lindex [regexp -inline {^\s*(\S+)} $text] 1]
  set found {}
  for {set number 0} {$number < [llength $calls]} {incr number} {
    set call_line [lindex $calls $number 0]
    if {$call_line >= $first && $call_line <= $last} {
      lappend found [lindex $texts $number]
      lappend used $number
    }
  }
  incr paragraph_commands
  if {$word in {set source}} {
    if {[llength $found]} {
      error "handoff_sdc: line $first sets constraints inside '$word'"
    }
  } elseif {$word eq "if"} {
    lappend paragraph {*}$found
  } elseif {$word in $sdc_commands} {
    if {![llength $found]} {
      error "handoff_sdc: line $first ($word) set nothing in this session"
    }
    lappend paragraph {*}$found
  } else {
    error "handoff_sdc: line $first: '$word' is neither a constraint nor a variable or branch that can be resolved"
  }
  incr paragraph_texts [llength $found]
}
end_paragraph
if {[llength [lsort -unique $used]] != [llength $calls]} {
  error "handoff_sdc: [expr {[llength $calls] - [llength [lsort -unique $used]]}] constraints were not placed in the text"
}

# Name the numbers behind the port delays under the title
set note [list \
  "" \
  "# Resolved by flow/handoff_sdc.tcl from [file tail $project_sdc] on the final layout at the $corner corner," \
  "# in plain SDC for a timer without the project's port-budget procedures." \
  "" \
  "# Port delays count from the clock edge at the clock port. Each holds its" \
  "# budget and the rising clock arrival at the register nearest the mean," \
  "# added to input delays and taken off output delays, the late arrival for" \
  "# -max inputs and -min outputs and the early one otherwise:"]
dict for {clock pins} $references {
  dict for {pin times} $pins {
    lappend note [format "#   %-5s %s early %.3f ps, late %.3f ps" $clock $pin {*}$times]
  }
}
if {[dict size $share_counts]} {
  lappend note "# Output delays also give back the clock path that each output's register"
  lappend note "# shares with that one, setup and hold:"
  dict for {key count} [lsort -stride 2 -index 0 $share_counts] {
    lappend note [format "#   %-5s %.3f and %.3f ps at %d outputs" {*}$key $count]
  }
}
lappend note "" "set_units -time ps -capacitance fF"
set title [lsearch -not -regexp $written {^#}]
set written [linsert $written $title {*}$note]
set title_line [lindex $written 0]
lset written 0 "$title_line, $corner corner"

# Keep to SDC commands and comments in the output
foreach text $written {
  set word [lindex [regexp -inline {^\s*(\S+)} $text] 1]
  if {$word ne "" && ![string match #* $word] && ($word ni $sdc_commands || [string first "\{*\}" $text] >= 0)} {
    error "handoff_sdc: a Tcl construct is left in the output: $text"
  }
}
set handle [open $output w]
puts $handle [join $written \n]
close $handle
puts "handoff_sdc: wrote $output"
