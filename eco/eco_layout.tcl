# START
# A copy of release 1.1's routed top, with the layout program's steps of the change in ECO_STEPS_TCL
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
source $::env(FLOW_SCRIPTS)/dont_use.tcl
source $::env(ECO_STEPS_TCL)

# The flow's own constraints, as the released routed repair reads them, port budgets included
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# PARTITION CLOCK FEED BEFORE THE CHANGE
# The offsets of the partitions from the top's mean, on the start's extracted wires
source $::env(FLOW_SCRIPTS)/partition_clocks.tcl
set targets [dict create slow [lindex $::env(FEED_ROUTED_TARGETS) 0] fast [lindex $::env(FEED_ROUTED_TARGETS) 1]]
set trims [feed_routed_trims]
eco_extract
set offsets_before [dict create]
foreach corner { slow fast } { dict set offsets_before $corner [partition_offsets $corner] }
report_partition_offsets "before the change"

# START SLACKS
# Endpoints within 10 ps of failing at both corners, with their slacks, so that the change's effect on start
# paths can be told from what the start already had
proc endpoint_slacks { kind scene margin } {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $kind -scene $scene -group_path_count 1000 -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    dict set slacks [get_full_name $pin] [list [get_property $path_end slack] $pin]
  }
  return $slacks
}
set checks { max slow max fast min slow min fast }
set start_slacks [dict create]
foreach { kind scene } $checks { dict set start_slacks $kind $scene [endpoint_slacks $kind $scene 10] }

# START CELLS
# Every start cell is held in place until the change is routed, so that placement moves none of them. Fillers
# near the new cells' first places are freed later to give them room.
set start_status [dict create]
set start_held [dict create]
set fillers 0
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } { dict set start_held [$net getName] 1 }
}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if { [$inst isDoNotTouch] } { dict set start_held [$inst getName] 1 }
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } { incr fillers }
  if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus FIRM }
}
puts "start: [dict size $start_status] cells, $fillers of them fillers"
eco_open

# CHANGED CONES
# Each line gives a cell of the resynthesized netlist that the start lacks, the drivers of its inputs and the
# loads of its outputs. Registers keep their names and become scan flops of their size. Other cells take new
# names, as do their nets. A cell whose outputs reach only scan outputs ties off a scan port of the synthesized
# netlist, which the layout's chains drive, so it is left out.
set cones [open $::env(ECO_CONES)]
set lines [split [string trim [read $cones]] "\n"]
close $cones
if { ![llength $lines] } { error "changed cones: $::env(ECO_CONES) is empty" }

set cells [dict create]
set skipped {}
set index 0
foreach line $lines {
  lassign $line kind name master pins
  if { $kind ne "cell" } { error "changed cones: unknown line '$line'" }
  set port_only 1
  foreach entry $pins {
    lassign $entry pin direction connection
    if { $direction eq "in" } { set port_only 0; continue }
    foreach load $connection {
      if { [lindex $load 0] ne "port" || ![string match scan_out* [lindex $load 1]] } { set port_only 0 }
    }
  }
  if { $port_only } { lappend skipped $name; continue }
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> size flavour] } {
    set new_name $name
    set master SDFHx${size}_ASAP7_75t_$flavour
  } else {
    set new_name eco_cell_[incr index]
  }
  set master_object [$db findMaster $master]
  if { $master_object eq "NULL" } { error "changed cones: no cell $master for $name" }
  set inst [odb::dbInst_create $block $master_object $new_name]
  if { $inst eq "NULL" } { error "changed cones: $new_name can't be made" }
  dict set cells $name [dict create inst $inst pins $pins]
}
puts "changed cones: [dict size $cells] cells added, [llength $skipped] left out ($skipped)"

