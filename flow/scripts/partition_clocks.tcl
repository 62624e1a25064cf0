# PARTITION CLOCK FEED
# The four partitions take their clock over a tree of their own, laid out as an H below the clock port, so that
# mirrored instances get the same stages, wire lengths and layers. The tree builder sees none of it: the pins are
# taken off the clock before the tree and hung on the feed after it.
set ::feed_cell [expr { [info exists ::env(FEED_CELL)] ? $::env(FEED_CELL) : "BUFx16f_ASAP7_75t_L" }]
set ::feed_delay_cells {}
foreach size { 2 3 4 4f 5 6f 8 10 12f } {
  foreach flavour { L SL } {
    set cell [get_lib_cells -quiet */BUFx${size}_ASAP7_75t_$flavour]
    if { [llength $cell] } { lappend ::feed_delay_cells [get_name [lindex $cell 0]] }
  }
}

proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "trie_partition" } { lappend found $inst }
  }
  return $found
}

# The partition's mean insertion delay from its clock pin at a corner of the flow, in ps
proc partition_insertion { corner } {
  set path [string map [list _slow. _$corner.] $::env(PARTITION_LATENCY)]
  set file [open $path]
  set insertion [string trim [read $file]]
  close $file
  return $insertion
}

proc box_center { box } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $micron }]]
}

proc box_microns { box } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $value / double($micron) } }]
}

