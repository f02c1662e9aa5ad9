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
set macro_roles {
  keybuf {fakeram7_64x256 u_keybuf}
  bank   {fakeram7_256x32 u_select}
  rib    {fakeram7_256x32 u_gather}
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
}
foreach role [dict keys $found] {
  set slots [llength [lsearch -all -index 0 $macro_slots $role]]
  if {[llength [dict get $found $role]] != $slots} {
    error "floorplan: [llength [dict get $found $role]] macros for role $role, $slots slots"
  }
}

# Keep the notch empty
# The die outline already excludes it; the blockages stop the router and
# the placer from using the corner of the bounding box all the same.
lassign $notch notch_lx notch_ly notch_ux notch_uy
set notch_dbu [list [expr {round(($notch_lx + $notch_clearance) * $dbu)}] \
  [expr {round(($notch_ly + $notch_clearance) * $dbu)}] \
  [expr {round($notch_ux * $dbu)}] [expr {round($notch_uy * $dbu)}]]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer {*}$notch_dbu
}
odb::dbBlockage_create $block {*}$notch_dbu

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

# Cut rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_height $row_min_height

# Save
report_design_area
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
