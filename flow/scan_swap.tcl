# Scan flop swap

source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(FLOW_IN).odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the netlist has no net scan_en"
}

# Swap each DFFHQN for the SDFH of the same drive and threshold
# Both have CLK, D and QN, so the data path keeps its polarity. SDFH has two
# more pins, which swapMaster refuses, so each flop is made again under its
# own name with its nets. The reset synchronizers' DFFASRHQN flops have no
# scan twin and stay off the chains.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name -> suffix]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFH$suffix]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFH$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan_swap: $swapped flops swapped to SDFH, SE on scan_en"
dict for {master_name count} $kept {
  puts "scan_swap: $count $master_name left as they are"
}
if {$swapped == 0} {
  error "scan_swap: no DFFHQN flops found"
}

# Save
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
