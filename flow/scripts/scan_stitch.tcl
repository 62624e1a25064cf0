# SCAN CHAINS
# Chains are stitched by location after a first global placement: the scan flops are cut into as many
# bands from north to south as there are chains, with the same count in each, and every band is walked in
# strips, east to west and back, so that each chain starts and ends near the east edge.
# A chain whose ports are wired straight to a partition's chain is cut at the partition's scan output instead,
# and takes flops along its way out to its scan output. The bands are cut from the flops that are left.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# The pins were placed with the floorplan, so the flow skipped this placement.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } { incr unplaced }
}
if { $unplaced } {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr { $x / double($micron) }] [expr { $y / double($micron) }]]
  }
}
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_CHAIN_FIRST)
set strip_height 6.0

proc net_of { iterm_or_bterm name } {
  set net [$iterm_or_bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

proc pin_center { box } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $micron }]]
}

proc straight { start end } {
  expr { hypot([lindex $end 0] - [lindex $start 0], [lindex $end 1] - [lindex $start 1]) }
}

# Extra length that a point adds to the straight way from start to end
proc detour { start end point } {
  expr { [straight $start $point] + [straight $point $end] - [straight $start $end] }
}

# Flops in strips across the way from start to end, each strip walked against the one before
proc serpentine { members start end strip_height } {
  lassign $start start_x start_y
  lassign $end end_x end_y
  set length [straight $start $end]
  if { $length > 0 } {
    set along_x [expr { ($end_x - $start_x) / $length }]
    set along_y [expr { ($end_y - $start_y) / $length }]
  } else {
    set along_x 0.0
    set along_y -1.0
  }
  set strips [dict create]
  foreach flop $members {
    lassign $flop inst x y
    set along [expr { ($x - $start_x) * $along_x + ($y - $start_y) * $along_y }]
    set across [expr { ($x - $start_x) * $along_y - ($y - $start_y) * $along_x }]
    dict lappend strips [expr { int(floor($along / $strip_height)) }] [list $across $flop]
  }
  set order {}
  set forward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set row [lsort -real -index 0 [dict get $strips $strip]]
    if { !$forward } { set row [lreverse $row] }
    foreach entry $row { lappend order [lindex $entry 1] }
    set forward [expr { !$forward }]
  }
  return $order
}

# CHAINS THROUGH PARTITIONS
set crossings [dict create]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set port [expr { $first_port + $chain }]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } { error "no scan ports for chain $port" }
  set into ""
  set out ""
  if { [$scan_in getNet] ne "NULL" } {
    foreach iterm [[$scan_in getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]] } { set into $iterm }
    }
  }
  if { [$scan_out getNet] ne "NULL" } {
    foreach iterm [[$scan_out getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] && [string match scan_out* [[$iterm getMTerm] getName]] } { set out $iterm }
    }
  }
  if { $into eq "" && $out eq "" } { continue }
  if { $into eq "" || $out eq "" || [$into getInst] ne [$out getInst] ||
       [string range [[$into getMTerm] getName] 7 end] ne [string range [[$out getMTerm] getName] 8 end] } {
    error "scan ports of chain $port do not meet one chain of one partition"
  }
  dict set crossings $chain [list $into $out]
}

