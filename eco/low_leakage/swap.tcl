# Threshold-voltage swap on the routed layout

source flow/settings.tcl
source eco/low_leakage/settings.tcl
set_thread_count $thread_count
set out $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
file mkdir $reports [file dirname $out]

# Read every flavour at both corners
# Each corner's cells come from its own files, so the names of the libraries
# read last are that corner's.
proc read_corner {files} {
  set before [lmap lib [get_libs *] {get_name $lib}]
  foreach file $files {
    read_liberty $file
  }
  set names {}
  foreach lib [get_libs *] {
    set name [get_name $lib]
    if {$name ni $before || [string match fakeram* $name]} {
      lappend names $name
    }
  }
  return $names
}
set slow_libs [read_corner $::env(FLOW_SLOW_LIBS)]
set fast_libs [read_corner $::env(FLOW_FAST_LIBS)]
read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set db [ord::get_db]

# Time both modes at both corners on the extracted wires
set ::clock_tree_built 1
read_spef -name extracted $::env(FLOW_SPEF)
foreach mode {func shift} {
  set_mode $mode
  read_sdc $::env(FLOW_SDC_[string toupper $mode])
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef extracted
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef extracted
}
set scenes [get_scenes]

# Find cells by their plain names
# The database escapes brackets in its names and the timer does not, so every
# name here is the timer's, and database names lose their escapes.
set cell_of [dict create]
foreach cell [get_cells *] {
  dict set cell_of [get_full_name $cell] $cell
}

proc cell {name} {
  dict get $::cell_of $name
}

proc plain {name} {
  string map {\\ {}} $name
}

proc in_ps {seconds} {
  expr {$seconds * 1e12}
}

proc report_scenes {label} {
  global scenes
  foreach scene $scenes {
    puts [format "swap: %s %s setup %.1f ps hold %.1f ps" $label [get_name $scene] \
      [in_ps [sta::worst_slack_scene $scene max]] [in_ps [sta::worst_slack_scene $scene min]]]
  }
  puts [format "swap: %s slew violations %d, capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_scenes before

# Read the mean leakage of every cell at SS
set leakage [dict create]
set handle [open $::env(FLOW_LEAKAGE)]
foreach line [split [string trim [read $handle]] \n] {
  dict set leakage {*}[split $line \t]
}
close $handle

# Name the cells that keep their flavour
# Port paths are traced in each mode through the arcs that it times, from
# every port but the clocks, whose trees are kept whole. scan_en is a constant
# in both modes, so its buffer tree is traced through the netlist instead, and
# kept to hold the port's load.
set keep [dict create]
foreach mode {func shift} {
  set_mode $mode
  set inputs [lmap port [all_inputs] {
    if {[get_name $port] in {clk pclk}} continue
    set port
  }]
  foreach cell [concat [get_fanin -to [all_outputs] -flat -only_cells] \
      [get_fanout -from $inputs -flat -only_cells]] {
    set name [get_full_name $cell]
    if {$name ne ""} {
      dict set keep $name port_path
    }
  }
}
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]
        || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
      continue
    }
    dict set keep [plain [$inst getName]] port_path
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict set keep $name macro
    continue
  }
  if {[string match ICG* $master]} {
    dict set keep $name clock_tree
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      dict set keep $name clock_tree
    }
  }
  foreach pattern $eco_keep_cells {
    if {[string match $pattern $name]} {
      dict set keep $name synchronizer
    }
  }
}

# Keep the cells that drive a gate of a port path
# The timer carries the worst slew of a gate's inputs to its output, so a
# slower cell on a side input of a port path's gate would slow the port arc.
foreach name [dict keys $keep] {
  if {[dict get $keep $name] ne "port_path"} {
    continue
  }
  set inst [sta::sta_to_db_inst [cell $name]]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [plain [[$other getInst] getName]]
      if {[$other isOutputSignal] && ![dict exists $keep $driver]} {
        dict set keep $driver port_path_side
      }
    }
  }
}

# Keep the registers that share a clock net with a port register
# A flop's clock pin load differs between flavours, so a swap on that net
# would move the port register's clock arrival, by about 1 ps at SS when most
# of the net is swapped, and with it the port arcs of the timing models.
foreach name [dict keys $keep] {
  if {[dict get $keep $name] ne "port_path"} {
    continue
  }
  set inst [sta::sta_to_db_inst [cell $name]]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set sibling [plain [[$other getInst] getName]]
      if {![dict exists $keep $sibling] && [[[$other getInst] getMaster] isSequential]} {
        dict set keep $sibling port_clock_net
      }
    }
  }
}

# Check that every kept name is a cell of the timer
dict for {name reason} $keep {
  if {![dict exists $cell_of $name]} {
    error "swap: kept cell $name ($reason) is not in the timer's netlist"
  }
}

