# Floorplan

source flow/settings.tcl
source $::env(FLOW_VALUES)
source $::env(FLOW_PINS)
set_thread_count $thread_count

# Read the views and the netlist
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Make the L-shaped die and its rows
puts "floorplan: die $die_width x $die_height um, notch from [lrange $notch 0 1]"
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
source $::env(FLOW_TRACKS)

# Find the macros by master and hierarchy
# Each role takes the master that its slots name.
set role_prefixes {
  keybuf u_keybuf
  bank   u_select
  rib    u_gather
}
set macro_roles [dict create]
dict for {role prefix} $role_prefixes {
  set slot [lsearch -inline -index 0 $macro_slots $role]
  if {$slot eq ""} {
    error "floorplan: no slot for role $role"
  }
  dict set macro_roles $role [list [lindex $slot 2] $prefix]
}
set found [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set role ""
  dict for {candidate match} $macro_roles {
    lassign $match wanted_master prefix
    if {$master eq $wanted_master && [regexp "^${prefix}\[./\]" $name]} {
      set role $candidate
    }
  }
  if {$role eq ""} {
    error "floorplan: macro $name ($master) has no slot"
  }
  dict lappend found $role $name
}

# Place each macro in its slot
set allowed_orients {R0 R180 MX MY}
set halo_boxes {}
foreach slot $macro_slots {
  lassign $slot role index master x y orient pin_side band
  if {$orient ni $allowed_orients} {
    error "floorplan: $role $index asks for $orient; the SRAMs take only $allowed_orients"
  }
  if {![dict exists $found $role]} {
    error "floorplan: no macro found for role $role"
  }
  set names [lsort -dictionary [dict get $found $role]]
  if {$index >= [llength $names]} {
    error "floorplan: role $role has [llength $names] macros, slot $index is empty"
  }
  set name [lindex $names $index]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  puts [format "floorplan: %-7s %d %-40s (%.3f %.3f) %s" $role $index $name $lx $ly [$inst getOrient]]

  # Keep a low density along the pin edge for the hold buffers
  if {$pin_side eq "left"} {
    set band_ux [expr {$lx - $macro_halo_x}]
    set band_lx [expr {$band_ux - $band}]
  } else {
    set band_lx [expr {$ux + $macro_halo_x}]
    set band_ux [expr {$band_lx + $band}]
  }
  create_blockage -region [list $band_lx $ly $band_ux $uy] -max_density $hold_band_density

  # Keep room below the pin edge's lower corner
  if {$pin_corner_depth > 0 && $role in $pin_corner_roles} {
    if {$pin_side eq "left"} {
      set corner_lx $band_lx
      set corner_ux [expr {$lx + $band}]
    } else {
      set corner_lx [expr {$ux - $band}]
      set corner_ux $band_ux
    }
    set corner_ly [expr {$ly - $macro_halo_y - $pin_corner_depth}]
    create_blockage -region [list $corner_lx $corner_ly $corner_ux $ly] -max_density $hold_band_density
    puts [format "floorplan: corner band of %s %d from (%.3f %.3f) to (%.3f %.3f)" $role $index \
      $corner_lx $corner_ly $corner_ux $ly]
  }
}
foreach role [dict keys $found] {
  set slots [llength [lsearch -all -index 0 $macro_slots $role]]
  if {[llength [dict get $found $role]] != $slots} {
    error "floorplan: [llength [dict get $found $role]] macros for role $role, $slots slots"
  }
}

# Keep the notch empty
# The L outline comes with reserved obstructions over the cut-away corner on
# every layer, flush with its edges. On the side pin layer that obstruction
# touches the end of every result pin, which the router marks as a short and
# an end-of-line fault at each pin, so it is replaced there by one that keeps
# notch_clearance from the vertical edge. The other layers stay obstructed up
# to the edge.
lassign [lmap value $notch {expr {round($value * $dbu)}}] notch_lx notch_ly notch_ux notch_uy
set clear_x [expr {$notch_lx + round($notch_clearance * $dbu)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $pin_layer_side && [$box xMin] < $clear_x
      && [$box xMax] > $notch_lx && [$box yMax] > $notch_ly} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set left [expr {[$layer getName] eq $pin_layer_side ? $clear_x : $notch_lx}]
  odb::dbObstruction_create $block $layer $left $notch_ly $notch_ux $notch_uy
}
odb::dbBlockage_create $block $notch_lx $notch_ly $notch_ux $notch_uy

# Place the pins
foreach place $pin_places {
  lassign $place port layer x y edge
  if {$edge eq "bottom"} {
    set size [list 0.024 $pin_depth]
  } else {
    set size [list $pin_depth 0.024]
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
}
puts "floorplan: [llength $pin_places] pins placed"

# Guard the notch edge between the result pins
# Sign-off reads the notch as obstructed up to its edge on every layer, so a
# wire on the side pin layer that ends short of the edge beside a pin's track
# breaks the spacing to it, though the router sees the gap. With the guard
# on, the gap stays open only for notch_clearance above and below each pin.
if {$notch_edge_guard} {
  set window [expr {round($notch_clearance * $dbu)}]
  set open {}
  foreach place $pin_places {
    lassign $place port layer x y edge
    if {$edge eq "notch" && $layer eq $pin_layer_side} {
      set pin_y [expr {round($y * $dbu)}]
      set half [expr {round(0.012 * $dbu)}]
      lappend open [list [expr {$pin_y - $half - $window}] [expr {$pin_y + $half + $window}]]
    }
  }
  set guard_layer [$tech findLayer $pin_layer_side]
  set from_y $notch_ly
  set pieces 0
  foreach gap [lsort -integer -index 0 $open] {
    lassign $gap gap_ly gap_uy
    if {$gap_ly > $from_y} {
      odb::dbObstruction_create $block $guard_layer $notch_lx $from_y $clear_x $gap_ly
      incr pieces
    }
    set from_y [expr {max($from_y, $gap_uy)}]
  }
  if {$from_y < $notch_uy} {
    odb::dbObstruction_create $block $guard_layer $notch_lx $from_y $clear_x $notch_uy
    incr pieces
  }
  puts "floorplan: notch edge guarded on $pin_layer_side in $pieces pieces, open at [llength $open] pins"
}

# Check the pins' clearance to the obstructions on their layer
set clearance [expr {round($notch_clearance * $dbu)}]
set crowded {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        set gap_x [expr {max([$box xMin] - [$shape xMax], [$shape xMin] - [$box xMax])}]
        set gap_y [expr {max([$box yMin] - [$shape yMax], [$shape yMin] - [$box yMax])}]
        if {max($gap_x, $gap_y) < $clearance} {
          lappend crowded "[$bterm getName] on $layer"
        }
      }
    }
  }
}
puts "floorplan: [llength $crowded] pins within $notch_clearance um of an obstruction"
if {[llength $crowded]} {
  error "floorplan: pins too close to an obstruction: [lrange $crowded 0 4]"
}

# Cut rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_height $row_min_height

# Save
report_design_area
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
