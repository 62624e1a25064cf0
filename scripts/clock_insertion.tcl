set step [expr { [info exists ::env(CLOCK_STEP)] ? $::env(CLOCK_STEP) : "measure" }]
set label "clock insertion"
set grade ""

# A run of one level and corner reports its fault in its log, and the verdict comes from the tables alone.
proc fail { reason } {
  if { $::step eq "measure" } {
    puts "clock insertion $::label: run failed: $reason"
  } else {
    puts "CLOCK INSERTION $::grade FAIL: $reason"
  }
  exit 1
}

proc ps { seconds } { expr { $seconds * 1e12 } }

proc mean { values } {
  if { ![llength $values] } { return "" }
  expr { [tcl::mathop::+ 0.0 {*}$values] / [llength $values] }
}

proc spread { values } {
  if { ![llength $values] } { return {"" "" ""} }
  list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

if { $step eq "measure" } {

  # INPUTS
  # The constraints fall back to the layout's grade when PCL_GRADE is unset, so every run names its grade.
  set missing {}
  foreach name { PCL_GRADE CLOCK_LEVEL CLOCK_CORNER CLOCK_DB CLOCK_SDC CLOCK_LIBS CLOCK_RESULT } {
    if { ![info exists ::env($name)] || $::env($name) eq "" } { lappend missing $name }
  }
  if { [llength $missing] } { fail "missing [join $missing {, }]" }
  set grade $::env(PCL_GRADE)
  set level $::env(CLOCK_LEVEL)
  set corner $::env(CLOCK_CORNER)
  set label "$grade $level $corner"
  foreach file [list $::env(CLOCK_DB) $::env(CLOCK_SDC) {*}$::env(CLOCK_LIBS)] {
    if { ![file readable $file] } { lappend missing $file }
  }
  if { [llength $missing] } { fail "missing [join $missing {, }]" }
  set partition_master [expr { [info exists ::env(CLOCK_PARTITION_MASTER)] ? $::env(CLOCK_PARTITION_MASTER) : "" }]

  # Sign-off's parasitics of the corner, or else the flow's own extraction, which is then named in the output.
  set spef [expr { [info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "" }]
  set fallback [expr { [info exists ::env(CLOCK_FALLBACK_SPEF)] ? $::env(CLOCK_FALLBACK_SPEF) : "" }]
  set spef_note ""
  if { $spef eq "" || ![file readable $spef] } {
    if { $fallback eq "" || ![file readable $fallback] } {
      fail "no parasitics: neither sign-off's [expr { $spef eq {} ? {SPEF} : $spef }] nor [expr { $fallback eq {} ? {a fallback} : $fallback }]"
    }
    set spef_note "sign-off's parasitics of $corner are missing ([expr { $spef eq {} ? {none given} : $spef }]), so $fallback stands in"
    puts "clock insertion $label: $spef_note"
    set spef $fallback
  }

  # DESIGN
  suppress_msg 1212
  foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CLOCK_DB)
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # PARASITICS AND CONSTRAINTS
  # The constraints pick the register nearest the mean arrival as their reference, which needs the extracted
  # tree in place, and the parasitics are read again afterwards, so that the port drivers and loads count.
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef
  set clocks [lmap clock [all_clocks] { if { [$clock is_virtual] } { continue } { set clock } }]
  if { [llength $clocks] != 1 } { fail "expected one clock, found [llength $clocks]" }
  set clock [lindex $clocks 0]
  set clock_name [get_name $clock]
  set sources [$clock sources]
  if { [llength $sources] != 1 || ![$sources is_top_level_port] } { fail "$clock_name does not start at one port" }
  set port [get_full_name $sources]
  set root_net [$block findNet $port]
  if { $root_net eq "NULL" } { fail "no net on the port $port" }

  # CLOCK NETWORK
  # Walked forward from the port through buffers, inverters and clock gates, down to register, memory and
  # partition pins. A load of any other kind is listed and fails the run.
  proc cell_class { master } {
    if { [string match ICG* $master] } { return gate }
    if { [regexp {^(BUF|HB|INV|CKINV)} $master] } { return buffer }
    return other
  }
  set clock_nets [list $root_net]
  set clock_cells {}
  set other_loads {}
  set blocks {}
  for { set index 0 } { $index < [llength $clock_nets] } { incr index } {
    set net [lindex $clock_nets $index]
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set class [cell_class [$master getName]]
      if { $class ne "gate" && $pin in { CLK clk } && [$master isBlock] } {
        lappend blocks $inst $iterm
        continue
      }
      if { $class ne "gate" && $pin in { CLK clk } && [$master isSequential] } { continue }
      if { $class eq "other" || ($class eq "gate" && $pin ne "CLK") } {
        lappend other_loads "[$inst getName]/$pin"
        continue
      }
      dict set clock_cells [$inst getName] $class
      foreach output [$inst getITerms] {
        if { [[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
          lappend clock_nets [$output getNet]
        }
      }
    }
  }

  # CELLS AND AREA
  set cell_table {}
  foreach class { buffer gate } {
    dict set cell_table $class [list 0 0.0 {}]
  }
  foreach { name class } $clock_cells {
    set master [[$block findInst $name] getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / double($micron * $micron) }]
    lassign [dict get $cell_table $class] count total names
    dict set cell_table $class [list [incr count] [expr { $total + $area }] [lappend names $name]]
  }

  # WIRES
  # Each net's routing is decoded into segments and vias. A segment is split wherever another segment or via
  # of the net ends on it, so that branches meet, and the distance from the driver to a load is the shortest
  # way through the routing. A pin is reached at any routing point inside its box.
  proc decode { net } {
    set segments {}
    set vias {}
    set wire [$net getWire]
    if { $wire eq "NULL" } { return [list $segments $vias] }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while { 1 } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_END_DECODE } { break }
      if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                     $odb::dbWireDecoder_VWIRE] } {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif { $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
        if { $op == $odb::dbWireDecoder_POINT } {
          lassign [$decoder getPoint] x y
        } else {
          lassign [$decoder getPoint_ext] x y
        }
        if { $last ne "" && $last ne [list $x $y] } { lappend segments [list $layer {*}$last $x $y] }
        set last [list $x $y]
      } elseif { $op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] } {
        set via [expr { $op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia] }]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set other [expr { $layer eq $bottom ? $top : $bottom }]
        lappend vias [list {*}$last $layer $other]
        set layer $other
      }
    }
    list $segments $vias
  }

  proc wire_of { net } {
    if { [info exists ::wire_cache($net)] } { return $::wire_cache($net) }
    lassign [decode $net] segments vias
    set layers {}
    set points {}
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      dict incr layers $layer [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      dict set points [list $layer $x0 $y0] 1
      dict set points [list $layer $x1 $y1] 1
    }
    foreach via $vias {
      lassign $via x y lower upper
      dict set points [list $lower $x $y] 1
      dict set points [list $upper $x $y] 1
    }
    set rows {}
    set columns {}
    dict for { point _ } $points {
      lassign $point layer x y
      dict lappend rows [list $layer $y] $x
      dict lappend columns [list $layer $x] $y
    }
    set graph {}
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      if { $y0 == $y1 } {
        set stops [lsort -integer -unique [lmap x [dict get $rows [list $layer $y0]] {
          if { $x < min($x0, $x1) || $x > max($x0, $x1) } { continue } { set x } }]]
        set nodes [lmap x $stops { list $layer $x $y0 }]
      } elseif { $x0 == $x1 } {
        set stops [lsort -integer -unique [lmap y [dict get $columns [list $layer $x0]] {
          if { $y < min($y0, $y1) || $y > max($y0, $y1) } { continue } { set y } }]]
        set nodes [lmap y $stops { list $layer $x0 $y }]
      } else {
        set nodes [list [list $layer $x0 $y0] [list $layer $x1 $y1]]
      }
      foreach from [lrange $nodes 0 end-1] to [lrange $nodes 1 end] {
        lassign $from _ xa ya
        lassign $to _ xb yb
        set length [expr { abs($xb - $xa) + abs($yb - $ya) }]
        dict lappend graph $from [list $to $length]
        dict lappend graph $to [list $from $length]
      }
    }
    foreach via $vias {
      lassign $via x y lower upper
      dict lappend graph [list $lower $x $y] [list [list $upper $x $y] 0]
      dict lappend graph [list $upper $x $y] [list [list $lower $x $y] 0]
    }
    set ::wire_cache($net) [list $layers $graph]
  }

  proc pin_box { object } {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  proc nodes_in { graph box } {
    lassign $box x0 y0 x1 y1
    set found {}
    dict for { node _ } $graph {
      lassign $node _ x y
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } { lappend found $node }
    }
    return $found
  }

  # A pin that no routing point lies in takes the nearest point and the straight distance from it, and a net
  # without routing the straight distance between its pins. Both are counted as estimated.
  proc nearest { graph box } {
    lassign $box x0 y0 x1 y1
    set best ""
    set gap 0
    dict for { node _ } $graph {
      lassign $node _ x y
      set distance [expr { max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1) }]
      if { $best eq "" || $distance < $gap } {
        set best $node
        set gap $distance
      }
    }
    list $best $gap
  }

  proc distances { net driver_box } {
    if { [info exists ::distance_cache($net)] } { return $::distance_cache($net) }
    lassign [wire_of $net] _ graph
    set start [nodes_in $graph $driver_box]
    set offset 0
    if { ![llength $start] && [dict size $graph] } {
      lassign [nearest $graph $driver_box] node offset
      set start [list $node]
      incr ::estimated_pins
    }
    set distance {}
    foreach node $start {
      dict set distance $node $offset
    }
    set queue $start
    while { [llength $queue] } {
      set node [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set here [dict get $distance $node]
      foreach edge [dict get $graph $node] {
        lassign $edge next length
        set there [expr { $here + $length }]
        if { ![dict exists $distance $next] || $there < [dict get $distance $next] } {
          dict set distance $next $there
          lappend queue $next
        }
      }
    }
    set ::distance_cache($net) [list $graph $distance]
  }

  proc wire_to { net driver_box load_box } {
    set key [list $net $load_box]
    if { [info exists ::reach_cache($key)] } { return $::reach_cache($key) }
    lassign [distances $net $driver_box] graph distance
    if { ![dict size $graph] } {
      lassign $driver_box ax0 ay0 ax1 ay1
      lassign $load_box bx0 by0 bx1 by1
      incr ::estimated_pins
      return [set ::reach_cache($key) [expr { abs($ax0 + $ax1 - $bx0 - $bx1) / 2 + abs($ay0 + $ay1 - $by0 - $by1) / 2 }]]
    }
    set best ""
    foreach node [nodes_in $graph $load_box] {
      if { [dict exists $distance $node] && ($best eq "" || [dict get $distance $node] < $best) } {
        set best [dict get $distance $node]
      }
    }
    if { $best eq "" } {
      lassign [nearest $graph $load_box] node gap
      set best [expr { ([dict exists $distance $node] ? [dict get $distance $node] : 0) + $gap }]
      incr ::estimated_pins
    }
    set ::reach_cache($key) $best
  }
  set estimated_pins 0

  set layer_lengths {}
  foreach net $clock_nets {
    lassign [wire_of $net] layers
    dict for { layer length } $layers {
      dict incr layer_lengths $layer $length
    }
  }
  set layer_lengths [dict map { layer length } $layer_lengths { expr { $length / double($micron) } }]

  # ARRIVALS
  # A pin's latency is taken as sign-off takes it at a register: the midpoint between the earliest early and
  # the latest late arrival of the clock's propagated edge, less the time of that edge at the source. On the
  # way to a register the edge that reaches the pin from the register's own source edge is taken.
  proc source_edges { pin } {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach rise_fall { rise fall } {
      foreach side { min max } {
        set paths [$vertex path_iterator $rise_fall $side]
        while { [$paths has_next] } {
          set path [$paths next]
          if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] } { continue }
          if { $name ne $::clock_name } { continue }
          set source [expr { $mark eq "^" ? "rise" : "fall" }]
          dict lappend found [list $rise_fall $source] [list $side [$path arrival] $path]
        }
        $paths finish
      }
    }
    return $found
  }

  proc latency { pin source } {
    set key [list [get_full_name $pin] $source]
    if { [info exists ::latency_cache($key)] } { return $::latency_cache($key) }
    set early {}
    set late {}
    dict for { edges found } [source_edges $pin] {
      if { [lindex $edges 1] ne $source } { continue }
      foreach entry $found {
        lassign $entry side arrival
        lappend [expr { $side eq "min" ? "early" : "late" }] $arrival
      }
    }
    if { ![llength $early] || ![llength $late] } { return [set ::latency_cache($key) ""] }
    set time [$::clock time $source]
    set ::latency_cache($key) [ps [expr { ([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2 - $time }]]
  }

  # The edge of a register's clock pin that launches its output
  proc active_edge { pin } {
    set active ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while { [$edges has_next] } {
      set edge [$edges next]
      if { [$edge role] eq "Reg Clk to Q" } {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
    $edges finish
    return $active
  }

  # The register's latest path at its active edge, pins from the port to the register
  proc clock_path { pin edge } {
    set worst ""
    dict for { edges found } [source_edges $pin] {
      if { [lindex $edges 0] ne $edge } { continue }
      foreach entry $found {
        lassign $entry side arrival path
        if { $side eq "max" && ($worst eq "" || $arrival > [lindex $worst 0]) } {
          set worst [list $arrival [lindex $edges 1] $path]
        }
      }
    }
    if { $worst eq "" } { return "" }
    lassign $worst _ source path
    list $source [lreverse [$path pins]]
  }

  proc odb_term { pin } {
    if { [$pin is_top_level_port] } { return [$::block findBTerm [get_full_name $pin]] }
    sta::sta_to_db_pin $pin
  }

  proc load_count { net } {
    set count 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] eq "INPUT" } { incr count }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } { incr count }
    }
    return $count
  }

  # SEGMENTS OF ONE PATH
  # Pins alternate between a net's driver and a load on it, from the port (index 0) to the register. The
  # first branch point is the driver of the first net with more than one load. The trunk ends at the first
  # clock gate's clock pin, or for an ungated register at the input of its last buffer. Everything after the
  # trunk except the gates' own delays counts to the leaves.
  proc path_figures { pins source } {
    set times [lmap pin $pins { latency $pin $source }]
    if { "" in $times } { return "" }
    set last [expr { [llength $pins] - 1 }]
    set branch $last
    set gate ""
    set buffers 0
    set gates 0
    set gate_delay 0.0
    set wire 0
    for { set index 0 } { $index < $last } { incr index 2 } {
      set driver [odb_term [lindex $pins $index]]
      set load [odb_term [lindex $pins $index+1]]
      set net [$driver getNet]
      if { $branch == $last && [load_count $net] > 1 } { set branch $index }
      set wire [expr { $wire + [wire_to $net [pin_box $driver] [pin_box $load]] }]
      if { $index + 1 == $last } { continue }
      set master [[[$load getInst] getMaster] getName]
      if { [cell_class $master] eq "gate" } {
        incr gates
        if { $gate eq "" } { set gate [expr { $index + 1 }] }
        set gate_delay [expr { $gate_delay + [lindex $times $index+2] - [lindex $times $index+1] }]
      } else {
        incr buffers
      }
    }
    set trunk_end [expr { $gate ne "" ? $gate : ($last >= 3 ? $last - 2 : $last) }]
    set trunk_end [expr { max($trunk_end, $branch) }]
    set to_branch [lindex $times $branch]
    set trunk [expr { [lindex $times $trunk_end] - $to_branch }]
    set leaves [expr { [lindex $times end] - [lindex $times $trunk_end] - $gate_delay }]
    dict create arrival [lindex $times end] port [lindex $times 1] to_branch $to_branch trunk $trunk \
      gates $gate_delay leaves $leaves buffer_count $buffers gate_count $gates gated [expr { $gate ne "" }] \
      wire [expr { $wire / double($::micron) }]
  }

  # REGISTERS
  set flops {}
  set memories {}
  set partitions {}
  set unresolved {}
  foreach { inst iterm } $blocks {
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { [[$inst getMaster] getName] eq $partition_master } {
      lappend partitions [$inst getName] $pin
      continue
    }
    set found [latency $pin rise]
    if { $found eq "" } { lappend unresolved [get_full_name $pin] } else { lappend memories $found }
  }
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if { [cell_class [$master getName]] eq "gate" || [$master isBlock] } { continue }
    set name [get_full_name $pin]
    set edge [active_edge $pin]
    set path [expr { $edge eq "" ? "" : [clock_path $pin $edge] }]
    if { $path eq "" || [get_full_name [lindex $path 1 0]] ne $port } {
      lappend unresolved $name
      continue
    }
    set figures [path_figures [lindex $path 1] [lindex $path 0]]
    if { $figures eq "" } {
      lappend unresolved $name
      continue
    }
    lappend flops $figures
  }
  if { ![llength $flops] } { fail "no register with a clock arrival" }

  proc column { rows key } { lmap row $rows { dict get $row $key } }
  set result [dict create grade $grade level $level corner $corner db $::env(CLOCK_DB) spef $spef spef_note $spef_note \
    sdc $::env(CLOCK_SDC) clock $clock_name port $port]
  dict set result flops [llength $flops]
  dict set result arrival [spread [column $flops arrival]]
  dict set result memories [list [llength $memories] {*}[spread $memories]]
  foreach key { port to_branch trunk gates leaves } {
    dict set result $key [mean [column $flops $key]]
  }
  dict set result gated [tcl::mathop::+ {*}[column $flops gated]]
  dict set result buffer_count [spread [column $flops buffer_count]]
  dict set result gate_count [spread [column $flops gate_count]]
  dict set result wire [spread [column $flops wire]]
  dict set result cells $cell_table
  dict set result clock_nets [llength $clock_nets]
  dict set result layers $layer_lengths
  dict set result unresolved $unresolved
  dict set result other_loads $other_loads

  # PARTITION CLOCK PINS
  # Each stage from the port to the instance's pin, with its cell, place, output net, that net's routing by
  # layer and the latency at the stage's output.
  set instances {}
  foreach { name pin } $partitions {
    set path [clock_path $pin rise]
    if { $path eq "" } {
      dict set instances $name ""
      continue
    }
    lassign $path source pins
    set stages {}
    for { set index 0 } { $index < [llength $pins] - 1 } { incr index 2 } {
      set driver [odb_term [lindex $pins $index]]
      set load [odb_term [lindex $pins $index+1]]
      set net [$driver getNet]
      if { $index == 0 } {
        set cell $port
        set master port
        set box [pin_box $driver]
      } else {
        set inst [$driver getInst]
        set cell [$inst getName]
        set master [[$inst getMaster] getName]
        set box [pin_box $inst]
      }
      lassign $box x0 y0 x1 y1
      lassign [wire_of $net] layers
      set routed [lmap { layer length } [lsort -stride 2 -index 0 $layers] {
        format "%s %.1f" $layer [expr { $length / double($micron) }] }]
      lappend stages [dict create cell $cell master $master \
        x [format %.2f [expr { ($x0 + $x1) / 2.0 / $micron }]] y [format %.2f [expr { ($y0 + $y1) / 2.0 / $micron }]] \
        net [$net getName] length [format %.2f [expr { [tcl::mathop::+ 0 {*}[dict values $layers]] / double($micron) }]] \
        layers [join $routed {, }] to_load [format %.2f [expr { [wire_to $net [pin_box $driver] [pin_box $load]] / double($micron) }]] \
        latency [latency [lindex $pins $index] $source]]
    }
    dict set instances $name [dict create arrival [latency $pin $source] stages $stages]
  }
  dict set result instances $instances
  dict set result estimated_pins $estimated_pins

  # RESULT
  set file [open $::env(CLOCK_RESULT) w]
  puts $file $result
  close $file
  lassign [dict get $result arrival] least average most
  puts [format "clock insertion %s: %d registers, mean %.2f ps (%.2f to %.2f), %d memory pins, %d partition pins" \
    $label [llength $flops] $average $least $most [llength $memories] [dict size $instances]]
  puts [format "clock insertion %s: port net %.2f, to branch %.2f, trunk %.2f, gates %.2f, leaves %.2f ps" $label \
    [dict get $result port] [dict get $result to_branch] [dict get $result trunk] [dict get $result gates] [dict get $result leaves]]
  foreach { name instance } $instances {
    if { $instance ne "" } { puts [format "clock insertion %s: %s pin at %.2f ps" $label $name [dict get $instance arrival]] }
  }
  if { [llength $unresolved] } { fail "[llength $unresolved] register pins without a clock path from $port: [lrange $unresolved 0 4]" }
  if { [llength $other_loads] } { fail "clock loads of no known kind: [lrange $other_loads 0 4]" }
  if { [llength $partitions] / 2 != [llength [lsearch -all -inline [dict values $instances] ?*]] } {
    fail "partition pins without a clock path"
  }
  puts "clock insertion $label: measured"
  exit 0
}

