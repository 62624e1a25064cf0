source $::env(FLOW_SCRIPTS)/partition_clocks.tcl
source $::env(FLOW_SCRIPTS)/hold_repair.tcl
source $::env(FLOW_SCRIPTS)/memory_clocks.tcl
source $::env(FLOW_SCRIPTS)/spare_hold.tcl
hold_spare_registers 1

# MEMORY CLOCK PINS
# Each memory gets a buffer of its own beside its clock pin, a copy of the register leaf buffer nearest to
# it and fed from the same net, so that it is clocked with the registers that drive and read it. Only
# buffers and inverters are followed from the root, never a clock gate.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach memory $::memory_clocks {
  lassign $memory inst root
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set nearest ""
  set nearest_distance ""
  set nets [list $root]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } { continue }
      set load [$iterm getInst]
      set name [[$load getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV)} $name] } {
        lappend nets [[$load findITerm Y] getNet]
      } elseif { [string match SDFH* $name] } {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if { !$leaf || $driver eq "NULL" } { continue }
    lassign [$driver getAvgXY] found x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest [$driver getInst]
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } { error "no register leaf of the clock reaches [$inst getName]" }
  set name [string map { . _ } [$inst getName]]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_$name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  puts [format "clock: %s from the input of %s, %.1f um away" [$inst getName] [$nearest getName] \
    [expr { $nearest_distance / double($micron) }]]
}
global_connect
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
align_memory_clocks -placement

# PARTITION CLOCK FEED
# The partitions' registers are set level with the top's own at both corners.
if { [llength [partition_instances]] } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  build_partition_feed
  balance_partition_feed {slow 0.0 fast 0.0} -placement
}

# SCAN CHAINS BY CLOCK BRANCH
source $::env(FLOW_SCRIPTS)/scan_order.tcl

# CONSTRAINTS AFTER THE CLOCK TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/dont_use.tcl
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Every port input needs hold buffers against a minimum delay of 0 at the mean arrival, so the repair may
# add more buffers than the flow's default share of the cells.
repair_setup_then_hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
