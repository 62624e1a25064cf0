# SPARE REGISTERS AROUND THE TREE
# The spare cells are dont_touch, but the tree builder stops at a dont_touch sink, so the spare registers are
# released for the build and held again after it.
proc hold_spare_registers { held } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential] } { continue }
    $inst setDoNotTouch $held
    incr count
  }
  if { !$count && [info exists ::env(SPARE_GROUPS)] && [llength $::env(SPARE_GROUPS)] } {
    error "the level has spare groups but no spare registers"
  }
  puts "spare: $count registers [expr { $held ? {held} : {released for the tree} }]"
}