# TABLES
# Both levels at every corner, against sign-off's figures and its power per instance.
if { $step ne "tables" } { fail "unknown step $step" }
package require json
foreach name { CLOCK_GRADE CLOCK_LEVELS CLOCK_CORNERS CLOCK_PARTITION CLOCK_TOLERANCE_PS CLOCK_DIR } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { fail "missing $name" }
}
set grade $::env(CLOCK_GRADE)
set grade_name "[expr { $grade / 1000.0 }] GHz grade"
set problems {}
set levels $::env(CLOCK_LEVELS)
set corners $::env(CLOCK_CORNERS)
set partition $::env(CLOCK_PARTITION)
set tolerance $::env(CLOCK_TOLERANCE_PS)
set directory $::env(CLOCK_DIR)
foreach level $levels {
  if { ![info exists ::env(CLOCK_SIGNOFF_$level)] } { fail "no sign-off folder given for $level" }
  if { ![info exists ::env(CLOCK_TARGET_$level)] || ![string is double -strict $::env(CLOCK_TARGET_$level)] } {
    fail "no target of the $grade_name for $level"
  }
}

proc problem { text } {
  lappend ::problems $text
  puts "clock insertion $::grade: $text"
}

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# RESULTS OF THE RUNS
set results {}
foreach level $levels {
  foreach corner $corners {
    set log $directory/$level-$corner.log
    set path $directory/$level-$corner.dict
    if { ![file readable $log] } {
      problem "$level $corner: no log $log"
      continue
    }
    set text [read_text $log]
    if { ![regexp -line {^exit status 0$} $text] || ![regexp -line {^clock insertion .*: measured$} $text] } {
      set reason "ended without a result"
      regexp -line {run failed: (.*)$} $text -> reason
      problem "$level $corner: $reason (log in $log)"
      continue
    }
    if { ![file readable $path] } {
      problem "$level $corner: no result in $path"
      continue
    }
    set result [read_text $path]
    if { [catch { dict size $result }] || ![dict exists $result arrival] || ![dict exists $result instances] } {
      problem "$level $corner: unparsed result in $path"
      continue
    }
    if { ![dict exists $result grade] || [dict get $result grade] ne $grade } {
      problem "$level $corner: $path was measured for another grade"
      continue
    }
    dict set results $level $corner $result
  }
}