# The net that a new cell's output drives, made once
set net_index 0
proc output_net { cells name pin } {
  set iterm [[dict get $cells $name inst] findITerm $pin]
  if { [$iterm getNet] eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] eco_net_[incr ::net_index]]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc driver_net { cells driver } {
  set block [ord::get_db_block]
  switch [lindex $driver 0] {
    new {
      return [output_net $cells [lindex $driver 1] [lindex $driver 2]]
    }
    start {
      set inst [$block findInst [lindex $driver 1]]
      if { $inst eq "NULL" } { error "changed cones: start cell [lindex $driver 1] is not in the database" }
      set net [[$inst findITerm [lindex $driver 2]] getNet]
      if { $net eq "NULL" } { error "changed cones: [lindex $driver 1]/[lindex $driver 2] drives no net" }
      return $net
    }
    port {
      set net [[$block findBTerm [lindex $driver 1]] getNet]
      if { $net eq "NULL" } { error "changed cones: port [lindex $driver 1] has no net" }
      return $net
    }
  }
  error "changed cones: unknown driver '$driver'"
}

# CONNECTIONS
# A start pin that a new cell drives leaves its old net, whose driver may then serve nothing.
set left_nets {}
set moved_pins 0
dict for { name cell } $cells {
  set inst [dict get $cell inst]
  foreach entry [dict get $cell pins] {
    lassign $entry pin direction connection
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } { error "changed cones: $name has no pin $pin" }
    if { $direction eq "in" } {
      if { $pin in { CLK SE SI } } { continue }
      if { [lindex $connection 0] eq "new" && ![dict exists $cells [lindex $connection 1]] } {
        error "changed cones: $name/$pin is driven by [lindex $connection 1], which was left out"
      }
      $iterm connect [driver_net $cells $connection]
      continue
    }
    set net [output_net $cells $name $pin]
    foreach load $connection {
      if { [lindex $load 0] ne "start" } { continue }
      set load_iterm [[$block findInst [lindex $load 1]] findITerm [lindex $load 2]]
      set old [$load_iterm getNet]
      if { $old eq $net } { continue }
      if { $old ne "NULL" } {
        $load_iterm disconnect
        lappend left_nets $old
      }
      $load_iterm connect $net
      incr moved_pins
    }
  }
}
puts "changed cones: $moved_pins start pins moved to new drivers"

# DEAD CELLS
# Cells whose every output now drives nothing are removed, and so on up their inputs.
set removed {}
while { [llength $left_nets] } {
  set net [lindex $left_nets 0]
  set left_nets [lrange $left_nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] { if { [$iterm isInputSignal] } { incr loads } }
  if { $loads || [llength [$net getBTerms]] } { continue }
  set driver ""
  foreach iterm [$net getITerms] { if { [$iterm isOutputSignal] } { set driver [$iterm getInst] } }
  odb::dbNet_destroy $net
  if { $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock] } { continue }
  set serving 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { set serving 1 }
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { lappend inputs [$iterm getNet] }
  }
  if { $serving } { continue }
  lappend removed "[$driver getName] ([[$driver getMaster] getName])"
  odb::dbInst_destroy $driver
  lappend left_nets {*}$inputs
}
puts "dead cells removed: [llength $removed] ([join $removed {, }])"

