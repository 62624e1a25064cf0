# SCAN CHAINS BY CLOCK BRANCH
# The chains that were stitched by location mix gated and free branches of the tree, so almost every link
# crossed two branches and needed hold buffers. Once the tree stands, each chain is stitched again leaf by
# leaf: the flops under one leaf buffer follow each other, and only the links between leaves cross branches.
# The leaves are split north to south into chains of about equal length.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_CHAIN_FIRST)

proc center_of { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# The net behind a chain of single-load buffers
proc through_buffers { net } {
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] eq "INPUT" } { lappend loads $iterm }
    }
    if { [llength $loads] != 1 } { return $net }
    set inst [[lindex $loads 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } { return $net }
    set net [[$inst findITerm Y] getNet]
  }
}

# Buffers left with no load, and their nets, back toward the driver, up to a chain's start
proc prune { net sources } {
  while { $net ne "NULL" && $net ni $sources && [llength [$net getBTerms]] == 0 } {
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] eq "INPUT" } { return }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } { return }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# CHAIN ENDS
# A chain starts on the net behind its scan input's buffers and ends at the pin that drives its scan
# output, through the buffers that serve that port alone. A buffer that also drives logic stays where it is.
# A chain through a partition is stitched as two segments, one from its scan input to the partition's scan
# input and one from the partition's scan output to its own. The first ends at the partition's pin itself,
# since the port's input buffers serve that pin alone: walked back through them, the segment would end at the
# input buffer and then be closed onto its own output.
proc chain_end { pin } {
  set end $pin
  set net [$pin getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } { break }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 2 } { break }
    set end [[$driver getInst] findITerm A]
    set net [$end getNet]
  }
  return $end
}

# The partition scan input that a chain passes, or none
proc partition_on_chain { net } {
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [$master isBlock] && [string match scan_in* $pin] } { return $iterm }
      if { [string match SDFH* [$master getName]] && $pin eq "SI" } { lappend nets [[$inst findITerm QN] getNet] }
      if { [string match BUF* [$master getName]] } { lappend nets [[$inst findITerm Y] getNet] }
    }
  }
  return ""
}

set sources {}
set ends {}
set entries {}
set exits {}
set segment_ports {}
set crossings {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set port [expr { $first_port + $chain }]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } { error "no scan ports for chain $port" }
  set into [partition_on_chain [$scan_in getNet]]
  if { $into ne "" } {
    lappend crossings [list $port $scan_in $scan_out $into]
    continue
  }
  lappend sources [through_buffers [$scan_in getNet]]
  lappend ends [chain_end $scan_out]
  lappend entries [center_of [[lindex [$scan_in getBPins] 0] getBBox]]
  lappend exits [center_of [[lindex [$scan_out getBPins] 0] getBBox]]
  lappend segment_ports $port
}
set own_segments [llength $sources]
foreach crossing $crossings {
  lassign $crossing port scan_in scan_out into
  set partition [$into getInst]
  regexp {\[([0-9]+)\]} [[$into getMTerm] getName] -> partition_chain
  set out [$partition findITerm "scan_out\[$partition_chain\]"]
  if { $out eq "NULL" || [$out getNet] eq "NULL" } { error "[$partition getName] scan_out\[$partition_chain\] drives nothing" }
  lappend sources [through_buffers [$scan_in getNet]] [through_buffers [$out getNet]]
  lappend ends $into [chain_end $scan_out]
  lappend entries [center_of [[lindex [$scan_in getBPins] 0] getBBox]] [center_of [$out getBBox]]
  lappend exits [center_of [$into getBBox]] [center_of [[lindex [$scan_out getBPins] 0] getBBox]]
  lappend segment_ports $port $port
}

# OLD LINKS
# Spare registers stay off the chains, with their scan inputs on their group's tie.
set flops {}
set old_nets {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } { continue }
  lappend flops $inst
  set si [$inst findITerm SI]
  if { [$si getNet] ne "NULL" } { lappend old_nets [[$si getNet] getName] }
  $si disconnect
}
foreach end $ends {
  lappend old_nets [[$end getNet] getName]
  $end disconnect
}
# A net may have gone with an earlier one, so each is looked up again by name.
foreach name [lsort -unique $old_nets] {
  prune [$block findNet $name] $sources
}

# LEAVES
set leaves [dict create]
foreach flop $flops {
  dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
}
set groups {}
dict for { name members } $leaves {
  set x 0.0
  set y 0.0
  foreach flop $members {
    lassign [$flop getLocation] flop_x flop_y
    set x [expr { $x + $flop_x }]
    set y [expr { $y + $flop_y }]
  }
  set count [llength $members]
  lappend groups [list $members [expr { $x / $count }] [expr { $y / $count }]]
}