# Slower twins of a master, slowest first
proc twins {master} {
  global db
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return {}
  }
  set slower [dict get {SL {R L} L {R} R {}} $flavour]
  set found {}
  foreach twin $slower {
    set name $stem$twin
    if {[$db findMaster $name] ne "NULL" && [llength [get_lib_cells -quiet */$name]]} {
      lappend found $name
    }
  }
  return $found
}

# Worst setup and hold slack through a cell, in ps, over every scene
# A pin's slack is that of the worst path through it, so the data pins and
# outputs of a cell cover every path that it is on.
proc cell_pins {name} {
  set pins {}
  foreach pin [get_pins -of_objects [cell $name]] {
    if {[get_property $pin direction] in {input output} && ![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Data pins of the other registers on a register's clock net
# A flop's clock pin load differs a little between flavours, which moves the
# clock arrival at every register on the same leaf net.
proc sibling_pins {name} {
  global block
  set inst [sta::sta_to_db_inst [cell $name]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set sibling [plain [[$other getInst] getName]]
      if {$sibling ne $name && [[[$other getInst] getMaster] isSequential]} {
        lappend pins {*}[cell_pins $sibling]
      }
    }
  }
  return $pins
}

# Outputs of the cells that a cell drives
# The timer carries the worst slew of a gate's inputs to its output, so a
# slower twin also slows paths that pass its loads through other inputs.
proc load_pins {name} {
  set pins {}
  foreach pin [get_pins -of_objects [cell $name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend pins {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    }
  }
  return $pins
}

proc worst_slack {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slew and load within limits around a cell
# The cell's outputs and the pins they drive are read for slew, and its
# outputs for load.
proc within_limits {name} {
  foreach pin [get_pins -of_objects [cell $name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
    foreach other [concat $pin $loads] {
      set slew [get_property $other slew_max]
      if {$slew ne "" && $slew > $::max_slew_ps} {
        return 0
      }
    }
  }
  return 1
}
set max_slew_ps [expr {[sta::max_slew_check_limit] * 1.0}]
puts [format "swap: slew limit %.1f ps" $max_slew_ps]

# List the candidates with their slack and leakage
set candidates {}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $keep $name]} {
    dict incr counts kept_[dict get $keep $name]
    continue
  }
  if {![dict exists $leakage $master]} {
    dict incr counts no_leakage
    continue
  }
  if {!$swap_flops && [[$inst getMaster] isSequential]} {
    dict incr counts kept_flop
    continue
  }
  set slower [twins $master]
  if {![llength $slower]} {
    dict incr counts slowest_already
    continue
  }
  lappend candidates [list $name $master $slower]
}
dict for {reason count} $counts {
  puts "swap: $count cells $reason"
}
puts "swap: [llength $candidates] candidates"

# Measure what each candidate would cost
# Every candidate takes each slower twin for a moment, and the best ratio of
# leakage saved to setup slack lost ranks it. An SLVT cell on a tight path
# thereby ranks by its LVT twin, which costs far less time than the RVT one
# and saves nearly as much.
set ranked {}
set measured 0
foreach candidate $candidates {
  lassign $candidate name master slower
  set pins [cell_pins $name]
  set setup [worst_slack $pins max]
  if {$setup < $setup_guard_ps} {
    dict incr counts below_guard
    continue
  }
  set ratio 0.0
  foreach twin $slower {
    replace_cell [cell $name] $twin
    set loss [expr {$setup - [worst_slack $pins max]}]
    set saved [expr {[dict get $leakage $master] - [dict get $leakage $twin]}]
    set ratio [expr {max($ratio, $saved / max($loss, 0.1))}]
  }
  replace_cell [cell $name] $master
  lappend ranked [list $ratio $name $master $slower $setup [worst_slack $pins min]]
  if {[incr measured] % 5000 == 0} {
    puts "swap: measured $measured candidates"
  }
}
set ranked [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]]
puts "swap: [llength $ranked] candidates ranked, [dict get [dict merge {below_guard 0} $counts] below_guard] below the guard"

# Swap in rank order
# A cell takes its slowest twin that keeps every path through it at least the
# guard from setup at SS, its slews within the limit, and hold at its pins at
# least the margin or no lower than before. Otherwise it tries the next
# faster twin, and keeps its master when none passes.
set changes {}
set tried 0
foreach entry $ranked {
  lassign $entry ratio name master slower setup_before hold_before
  set pins [cell_pins $name]
  set siblings [concat [sibling_pins $name] [load_pins $name]]
  set sibling_setup [expr {min([worst_slack $siblings max], $setup_guard_ps)}]
  set sibling_hold [expr {min([worst_slack $siblings min], $hold_margin_ps)}]
  set hold_now [worst_slack $pins min]
  set kept 1
  foreach twin $slower {
    replace_cell [cell $name] $twin
    set setup_after [worst_slack $pins max]
    set hold_after [worst_slack $pins min]
    if {$setup_after >= $setup_guard_ps
        && ($hold_after >= $hold_margin_ps || $hold_after >= $hold_now)
        && [worst_slack $siblings max] >= $sibling_setup
        && [worst_slack $siblings min] >= $sibling_hold
        && [within_limits $name]} {
      lappend changes [list $name $master $twin $setup_before $setup_after $hold_before $hold_after]
      set kept 0
      break
    }
  }
  if {$kept} {
    replace_cell [cell $name] $master
  }
  if {[incr tried] % 5000 == 0} {
    puts "swap: tried $tried candidates, [llength $changes] swapped"
  }
}
puts "swap: [llength $changes] of [llength $ranked] candidates swapped"

# List the endpoints below the hold margin in each scene
proc hold_below_margin {} {
  global scenes hold_margin_ps
  set below [dict create]
  foreach scene $scenes {
    with_output_to_variable text {
      report_checks -path_delay min -scenes $scene -format end -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $hold_margin_ps -digits 3
    }
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> endpoint slack]} {
        dict set below [get_name $scene]/$endpoint $slack
      }
    }
  }
  return $below
}