# FIRST PLACES
# A new register of stage N starts on the released status register u_join.status_N of its stage, as the RTL
# pairs them, so that it finds a leaf of the main clock tree beside it. Placed by its data pins alone, the last
# stage's registers fell midway between stage 18 and the result register, in the table field, 90 to 120 um from
# any leaf of the ungated clock. Each other new cell starts at the mean of the pins on its data nets, taken in
# passes so that cells that meet only new cells follow their neighbours. The layout program legalizes them.
proc pin_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set unplaced {}
set placed_new [dict create]
foreach cell [dict values $cells] {
  set inst [dict get $cell inst]
  if { ![regexp {source_([0-9]+)} [$inst getName] -> stage] } {
    lappend unplaced $inst
    continue
  }
  set status [$block findInst "u_join.status_$stage\\\[0\\\]\$_DFF_P_"]
  if { $status eq "NULL" } { error "new register [$inst getName]: no released status register of stage $stage" }
  $inst setLocation {*}[$status getLocation]
  $inst setPlacementStatus PLACED
  dict set placed_new [$inst getName] 1
}
while { [llength $unplaced] } {
  set left {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in { POWER GROUND CLOCK } || [[$iterm getMTerm] getName] in { CLK SE SI } } { continue }
      set net [$iterm getNet]
      if { $net eq "NULL" } { continue }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } { continue }
        if { [dict exists $start_status [$other_inst getName]] || [dict exists $placed_new [$other_inst getName]] } {
          lassign [pin_point $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { ![llength $xs] } { lappend left $inst; continue }
    set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed_new [$inst getName] 1
  }
  if { [llength $left] == [llength $unplaced] } { error "new cells with no placed neighbour: [lmap i $left { $i getName }]" }
  set unplaced $left
}
# Fillers within 10 um along the row and 3 um across it of a new cell's first place give way
set window_x [expr { 10 * $micron }]
set window_y [expr { 3 * $micron }]
set buckets [dict create]
foreach cell [dict values $cells] {
  lassign [[dict get $cell inst] getLocation] x y
  dict lappend buckets [list [expr { $x / $window_x }] [expr { $y / $window_y }]] [list $x $y]
}
set freed_fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } { continue }
  lassign [$inst getLocation] x y
  set bucket_x [expr { $x / $window_x }]
  set bucket_y [expr { $y / $window_y }]
  set near 0
  foreach dx { -1 0 1 } {
    foreach dy { -1 0 1 } {
      set key [list [expr { $bucket_x + $dx }] [expr { $bucket_y + $dy }]]
      if { ![dict exists $buckets $key] } { continue }
      foreach point [dict get $buckets $key] {
        lassign $point px py
        if { abs($px - $x) <= $window_x && abs($py - $y) <= $window_y } { set near 1 }
      }
    }
  }
  if { $near } {
    $inst setPlacementStatus PLACED
    lappend freed_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
puts "change: [llength $freed_fillers] fillers freed near the new cells"
eco_place

# CLOCK AND SCAN ENABLE
# Once legal, each new register takes the clock leaf and the scan enable net of its nearest start register on a
# leaf of the main tree, so that both arrive as they do there. Leaves behind clock gates and the memories' own
# clock cells are left out. A leaf takes at most two new registers, since the added load delays every register
# on it: eight on one leaf broke hold by 11 ps at a start register that had met it by 0.1 ps. The leaves arrive
# between about 150 and 290 ps at SS by design, and a new register hung on a leaf apart from its neighbours
# either missed the scan enable's budget or, far from its leaf, slowed the leaf's clock edge past the slew limit.
proc nearest { inst candidates } {
  lassign [$inst getLocation] x y
  set best ""
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best eq "" || $distance < [lindex $best 1] } { set best [list $candidate $distance] }
  }
  return $best
}

set neighbours {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_status [$inst getName]] } { continue }
  set clock [[$inst findITerm CLK] getNet]
  if { $clock eq "NULL" } { continue }
  foreach iterm [$clock getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^clkbuf_leaf_[0-9]+_clk$} [[$iterm getInst] getName]] } { lappend neighbours $inst }
  }
}
if { ![llength $neighbours] } { error "no start register on a leaf of the main clock tree" }

