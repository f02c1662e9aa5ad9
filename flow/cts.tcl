# Clock tree

source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(FLOW_IN).odb
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Estimate clock wires on the tree's own layer
# The kit's script gives clock wires 51 ohm/um, far above any layer that the
# tree is routed on.
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off shared clock nets
# The tree builder gives macros on a shared net a tree of their own, which
# clocks them well ahead of the registers and costs hold buffers on every
# SRAM input. Each such pin is hung on the register tree once it is built.
# A pin that is the only load of its own clock gate stays, because the
# builder then sizes the gate for it and balances the branch with the
# registers. Taken off, the gate would stay at its smallest size and clock
# the SRAM about 190 ps late.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 1} {
    puts "cts: [$inst getName] stays on its own gate's net [$net getName]"
    continue
  }
  lappend sram_clocks [list $inst [$net getName]]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off shared nets"

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none
set ::clock_tree_built 1

# Give every clock port a buffer
# The tree builder may leave a clock with only a few registers without a tree.
foreach clock [all_clocks] {
  set port [$block findBTerm [get_name $clock]]
  if {$port eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set drives_buffer 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_buffer 1
    }
  }
  if {!$drives_buffer} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
      -buffer_name clock_root_[get_name $clock] -net_name clock_root_[get_name $clock]]
    puts "cts: [get_name $clock] had no tree, [get_full_name $buffer] added"
  }
}

# Hang each SRAM on the register tree
# Each pin gets a leaf buffer of its own beside its macro, fed from the input
# of the nearest leaf driver below its old net. The 25 fF of an SRAM clock
# pin would otherwise slow the registers of the leaf that it joins, and the
# buffer is the strongest of the tree's, since a leaf copy was seen to clock
# an SRAM 50 ps late. Behind an inverting leaf driver the leaf's own cell is
# copied, to keep the clock's sense.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc leaf_nets {net} {
  set found {}
  set visit [list $net]
  set seen [dict create]
  while {[llength $visit]} {
    set net [lindex $visit 0]
    set visit [lrange $visit 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        set clocks_registers 1
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend visit [$output getNet]
        }
      }
    }
    if {$clocks_registers} {
      lappend found $net
    }
  }
  return $found
}

set count 0
foreach entry $sram_clocks {
  lassign $entry inst net_name
  set net [$block findNet $net_name]
  set pin [$inst findITerm $sram_clock_pin]

  # Find the nearest leaf driver
  lassign [centre [$pin getBBox]] pin_x pin_y
  set best ""
  foreach leaf [leaf_nets $net] {
    set driver [driver_of $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [centre [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf [$driver getInst]]
    }
  }
  if {$best eq ""} {
    error "cts: no register net below $net_name for [$inst getName]"
  }
  lassign $best distance leaf leaf_driver
  set master [$leaf_driver getMaster]
  if {[string match BUF* [$master getName]]} {
    set master [[ord::get_db] findMaster $sram_clock_buffer]
  }
  if {![regexp {^(BUF|INV)} [$master getName]]} {
    $pin connect $leaf
    puts "cts: [$inst getName] on [$leaf getName], driven by [$leaf_driver getName]"
    continue
  }

  # Place the buffer next to the pin edge
  set macro_box [$inst getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - round(($macro_halo_x + 1.0) * $dbu)}]
  } else {
    set x [expr {[$macro_box xMax] + round(($macro_halo_x + 1.0) * $dbu)}]
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$count"]
  set sram_net [odb::dbNet_create $block "sram_clock_$count"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on its own %s, fed from %s" [$inst getName] [$master getName] [$parent getName]]
  incr count
}
global_connect
detailed_placement
check_placement

# Report the trees
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Save
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
