# Power intent on the final layout

set upf $::env(FLOW_UPF)
set problems {}

# Read the layout, then the power intent
read_db $::env(FLOW_IN).odb
read_upf -file $upf
set block [ord::get_db_block]

# Write back what the router took from the file
write_upf $::env(FLOW_READBACK)
set handle [open $::env(FLOW_READBACK)]
set readback [string map [list "\\\n" " "] [read $handle]]
close $handle
puts "check_upf: $upf read back into $::env(FLOW_READBACK)"

# Supply nets and pins of the layout
set layout_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set layout_nets [$net getName] [$net getSigType]
  }
}
set layout_pins {}
foreach pin [$block getBTerms] {
  if {[$pin getSigType] in {POWER GROUND}} {
    dict set layout_pins [$pin getName] [[$pin getNet] getName]
  }
}
puts "check_upf: layout supplies [dict keys $layout_nets], pins [dict keys $layout_pins]"

# Check the one domain, over the whole block
set domains [$block getPowerDomains]
if {[llength $domains] != 1} {
  lappend problems "[llength $domains] power domains, not one"
}
foreach domain $domains {
  if {[$domain getElements] ne "."} {
    lappend problems "domain [$domain getName] holds '[$domain getElements]', not the whole block"
  }
}

# Check that the supply nets are exactly those of the layout
set upf_nets [lmap {match name} [regexp -all -inline -line {^create_supply_net (\S+)} $readback] {set name}]
foreach name $upf_nets {
  if {![dict exists $layout_nets $name]} {
    lappend problems "supply net $name is no supply net of the layout"
  }
}
dict for {name type} $layout_nets {
  if {$name ni $upf_nets} {
    lappend problems "the layout's $type net $name is not in the power intent"
  }
}

# Check that each supply port is a pin of the layout on its net
set upf_ports [lmap {match name} [regexp -all -inline -line {^create_supply_port (\S+)} $readback] {set name}]
foreach name $upf_ports {
  if {![dict exists $layout_pins $name]} {
    lappend problems "supply port $name is no supply pin of the layout"
  }
}
foreach {match net ports} [regexp -all -inline -line {^connect_supply_net (\S+) -ports \{([^\}]*)\}} $readback] {
  foreach port $ports {
    if {[dict exists $layout_pins $port] && [dict get $layout_pins $port] ne $net} {
      lappend problems "supply port $port joins $net, but its pin is on [dict get $layout_pins $port]"
    }
  }
}

# Check the domain's primary supplies by kind
set primaries [regexp -all -inline -line \
  {^set_domain_supply_net (\S+) -primary_power_net (\S+) -primary_ground_net (\S+)} $readback]
if {[llength $primaries] != 4} {
  lappend problems "[expr {[llength $primaries] / 4}] domains with primary supplies, not one"
}
foreach {match domain power ground} $primaries {
  foreach net [list $power $ground] type {POWER GROUND} {
    if {![dict exists $layout_nets $net] || [dict get $layout_nets $net] ne $type} {
      lappend problems "primary [string tolower $type] net $net of $domain is no $type net of the layout"
    }
  }
}

# Check that nothing switches, isolates, shifts or retains
foreach {kind objects} [list "power switches" [$block getPowerSwitches] isolations [$block getIsolations] \
  "level shifters" [$block getLevelShifters] "logic ports" [$block getLogicPorts]] {
  if {[llength $objects]} {
    lappend problems "[llength $objects] $kind"
  }
}
set handle [open $upf]
set source [read $handle]
close $handle
if {[regexp -line {^\s*set_retention\M} $source]} {
  lappend problems "a retention strategy"
}

foreach problem $problems {
  puts "check_upf: FAIL $problem"
}
if {[llength $problems]} {
  puts "check_upf: FAIL, $upf has [llength $problems] problems"
  exit 1
}
puts "check_upf: PASS, $upf gives one domain on [join $upf_nets { and }]"
