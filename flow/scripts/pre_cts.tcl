# CLOCK WIRES
# The tree is routed on M5 and M6, so it is estimated with M5's resistance, not the platform's far higher
# figure for clock wires.
set_wire_rc -clock -layer M5

# CLOCK GATES
# The RTL's clock gate is the kit's smallest RVT gate. Every copy becomes the gate that the settings name, so that
# the gated branches, which set the tree's balance, take a faster and stronger gate.
if { [info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne "" } {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      replace_cell [get_cells [$inst getName]] $::env(CLOCK_GATE_CELL)
      incr swapped
    }
  }
  puts "clock: $swapped clock gates made $::env(CLOCK_GATE_CELL)"
}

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

# PARTITION CLOCK PINS
# The partitions take their clock from a feed of their own, built after the tree.
source $::env(FLOW_SCRIPTS)/partition_clocks.tcl
foreach inst [partition_instances] {
  [$inst findITerm clk] disconnect
}
puts "clock: [llength [partition_instances]] partition clock pins held off the tree"

# PORT REGISTERS
# Input budgets count from the mean clock arrival with a least delay of 0, so in the partition the registers that
# take inputs are clocked ahead of the mean, where hold needs little padding. The tree builder makes the latency
# set on their clock pins into skew and then removes it.
if { [info exists ::env(PORT_CLOCK_LEAD)] } {
  set port_inputs {}
  foreach port [get_ports -quiet * -filter "direction == input"] {
    if { ![regexp {^(clk|rst_n|scan_enable|scan_in.*)$} [get_name $port]] } { lappend port_inputs $port }
  }
  set port_registers {}
  foreach pin [get_fanout -from $port_inputs -endpoints_only] {
    if { ![regexp {^(.*)/(D|SI)$} [get_full_name $pin] -> register] } { continue }
    set clock [get_pins -quiet $register/CLK]
    if { [llength $clock] } { lappend port_registers [get_full_name $clock] }
  }
  set port_registers [lsort -unique $port_registers]
  if { [llength $port_registers] } {
    set_clock_latency -$::env(PORT_CLOCK_LEAD) [get_pins $port_registers]
  }
  puts "clock: [llength $port_registers] registers that take inputs set $::env(PORT_CLOCK_LEAD) ps ahead"
}

source $::env(FLOW_SCRIPTS)/spare_hold.tcl
hold_spare_registers 0
