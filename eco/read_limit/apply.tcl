# Revision 1.2 on the derivative's spare cells

source flow/settings.tcl
source eco/read_limit/settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# Find objects by the netlist's names
# Names from synthesis keep their brackets escaped in the database.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
proc find_inst {name} {
  global block
  foreach candidate [list [escaped $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "read_limit: no cell $name"
}
proc find_net {name} {
  global block
  foreach candidate [list [escaped $name] $name] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# Note every cell with its master, place and orientation
proc cell_list {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set cells_before [cell_list]

# Read the pin connections
set edits {}
set handle [open $::env(FLOW_EDITS)]
while {[gets $handle line] >= 0} {
  if {$line ne ""} {
    lappend edits [split $line \t]
  }
}
close $handle

# Open an incremental global route
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Move each pin to its net, making the change's new nets
# Spare cells are held with dont_touch, which is lifted for the rewiring and
# then set again, so that no later step sizes or moves a used spare either.
set touched [dict create]
set made 0
set held {}
foreach edit $edits {
  lassign $edit name pin net_name
  set inst [find_inst $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "read_limit: no pin $pin on $name"
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    if {![string match read_limit_* $net_name]} {
      error "read_limit: no net $net_name for $name/$pin"
    }
    set net [odb::dbNet_create $block $net_name]
    incr made
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      continue
    }
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched [$net getName] 1
}
foreach inst [lsort -unique $held] {
  $inst setDoNotTouch 1
}
puts "read_limit: [llength $edits] pins on [dict size $touched] nets, $made nets made"

# Drop nets left with nothing on them, such as a spare tie's
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {![llength [$net getBTerms]]} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
      dict unset touched $name
      incr dropped
    }
  }
}
puts "read_limit: $dropped nets left with one pin or none dropped"

# Route the touched nets again, and only those
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Antennas on the new wires are mended by layer jumps alone, since a diode
# would be a new cell.
detailed_route -output_drc $reports/1_edit_drc.rpt -droute_end_iter $route_iterations -bridge_antennas -verbose 1
set violations [detailed_route_num_drvs]
puts "read_limit: $violations router violations after the change"
if {$violations} {
  error "read_limit: $violations router violations, see $reports/1_edit_drc.rpt"
}
set antennas [check_antennas]
puts "read_limit: $antennas antenna violations"
if {$antennas} {
  error "read_limit: $antennas antenna violations after the change"
}

# Every cell keeps its master, place and orientation
set cells_after [cell_list]
set differ 0
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne [dict get $cells_before $name]} {
    incr differ
  }
}
set added [expr {[dict size $cells_after] - [dict size $cells_before] + $differ}]
puts "read_limit: [dict size $cells_after] cells, $differ changed or gone, [expr {$added - $differ}] new"
if {$differ || [dict size $cells_after] != [dict size $cells_before]} {
  error "read_limit: the change moved, resized, added or removed a cell"
}

# Save
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
