set level $::env(CHECK_LEVEL)
set faults {}
proc fault { text } {
  upvar #0 faults faults
  lappend faults $text
  puts "FAULT: $text"
}

# SCAN CHAIN TRACING
# The pins that a net reaches directly or through buffers and inverters
proc reach { net } {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName] $bterm] }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } { lappend nets [$output getNet] }
        }
      } else {
        lappend found [list [[$iterm getMTerm] getName] [$inst getName] $iterm]
      }
    }
  }
  return $found
}

# One chain from its scan_in port: whether it reaches its scan_out port, its flops in order, and the partition
# chains that it passes as instance and pin index
proc trace_chain { block chain } {
  set flops {}
  set crossings {}
  set limit [llength [$block getInsts]]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while { $net ne "NULL" && [llength $flops] <= $limit } {
    set loads [reach $net]
    if { [lsearch -exact -index 1 $loads "scan_out\[$chain\]"] >= 0 } { return [list 1 $flops $crossings] }
    set next "NULL"
    foreach load $loads {
      lassign $load pin name iterm
      if { $pin eq "SI" } {
        lappend flops $name
        set next [[[$iterm getInst] findITerm QN] getNet]
        break
      }
      if { [regexp {^scan_in(\[[0-9]+\])$} $pin -> index] && [[[$iterm getInst] getMaster] isBlock] } {
        lappend crossings [list $name $index]
        set next [[[$iterm getInst] findITerm "scan_out$index"] getNet]
        break
      }
    }
    set net $next
  }
  return [list 0 $flops $crossings]
}

# PORT CELLS IN THE EDGE BANDS
# Every cell on the net of a north or south port must lie with its whole outline within the band of the
# configuration's EDGE_BAND (um) from that edge. The faults name the port and the cell.
proc ports_outside_band { block band } {
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set band [expr { round($band * $micron) }]
  set outside {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" } { continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if { [$box yMax] >= [$die yMax] } {
      set edge north
    } elseif { [$box yMin] <= [$die yMin] } {
      set edge south
    } else {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" || ![llength [$net getITerms]] } {
      lappend outside "port [$bterm getName] reaches no cell"
      continue
    }
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getBBox]
      set inside [expr { $edge eq "north" ? [$cell yMin] >= [$die yMax] - $band : [$cell yMax] <= [$die yMin] + $band }]
      if { !$inside } {
        set distance [expr { ($edge eq "north" ? [$die yMax] - [$cell yMin] : [$cell yMax] - [$die yMin]) / double($micron) }]
        lappend outside [format "port %s's cell %s reaches %.3f um from the %s edge, outside its band" \
          [$bterm getName] [[$iterm getInst] getName] $distance $edge]
      }
    }
  }
  return $outside
}

# CHAINS OF A PARTITION
# Run from the check of a level above it: the length of every chain of one partition's layout
set script [info script]
if { [info exists ::env(CHECK_CHAINS_OF)] } {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_CHAINS_OF)
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in(\[[0-9]+\])$} [$bterm getName] -> bit] } { continue }
    lassign [trace_chain $block [string range $bit 1 end-1]] ended flops crossings
    puts "partition chain $bit $ended [llength $flops]"
  }
  exit 0
}

# SETTINGS
# The flow's settings of the level, from its configuration
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [string map [list "\\\n" " "] [read $config]] "\n"] {
  if { [regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value] } { dict set settings $name $value }
}
close $config
proc setting { name } {
  upvar #0 settings settings
  if { ![dict exists $settings $name] } { error "the configuration sets no $name" }
  return [dict get $settings $name]
}

# LAYOUT
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
puts "layout read from $::env(CHECK_DEF)"
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]
proc um { value } { return [expr { $value / $::micron }] }
set die [$block getDieArea]
# The rows that DEF keeps are cut around the macros, so the core is the configuration's.
lassign [setting CORE_AREA] core_left core_bottom core_right core_top
set core [odb::Rect]
$core init [expr { round($core_left * $micron) }] [expr { round($core_bottom * $micron) }] \
  [expr { round($core_right * $micron) }] [expr { round($core_top * $micron) }]

proc instance { pattern } {
  foreach inst [$::block getInsts] {
    if { [string match $pattern [$inst getName]] && [[$inst getMaster] isBlock] } { return $inst }
  }
  fault "no macro matches $pattern"
  return ""
}

