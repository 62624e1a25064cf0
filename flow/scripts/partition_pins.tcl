# PINS OF THE PARTITION
# Spine-facing pins go on the east edge, on M4 and M6 in turn. The pass-through enters on the north edge and
# leaves on the south edge at the same x, on M5, so that the rows line up across the channel.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set die_left [expr { [$die xMin] / double($micron) }]
set die_bottom [expr { [$die yMin] / double($micron) }]
set die_right [expr { [$die xMax] / double($micron) }]
set die_top [expr { [$die yMax] / double($micron) }]

proc ports_of { pattern } {
  set names [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  if { ![llength $names] } { error "no port matches $pattern" }
  return $names
}

# Places ports along the edge at x from y_top downwards, one every pitch, on M4 and M6 in turn.
proc edge_column { ports x y_top pitch } {
  set y $y_top
  set index 0
  foreach port $ports {
    set layer [expr { $index % 2 ? "M6" : "M4" }]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr { $y - $pitch }]
    incr index
  }
}

# EAST EDGE
# From north to south: the key chunk beside the root array, the configuration write, reset and scan, and the
# class word beside the class array. The clock in the middle of the edge.
set height [expr { $die_top - $die_bottom }]
set middle [expr { $die_bottom + $height / 2.0 }]
place_pin -pin_name clk -layer M6 -location [list $die_right $middle] -force_to_die_boundary

set y [expr { $die_top - 4.0 }]
foreach { group pitch } [list \
  [concat [ports_of key_valid] [ports_of key_ipv4] [ports_of key_chunk*]] 0.30 \
  [concat [ports_of cfg_valid] [ports_of cfg_target*] [ports_of cfg_addr*] [ports_of cfg_data*]] 0.20 \
  [concat [ports_of rst_n] [ports_of scan_enable] [ports_of scan_in*] [ports_of scan_out*]] 0.40 \
  [concat [ports_of class_valid] [ports_of class_error*] [ports_of class_data*]] 0.50] {
  edge_column $group $die_right $y $pitch
  set y [expr { $y - [llength $group] * $pitch - 1.0 }]
}
if { $y < $die_bottom + 1.0 } { error "the east edge is too short for its pins" }

# NORTH AND SOUTH EDGES
# Bit i of rx_in and rx_out share one M5 track over the west half.
set track_pitch 0.048
set track_offset 0.012
set first_x 1.5
set last_x [expr { ($die_right - $die_left) / 2.0 }]
set bits [llength [get_ports rx_in*]]
set step [expr { int(($last_x - $first_x) / $track_pitch / ($bits - 1)) }]
set first_track [expr { int(ceil(($first_x - $track_offset) / $track_pitch)) }]
for { set bit 0 } { $bit < $bits } { incr bit } {
  set x [expr { $track_offset + ($first_track + $bit * $step) * $track_pitch }]
  place_pin -pin_name "rx_in\[$bit\]" -layer M5 -location [list $x $die_top] -force_to_die_boundary
  place_pin -pin_name "rx_out\[$bit\]" -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
}
