# Clock insertion delay and skew

set corner $::env(FLOW_CORNER)
set report $::env(FLOW_OUT)
set spef $::env(FLOW_SPEF)

# Read this corner's views only
# A session with both corners loaded mixes the slow and fast latencies.
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb


# Time the block with its tree
# The loads are set before the parasitics are read, as for the hand-off views.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $spef

# Name the SRAM masters
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}

# Read the early and late arrival of a clock's rising edge at a pin
proc arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock_report: no arrival of $clock at [get_full_name $pin] in '[string trim $text]'"
  }
  list $early $late
}

# Reduce a list of {pin early late} to the early and late min, mean and max,
# then the early and late skew
proc spread {sinks} {
  set figures {}
  foreach index {1 2} {
    set values [lsort -real [lmap sink $sinks {lindex $sink $index}]]
    lappend figures [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
  }
  lappend figures [expr {[lindex $figures 2] - [lindex $figures 0]}] [expr {[lindex $figures 5] - [lindex $figures 3]}]
}

proc summary_line {clock kind sinks} {
  format "%-5s  %-9s  %6d  %s" $clock $kind [llength $sinks] [join [lmap value [spread $sinks] {format %9.1f $value}] "  "]
}

# Collect every sink of each clock
# Arrivals are counted from the clock port, so any arrival that the port itself
# has is taken off.
set clocks {clk pclk}
set reached {}
set lines {}
set srams {}
set ends {}
foreach clock $clocks {
  if {![get_property [get_clocks $clock] is_propagated]} {
    error "clock_report: $clock is an ideal clock, so its tree is not timed"
  }
  lassign [arrival $clock [get_ports $clock]] port_early port_late
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lassign [arrival $clock $pin] early late
    set sink [list [get_full_name $pin] [expr {$early - $port_early}] [expr {$late - $port_late}]]
    if {[get_name [get_property [get_property $pin instance] liberty_cell]] in $sram_masters} {
      lappend macros $sink
    } else {
      lappend registers $sink
    }
    dict set reached [get_full_name $pin] $clock
  }
  puts "clock_report: $corner: $clock reaches [llength $registers] registers and [llength $macros] SRAMs"
  if {![llength $registers]} {
    error "clock_report: $clock reaches no register"
  }

  lappend lines [summary_line $clock registers $registers]
  if {[llength $macros]} {
    lappend lines [summary_line $clock SRAMs $macros]
  }

  # List each SRAM against the registers' late mean
  set late_mean [lindex [spread $registers] 4]
  foreach sink [lsort -index 0 $macros] {
    lassign $sink name early late
    lappend srams [format "%-5s  %-44s  %9.1f  %9.1f  %+9.1f" $clock $name $early $late [expr {$late - $late_mean}]]
  }

  # Name the registers at both ends of each spread
  foreach index {1 2} side {early late} {
    set sorted [lsort -real -index $index $registers]
    lappend ends [format "%-5s  %-5s  min %.1f at %s, max %.1f at %s" $clock $side \
      [lindex $sorted 0 $index] [lindex $sorted 0 0] [lindex $sorted end $index] [lindex $sorted end 0]]
  }
}

# Check that every register sees one of the clocks
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "clock_report: [llength $unclocked] register clock pins see neither clock, such as [lrange $unclocked 0 4]"
}

# Write the report
set out [open $report.part w]
puts $out "Clock insertion delay at the $corner corner, in ps from the clock port"
puts $out "Layout $::env(FLOW_IN).odb, constraints $::env(FLOW_SDC), parasitics $spef"
puts $out "Early and late include the derates of the constraints. Skew is max minus min."
puts $out "An SRAM's from_mean is its late arrival less the late mean of the registers."
puts $out ""
puts $out [format "%-5s  %-9s  %6s  %9s  %9s  %9s  %9s  %9s  %9s  %9s  %9s" \
  clock sinks count early_min early_mean early_max late_min late_mean late_max early_skew late_skew]
foreach line $lines {
  puts $out $line
}
puts $out ""
puts $out [format "%-5s  %-44s  %9s  %9s  %9s" clock SRAM early late from_mean]
foreach line $srams {
  puts $out $line
}
puts $out ""
foreach line $ends {
  puts $out $line
}
close $out
file rename -force $report.part $report
puts "clock_report: $corner: wrote $report"