# ROUTING LAYERS
set top_layer [dict get { trie_partition M6 mashhad_pcl M7 } $level]
if { [setting MAX_ROUTING_LAYER] ne $top_layer } { fault "signals route up to [setting MAX_ROUTING_LAYER], not $top_layer" }
if { [setting MIN_ROUTING_LAYER] ne "M2" } { fault "signals route from [setting MIN_ROUTING_LAYER], not M2" }
set top_number [string range $top_layer 1 end]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } { continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [string range $layer 1 end] > $top_number } { fault "port [$bterm getName] lies on $layer, above $top_layer" }
    }
  }
}
# Supply straps: the partition's pins on M6, and M7 straps at the top only over the partitions
set partition_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "trie_partition" } { lappend partition_boxes [$inst getBBox] }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } { continue }
      set layer [[$box getTechLayer] getName]
      if { $level eq "trie_partition" && [string range $layer 1 end] > 6 } { fault "supply strap on $layer in the partition" }
      if { $layer ne "M7" || [um [expr { max([$box getDX], [$box getDY]) }]] <= 2.0 } { continue }
      set over 0
      foreach outline $partition_boxes {
        if { [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
             [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax] } { set over 1 }
      }
      if { !$over } { fault "supply strap on M7 outside the partitions, where M7 carries signals only" }
    }
  }
}

# UTILIZATION
# The outline follows from the first synthesis at 53%. Placement may add scan, buffers and taps on top.
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
if { $level eq "trie_partition" } {
  set report [open $::env(CHECK_SYNTH_AREA)]
  regexp {Chip area for module '\S+': ([0-9.]+)} [read $report] -> synth_area
  close $report
  set outline_utilization [expr { 100.0 * $synth_area / $core_area }]
  puts [format "utilization of the synthesized netlist: %.1f%%" $outline_utilization]
  if { abs($outline_utilization - 53.0) > 2.0 } { fault [format "outline utilization %.1f%%, not 53%%" $outline_utilization] }
}
# Fillers and decap cells, which a final layout holds, are no placed logic. Spare cells count apart.
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match spare_* [$inst getName]] } {
    set spare_area [expr { $spare_area + $area }]
  } elseif { [$master getType] ne "CORE_SPACER" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
foreach { label area } [list "with spare cells" [expr { $cell_area + $spare_area }] "without spare cells" $cell_area] {
  puts [format "utilization placed %s: %.1f%% of the core, cells %.1f%% of the area that macros leave" $label \
    [expr { 100.0 * ($area + $macro_area) / $core_area }] [expr { 100.0 * $area / ($core_area - $macro_area) }]]
}
if { $cell_area + $spare_area > 0.7 * ($core_area - $macro_area) } {
  fault "placed cells with the spare cells fill over 70% of the area that macros leave"
}

# SPARE CELLS
# Every group of the configuration holds its cells and one tie cell, fixed and outside the edge bands, and each
# register is clocked. An unused cell has every input on the group's tie and its output open. A change uses a
# gate by giving its output a load and at least one input a net off the tie, and a register by taking its D and
# SI off the tie, its SE to the scan enable and its QN to a load, and the register then joins a chain. A cell
# with an input off the tie and no load is half connected.
# The scan enable of a used register is the port's net or a net of its tree of buffers and inverters that
# carries it uninverted, as the level's own scan flops take it.
set enable_nets [dict create]
set enable [$block findBTerm scan_enable]
set stages [expr { $enable eq "NULL" ? {} : [list [list [$enable getNet] 0]] }]
while { [llength $stages] } {
  set stages [lassign $stages stage]
  lassign $stage net inverted
  if { $net eq "NULL" || [dict exists $enable_nets [$net getName]] } { continue }
  dict set enable_nets [$net getName] $inverted
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master] } { continue }
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] } {
        lappend stages [list [$output getNet] [expr { $inverted ^ [string match INV* $master] }]]
      }
    }
  }
}

