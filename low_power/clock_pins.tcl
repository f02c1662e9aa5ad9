# Clock-pin power of clock gates and registers

# Read the routed layout with the workload's activity
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set scene [sta::cmd_scene]

# Sort the cells that take a clock
set gates {}
set registers {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match ICG* $cell]} {
    lappend gates $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    lappend registers $inst
  }
}
puts "clock_pins: [llength $gates] clock gates, [llength $registers] registers"

# Record each one's power under the workload
foreach inst [concat $gates $registers] {
  set annotated([get_full_name $inst]) [lindex [sta::instance_power $inst $scene] 3]
}

# Quiet every pin but the clock
# A register then spends only what its clock pin costs, and a gate held shut
# only what its clock pin costs in every cycle.
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "power" && [get_property $pin direction] ne "ground"
        && [get_property $pin lib_pin_name] ne "CLK"} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}
foreach inst $gates {
  foreach name {ENA SE GCLK} {
    sta::set_power_pin_activity [get_pins [get_full_name $inst]/$name] 0 0
  }
}

# Write both figures, in watts
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tkind\tworkload_w\tclock_only_w"
foreach kind {gate register} list [list $gates $registers] {
  foreach inst $list {
    set name [get_full_name $inst]
    set quiet [lindex [sta::instance_power $inst $scene] 3]
    puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] $kind $annotated($name) $quiet] \t]
  }
}
close $table
puts "clock_pins: wrote $::env(POWER_OUT)"
