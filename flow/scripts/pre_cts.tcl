# CLOCK WIRES
# The tree is routed on M5 and M6, so it is estimated with M5's resistance, not the platform's far higher
# figure for clock wires.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well before the registers that
# read and write them. Their clock pins are taken off the clock for the build and hung on the register
# tree afterwards.
set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fakeram* [$master getName]] } { continue }
  set iterm [$inst findITerm clk]
  lappend ::memory_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}
puts "clock: [llength $::memory_clocks] memory clock pins held off the tree"
