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

# Allow only the asynchronous inputs without an input delay
set failures [findings $report]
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
