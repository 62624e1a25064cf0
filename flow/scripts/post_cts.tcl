# MEMORY CLOCK PINS
# Each memory gets a buffer of its own beside its clock pin, a copy of the register leaf buffer nearest to
# it and fed from the same net, so that it is clocked with the registers that drive and read it. Only
# buffers are followed from the root, never a clock gate.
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
      if { [string match BUF* $name] } {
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

# PARTITION CLOCK PINS
# The tree builder balances a partition by its view's longest insertion delay, which clocked the top's own
# registers some 50 ps after the partitions' in flat timing. Buffers go ahead of each partition's clock pin
# until its registers' mean arrival, the pin's arrival plus the partition's mean insertion delay, comes within
# half a buffer of the top's own mean at the slow corner.
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "trie_partition" } { lappend partitions $inst }
}
if { [llength $partitions] } {
  set file [open $::env(PARTITION_LATENCY)]
  set insertion [string trim [read $file]]
  close $file
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set top_mean [mean_clock_arrival clk slow]
  set delay_cell BUFx4f_ASAP7_75t_L
  foreach inst $partitions {
    set name [$inst getName]
    for { set step 0 } { 1 } { incr step } {
      with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins $name/clk] }
      if { ![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
        error "no clock arrival at $name/clk"
      }
      set gap [expr { $top_mean - ($early + $late) / 2 - $insertion }]
      puts [format "clock: %s registers %.1f ps before the top's mean after %d buffers" $name $gap $step]
      if { $gap < 10.0 || $step == 8 } { break }
      set pin [[$inst findITerm clk] getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2.0 / $micron }]
      set y [expr { ([$pin yMin] + [$pin yMax]) / 2.0 / $micron }]
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/clk] -location [list $x $y] \
        -buffer_name clkdelay_${name}_$step -net_name clkdelay_${name}_$step
      [[$inst findITerm clk] getNet] setSigType CLOCK
      estimate_parasitics -placement
    }
  }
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
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