# Each chain starts in the free leaf nearest its scan input and ends in the free leaf nearest its scan
# output, since both ports are timed against the port budgets in the functional mode too.
proc take_nearest { point } {
  set best 0
  for { set index 1 } { $index < [llength $::scan_groups] } { incr index } {
    if { [distance $point [lrange [lindex $::scan_groups $index] 1 2]] < [distance $point [lrange [lindex $::scan_groups $best] 1 2]] } {
      set best $index
    }
  }
  set group [lindex $::scan_groups $best]
  set ::scan_groups [lreplace $::scan_groups $best $best]
  return $group
}
set ::scan_groups $groups
set first_groups {}
set last_groups {}
for { set chain 0 } { $chain < $own_segments } { incr chain } {
  lappend first_groups [take_nearest [lindex $entries $chain]]
  lappend last_groups [take_nearest [lindex $exits $chain]]
}

# LEAVES OF THE CHAINS THROUGH PARTITIONS
# Each chain's SCAN_CROSSING_FLOPS all go on its segment after the partition, so that the partition's scan
# input stays on its port. The leaves go one at a time to the segment that lacks the most, each the leaf whose
# center lengthens that segment the least. A leaf larger than the lack is split, and the part nearest the
# segment goes.
proc straight { start end } {
  expr { hypot([lindex $end 0] - [lindex $start 0], [lindex $end 1] - [lindex $start 1]) }
}
proc detour { start end point } {
  expr { [straight $start $point] + [straight $point $end] - [straight $start $end] }
}
proc center_of_flops { members } {
  set x 0.0
  set y 0.0
  foreach flop $members {
    lassign [$flop getLocation] flop_x flop_y
    set x [expr { $x + $flop_x }]
    set y [expr { $y + $flop_y }]
  }
  return [list [expr { $x / [llength $members] }] [expr { $y / [llength $members] }]]
}

set segment_groups [lrepeat [llength $sources] {}]
set lacking [lrepeat $own_segments 0]
for { set segment $own_segments } { $segment < [llength $sources] } { incr segment 2 } {
  lappend lacking 0 $::env(SCAN_CROSSING_FLOPS)
}
set crossing_total 0
while { 1 } {
  set segment -1
  for { set index $own_segments } { $index < [llength $sources] } { incr index } {
    if { [lindex $lacking $index] > 0 && ($segment < 0 || [lindex $lacking $index] > [lindex $lacking $segment]) } {
      set segment $index
    }
  }
  if { $segment < 0 } { break }
  if { ![llength $::scan_groups] } { error "too few scan flops for the chains through partitions" }
  set start [lindex $entries $segment]
  set end [lindex $exits $segment]
  set best 0
  set best_cost ""
  for { set index 0 } { $index < [llength $::scan_groups] } { incr index } {
    set cost [detour $start $end [lrange [lindex $::scan_groups $index] 1 2]]
    if { $best_cost eq "" || $cost < $best_cost } {
      set best $index
      set best_cost $cost
    }
  }
  set members {}
  foreach flop [lindex $::scan_groups $best 0] {
    lappend members [list [detour $start $end [$flop getLocation]] $flop]
  }
  set members [lsort -real -index 0 $members]
  set count [expr { min([llength $members], [lindex $lacking $segment]) }]
  set part {}
  foreach entry [lrange $members 0 [expr { $count - 1 }]] { lappend part [lindex $entry 1] }
  set rest {}
  foreach entry [lrange $members $count end] { lappend rest [lindex $entry 1] }
  if { [llength $rest] } {
    lset ::scan_groups $best [list $rest {*}[center_of_flops $rest]]
  } else {
    set ::scan_groups [lreplace $::scan_groups $best $best]
  }
  lset segment_groups $segment [concat [lindex $segment_groups $segment] [list [list $part {*}[center_of_flops $part]]]]
  lset lacking $segment [expr { [lindex $lacking $segment] - $count }]
  incr crossing_total $count
}
if { !$own_segments && [llength $::scan_groups] } { error "scan flops are left with no chain" }

