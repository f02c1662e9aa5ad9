# Power grid

source flow/settings.tcl
source $::env(FLOW_VALUES)
set_thread_count $thread_count
read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The M7 straps are the block's supply pins. M8 and M9 stay free for the
# parent's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from M6 to M7 are spread to 80 nm, because the default arrays leave
# 34 nm between cuts where the kit's rules ask for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_m6_cut_pitch

# Cross the SRAMs' M4 supply pins with M5
# The grid's halo stays half a row-pair inside the row cut, so that the
# rails next to a macro keep their vias to the core straps.
set sram_halo_x [expr {$macro_halo_x - 0.54}]
set sram_halo_y [expr {$macro_halo_y - 0.54}]
define_pdn_grid -name sram -macro -cells {fakeram7_.*} -orient {R0 R180 MX MY} \
  -halo [list $sram_halo_x $sram_halo_y] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that both nets are whole
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Keep the grid out of the notch
lassign $notch notch_lx notch_ly
set notch_x [expr {round($notch_lx * $dbu)}]
set notch_y [expr {round($notch_ly * $dbu)}]
set intruders 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        incr intruders
      }
    }
  }
}
if {$intruders} {
  error "pdn: $intruders supply shapes reach into the notch"
}

# List the feed points
# Each M7 strap is fed where a parent M8 strap would cross it, at the pitch
# set for the parent's grid, from the bottom of the strap.
set feed_pitch [expr {round($feed_pitch_y * $dbu)}]
set sources [open $::env(FLOW_FEEDS) w]
puts $sources "# M7 feed points of the block's supply, in um"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set first [expr {([$box yMin] / $feed_pitch + 1) * $feed_pitch}]
      for {set y $first} {$y < [$box yMax]} {incr y $feed_pitch} {
        lappend points [format {["M7", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  if {![llength $points]} {
    error "pdn: no M7 strap on $net"
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "pdn: $net fed at [llength $points] points"
}
close $sources

# Save
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
