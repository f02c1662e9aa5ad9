# Placement, macro and supply checks

source flow/settings.tcl
source $::env(FLOW_VALUES)
set_thread_count $thread_count
read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults 0

proc fault {message} {
  global faults
  incr faults
  puts "check_place: FAIL $message"
}

# Check that every cell is placed and legal
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fault "$unplaced instances are not placed"
}
if {[catch {check_placement -verbose} message]} {
  fault "check_placement: $message"
} else {
  puts "check_place: check_placement clean"
}

# Check the macros
# Orientation, grid, inside the L core, clear of the notch and of each other.
set allowed_orients {R0 R180 MX MY}
lassign $notch notch_lx notch_ly
set notch_x [expr {round(($notch_lx - $core_margin) * $dbu)}]
set notch_y [expr {round(($notch_ly - $core_margin) * $dbu)}]
set core_lx [expr {round([lindex $core_polygon 0] * $dbu)}]
set core_ly [expr {round([lindex $core_polygon 1] * $dbu)}]
set core_ux [expr {round([lindex $core_polygon 2] * $dbu)}]
set core_uy [expr {round([lindex $core_polygon end] * $dbu)}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni $allowed_orients} {
    fault "$name is turned [$inst getOrient]; only $allowed_orients are allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    fault "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fault "$name is off the manufacturing grid"
  }
  if {[$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy} {
    fault "$name leaves the core"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    fault "$name reaches into the notch"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check_place: [llength $macros] macros checked"
if {[llength $macros] != 8} {
  fault "[llength $macros] macros, 8 expected"
}

# Check that every supply pin is on its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "check_place: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies} {
  fault "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fault "check_power_grid $net: $message"
  }
}

if {$faults} {
  error "check_place: $faults faults"
}
puts "check_place: PASS"