set spare_groups [setting SPARE_GROUPS]
set spare_contents 1
foreach { cell count } [setting SPARE_CELLS] { incr spare_contents $count }
set spare_cells [dict create]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } { dict set spare_cells [$inst getName] $inst }
}
set spare_registers 0
set spare_found 0
set spare_used [dict create]
set used_registers [dict create]
set band [expr { $level eq "mashhad_pcl" ? round([setting EDGE_BAND] * $micron) : 0 }]
foreach group $spare_groups {
  set name [lindex $group 0]
  set members {}
  dict for { cell inst } $spare_cells {
    if { [regexp "^spare_${name}_(TIELOx1|\[A-Za-z0-9\]+_\[0-9\]+)\$" $cell] } { lappend members $inst }
  }
  incr spare_found [llength $members]
  if { [llength $members] != $spare_contents } {
    fault "spare group $name holds [llength $members] cells, not $spare_contents"
  }
  set tie [$block findNet spare_${name}_tie]
  if { $tie eq "NULL" } {
    fault "spare group $name has no tie net"
    continue
  }
  foreach inst $members {
    set cell [$inst getName]
    set box [$inst getBBox]
    set register [[$inst getMaster] isSequential]
    if { [$inst getPlacementStatus] ni { FIRM LOCKED } } { fault "$cell is [$inst getPlacementStatus], not fixed" }
    if { [$box yMin] < [$die yMin] + $band || [$box yMax] > [$die yMax] - $band } { fault "$cell stands in an edge band" }
    if { $register } { incr spare_registers }
    set off_tie {}
    set load ""
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in { POWER GROUND } } { continue }
      set net [$iterm getNet]
      if { [$mterm getIoType] eq "OUTPUT" } {
        if { [string match TIELO* [[$inst getMaster] getName]] } {
          if { $net ne $tie } { fault "$cell does not drive spare_${name}_tie" }
        } elseif { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
          set load [$net getName]
        }
      } elseif { [$mterm getSigType] eq "CLOCK" } {
        if { $net eq "NULL" || ($net ne [[$block findBTerm clk] getNet] && [$net getSigType] ne "CLOCK") } {
          fault "$cell [$mterm getName] is not on the clock"
        }
      } elseif { $net eq "NULL" } {
        fault "$cell [$mterm getName] is open"
      } elseif { $net ne $tie } {
        lappend off_tie [$mterm getName]
      }
    }
    set used [expr { $register ? "D" in $off_tie : $load ne "" }]
    if { $used } { dict lappend spare_used $name $cell }
    if { $used && $register } {
      dict set used_registers $cell $name
      foreach pin { SE SI } {
        if { [[$inst findITerm $pin] getNet] eq $tie } { fault "used spare register $cell has $pin on spare_${name}_tie" }
      }
      if { "SE" in $off_tie } {
        set net [[$inst findITerm SE] getNet]
        if { ![dict exists $enable_nets [$net getName]] } {
          fault "used spare register $cell has SE on [$net getName], which carries no scan_enable"
        } elseif { [dict get $enable_nets [$net getName]] } {
          fault "used spare register $cell has SE on [$net getName], which carries scan_enable inverted"
        }
      }
    }
    if { !$register && $load ne "" && ![llength $off_tie] } {
      fault "spare gate $cell drives $load with no input off spare_${name}_tie"
    }
    if { $register && !$used && $load ne "" } {
      fault "spare register $cell has D on spare_${name}_tie but drives $load"
    } elseif { [llength $off_tie] && $load eq "" } {
      fault "$cell has [join $off_tie { and }] off spare_${name}_tie but drives nothing"
    }
  }
}
if { $spare_found != [dict size $spare_cells] } {
  fault "[expr { [dict size $spare_cells] - $spare_found }] spare cells belong to no group of the configuration"
}
puts [format "spare cells: %d in %d groups, %d of them registers, %.1f um2" [dict size $spare_cells] \
  [llength $spare_groups] $spare_registers $spare_area]
set by_group {}
dict for { name cells } $spare_used {
  set registers [llength [lsearch -all -exact [dict values $used_registers] $name]]
  lappend by_group "$name [llength $cells] with $registers [expr { $registers == 1 ? "register" : "registers" }]"
}
puts "spare cells used: [llength [concat {*}[dict values $spare_used]]], [dict size $used_registers] of them\
  registers[expr { [llength $by_group] ? ", by group [join $by_group {, }]" : "" }]"

# MACROS
# Orientation, side and order of each macro. West to east for the partition, by place for the top.
proc expect_macro { pattern orientation } {
  set inst [instance $pattern]
  if { $inst eq "" } { return "" }
  if { [$inst getOrient] ne $orientation } { fault "[$inst getName] is [$inst getOrient], not $orientation" }
  return $inst
}
proc left { inst } { return [um [[$inst getBBox] xMin]] }
proc right { inst } { return [um [[$inst getBBox] xMax]] }
proc bottom { inst } { return [um [[$inst getBBox] yMin]] }
proc upper { inst } { return [um [[$inst getBBox] yMax]] }

