# Timing corners

# Read the slow and fast views
# The SRAMs have one view, which serves both corners.
define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}

proc scene_named {name} {
  foreach scene [get_scenes] {
    if {[get_name $scene] eq $name} {
      return $scene
    }
  }
  error "no timing corner $name"
}

proc in_ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Count the cells and the SLVT share
# Fill, decaps, taps and macros are left out, as the specification counts.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $cells [expr {100.0 * $slvt / $cells}]
}

# Keep repairs off SLVT cells once the share nears its limit
proc guard_slvt_share {} {
  global slvt_limit_pct slvt_guard_pct
  lassign [slvt_share] cells share
  if {$share > $slvt_limit_pct - $slvt_guard_pct} {
    set_dont_use {*_ASAP7_75t_SL}
    puts [format "SLVT cells are %.2f%% of %d, so repairs use none" $share $cells]
  }
}

# Report slack at both corners and the SLVT share
# Each line also goes into the stage's summary, which the run table reads.
# A share over the limit stops the stage once the summary is written.
proc report_corners {stage} {
  global slvt_limit_pct
  set lines {}
  foreach corner {slow fast} {
    set scene [scene_named $corner]
    lappend lines "${corner}_setup_wns_ps [in_ps [sta::worst_slack_scene $scene max]]"
    lappend lines "${corner}_setup_tns_ps [in_ps [sta::total_negative_slack_scene_cmd $scene max]]"
    lappend lines "${corner}_hold_wns_ps [in_ps [sta::worst_slack_scene $scene min]]"
    lappend lines "${corner}_hold_tns_ps [in_ps [sta::total_negative_slack_scene_cmd $scene min]]"
  }
  lassign [slvt_share] cells share
  lappend lines "cells $cells"
  lappend lines [format "slvt_pct %.2f" $share]
  set summary [open $::env(FLOW_REPORTS)/${stage}_summary.txt w]
  foreach line $lines {
    puts "$stage: $line"
    puts $summary $line
  }
  close $summary
  if {$share > $slvt_limit_pct} {
    error [format "%s: SLVT cells are %.2f%%, over the limit of %.0f%%" $stage $share $slvt_limit_pct]
  }
}

# Report how far the port registers sit from their clock's mean arrival
# The port budgets count from that mean, so a register far from it takes
# time from the path at the pin.
proc report_port_registers {stage} {
  foreach {clock ports} {clk {axi_* q_* res_*} pclk {apb_*}} {
    set clock_pins [dict create]
    set pins [get_fanin -to [get_ports $ports] -startpoints_only]
    foreach pin [get_fanout -from [get_ports -filter "direction == input" $ports] -endpoints_only] {
      if {![get_property $pin is_port]} {
        lappend pins {*}[get_pins -of_objects [get_property $pin instance]]
      }
    }
    foreach pin $pins {
      if {![get_property $pin is_port] && [get_property $pin is_register_clock]
          && ![string match ICG* [get_name [get_property [get_property $pin instance] liberty_cell]]]} {
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
    foreach corner {slow fast} {
      set mean [mean_clock_arrival $clock $corner]
      set farthest 0.0
      dict for {name pin} $clock_pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[scan [lindex [regexp -inline "\\($clock \\^\\) r (\\S+)" $text] 1] %f:%f early late] != 2} {
          error "no arrival of $clock at $name"
        }
        set farthest [expr {max($farthest, abs(($early + $late) / 2 - $mean))}]
      }
      puts [format "%s: %d port registers of %s lie within %.1f ps of the mean arrival %.1f ps at %s" \
        $stage [dict size $clock_pins] $clock $farthest $mean $corner]
    }
  }
}

# Report each SRAM's clock arrival against the registers' mean
proc report_sram_clocks {stage} {
  global sram_clock_pin
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $sram_clock_pin"]
    set offsets {}
    foreach corner {slow fast} {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {[scan [lindex [regexp -inline {\(clk \^\) r (\S+)} $text] 1] %f:%f early late] != 2} {
        error "no arrival of clk at [$inst getName]"
      }
      lappend offsets [format %+.1f [expr {($early + $late) / 2 - [mean_clock_arrival clk $corner]}]]
    }
    puts "$stage: [$inst getName] clocked [join $offsets { and }] ps from the register mean at slow and fast"
  }
}