proc figure { level corner key } { dict get $::results $level $corner $key }
proc value { number { digits 1 } } {
  if { $number eq "" } { return "-" }
  format "%.${digits}f" $number
}

# SIGN-OFF'S FIGURES
set signed {}
foreach level $levels {
  set folder $::env(CLOCK_SIGNOFF_$level)
  set report $folder/report.json
  if { ![file readable $report] } {
    problem "$level: missing $report"
    continue
  }
  if { [catch { json::json2dict [read_text $report] } parsed] || ![dict exists $parsed figures] } {
    problem "$level: unparsed $report"
    continue
  }
  set figures [dict get $parsed figures]
  if { ![dict exists $figures period_ns] || abs([dict get $figures period_ns] * 1e3 - 1e6 / $grade) > 0.01 } {
    problem "$level: $report is not of the $grade_name"
    continue
  }
  foreach corner $corners {
    set key clock_arrival_clk_func_${corner}_ns
    if { ![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]] } {
      problem "$level: $report gives no $key"
      continue
    }
    dict set signed $level $corner [expr { [dict get $figures $key] * 1e3 }]
  }
  if { ![dict exists $figures clock_power_mw] } {
    problem "$level: $report gives no clock_power_mw"
  } else {
    dict set signed $level power [dict get $figures clock_power_mw]
  }

  # Power of each instance at the workload. Every clock cell must have a row.
  set table $folder/power/instances.tsv
  if { ![file readable $table] } {
    problem "$level: missing $table"
    continue
  }
  set lines [split [string trimright [read_text $table] "\n"] "\n"]
  if { [lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
    problem "$level: unexpected header in $table: [lindex $lines 0]"
    continue
  }
  set watts {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
      problem "$level: unparsed line in $table: $line"
      break
    }
    dict set watts [lindex $fields 0] [lindex $fields 5]
  }
  if { [dict exists $results $level [lindex $corners 0]] } {
    foreach { class entry } [figure $level [lindex $corners 0] cells] {
      set sum 0.0
      set absent {}
      foreach name [lindex $entry 2] {
        set name [string map {\\ {}} $name]
        if { [dict exists $watts $name] } {
          set sum [expr { $sum + [dict get $watts $name] }]
        } else {
          lappend absent $name
        }
      }
      if { [llength $absent] } { problem "$level: [llength $absent] clock cells not in $table: [lrange $absent 0 2]" }
      dict set signed $level cell_power $class [expr { $sum * 1e3 }]
    }
  }
}

