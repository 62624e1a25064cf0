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
set sources {}
set ends {}
set entries {}
set exits {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set port [expr { $first_port + $chain }]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } { error "no scan ports for chain $port" }
  lappend sources [through_buffers [$scan_in getNet]]
  set end $scan_out
  set net [$scan_out getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } { break }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 2 } { break }
    set end [[$driver getInst] findITerm A]
    set net [$end getNet]
  }
  lappend ends $end
  lappend entries [center_of [[lindex [$scan_in getBPins] 0] getBBox]]
  lappend exits [center_of [[lindex [$scan_out getBPins] 0] getBBox]]
}

# OLD LINKS
set flops {}
set old_nets {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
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
for { set chain 0 } { $chain < $chains } { incr chain } {
  lappend first_groups [take_nearest [lindex $entries $chain]]
  lappend last_groups [take_nearest [lindex $exits $chain]]
}

# The other leaves north to south into chains of equal length. A leaf at the border of two chains is split
# between them, and both parts keep their leaf buffer.
set total [llength $flops]
set need {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set share [expr { ($total * ($chain + 1)) / $chains - ($total * $chain) / $chains }]
  lappend need [expr { $share - [llength [lindex $first_groups $chain 0]] - [llength [lindex $last_groups $chain 0]] }]
}
set chain_groups [lrepeat $chains {}]
set chain 0
foreach group [lsort -real -decreasing -index 2 $::scan_groups] {
  set members [lsort -command [list apply { { a b } {
    expr { [lindex [$a getLocation] 1] < [lindex [$b getLocation] 1] ? 1 : -1 }
  } }] [lindex $group 0]]
  while { [llength $members] } {
    if { $chain < $chains - 1 && [lindex $need $chain] <= 0 } { incr chain }
    set count [expr { $chain < $chains - 1 ? min([llength $members], [lindex $need $chain]) : [llength $members] }]
    set part [lrange $members 0 [expr { $count - 1 }]]
    set members [lrange $members $count end]
    lset chain_groups $chain [concat [lindex $chain_groups $chain] [list [list $part {*}[lrange $group 1 2]]]]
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

# STITCHING
# The first leaf walked from the scan input, the nearest leaf next, and the last leaf walked back from the
# scan output.
for { set chain 0 } { $chain < $chains } { incr chain } {
  set port [expr { $first_port + $chain }]
  set order [walk [lindex $first_groups $chain 0] [lindex $entries $chain]]
  set here [[lindex $order end] getLocation]
  set left [lindex $chain_groups $chain]
  while { [llength $left] } {
    set best 0
    for { set index 1 } { $index < [llength $left] } { incr index } {
      if { [distance $here [lrange [lindex $left $index] 1 2]] < [distance $here [lrange [lindex $left $best] 1 2]] } {
        set best $index
      }
    }
    set leaf [walk [lindex $left $best 0] $here]
    set left [lreplace $left $best $best]
    lappend order {*}$leaf
    set here [[lindex $leaf end] getLocation]
  }
  lappend order {*}[lreverse [walk [lindex $last_groups $chain 0] [lindex $exits $chain]]]

  set previous [lindex $sources $chain]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $qn connect $previous
    }
  }
  [lindex $ends $chain] connect $previous
  puts "scan: chain $port has [llength $order] flops under [expr { [llength [lindex $chain_groups $chain]] + 2 }] leaves"
}