# A buffer centred on x y, on the clock net that it drives
proc feed_buffer { name x y input } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::feed_cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round(($x - [$master getWidth] / 2.0 / $micron) * $micron) }] \
    [expr { round(($y - [$master getHeight] / 2.0 / $micron) * $micron) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Builds the feed and hangs the partitions' clock pins on it. The pins were taken off the clock before the tree.
proc build_partition_feed {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set clock [$port getNet]
  lassign [box_center [$port getBBox]] port_x port_y

  # Channels between the two western and the two eastern join tables
  set tables {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeram7_2048x39" } { lappend tables [box_microns [$inst getBBox]] }
  }
  if { [llength $tables] != 4 } { error "expected four join tables, found [llength $tables]" }
  set tables [lsort -real -index 0 $tables]
  set west_x [expr { ([lindex $tables 0 2] + [lindex $tables 1 0]) / 2.0 }]
  set east_x [expr { ([lindex $tables 2 2] + [lindex $tables 3 0]) / 2.0 }]
  set table_top [tcl::mathfunc::max {*}[lmap table $tables { lindex $table 3 }]]
  set core_top [lindex [box_microns [$block getCoreArea]] 3]

  set pins {}
  foreach inst [partition_instances] {
    lassign [box_center [[$inst findITerm clk] getBBox]] x y
    dict set pins [$inst getName] [list $x $y]
  }
  if { [dict size $pins] != 4 } { error "expected four partitions, found [dict size $pins]" }
  set pin_ys [lmap {name pin} $pins { lindex $pin 1 }]
  set tap_y [expr { ([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0 }]

  # Root under the port, then down each table channel to a tap midway between the pins, which drives one buffer
  # for each partition at the height of its pin. The longest leg, from the band to the tap, is 89 um, so that
  # the feed, like the partitions' own trees and the top's, takes most of its delay in cells at both corners.
  set band_y [expr { ($table_top + $core_top) / 2.0 }]
  set root [feed_buffer clkfeed_root $port_x $band_y $clock]
  set feed {}
  set middle [expr { [info exists ::env(FEED_MIDDLE_STAGE)] && $::env(FEED_MIDDLE_STAGE) }]
  foreach side { west east } x [list $west_x $east_x] {
    set corner [feed_buffer clkfeed_${side}_band $x $band_y [[$root findITerm Y] getNet]]
    if { $middle } {
      set corner [feed_buffer clkfeed_${side}_middle $x [expr { ($band_y + $tap_y) / 2.0 }] [[$corner findITerm Y] getNet]]
    }
    set tap [feed_buffer clkfeed_${side}_tap $x $tap_y [[$corner findITerm Y] getNet]]
    dict set feed $side [list $x [[$tap findITerm Y] getNet]]
  }
  foreach inst [partition_instances] {
    lassign [dict get $pins [$inst getName]] x y
    set side [expr { abs($x - $west_x) < abs($x - $east_x) ? "west" : "east" }]
    lassign [dict get $feed $side] tap_x tap_net
    set buffer [feed_buffer clkfeed_[$inst getName] $tap_x $y $tap_net]
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect [[$buffer findITerm Y] getNet]
  }
  # The layers of the feed's nets are the layout program's own setting, given by a hook.
  if { [info exists ::env(FEED_ROUTING_TCL)] } {
    source $::env(FEED_ROUTING_TCL)
  }
  foreach inst [$block getInsts] {
    if { ![string match clkfeed_* [$inst getName]] } { continue }
    lassign [box_center [$inst getBBox]] x y
    puts [format "clock feed: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
  }
  global_connect
}

# Parasitics for the next timing: estimated, or those extracted from the routed wires, which a resized cell keeps
proc feed_parasitics { parasitics } {
  if { $parasitics ne "-extracted" } { estimate_parasitics $parasitics }
}

# The feed's cells and nets stay as built through the repairs.
proc hold_partition_feed { held } {
  set cells [get_cells -quiet {clkfeed_* clkdelay_*}]
  set nets [get_nets -quiet {clkfeed_* clkdelay_*}]
  if { $held } {
    set_dont_touch $cells
    set_dont_touch $nets
  } else {
    unset_dont_touch $cells
    unset_dont_touch $nets
  }
}

# Mean arrival of the partitions' registers less the top's own mean, at a corner, in ps: one figure for each
# instance and their mean
proc partition_offsets { corner } {
  set top_mean [mean_clock_arrival clk $corner]
  set insertion [partition_insertion $corner]
  set offsets {}
  foreach inst [partition_instances] {
    set name [$inst getName]
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $name/clk] }
    if { ![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
      error "no clock arrival at $name/clk"
    }
    dict set offsets $name [expr { ($early + $late) / 2 + $insertion - $top_mean }]
    dict set ::feed_pin_arrival $corner $name [expr { ($early + $late) / 2 }]
  }
  dict set offsets mean [expr { [tcl::mathop::+ {*}[dict values $offsets]] / 4.0 }]
  return $offsets
}

proc report_partition_offsets { label } {
  foreach corner { slow fast } {
    set offsets [partition_offsets $corner]
    puts [format "clock feed %s, %s: top's mean %.1f ps, partitions' pins %s ps, insertion %.1f ps" $label $corner \
      [mean_clock_arrival clk $corner] [join [lmap value [dict values [dict get $::feed_pin_arrival $corner]] { format %.1f $value }] /] \
      [partition_insertion $corner]]
    puts [format "clock feed %s, %s: partitions %+.1f ps from the top's mean (%s)" $label $corner [dict get $offsets mean] \
      [join [lmap {name offset} $offsets { if { $name eq "mean" } continue; format "%s %+.1f" $name $offset }] ", "]]
  }
}

# How far the partitions' mean offset misses the targets at both corners
proc feed_miss { targets } {
  set miss 0.0
  foreach corner { slow fast } {
    set offset [dict get [partition_offsets $corner] mean]
    set miss [expr { max($miss, abs($offset - [dict get $targets $corner])) }]
  }
  return $miss
}

# The delay cells of one side: ahead of the top's tree when the partitions come late, ahead of the feed's root
# when they come early
proc delay_load_pin { side } {
  set block [ord::get_db_block]
  if { $side eq "top" } {
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
      set name [[$iterm getInst] getName]
      if { [$iterm isInputSignal] && ![string match clkfeed_* $name] && ![string match clkdelay_feed_* $name] } {
        return $iterm
      }
    }
    error "no tree root on the clock port"
  }
  return [[$block findInst clkfeed_root] findITerm A]
}

proc delay_chain { side } {
  return [lsort -dictionary [lmap cell [get_cells -quiet clkdelay_${side}_*] { get_name $cell }]]
}

# Takes out the delay cell of a side nearest the port
proc remove_delay_cell { side } {
  set block [ord::get_db_block]
  set inst [$block findInst [lindex [delay_chain $side] end]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } { lappend loads $iterm }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# Moves delay while the partitions' mean offset at the slow corner lies more than half a cell from the target:
# a cell comes out of the early side's chain if it has one, else one goes into the late side's. The last cell is
# then sized for the least miss at both corners. Each corner has a target of its own, since routing moves the
# two sides apart by different amounts at each.
proc balance_partition_feed { targets parasitics } {
  hold_partition_feed 0
  estimate_parasitics $parasitics
  report_partition_offsets "before balancing"
  set offset [expr { [dict get [partition_offsets slow] mean] - [dict get $targets slow] }]
  for { set step 0 } { abs($offset) > 9.0 && $step < 8 } { incr step } {
    set late [expr { $offset > 0 ? "top" : "feed" }]
    set early [expr { $offset > 0 ? "feed" : "top" }]
    if { [llength [delay_chain $early]] } {
      remove_delay_cell $early
      set change "one delay cell out ahead of the $early"
    } else {
      set iterm [delay_load_pin $late]
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      # Cells ahead of the top's tree stand at the port, so that the port's own net stays short.
      if { $late eq "top" } {
        lassign [box_center [[[ord::get_db_block] findBTerm clk] getBBox]] x y
        set y [expr { $y - 4.0 }]
      } else {
        lassign [box_center [$iterm getBBox]] x y
        set y [expr { $y - 2.0 }]
      }
      set name clkdelay_${late}_[llength [delay_chain $late]]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
        -buffer_name $name -net_name $name
      [$iterm getNet] setSigType CLOCK
      set change "one delay cell in ahead of the $late"
    }
    estimate_parasitics $parasitics
    set offset [expr { [dict get [partition_offsets slow] mean] - [dict get $targets slow] }]
    puts [format "clock feed: %s, partitions %+.1f ps from the target at the slow corner" $change $offset]
  }
  size_feed_delay $targets $parasitics

  # Where the sizes leave the corners apart, a chain one cell longer is tried and sized again. Its cells come out
  # larger and faster, and such a chain scales between the corners more as the partitions' path does. The
  # shorter chain stays where the longer one gains nothing.
  if { [feed_miss $targets] > 2.0 && [llength [delay_chain top]] } {
    set kept [feed_miss $targets]
    set masters [dict create]
    foreach name [delay_chain top] {
      dict set masters $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
    }
    set iterm [delay_load_pin top]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [box_center [[[ord::get_db_block] findBTerm clk] getBBox]] x y
    set name clkdelay_top_[llength [delay_chain top]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin -location [list $x [expr { $y - 4.0 }]] \
      -buffer_name $name -net_name $name
    [$iterm getNet] setSigType CLOCK
    size_feed_delay $targets $parasitics
    if { [feed_miss $targets] < $kept - 0.5 } {
      puts [format "clock feed: a longer chain, %.1f ps from the targets at worst against %.1f" [feed_miss $targets] $kept]
    } else {
      remove_delay_cell top
      dict for { name master } $masters { replace_cell [get_cells $name] $master }
      estimate_parasitics $parasitics
      puts [format "clock feed: the longer chain gained nothing (%.1f ps against %.1f) and is taken out" \
        [feed_miss $targets] $kept]
    }
  }
  report_partition_offsets "balanced"
  hold_partition_feed 1
}

# Sizes each delay cell of both sides in turn among the delay cells, for the least miss at both corners. The
# flavours scale differently between the corners, which lets the two corners be met together. One cell's best
# size depends on the others', so the rounds repeat until one gains less than 0.1 ps, three at most.
proc size_feed_delay { targets parasitics } {
  if { ![llength $::feed_delay_cells] } { error "clock feed: no delay cell found among the libraries read" }
  feed_parasitics $parasitics
  set last [feed_miss $targets]
  for { set round 1 } { $round <= 3 } { incr round } {
    foreach cell_name [concat [delay_chain top] [delay_chain feed]] {
      set best ""
      foreach cell $::feed_delay_cells {
        replace_cell [get_cells $cell_name] $cell
        feed_parasitics $parasitics
        set miss [feed_miss $targets]
        if { $best eq "" || $miss < [lindex $best 1] } { set best [list $cell $miss] }
      }
      replace_cell [get_cells $cell_name] [lindex $best 0]
      feed_parasitics $parasitics
      puts [format "clock feed: %s sized to %s, %.1f ps from the targets at worst" $cell_name {*}$best]
    }
    set miss [feed_miss $targets]
    if { $last - $miss < 0.1 } { break }
    set last $miss
  }
}

# Cells among which each partition's own feed buffer is sized on the routed wires
set ::feed_leaf_cells {}
foreach size { 8 10 12 12f 16f 24 } {
  foreach flavour { L SL } {
    set cell [get_lib_cells -quiet */BUFx${size}_ASAP7_75t_$flavour]
    if { [llength $cell] } { lappend ::feed_leaf_cells [get_name [lindex $cell 0]] }
  }
}

# FEED_ROUTED_TRIMS gives for each instance by how much sign-off's extraction reads its feed later than the
# flow's, less the mean over the four, at SS and FF in ps: "instance slow fast" for each. A level with partitions
# must give them; a trim of 0 is written out.
proc feed_routed_trims {} {
  set trims {}
  if { ![info exists ::env(FEED_ROUTED_TRIMS)] || [string trim $::env(FEED_ROUTED_TRIMS)] eq "" } {
    error "FEED_ROUTED_TRIMS is not set: each partition's feed buffer needs its trim, 0 0 where there is none"
  }
  set words $::env(FEED_ROUTED_TRIMS)
  if { [llength $words] % 3 != 0 } { error "FEED_ROUTED_TRIMS: expected instance, slow and fast trims, got '$words'" }
  foreach { name slow fast } $words {
    if { ![string is double -strict $slow] || ![string is double -strict $fast] } {
      error "FEED_ROUTED_TRIMS: trims of $name are not numbers: '$slow' '$fast'"
    }
    dict set trims $name [dict create slow $slow fast $fast]
  }
  set names [lsort [lmap inst [partition_instances] { $inst getName }]]
  if { [lsort [dict keys $trims]] ne $names } {
    error "FEED_ROUTED_TRIMS names [lsort [dict keys $trims]], the layout holds $names"
  }
  return $trims
}

# How far each instance misses its own aim, at worst over both corners: each aims at the level's target less its
# trim, so that sign-off's extraction reads the four alike and about the targets' place.
proc feed_aim_misses { targets trims } {
  set misses {}
  foreach name [dict keys $trims] { dict set misses $name 0.0 }
  foreach corner { slow fast } {
    set offsets [partition_offsets $corner]
    foreach name [dict keys $trims] {
      set aim [expr { [dict get $targets $corner] - [dict get $trims $name $corner] }]
      dict set misses $name [expr { max([dict get $misses $name], abs([dict get $offsets $name] - $aim)) }]
    }
  }
  return $misses
}

proc feed_instance_miss { targets trims } {
  return [tcl::mathfunc::max {*}[dict values [feed_aim_misses $targets $trims]]]
}

# Sizes each partition's own feed buffer in turn, twice over, for the least miss of its instance's aim; a size
# that gains nothing leaves the cell as it was. The delay cells ahead of the feed have set the mean as near the
# targets as they reach; these buffers set each instance's place.
proc size_feed_leaves { targets trims } {
  if { ![llength $::feed_leaf_cells] } { error "clock feed: no feed buffer found among the libraries read" }
  for { set round 1 } { $round <= 2 } { incr round } {
    foreach name [lsort [dict keys $trims]] {
      set cell_name clkfeed_$name
      set kept [[[[ord::get_db_block] findInst $cell_name] getMaster] getName]
      set best [list $kept [dict get [feed_aim_misses $targets $trims] $name]]
      foreach cell $::feed_leaf_cells {
        if { $cell eq $kept } { continue }
        replace_cell [get_cells $cell_name] $cell
        set miss [dict get [feed_aim_misses $targets $trims] $name]
        if { $miss < [lindex $best 1] - 0.05 } { set best [list $cell $miss] }
      }
      replace_cell [get_cells $cell_name] [lindex $best 0]
      puts [format "clock feed: %s sized to %s, %.1f ps from its aim at worst" $cell_name {*}$best]
    }
  }
}

# On the routed wires the delay cells are only sized, and the caller routes what changed. With trims, each
# partition's own buffer is sized after them.
proc size_routed_feed { targets } {
  hold_partition_feed 0
  report_partition_offsets "routed"
  size_feed_delay $targets -extracted
  set trims [feed_routed_trims]
  puts [format "clock feed: %.1f ps from the instances' aims at worst before the partitions' buffers are sized" \
    [feed_instance_miss $targets $trims]]
  size_feed_leaves $targets $trims
  report_partition_offsets "routed and sized"
  check_feed_aims $targets $trims
  hold_partition_feed 1
}

# An instance's miss of its aim is about where flat timing on sign-off's extraction will read it from the top's
# mean, so a miss beyond FEED_AIM_GUARD (ps) stops the flow here rather than at flat timing's 5-ps bound.
proc check_feed_aims { targets trims } {
  if { ![info exists ::env(FEED_AIM_GUARD)] || ![string is double -strict $::env(FEED_AIM_GUARD)] } {
    error "FEED_AIM_GUARD is not set to a number of ps"
  }
  set beyond {}
  foreach corner { slow fast } {
    set offsets [partition_offsets $corner]
    foreach name [lsort [dict keys $trims]] {
      set miss [expr { [dict get $offsets $name] - ([dict get $targets $corner] - [dict get $trims $name $corner]) }]
      puts [format "clock feed: %s %s %+.1f ps from its aim, about its offset in flat timing" $name $corner $miss]
      if { abs($miss) > $::env(FEED_AIM_GUARD) } { lappend beyond [format "%s %s %+.1f" $name $corner $miss] }
    }
  }
  if { [llength $beyond] } {
    error "clock feed: beyond the guard of $::env(FEED_AIM_GUARD) ps from the aims: [join $beyond {, }]"
  }
}