# CHECKS
foreach level $levels {
  foreach corner $corners {
    if { ![dict exists $results $level $corner] } { continue }
    set measured [lindex [figure $level $corner arrival] 1]
    if { [dict exists $signed $level $corner] } {
      set apart [expr { $measured - [dict get $signed $level $corner] }]
      if { abs($apart) > $tolerance } {
        problem [format "%s %s: mean arrival %.2f ps, %.2f ps from sign-off's %.2f ps" $level $corner $measured $apart \
          [dict get $signed $level $corner]]
      }
    }
    set sum [expr { [figure $level $corner to_branch] + [figure $level $corner trunk] + [figure $level $corner gates] + \
      [figure $level $corner leaves] }]
    if { abs($sum - $measured) > 0.01 } { problem [format "%s %s: segments add up to %.3f ps, not %.3f" $level $corner $sum $measured] }
    if { $corner eq "SS" && $measured > $::env(CLOCK_TARGET_$level) } {
      problem [format "%s SS: mean arrival %.2f ps, over the %s's target of %s ps" $level $measured $grade_name \
        $::env(CLOCK_TARGET_$level)]
    }
    if { [figure $level $corner spef_note] ne "" } { puts "clock insertion $grade $level $corner: [figure $level $corner spef_note]" }
    foreach { name instance } [figure $level $corner instances] {
      if { $instance eq "" } { problem "$level $corner: no clock path to $name" }
    }
  }
}