set flops {}
dict for { name cell } $cells {
  set inst [dict get $cell inst]
  if { [string match SDFH* [[$inst getMaster] getName]] } { lappend flops $inst }
}
set leaf_share 2
set leaf_count [dict create]
set farthest 0.0
foreach inst $flops {
  set open {}
  foreach neighbour $neighbours {
    set leaf [[[$neighbour findITerm CLK] getNet] getName]
    if { ![dict exists $leaf_count $leaf] || [dict get $leaf_count $leaf] < $leaf_share } { lappend open $neighbour }
  }
  lassign [nearest $inst $open] neighbour distance
  set farthest [expr { max($farthest, $distance / double($micron)) }]
  set clock [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  dict incr leaf_count [$clock getName]
}
puts [format "new registers: %d on %d clock leaves, each at most %.1f um from the start register whose leaf it takes" \
  [llength $flops] [dict size $leaf_count] $farthest]

# SCAN CHAINS
# The chains are traced from their scan inputs, through hold cells and the partitions' own chains. The new
# registers, in a short path by their legal places, are cut into four runs, and each run goes into a different
# one of the chains that the top's own flops share, after that chain's register nearest to the run.
proc scan_successor { net } {
  set found {}
  set visited [dict create]
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $visited [$net getName]] } { continue }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" } {
        lappend found [list flop $iterm]
      } elseif { [$master isBlock] && [string match scan_in* $pin] } {
        lappend found [list block $iterm]
      } elseif { [regexp {^(BUF|HB)} [$master getName]] } {
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" } { lappend nets $out }
      }
    }
  }
  if { [llength $found] != 1 } { error "scan chain: [llength $found] successors after net [$net getName]" }
  return [lindex $found 0]
}

set chains {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } { continue }
  set members {}
  set net [$bterm getNet]
  while 1 {
    lassign [scan_successor $net] kind term
    if { $kind eq "port" } { break }
    set inst [$term getInst]
    if { $kind eq "block" } {
      regexp {\[([0-9]+)\]} [[$term getMTerm] getName] -> sub
      set net [[$inst findITerm "scan_out\[$sub\]"] getNet]
      continue
    }
    lappend members [list $inst $term]
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains [list $chain $members]
}
puts "scan: [llength $chains] chains traced"

# A short path through the new registers from the westmost
set left $flops
set path {}
set here [lindex [lsort -command { apply {{a b} { expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] } }} } $left] 0]
while { [llength $left] } {
  lappend path $here
  set left [lsearch -all -inline -not -exact $left $here]
  lassign [$here getLocation] hx hy
  set best ""
  foreach inst $left {
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $hx) + abs($y - $hy) }]
    if { $best eq "" || $distance < [lindex $best 1] } { set best [list $inst $distance] }
  }
  set here [lindex $best 0]
}

# Chains 0 to 15 take a fixed share of the top's flops behind the partitions' chains; the shared chains 16 to 19
# take the new registers.
set first_shared_chain 16
set runs 4
set used {}
set report {}
for { set run 0 } { $run < $runs } { incr run } {
  set first [expr { $run * [llength $path] / $runs }]
  set last [expr { ($run + 1) * [llength $path] / $runs - 1 }]
  set members [lrange $path $first $last]
  lassign [[lindex $members 0] getLocation] rx ry
  set best ""
  foreach chain $chains {
    lassign $chain index chain_members
    if { $index in $used || $index < $first_shared_chain } { continue }
    foreach member $chain_members {
      lassign $member inst si
      lassign [$inst getLocation] x y
      set distance [expr { abs($x - $rx) + abs($y - $ry) }]
      if { $best eq "" || $distance < [lindex $best 2] } { set best [list $index $inst $distance] }
    }
  }
  lassign $best index after distance
  lappend used $index
  # The run goes between the chosen register and its successor, behind any hold cells on that way.
  lassign [scan_successor [[$after findITerm QN] getNet]] kind successor
  set way [$successor getNet]
  $successor disconnect
  set previous $way
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $successor connect $previous
  lappend report [format "chain %d takes %d after %s (%.1f um away)" $index [llength $members] [$after getName] \
    [expr { $distance / double($micron) }]]
}
foreach line $report { puts "scan: $line" }

