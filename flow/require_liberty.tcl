# Stop on a cell without a Liberty view

# A timing model would drop the arcs through such a cell and a power report
# would count it as zero, so the session stops instead. Fill, taps and decaps
# have supply pins only and no view.
set liberty_missing [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $liberty_missing $name]} {
    dict lappend liberty_missing $name [$inst getName]
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals && ![llength [get_lib_cells -quiet */$name]]} {
    dict lappend liberty_missing $name [$inst getName]
  }
}
if {[dict size $liberty_missing]} {
  dict for {name insts} $liberty_missing {
    puts "require_liberty: $name has no Liberty cell ([llength $insts] instances, first [lindex $insts 0])"
  }
  error "require_liberty: [dict size $liberty_missing] masters of the layout have no Liberty cell"
}
puts "require_liberty: every cell with signal pins has a Liberty cell"