# Check the whole layout and give back swaps that broke a rule
# A swap also changes the slews and loads around it, so a path next to it can
# move. Swapped cells on a path whose setup fell under the guard return to
# their masters, the latest first, and the swapped cells in the fanin of an
# endpoint whose hold fell return too. The check then repeats.
set swapped [dict create]
foreach change $changes {
  dict set swapped [lindex $change 0] $change
}
foreach change $changes {
  lassign $change name master twin
  replace_cell [cell $name] $master
}
set hold_at_start [hold_below_margin]
foreach change $changes {
  lassign $change name master twin
  replace_cell [cell $name] $twin
}
for {set round 1} {$round <= 5} {incr round} {
  set undo [dict create]

  # Give back the latest swaps on a path under the guard first
  # Each return can lift the whole path, so a swapped cell returns only while
  # it is still under the guard.
  set failing {}
  foreach change [lreverse $changes] {
    set name [lindex $change 0]
    if {[dict exists $swapped $name] && [worst_slack [cell_pins $name] max] < $setup_guard_ps} {
      lappend failing $name
    }
  }
  foreach name $failing {
    if {[worst_slack [cell_pins $name] max] < $setup_guard_ps} {
      replace_cell [cell $name] [lindex [dict get $swapped $name] 1]
      dict unset swapped $name
      dict set undo $name setup
    }
  }
  set falls 0
  dict for {key slack} [hold_below_margin] {
    if {[dict exists $hold_at_start $key] && $slack >= [dict get $hold_at_start $key] - 0.0005} {
      continue
    }
    incr falls
    puts "swap: hold at $key is [format %.2f $slack] ps"
    set endpoint [join [lrange [split $key /] 1 end] /]
    set pins {}
    if {[regexp {^(.*)/([^/]+)$} $endpoint -> owner pin_name] && [dict exists $cell_of $owner]} {
      foreach pin [get_pins -of_objects [cell $owner]] {
        if {[get_name $pin] eq $pin_name} {
          lappend pins $pin
        }
      }
    } else {
      foreach port [all_outputs] {
        if {[get_name $port] eq $endpoint} {
          lappend pins $port
        }
      }
    }
    if {![llength $pins]} {
      error "swap: no pin or port named $endpoint"
    }
    foreach cell [get_fanin -to $pins -flat -only_cells] {
      set name [get_full_name $cell]
      if {[dict exists $swapped $name]} {
        dict set undo $name hold
      }
    }
  }
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    error "swap: the swaps left slew or capacitance violations"
  }
  set reasons [dict create]
  dict for {name reason} $undo {
    dict incr reasons $reason
  }
  puts "swap: check $round finds $falls hold endpoints fallen and gives back [dict size $undo] swaps ($reasons)"
  if {![dict size $undo]} {
    break
  }
  dict for {name reason} $undo {
    if {[dict exists $swapped $name]} {
      replace_cell [cell $name] [lindex [dict get $swapped $name] 1]
      dict unset swapped $name
    }
  }
}
if {[dict size $undo]} {
  error "swap: the check still gives back swaps after $round rounds"
}
report_scenes after

# Write the change list with each cell's slack after the last check
set handle [open $reports/swaps.tsv w]
puts $handle "instance\told_master\tnew_master\tsetup_before_ps\tsetup_after_ps\thold_before_ps\thold_after_ps"
dict for {name change} $swapped {
  lassign $change name master twin setup_before - hold_before
  set pins [cell_pins $name]
  puts $handle [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $master $twin $setup_before \
    [worst_slack $pins max] $hold_before [worst_slack $pins min]]
}
close $handle
puts "swap: [dict size $swapped] swaps in $reports/swaps.tsv"

# Write the kept cells with their reasons
set handle [open $reports/kept.tsv w]
dict for {name reason} $keep {
  puts $handle "$name\t$reason"
}
close $handle

# Save the layout
write_db $out.odb
write_def $out.def
puts "swap: wrote $out.odb and $out.def"