# RST TABLES
# Each level's tables are list-table fragments for a run record.
proc list_table { title header rows } {
  set text ".. list-table:: $title, $::grade_name\n   :header-rows: 1\n\n"
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      append text [expr { $first ? "   * - " : "     - " }] $cell "\n"
      set first 0
    }
  }
  return "$text\n"
}

proc corner_row { level name script } {
  set row [list $name]
  foreach corner $::corners {
    if { [dict exists $::results $level $corner] } {
      lappend row [uplevel 1 [list apply [list { level corner } $script] $level $corner]]
    } else {
      lappend row "-"
    }
  }
  return $row
}

foreach level $levels {
  set complete [expr { [dict exists $results $level] && [dict size [dict get $results $level]] == [llength $corners] }]
  if { !$complete } { continue }
  set first [lindex $corners 0]
  set header [list Figure {*}[lmap corner $corners { string cat $corner " (ps)" }]]
  set text ".. Generated by scripts/clock_insertion.tcl from [file tail [figure $level $first db]] of $level and the parasitics,\n"
  append text ".. report and power of each instance of sign-off's run at the $grade_name. Edit the script, not this file.\n\n"

  # Insertion at the registers
  set rows {}
  lappend rows [corner_row $level "Registers" { figure $level $corner flops }]
  lappend rows [corner_row $level "Mean clock arrival" { value [lindex [figure $level $corner arrival] 1] }]
  lappend rows [corner_row $level "Sign-off's clock arrival" {
    expr { [dict exists $::signed $level $corner] ? [value [dict get $::signed $level $corner]] : "-" } }]
  lappend rows [corner_row $level "Measured less sign-off's" {
    expr { [dict exists $::signed $level $corner] ?
      [format %+.2f [expr { [lindex [figure $level $corner arrival] 1] - [dict get $::signed $level $corner] }]] : "-" } }]
  lappend rows [corner_row $level "Registers behind a clock gate" { figure $level $corner gated }]
  lappend rows [corner_row $level "Earliest register" { value [lindex [figure $level $corner arrival] 0] }]
  lappend rows [corner_row $level "Latest register" { value [lindex [figure $level $corner arrival] 2] }]
  lappend rows [corner_row $level "Memory clock pins" { lindex [figure $level $corner memories] 0 }]
  lappend rows [corner_row $level "Memory pins, mean" { value [lindex [figure $level $corner memories] 2] }]
  lappend rows [corner_row $level "Memory pins, earliest to latest" {
    string cat [value [lindex [figure $level $corner memories] 1]] " to " [value [lindex [figure $level $corner memories] 3]] }]
  lappend rows [corner_row $level "Parasitics" {
    expr { [figure $level $corner spef_note] eq "" ? "sign-off's [file tail [figure $level $corner spef]]" :
      "[file tail [figure $level $corner spef]] (sign-off's missing)" } }]
  append text [list_table "Clock arrival at the registers of $level" $header $rows]

  # Breakdown of the mean
  set rows {}
  lappend rows [corner_row $level "Port to the first branch point" { value [figure $level $corner to_branch] }]
  lappend rows [corner_row $level "of which the port's net, to the first cell" { value [figure $level $corner port] }]
  lappend rows [corner_row $level "Trunk" { value [figure $level $corner trunk] }]
  lappend rows [corner_row $level "Clock gates" { value [figure $level $corner gates] }]
  lappend rows [corner_row $level "Leaves" { value [figure $level $corner leaves] }]
  lappend rows [corner_row $level "Mean clock arrival" { value [lindex [figure $level $corner arrival] 1] }]
  append text [list_table "Mean insertion of $level by segment" $header $rows]

  # Stages and wire
  set rows {}
  foreach { name key digits } { "Buffers and inverters" buffer_count 0 "Clock gates" gate_count 0 \
                                 "Wire along the path (um)" wire 1 } {
    lassign [figure $level $first $key] least average most
    lappend rows [list $name [value $least $digits] [value $average 1] [value $most $digits]]
  }
  lappend rows [list "Pins off the routing, taken at straight distance" "" [figure $level $first estimated_pins] ""]
  append text [list_table "Clock path of each register of $level" {Item Least Mean Most} $rows]

  # Cells, wire by layer and power
  set rows {}
  set names { buffer "Buffers and inverters" gate "Clock gates" }
  foreach { class entry } [figure $level $first cells] {
    lassign $entry count area
    set power [expr { [dict exists $signed $level cell_power $class] ? [value [dict get $signed $level cell_power $class] 3] : "-" }]
    lappend rows [list [dict get $names $class] $count [value $area 2] $power]
  }
  set total_power [expr { [dict exists $signed $level cell_power] ?
    [value [tcl::mathop::+ {*}[dict values [dict get $signed $level cell_power]]] 3] : "-" }]
  lappend rows [list "Sign-off's clock power" "" "" [expr { [dict exists $signed $level power] ? [value [dict get $signed $level power] 3] : "-" }]]
  lappend rows [list "Sum of the clock cells" "" "" $total_power]
  append text [list_table "Clock cells of $level" {Cells Count {Area (um2)} {Power at the workload (mW)}} $rows]

  set rows {}
  set layers [figure $level $first layers]
  foreach layer [lsort -dictionary [dict keys $layers]] {
    lappend rows [list $layer [value [dict get $layers $layer]]]
  }
  lappend rows [list "All layers ([figure $level $first clock_nets] nets)" [value [tcl::mathop::+ {*}[dict values $layers]]]]
  append text [list_table "Clock net wire of $level by layer" {Layer {Wire (um)}} $rows]

  # Partition instances
  set instances [figure $level $first instances]
  if { [dict size $instances] && [dict exists $results $partition] } {
    set rows {}
    set instances [dict create {*}[lsort -stride 2 -index 0 $instances]]
    foreach { name _ } $instances {
      set pin_row [list "``$name`` pin"]
      set mean_row [list "``$name`` registers, pin plus $partition's own mean"]
      set offset_row [list "``$name`` offset from the top's mean"]
      foreach corner $corners {
        set instance [dict get [figure $level $corner instances] $name]
        if { $instance eq "" || ![dict exists $results $partition $corner] } {
          foreach row { pin_row mean_row offset_row } { lappend $row "-" }
          continue
        }
        set pin [dict get $instance arrival]
        set registers [expr { $pin + [lindex [figure $partition $corner arrival] 1] }]
        lappend pin_row [value $pin]
        lappend mean_row [value $registers]
        lappend offset_row [format %+.1f [expr { $registers - [lindex [figure $level $corner arrival] 1] }]]
      }
      lappend rows $pin_row $mean_row $offset_row
    }
    lappend rows [corner_row $level "$partition's own mean" { value [lindex [figure $::partition $corner arrival] 1] }]
    lappend rows [corner_row $level "of which its port's net, to the first cell" { value [figure $::partition $corner port] }]
    append text [list_table "Partition clocks in $level" $header $rows]

    foreach { name _ } $instances {
      set rows {}
      set stages [dict get [dict get $instances $name] stages]
      for { set position 0 } { $position < [llength $stages] } { incr position } {
        set stage [lindex $stages $position]
        set row [list [dict get $stage cell] [dict get $stage master] "[dict get $stage x], [dict get $stage y]" \
          [dict get $stage net] [dict get $stage length] [dict get $stage to_load] [dict get $stage layers]]
        foreach corner $corners {
          set other [lindex [dict get [dict get [figure $level $corner instances] $name] stages] $position]
          lappend row [value [dict get $other latency]]
        }
        lappend rows $row
      }
      set pin_row [list "``$name/clk``" pin "" "" "" "" ""]
      foreach corner $corners {
        lappend pin_row [value [dict get [dict get [figure $level $corner instances] $name] arrival]]
      }
      lappend rows $pin_row
      append text [list_table "Clock path to ``$name``" [list Stage Master {Place (um)} {Output net} \
        {Net wire (um)} {Wire to next (um)} {Layers (um)} {*}[lmap corner $corners { string cat $corner " (ps)" }]] $rows]
    }
  }

  set file [open $directory/$level.rst w]
  puts -nonewline $file $text
  close $file
  puts $text
}

# VERDICT
if { [llength $problems] } {
  set more [expr { [llength $problems] > 1 ? ", and [expr { [llength $problems] - 1 }] more above" : "" }]
  puts "CLOCK INSERTION $grade FAIL: [lindex $problems 0]$more"
  exit 1
}
puts "CLOCK INSERTION $grade PASS: [join $levels { and }] at [join $corners {, }], every mean within $tolerance ps of sign-off's\
  and within its target at SS"
