# MACROS AND PINS OF THE TOP
# The pass-through ports line up with the partitions' pins, so the macros are placed first.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($micron) }]
set core_bottom [expr { [$core yMin] / double($micron) }]
set core_right [expr { [$core xMax] / double($micron) }]
set core_top [expr { [$core yMax] / double($micron) }]
set die [$block getDieArea]
set die_bottom [expr { [$die yMin] / double($micron) }]
set die_top [expr { [$die yMax] / double($micron) }]

proc instance { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } { error "expected one block instance $pattern, found [llength $found]" }
  return [lindex $found 0]
}

proc size_of { inst } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr { [$master getWidth] / double($micron) }] [expr { [$master getHeight] / double($micron) }]]
}

# Places a macro on the tracks, one track further in where the nearest ones would leave the core.
proc place { inst x y orientation } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  while { [[$inst getBBox] xMax] > [$core xMax] } {
    set x [expr { $x - 0.048 }]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-26s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr { [$box xMin] / double($micron) }] [expr { [$box yMin] / double($micron) }]]
}

# PARTITIONS
# West copies as drawn, east copies mirrored so that their pins face the spine. Rows are not flipped,
# so the pass-through pins of each column line up across the row channel.
set north_west [instance u_src_high]
set north_east [instance u_src_low]
set south_west [instance u_dst_high]
set south_east [instance u_dst_low]
lassign [size_of $north_west] partition_width partition_height
set south_y [expr { $core_bottom + $::env(EDGE_BAND) }]
set north_y [expr { $south_y + $partition_height + $::env(ROW_CHANNEL) }]
set east_x [expr { $core_right - $partition_width }]
place $south_west $core_left $south_y R0
place $north_west $core_left $north_y R0
place $south_east $east_x $south_y MY
place $north_east $east_x $north_y MY

# JOIN TABLES
# Two facing pairs along the spine, read west to east: pair join, source join, destination join, final join.
# The source and destination joins stand back to back at the middle, as each adds the class words of a west
# and an east partition: the source join takes its address at the north end, beside the north row's class
# pins, the destination join at the south end, beside the south row's. The pair join takes its address at the
# south end, where the source join reads out, and the final join at the north end, where the pair join reads
# out and the port classes arrive. The final join reads out at the south end, beside the result.
set spine_left [expr { $core_left + $partition_width }]
set t0 [instance u_join?u_table_t0?u_macro]
set t1 [instance u_join?u_table_t1?u_macro]
set t2 [instance u_join?u_table_t2?u_macro]
set t3 [instance u_join?u_table_t3?u_macro]
lassign [size_of $t0] table_width table_height
# The outer tables keep a gap to the partitions, whose pins there rise to M5 over the tables' M4 blockage.
# The middle pair stands back to back, and the join channels take the rest.
set edge_gap $::env(TABLE_EDGE_GAP)
set back_gap 2.0
set channel [expr { ($::env(SPINE_WIDTH) - 4 * $table_width - 2 * $edge_gap - $back_gap) / 2.0 }]
set table_y [expr { $core_bottom + $::env(TABLE_SOUTH_BAND) }]
set x [expr { $spine_left + $edge_gap }]
place $t2 $x $table_y R180
set x [expr { $x + $table_width + $channel }]
place $t0 $x $table_y R0
set x [expr { $x + $table_width + $back_gap }]
place $t1 $x $table_y R180
set x [expr { $x + $table_width + $channel }]
place $t3 $x $table_y R0

# PINS
# Header, clock and reset enter on the north edge at the spine, and the result leaves on the south edge there.
# The pass-through ports stand over and under the partitions' own pins.
proc ports_of { pattern } {
  set names [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  if { ![llength $names] } { error "no port matches $pattern" }
  return $names
}

# Places ports along the edge at y from x_first on, one every pitch, on M5 and M7 in turn.
proc edge_row { ports y x_first pitch } {
  set x $x_first
  set index 0
  foreach port $ports {
    set layer [expr { $index % 2 ? "M7" : "M5" }]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr { $x + $pitch }]
    incr index
  }
}

# The clock, reset and scan enable reach all four partitions, so they enter at the middle of the spine.
set spine_middle [expr { $spine_left + $::env(SPINE_WIDTH) / 2.0 }]
place_pin -pin_name clk -layer M7 -location [list $spine_middle $die_top] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr { $spine_middle - 0.6 }] $die_top] -force_to_die_boundary
place_pin -pin_name scan_enable -layer M5 -location [list [expr { $spine_middle + 0.6 }] $die_top] -force_to_die_boundary
set header [concat [ports_of hdr_valid] [ports_of hdr_credit] [ports_of hdr_data*]]
set half [expr { [llength $header] / 2 }]
edge_row [lrange $header 0 [expr { $half - 1 }]] $die_top [expr { $spine_middle - 1.8 - 0.5 * $half }] 0.5
edge_row [lrange $header $half end] $die_top [expr { $spine_middle + 1.8 }] 0.5
edge_row [ports_of scan_in*] $die_top [expr { $spine_left + 2.0 }] 0.5
set south [concat [ports_of res_valid] [ports_of res_data*] [ports_of scan_out*]]
edge_row $south $die_bottom [expr { $spine_middle - 0.6 * [llength $south] / 2.0 }] 0.6

# The pin of the partition that a pass-through port's net reaches
proc partition_pin_x { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set box [$iterm getBBox]
      return [expr { ([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron] }]
    }
  }
  error "$port reaches no partition pin"
}

foreach port [ports_of rx_in*] {
  place_pin -pin_name $port -layer M5 -location [list [partition_pin_x $port] $die_top] -force_to_die_boundary
}
foreach port [ports_of rx_out*] {
  place_pin -pin_name $port -layer M5 -location [list [partition_pin_x $port] $die_bottom] -force_to_die_boundary
}