if { $level eq "trie_partition" } {
  set bank_a [expect_macro u_bank_a?u_macro MY]
  set bank_b [expect_macro u_bank_b?u_macro MX]
  set root [expect_macro u_root_ram?u_macro MY]
  set class [expect_macro u_class_ram?u_macro MY]
  if { abs([left $bank_a] - [um [$core xMin]]) > 0.1 } { fault "bank A is not on the west edge" }
  set channel [expr { [left $bank_b] - [right $bank_a] }]
  if { abs($channel - [setting LOOP_CHANNEL]) > 0.5 } { fault [format "loop channel of %.2f um, not %s" $channel [setting LOOP_CHANNEL]] }
  foreach array [list $root $class] {
    if { [left $array] < [right $bank_b] } { fault "[$array getName] is not east of bank B" }
  }
  if { [bottom $root] < [upper $class] } { fault "the root array is not north of the class array" }
} else {
  set partitions [dict create u_src_high {R0 west north} u_src_low {MY east north} u_dst_high {R0 west south} u_dst_low {MY east south}]
  set middle_x [expr { [um [expr { [$die xMin] + [$die xMax] }]] / 2.0 }]
  set middle_y [expr { [um [expr { [$die yMin] + [$die yMax] }]] / 2.0 }]
  dict for { name place } $partitions {
    lassign $place orientation side row
    set inst [expect_macro $name $orientation]
    if { $inst eq "" } { continue }
    if { ($side eq "west") != ([right $inst] < $middle_x) } { fault "$name is not on the $side side" }
    if { ($row eq "north") != ([bottom $inst] > $middle_y) } { fault "$name is not in the $row row" }
  }
  set channel [expr { [bottom [instance u_src_high]] - [upper [instance u_dst_high]] }]
  if { $channel > 12.0 } { fault [format "row channel of %.2f um, over 12" $channel] }
  set band_south [expr { [bottom [instance u_dst_high]] - [um [$die yMin]] }]
  set band_north [expr { [um [$die yMax]] - [upper [instance u_src_high]] }]
  if { $band_south < 8.0 || $band_north < 8.0 } { fault [format "edge bands of %.2f and %.2f um, under 8" $band_south $band_north] }
  set previous ""
  foreach { table orientation } { t2 R180 t0 R0 t1 R180 t3 R0 } {
    set inst [expect_macro u_join?u_table_$table?u_macro $orientation]
    if { $previous ne "" && [left $inst] < [right $previous] } { fault "join table $table is out of order" }
    set previous $inst
  }
}