# The flops of the chains through partitions. Each chain's SCAN_CROSSING_FLOPS all go on its way out, so that
# the partition's scan input stays on its port, as the synthesized netlist has it: equivalence compares the
# partitions' pins. The flops go one at a time to the way that lacks the most, each the flop that lengthens
# that way the least.
set taken [dict create]
set crossing_flops [dict create]
if { [dict size $crossings] } {
  set share $::env(SCAN_CROSSING_FLOPS)
  set ways {}
  dict for { chain pins } $crossings {
    lassign $pins into out
    set port [expr { $first_port + $chain }]
    set scan_in [pin_center [[lindex [[$block findBTerm "scan_in\[$port\]"] getBPins] 0] getBBox]]
    set scan_out [pin_center [[lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]]
    set way_in [list $scan_in [pin_center [$into getBBox]]]
    set way_out [list [pin_center [$out getBBox]] $scan_out]
    lappend ways [list $chain 0 {*}$way_in 0] [list $chain 1 {*}$way_out $share]
    dict set crossing_flops $chain [list {} {} [list $way_in $way_out]]
  }
  set candidates {}
  set next {}
  set lacking {}
  foreach way $ways {
    lassign $way chain side start end quota
    set costs {}
    for { set index 0 } { $index < [llength $flops] } { incr index } {
      lappend costs [list [detour $start $end [lrange [lindex $flops $index] 1 2]] $index]
    }
    lappend candidates [lsort -real -index 0 $costs]
    lappend next 0
    lappend lacking $quota
  }
  while { 1 } {
    set way -1
    for { set index 0 } { $index < [llength $ways] } { incr index } {
      if { [lindex $lacking $index] > 0 && ($way < 0 || [lindex $lacking $index] > [lindex $lacking $way]) } { set way $index }
    }
    if { $way < 0 } { break }
    set list [lindex $candidates $way]
    set position [lindex $next $way]
    while { $position < [llength $list] && [dict exists $taken [lindex $list $position 1]] } { incr position }
    if { $position == [llength $list] } { error "too few scan flops for the chains through partitions" }
    set index [lindex $list $position 1]
    dict set taken $index 1
    lset next $way [expr { $position + 1 }]
    lset lacking $way [expr { [lindex $lacking $way] - 1 }]
    lassign [lindex $ways $way] chain side
    set entry [dict get $crossing_flops $chain]
    lset entry $side [concat [lindex $entry $side] [list [lindex $flops $index]]]
    dict set crossing_flops $chain $entry
  }
}

# CHAINS OF THE LEVEL'S OWN FLOPS
set own_chains {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  if { ![dict exists $crossings $chain] } { lappend own_chains $chain }
}
set left {}
for { set index 0 } { $index < [llength $flops] } { incr index } {
  if { ![dict exists $taken $index] } { lappend left [lindex $flops $index] }
}
if { [llength $left] && ![llength $own_chains] } { error "[llength $left] scan flops are left with no chain" }
set flops [lsort -real -decreasing -index 2 $left]
set per_chain [expr { [llength $own_chains] ? int(ceil([llength $flops] / double([llength $own_chains]))) : 0 }]

set band_index 0
foreach chain $own_chains {
  set band [lrange $flops [expr { $band_index * $per_chain }] [expr { ($band_index + 1) * $per_chain - 1 }]]
  incr band_index
  if { ![llength $band] } { error "scan chain $chain is empty" }

  # Strips of the band, each walked in turn against the one before
  set top [lindex $band 0 2]
  set order {}
  set strips [dict create]
  foreach flop $band {
    dict lappend strips [expr { int(($top - [lindex $flop 2]) / $strip_height) }] $flop
  }
  set westward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set row [lsort -real -index 1 [dict get $strips $strip]]
    if { $westward } { set row [lreverse $row] }
    lappend order {*}$row
    set westward [expr { !$westward }]
  }

  # Stitching: scan_in, each QN to the next SI, the last QN to scan_out
  set port [expr { $first_port + $chain }]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } { error "no scan ports for chain $port" }
  set previous [net_of $scan_in "scan_in_$port"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # The tie that held scan_out low until now goes.
  set tied [$scan_out getNet]
  if { $tied ne "NULL" } {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if { [string match TIE* [[$tie getMaster] getName]] } { odb::dbInst_destroy $tie }
    }
    if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } { odb::dbNet_destroy $tied }
  }
  $scan_out connect $previous
  puts "scan: chain $port has [llength $order] flops"
}

# STITCHING THROUGH PARTITIONS
# The scan input keeps its net and feeds the first flop, and the last flop before the partition feeds the
# partition's scan input. The partition's scan output gets a net of its own, since the old one carries the
# name of the top's scan output.
dict for { chain pins } $crossings {
  lassign $pins into out
  lassign [dict get $crossing_flops $chain] before after ways
  set port [expr { $first_port + $chain }]
  set partition [$into getInst]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]

  set previous [$scan_in getNet]
  $into disconnect
  foreach flop [serpentine $before {*}[lindex $ways 0] $strip_height] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }
  $into connect $previous

  set old [$scan_out getNet]
  $out disconnect
  $scan_out disconnect
  if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } { odb::dbNet_destroy $old }
  regexp {\[([0-9]+)\]} [[$out getMTerm] getName] -> partition_chain
  set previous [net_of $out "[$partition getName]_scan_out_$partition_chain"]
  foreach flop [serpentine $after {*}[lindex $ways 1] $strip_height] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }
  $scan_out connect $previous
  puts "scan: chain $port has [llength $before] flops before [$partition getName] chain $partition_chain and [llength $after] after it"
}
