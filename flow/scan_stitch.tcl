# Scan chain stitching

source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock port behind a clock pin
# The trace passes clock gates (CLK to GCLK) and buffers or inverters; any
# other cell on a clock path stops the stitch.
proc clock_port {net} {
  global clock_of_net
  set start $net
  while {![info exists clock_of_net($net)]} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set clock_of_net($start) [[lindex $bterms 0] getName]
      return $clock_of_net($start)
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master [$inst getName]"
    }
  }
  set clock_of_net($start) $clock_of_net($net)
  return $clock_of_net($start)
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tell whether a pin's net is driven by a tie cell
proc tied {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Collect the scan flops by clock
# An unused spare flop, with its clock, scan enable and scan input on tie
# cells, stays off the chains. Any other spare flop is taken like the rest.
set flops {}
set domain [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]] && [tied $inst CLK] && [tied $inst SE] && [tied $inst SI]} {
    incr spare_flops
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk pclk}} {
    error "scan_stitch: [$inst getName] is clocked from $clock"
  }
  lappend flops $inst
  dict set domain [$inst getName] $clock
}
set flop_count [llength $flops]
puts "scan_stitch: $flop_count scan flops, $spare_flops unused spare flops left off the chains"

# Pair synchronizer stages
# A first stage whose QN reaches the second stage's D, directly or through
# one inverter, travels with it, so that no chain or segment ends on it.
set by_name [dict create]
foreach inst $flops {
  dict set by_name [$inst getName] $inst
}
set second_stage [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {![regexp {^(.*)\.stage1((?:\\?\[[0-9]+\\?\])*)(\$.*)?$} $name -> prefix bits]} {
    continue
  }
  set partner ""
  set wanted "$prefix.stage2$bits"
  foreach candidate [dict keys $by_name] {
    if {[regsub {\$.*$} $candidate ""] ne $wanted} {
      continue
    }
    set d_net [[[dict get $by_name $candidate] findITerm D] getNet]
    set q_net [[$inst findITerm QN] getNet]
    if {$d_net eq "NULL" || $q_net eq "NULL"} {
      continue
    }
    if {$d_net eq $q_net} {
      set partner $candidate
    }
    foreach iterm [$q_net getITerms] {
      set reader [$iterm getInst]
      if {[regexp {^INV} [[$reader getMaster] getName]] && [[$reader findITerm Y] getNet] eq $d_net} {
        set partner $candidate
      }
    }
  }
  if {$partner eq ""} {
    error "scan_stitch: synchronizer stage $name has no second stage"
  }
  dict set second_stage $name $partner
}
puts "scan_stitch: [dict size $second_stage] synchronizer pairs kept in order"

# Make ordering units: one flop, or a synchronizer pair
set units {clk {} pclk {}}
set seconds [dict values $second_stage]
foreach inst $flops {
  set name [$inst getName]
  if {$name in $seconds} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $by_name [dict get $second_stage $name]]
  }
  lassign [centre $inst] x y
  dict lappend units [dict get $domain $name] [list $x $y $members]
}

# Size the chains
# Lengths differ by at most one flop. The pclk flops head the chain whose
# strip holds their mean height, ahead of a lockup latch.
set chain_count $scan_chain_count
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count ? 1 : 0)}]
}
set pclk_units [dict get $units pclk]
set pclk_count 0
set pclk_y 0
foreach unit $pclk_units {
  incr pclk_count [llength [lindex $unit 2]]
  set pclk_y [expr {$pclk_y + [lindex $unit 1] * [llength [lindex $unit 2]]}]
}
set clk_units [lsort -real -index 1 [dict get $units clk]]
set head_chain 0
if {$pclk_count} {
  set pclk_y [expr {$pclk_y / $pclk_count}]
  set below 0
  foreach unit $clk_units {
    if {[lindex $unit 1] < $pclk_y} {
      incr below
    }
  }
  set seen 0
  for {set k 0} {$k < $chain_count} {incr k} {
    incr seen [lindex $lengths $k]
    if {$seen > $below} {
      set head_chain $k
      break
    }
  }
}