# KEEP-OUTS
# No cell within the halo of a macro, and no two macros overlapping.
set halo [expr { int([setting MACRO_ROWS_HALO_X] * $micron) - 1 }]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [list [$inst getName] [$inst getBBox]]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  foreach entry $macro_boxes {
    lassign $entry name macro
    if { [$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
         [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo } {
      fault "[$inst getName] stands in the keep-out of $name"
    }
  }
}
foreach first $macro_boxes {
  foreach second $macro_boxes {
    lassign $first name_a a
    lassign $second name_b b
    if { [string compare $name_a $name_b] >= 0 } { continue }
    if { [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin] } {
      fault "macros $name_a and $name_b overlap"
    }
  }
}

# PINS
# The edge and layer of each port. The pass-through keeps bit i of both buses at one x.
proc pin_place { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" } { fault "no port $name"; return {} }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set edge ""
  if { abs($x - [um [$::die xMax]]) < 0.5 } { set edge east }
  if { abs($x - [um [$::die xMin]]) < 0.5 } { set edge west }
  if { abs($y - [um [$::die yMax]]) < 0.5 } { set edge north }
  if { abs($y - [um [$::die yMin]]) < 0.5 } { set edge south }
  return [list $edge [[$box getTechLayer] getName] $x $y]
}
proc expect_pins { pattern edge layers { x_range {} } } {
  set count 0
  foreach bterm [$::block getBTerms] {
    if { ![string match $pattern [$bterm getName]] } { continue }
    incr count
    lassign [pin_place [$bterm getName]] found layer x y
    if { $found ne $edge } { fault "port [$bterm getName] is on the $found edge, not $edge" }
    if { $layer ni $layers } { fault "port [$bterm getName] is on $layer, not $layers" }
    if { [llength $x_range] && ($x < [lindex $x_range 0] || $x > [lindex $x_range 1]) } {
      fault "port [$bterm getName] at x $x lies outside $x_range"
    }
  }
  if { !$count } { fault "no port matches $pattern" }
}

if { $level eq "trie_partition" } {
  foreach pattern { key_* cfg_* class_* clk rst_n scan_* } {
    expect_pins $pattern east { M4 M6 }
  }
  expect_pins rx_in* north M5 [list 0 [expr { [um [$die xMax]] / 2.0 }]]
  expect_pins rx_out* south M5 [list 0 [expr { [um [$die xMax]] / 2.0 }]]
  set bits 288
} else {
  set spine [list [right [instance u_src_high]] [left [instance u_src_low]]]
  foreach pattern { hdr_* clk rst_n scan_enable scan_in* } {
    expect_pins $pattern north { M5 M7 } $spine
  }
  foreach pattern { res_* scan_out* } {
    expect_pins $pattern south { M5 M7 } $spine
  }
  expect_pins rx_in* north M5
  expect_pins rx_out* south M5
  set bits 576
  # Bits 0 to 287 over the west column, the rest over the east one
  for { set bit 0 } { $bit < $bits } { incr bit } {
    set x [lindex [pin_place "rx_in\[$bit\]"] 2]
    if { ($bit < 288) != ($x < [um [$die xMax]] / 2.0) } { fault "rx_in\[$bit\] is over the wrong column" }
  }
}
if { $level eq "mashhad_pcl" } {
  puts "port cells read from $::env(CHECK_DEF)"
  foreach text [ports_outside_band $block [setting EDGE_BAND]] {
    fault $text
  }
}
for { set bit 0 } { $bit < $bits } { incr bit } {
  set x_in [lindex [pin_place "rx_in\[$bit\]"] 2]
  set x_out [lindex [pin_place "rx_out\[$bit\]"] 2]
  if { abs($x_in - $x_out) > 0.001 } { fault "rx_in\[$bit\] and rx_out\[$bit\] stand apart ($x_in, $x_out)" }
}

# SCAN CHAINS
# Each chain runs from its scan_in port through the SI pins to its scan_out port, through any buffers that
# repair put on the way. Every scan flop of the level lies on one chain. A top chain may pass through a
# partition's chain, from its scan_in pin to the scan_out pin of the same index.
# The chains of a partition, counted in its own layout of the same stage: its DEF of the same name in its own
# folder beside the level's. The layout program holds one design in a session, so each master is counted by a
# session of its own, which runs this script with CHECK_CHAINS_OF set.
set partition_chains [dict create]
proc partition_chain { master index } {
  upvar #0 partition_chains partition_chains
  if { ![dict exists $partition_chains $master] } {
    dict set partition_chains $master [dict create]
    set folder [file join [file dirname [file dirname $::env(CHECK_DEF)]] $master]
    set def [file join $folder [file tail $::env(CHECK_DEF)]]
    if { ![file exists $def] } {
      fault "no layout $def of $master to count its scan chains"
      return ""
    }
    set ::env(CHECK_CHAINS_OF) $def
    set failed [catch { exec -ignorestderr [info nameofexecutable] -exit -no_init -no_splash $::script } text]
    unset ::env(CHECK_CHAINS_OF)
    if { $failed } {
      fault "the scan chains of $master in $def could not be counted: [lindex [split $text "\n"] end]"
      return ""
    }
    puts "scan chains of $master counted in $def"
    foreach line [split $text "\n"] {
      if { ![regexp {^partition chain (\[[0-9]+\]) (0|1) ([0-9]+)$} $line -> bit ended count] } { continue }
      if { !$ended } { fault "$master chain $bit does not reach scan_out$bit in $def" }
      dict set partition_chains $master $bit $count
    }
    if { ![dict size [dict get $partition_chains $master]] } { fault "no scan chains of $master found in $def" }
  }
  if { ![dict exists $partition_chains $master $index] } {
    fault "$master has no scan chain $index"
    return ""
  }
  return [dict get $partition_chains $master $index]
}

# Every chain of the level, partition flops included
set on_chain [dict create]
set lengths {}
set crossed [dict create]
set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] ne "NULL" } { incr chains }
if { !$chains } { fault "no scan_in ports" }
for { set chain 0 } { $chain < $chains } { incr chain } {
  lassign [trace_chain $block $chain] ended flops crossings
  if { !$ended } { fault "chain $chain does not reach scan_out\[$chain\]" }
  foreach name $flops {
    if { [dict exists $on_chain $name] } { fault "$name lies on two chains" }
    dict set on_chain $name $chain
  }
  set length [llength $flops]
  set parts {}
  foreach crossing $crossings {
    lassign $crossing name index
    set master [[[$block findInst $name] getMaster] getName]
    set count [partition_chain $master $index]
    if { $count eq "" } { continue }
    incr length $count
    lappend parts "$count in $name chain [string range $index 1 end-1]"
    if { [dict exists $crossed $name$index] } { fault "$name chain $index lies on two chains" }
    dict set crossed $name$index $chain
  }
  lappend lengths $length
  if { [llength $parts] } {
    puts "scan chain $chain: $length flops, [llength $flops] of the level's own and [join $parts {, }]"
  } else {
    puts "scan chain $chain: $length flops"
  }
}
# Unused spare registers count apart and lie on no chain. A used one counts as a scan flop of the level.
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [string match spare_* $name] && ![dict exists $used_registers $name] } {
    if { [string match SDFH* $master] } { incr spare_flops }
    if { [dict exists $on_chain $name] } { fault "unused spare register $name lies on chain [dict get $on_chain $name]" }
    continue
  }
  if { [string match SDFH* $master] } { incr flops }
  if { [string match DFF* $master] } { fault "$name is a flop without scan" }
}
foreach name [dict keys $used_registers] {
  if { ![dict exists $on_chain $name] } { fault "used spare register $name lies on no chain" }
}
set chained [llength [lmap name [dict keys $on_chain] {
  if { [string match spare_* $name] && ![dict exists $used_registers $name] } continue
  set name
}]]
set used_chained [llength [lmap name [dict keys $used_registers] { if { ![dict exists $on_chain $name] } continue; set name }]]
if { $chained != $flops } { fault "[expr { $flops - $chained }] of $flops scan flops are on no chain" }
puts "scan chains: $chained of the level's own $flops scan flops on chains, $used_chained of them used spare\
  registers, $spare_flops spare registers apart"

