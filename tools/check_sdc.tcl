# Constraint check for one mode

# The place-and-route tool runs this under --no-guess, which turns a name in
# the constraints that matches nothing into an error that ends the run.
foreach name {CHECK_LIBS CHECK_DESIGN CHECK_TOP CHECK_SDC CHECK_REPORT CHECK_ASYNC_INPUTS} {
  if {![info exists ::env($name)]} {
    puts "check_sdc: $name is not set"
    exit 1
  }
}

# End on the clock and constraint checks alone, since slack is judged later
check_run {clocked timed}

set sdc $::env(CHECK_SDC)
set report $::env(CHECK_REPORT)
set design $::env(CHECK_DESIGN)
puts "check_sdc: $sdc on $design"

# Read the design
# A placed design comes as DEF with its LEF views, since it holds physical
# cells (taps, fill) that have no Liberty view.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {[file extension $design] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_verilog $design
  link_design $::env(CHECK_TOP)
}

# Read the constraints
read_sdc $sdc

# Look for gaps
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks -clock_gating -no_output_delay > $report
check_setup -verbose -no_input_delay > $report.inputs

# Count the findings
proc findings {file} {
  set found {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
      set heading $text
      lappend found [list $heading -]
    } elseif {[regexp {^\[[A-Z]+ [A-Z]+-[0-9]+\]} $line]} {
      continue
    } elseif {[regexp {^\s+(\S+)$} $line -> object]} {
      lappend found [list $heading $object]
    } elseif {[string trim $line] ne ""} {
      lappend found [list "unparsed" $line]
    }
  }
  close $channel
  return $found
}

# Allow the clock pins of unused spare flops, which tie cells hold
proc tied_spare_clock {name} {
  if {![string match spare_*/CLK $name]} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
    if {[string match TIE* [get_name [get_property [get_property $driver instance] liberty_cell]]]} {
      return 1
    }
  }
  return 0
}
set failures {}
set spare_clocks 0
foreach entry [findings $report] {
  if {[string match "*unclocked register/latch pins*" [lindex $entry 0]] && [tied_spare_clock [lindex $entry 1]]} {
    incr spare_clocks
    continue
  }
  lappend failures $entry
}
set failures [lmap entry $failures {
  set heading [lindex $entry 0]
  if {[lindex $entry 1] eq "-" && ![llength [lsearch -all -index 0 -exact [lsearch -all -inline -not -index 1 -exact $failures -] $heading]]} {
    continue
  }
  set entry
}]
if {$spare_clocks} {
  puts "check_sdc: $spare_clocks clock pins of unused spare flops held by tie cells"
}

# Allow only the asynchronous inputs without an input delay
foreach entry [findings $report.inputs] {
  if {[lindex $entry 1] ni [list - {*}$::env(CHECK_ASYNC_INPUTS)]} {
    lappend failures $entry
  }
}

# Report the result
foreach entry $failures {
  puts "check_sdc: [lindex $entry 0]: [lindex $entry 1]"
}
if {[llength $failures]} {
  puts "check_sdc: FAIL, [llength $failures] findings in $sdc"
  exit 1
}
puts "check_sdc: PASS, $sdc"