# ROUTING AND REPAIR
# The repair may size and buffer only what the change made or touched: start cells, and start nets with no new
# pin, are left as they are.
set touched [dict create]
foreach inst [concat [lmap cell [dict values $cells] { dict get $cell inst }]] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } { dict set touched [[$iterm getNet] getName] 1 }
  }
}
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER" } { $inst setDoNotTouch 1 }
}
set held_nets 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $touched [$net getName]] } {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "change: [dict size $touched] nets touched, $held_nets start nets held"
eco_route
eco_repair

# START PATHS THAT THE CHANGE BROKE
# Loads added to start nets and clock leaves can take a start endpoint below the repair's margin (2 ps setup, 5 ps
# hold) at either corner. The net into each endpoint that is now below the margin, and was not already or has
# lost more than 0.5 ps, is freed, and the repair runs again, so that it pads or buffers there and nowhere else.
eco_extract
set margins { max 2 min 5 }
set freed_nets {}
foreach { kind scene } $checks {
  set before [dict get $start_slacks $kind $scene]
  dict for { name found } [endpoint_slacks $kind $scene [dict get $margins $kind]] {
    lassign $found slack pin
    if { [dict exists $before $name] && $slack >= [lindex [dict get $before $name] 0] - 0.5 } { continue }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net ne "NULL" && [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend freed_nets [$net getName]
    }
  }
}
if { [llength $freed_nets] } {
  puts "change: start nets freed for repair ([join [lsort -unique $freed_nets] {, }])"
  eco_repair
  eco_extract
} else {
  puts "change: no start endpoint lost slack below the margins"
}
foreach { kind scene } $checks {
  set left [dict size [endpoint_slacks $kind $scene 0]]
  puts "change: $left endpoints fail [expr { $kind eq "max" ? "setup" : "hold" }] at [expr { $scene eq "slow" ? "SS" : "FF" }]"
}

# PARTITION CLOCK FEED AFTER THE CHANGE
# The feed is not part of the change, but the new registers and their leaves move the top's mean, from which the
# partitions' offsets count. If a partition's offset moved by more than 0.5 ps at either corner, each partition's
# own feed buffer is sized again for its aim, as the released flow does last on the routed wires, and routed. The
# delay cells ahead of the top's tree stay as released, since they would move every register and port.
eco_extract
set moved {}
foreach corner { slow fast } {
  set after [partition_offsets $corner]
  foreach inst [partition_instances] {
    set name [$inst getName]
    set shift [expr { [dict get $after $name] - [dict get $offsets_before $corner $name] }]
    if { abs($shift) > 0.5 } { lappend moved [format "%s %s %+.1f" $name $corner $shift] }
  }
}
report_partition_offsets "after the change"
if { [llength $moved] } {
  puts "clock feed: offsets moved ([join $moved {, }]), the partitions' buffers sized again"
  hold_partition_feed 0
  size_feed_leaves $targets $trims
  hold_partition_feed 1
  eco_follow
  eco_extract
  report_partition_offsets "after the change, sized again"
} else {
  puts "clock feed: no partition's offset moved by more than 0.5 ps"
}
check_feed_aims $targets $trims

# START CELLS BACK
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_status $name] } {
    $inst setPlacementStatus [dict get $start_status $name]
    $inst setDoNotTouch [dict exists $start_held $name]
  }
}
foreach net [$block getNets] { $net setDoNotTouch [dict exists $start_held [$net getName]] }

# FILL AND SUPPLY
# The freed fillers that no new cell overlaps go back under their own names, and new fillers fill what is left.
set rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" || ![$inst isPlaced] } { continue }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $freed_fillers {
  lassign $filler name master x y orient
  if { [$block findInst $name] ne "NULL" } { continue }
  set master_object [$db findMaster $master]
  set width [$master_object getWidth]
  set free 1
  if { [dict exists $rows $y] } {
    foreach span [dict get $rows $y] {
      lassign $span low high
      if { $low < $x + $width && $high > $x } { set free 0; break }
    }
  }
  if { !$free } { continue }
  set inst [odb::dbInst_create $block $master_object $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus [dict get $start_status $name]
  incr restored
}
puts "fill: $restored of [llength $freed_fillers] freed fillers back in their places"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