# Take units in order until a chain is full
# A pair that would overfill the chain by one gives way to the next single flop.
proc take_units {list_name count} {
  upvar $list_name pool
  set taken {}
  set filled 0
  while {$filled < $count} {
    if {![llength $pool]} {
      error "scan_stitch: too few flops for a chain of $count"
    }
    set index 0
    if {$filled + [llength [lindex $pool 0 2]] > $count} {
      set index -1
      for {set i 0} {$i < [llength $pool]} {incr i} {
        if {[llength [lindex $pool $i 2]] == 1} {
          set index $i
          break
        }
      }
      if {$index < 0} {
        error "scan_stitch: a synchronizer pair cannot fit the chain length"
      }
    }
    set unit [lindex $pool $index]
    set pool [lreplace $pool $index $index]
    lappend taken $unit
    incr filled [llength [lindex $unit 2]]
  }
  return $taken
}

# Order a strip: right along its lower half, back along its upper half
proc serpentine {strip} {
  set strip [lsort -real -index 1 $strip]
  set half [expr {[llength $strip] / 2}]
  set lower [lsort -real -index 0 [lrange $strip 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 0 [lrange $strip $half end]]
  concat $lower $upper
}

# Stitch one link of a chain
proc next_net {inst} {
  global block
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
    $qn connect $net
  }
  return $net
}

set pclk_pool [serpentine $pclk_units]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set want [lindex $lengths $k]
  set head {}
  if {$k == $head_chain && $pclk_count} {
    set head [take_units pclk_pool $pclk_count]
    set want [expr {$want - $pclk_count}]
  }
  set body [serpentine [take_units clk_units $want]]
  lappend chains [list $head $body]
}
if {[llength $clk_units] || [llength $pclk_pool]} {
  error "scan_stitch: flops left over after the chains were filled"
}

# Connect the chains
set lockup_master [$db findMaster $lockup_cell]
set order [open $::env(FLOW_CHAINS) w]
puts $order "# chain position kind instance (kind: flop, lockup); SI in, QN out, so each flop inverts"
set total_wire 0
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [lindex $chains $k] head body
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port scan_in\[$k\] or scan_out\[$k\]"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $net
  }
  set position 0
  set previous ""
  set wire 0
  foreach segment [list $head $body] kind {pclk clk} {
    if {![llength $segment]} {
      continue
    }
    # Put a lockup latch between the APB and the main-clock segments
    # It is open while pclk is low, so the last APB flop's change reaches
    # the first main-clock flop half a shift cycle later.
    if {$kind eq "clk" && [llength $head]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_q_$k"]
      [$latch findITerm Q] connect $net
      lassign [centre $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $order "$k $position lockup [$latch getName]"
      incr position
    }
    foreach unit $segment {
      foreach inst [lindex $unit 2] {
        [$inst findITerm SI] connect $net
        if {$previous ne ""} {
          lassign [centre $previous] x0 y0
          lassign [centre $inst] x1 y1
          incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        puts $order "$k $position flop [$inst getName]"
        incr position
        set net [next_net $inst]
        set previous $inst
      }
    }
  }

  # Drive scan_out from the last flop instead of its tie cell
  # The cells that drove the tied output, a tie cell and perhaps a buffer,
  # are removed once they drive nothing.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old_net ne "NULL" && $old_net ne $net && ![llength [$old_net getBTerms]]} {
    set iterms [$old_net getITerms]
    if {[llength $iterms] != 1} {
      break
    }
    set driver [[lindex $iterms 0] getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      break
    }
    set input_net "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set input_net [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  set flops_in_chain [expr {$position - ([llength $head] && [llength $body] ? 1 : 0)}]
  set head_flops 0
  foreach unit $head {
    incr head_flops [llength [lindex $unit 2]]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "scan_stitch: chain %d, %d flops (%d on pclk), %.0f um between flops" \
    $k $flops_in_chain $head_flops [expr {$wire / double($dbu)}]]
  incr total_wire $wire
}
close $order

# Check that every SI is driven
set open_inputs 0
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs} {
  error "scan_stitch: $open_inputs SI pins left open"
}
puts "scan_stitch: chain order written to $::env(FLOW_CHAINS)"

# Connect the lockup latches' supplies
global_connect

# Save
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