# BALANCE
# No chain may exceed the mean of the level's chains by more than the bound of the project's checks.
if { ![info exists ::env(SCAN_BALANCE_PERCENT)] } {
  fault "no bound for the chain lengths (SCAN_BALANCE_PERCENT)"
} elseif { [llength $lengths] } {
  set mean [expr { [tcl::mathop::+ {*}$lengths] / double([llength $lengths]) }]
  set bound [expr { $mean * (1.0 + $::env(SCAN_BALANCE_PERCENT) / 100.0) }]
  puts [format "scan chains: mean %.1f flops, longest %d, bound %.1f (%s%% over the mean)" $mean \
    [tcl::mathfunc::max {*}$lengths] $bound $::env(SCAN_BALANCE_PERCENT)]
  for { set chain 0 } { $chain < [llength $lengths] } { incr chain } {
    if { [lindex $lengths $chain] > $bound } {
      fault [format "chain %d holds %d flops, %.1f%% over the mean of %.1f" $chain [lindex $lengths $chain] \
        [expr { 100.0 * ([lindex $lengths $chain] / $mean - 1.0) }] $mean]
    }
  }
}

if { $level eq "mashhad_pcl" } {
  # Partition p chain i is top chain 4p+i, and chains 16 to 19 stay in the top.
  set index 0
  foreach partition { u_src_high u_src_low u_dst_high u_dst_low } {
    for { set chain 0 } { $chain < 4 } { incr chain } {
      set port [expr { 4 * $index + $chain }]
      if { ![dict exists $crossed "$partition\[$chain\]"] || [dict get $crossed "$partition\[$chain\]"] != $port } {
        fault "chain $port does not pass through $partition chain $chain"
      }
    }
    incr index
  }
  if { [dict size $crossed] != 16 } { fault "[dict size $crossed] partition chains are crossed, not 16" }
}

# VERDICT
if { [llength $faults] } {
  puts "FLOORPLAN CHECK FAIL: $level, [llength $faults] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $level"