# The other leaves north to south into chains of equal length. A leaf at the border of two chains is split
# between them, and both parts keep their leaf buffer.
set total [expr { [llength $flops] - $crossing_total }]
set need {}
for { set chain 0 } { $chain < $own_segments } { incr chain } {
  set share [expr { ($total * ($chain + 1)) / $own_segments - ($total * $chain) / $own_segments }]
  lappend need [expr { $share - [llength [lindex $first_groups $chain 0]] - [llength [lindex $last_groups $chain 0]] }]
}
set chain 0
foreach group [lsort -real -decreasing -index 2 $::scan_groups] {
  set members [lsort -command [list apply { { a b } {
    expr { [lindex [$a getLocation] 1] < [lindex [$b getLocation] 1] ? 1 : -1 }
  } }] [lindex $group 0]]
  while { [llength $members] } {
    if { $chain < $own_segments - 1 && [lindex $need $chain] <= 0 } { incr chain }
    set count [expr { $chain < $own_segments - 1 ? min([llength $members], [lindex $need $chain]) : [llength $members] }]
    set part [lrange $members 0 [expr { $count - 1 }]]
    set members [lrange $members $count end]
    lset segment_groups $chain [concat [lindex $segment_groups $chain] [list [list $part {*}[lrange $group 1 2]]]]
    lset need $chain [expr { [lindex $need $chain] - $count }]
  }
}

# Flops of a leaf, each next the nearest to the one before
proc walk { members here } {
  set order {}
  while { [llength $members] } {
    set best 0
    set best_distance ""
    for { set index 0 } { $index < [llength $members] } { incr index } {
      set flop_distance [distance $here [[lindex $members $index] getLocation]]
      if { $best_distance eq "" || $flop_distance < $best_distance } {
        set best $index
        set best_distance $flop_distance
      }
    }
    set flop [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $flop
    set here [$flop getLocation]
  }
  return $order
}

# The leaf of a list nearest a point
proc nearest_group { groups point } {
  set best 0
  for { set index 1 } { $index < [llength $groups] } { incr index } {
    if { [distance $point [lrange [lindex $groups $index] 1 2]] < [distance $point [lrange [lindex $groups $best] 1 2]] } {
      set best $index
    }
  }
  return $best
}

# STITCHING
# The first leaf walked from the scan input, the nearest leaf next, and the last leaf walked back from the
# scan output. A segment through a partition takes its leaves in their order along the segment instead.
for { set segment 0 } { $segment < [llength $sources] } { incr segment } {
  set port [lindex $segment_ports $segment]
  set entry [lindex $entries $segment]
  set exit [lindex $exits $segment]
  set left [lindex $segment_groups $segment]
  if { $segment < $own_segments } {
    set order [walk [lindex $first_groups $segment 0] $entry]
    set here [[lindex $order end] getLocation]
    while { [llength $left] } {
      set best [nearest_group $left $here]
      set leaf [walk [lindex $left $best 0] $here]
      set left [lreplace $left $best $best]
      lappend order {*}$leaf
      set here [[lindex $leaf end] getLocation]
    }
    lappend order {*}[lreverse [walk [lindex $last_groups $segment 0] $exit]]
  } else {
    set order {}
    set last {}
    if { [llength $left] } {
      set best [nearest_group $left $entry]
      set first [lindex $left $best 0]
      set left [lreplace $left $best $best]
      if { [llength $left] } {
        set best [nearest_group $left $exit]
        set last [lindex $left $best 0]
        set left [lreplace $left $best $best]
      }
      set order [walk $first $entry]
      set here [[lindex $order end] getLocation]
      lassign $entry entry_x entry_y
      lassign $exit exit_x exit_y
      set along {}
      foreach group $left {
        lassign $group members x y
        lappend along [list [expr { ($x - $entry_x) * ($exit_x - $entry_x) + ($y - $entry_y) * ($exit_y - $entry_y) }] $members]
      }
      foreach group [lsort -real -index 0 $along] {
        set leaf [walk [lindex $group 1] $here]
        lappend order {*}$leaf
        set here [[lindex $leaf end] getLocation]
      }
      lappend order {*}[lreverse [walk $last $exit]]
    }
  }

  set previous [lindex $sources $segment]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $qn connect $previous
    }
  }
  [lindex $ends $segment] connect $previous
  if { $segment < $own_segments } {
    puts "scan: chain $port has [llength $order] flops under [expr { [llength [lindex $segment_groups $segment]] + 2 }] leaves"
  } elseif { ($segment - $own_segments) % 2 } {
    set partition [[lindex $crossings [expr { ($segment - $own_segments) / 2 }] 3] getInst]
    puts "scan: chain $port has $before_count flops under $before_leaves leaves before [$partition getName] and\
      [llength $order] under [llength [lindex $segment_groups $segment]] after it"
  } else {
    set before_count [llength $order]
    set before_leaves [llength [lindex $segment_groups $segment]]
  }
}
