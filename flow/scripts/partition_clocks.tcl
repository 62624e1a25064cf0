# PARTITION CLOCK PINS
# The tree builder balances a partition by its view's longest insertion delay, which clocked the top's own
# registers some 50 ps after the partitions' in flat timing. Buffers go ahead of each partition's clock pin
# until its registers' mean arrival, the pin's arrival plus the partition's mean insertion delay, comes near
# the top's own mean at the slow corner, and the last buffer is then sized among the delay cells to close the
# gap to a few picoseconds.
set ::partition_delay_cells {}
foreach size { 2 3 4 4f 5 6f 8 10 12f } {
  foreach flavour { L SL } {
    set cell [get_lib_cells -quiet */BUFx${size}_ASAP7_75t_$flavour]
    if { [llength $cell] } { lappend ::partition_delay_cells [get_name [lindex $cell 0]] }
  }
}

proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "trie_partition" } { lappend found $inst }
  }
  return $found
}

proc partition_insertion {} {
  set file [open $::env(PARTITION_LATENCY)]
  set insertion [string trim [read $file]]
  close $file
  return $insertion
}

# How far the partition's registers lie before the top's mean, in ps
proc partition_gap { name insertion top_mean } {
  with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins $name/clk] }
  if { ![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    error "no clock arrival at $name/clk"
  }
  return [expr { $top_mean - ($early + $late) / 2 - $insertion }]
}

# The delay buffer that drives a partition's clock pin, if any
proc partition_delay_buffer { inst } {
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if { $driver eq "NULL" || ![string match clkdelay_* [[$driver getInst] getName]] } { return "" }
  return [$driver getInst]
}

proc size_delay_buffer { buffer name insertion top_mean target parasitics } {
  set best ""
  foreach cell $::partition_delay_cells {
    replace_cell [get_cells [$buffer getName]] $cell
    estimate_parasitics $parasitics
    set gap [partition_gap $name $insertion $top_mean]
    if { $best eq "" || abs($gap - $target) < abs([lindex $best 1] - $target) } { set best [list $cell $gap] }
  }
  replace_cell [get_cells [$buffer getName]] [lindex $best 0]
  estimate_parasitics $parasitics
  return $best
}

# Adds delay buffers while the gap exceeds the target by over half a buffer, then sizes the last one.
proc balance_partition_clocks { target parasitics } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set insertion [partition_insertion]
  estimate_parasitics $parasitics
  set top_mean [mean_clock_arrival clk slow]
  foreach inst [partition_instances] {
    set name [$inst getName]
    for { set step 0 } { 1 } { incr step } {
      set gap [partition_gap $name $insertion $top_mean]
      puts [format "clock: %s registers %.1f ps before the top's mean after %d buffers" $name $gap $step]
      if { $gap < $target + 9.0 || $step == 8 } { break }
      set pin [[$inst findITerm clk] getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2.0 / $micron }]
      set y [expr { ([$pin yMin] + [$pin yMax]) / 2.0 / $micron }]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $name/clk] -location [list $x $y] \
        -buffer_name clkdelay_${name}_$step -net_name clkdelay_${name}_$step
      [[$inst findITerm clk] getNet] setSigType CLOCK
      estimate_parasitics $parasitics
    }
    size_partition_buffer $inst $insertion $top_mean $target $parasitics
  }
}

proc size_partition_buffer { inst insertion top_mean target parasitics } {
  set name [$inst getName]
  set buffer [partition_delay_buffer $inst]
  if { $buffer eq "" } {
    puts "clock: $name has no delay buffer to size"
    return
  }
  lassign [size_delay_buffer $buffer $name $insertion $top_mean $target $parasitics] cell gap
  puts [format "clock: %s registers %.1f ps before the top's mean with %s last (target %.1f)" $name $gap $cell $target]
}

# Takes out the delay buffer that drives a partition's clock pin
proc remove_delay_buffer { inst buffer } {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  [$inst findITerm clk] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  [$inst findITerm clk] connect $input
}

# Sizes the last buffer of each partition again, on better parasitics. A partition without one that lies more
# than a few picoseconds before the target gets one, which stays only if some size of it comes nearer the
# target. The constraints are read again for the mean arrival, which the stage's saved copy leaves out.
proc resize_partition_clocks { target parasitics } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set insertion [partition_insertion]
  estimate_parasitics $parasitics
  set top_mean [mean_clock_arrival clk slow]
  foreach inst [partition_instances] {
    set name [$inst getName]
    set gap [partition_gap $name $insertion $top_mean]
    puts [format "clock: %s registers %.1f ps before the top's mean before sizing" $name $gap]
    if { [partition_delay_buffer $inst] eq "" && $gap > $target + 4.0 } {
      set pin [[$inst findITerm clk] getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2.0 / $micron }]
      set y [expr { ([$pin yMin] + [$pin yMax]) / 2.0 / $micron }]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $name/clk] -location [list $x $y] \
        -buffer_name clkdelay_${name}_route -net_name clkdelay_${name}_route
      [[$inst findITerm clk] getNet] setSigType CLOCK
      lassign [size_delay_buffer [partition_delay_buffer $inst] $name $insertion $top_mean $target $parasitics] cell sized
      if { abs($sized - $target) < abs($gap - $target) } {
        puts [format "clock: %s registers %.1f ps before the top's mean with a new %s (target %.1f)" $name $sized $cell $target]
      } else {
        remove_delay_buffer $inst [partition_delay_buffer $inst]
        estimate_parasitics $parasitics
        puts [format "clock: %s keeps no delay buffer, since the least one comes %.1f ps from the target" $name \
          [expr { abs($sized - $target) }]]
      }
      continue
    }
    size_partition_buffer $inst $insertion $top_mean $target $parasitics
  }
}
