# MACROS OF THE PARTITION
# West to east: bank A with its pins east, the loop channel, bank B with its pins west, then the root and
# class arrays with their pins east toward the logic at the spine-facing edge. Bank A has its address at the
# north end and its read data at the south end, bank B the reverse, so both hops of the level loop cross the
# channel only.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($micron) }]
set core_bottom [expr { [$core yMin] / double($micron) }]
set core_right [expr { [$core xMax] / double($micron) }]
set core_top [expr { [$core yMax] / double($micron) }]

# The one memory macro inside a wrapper instance
proc memory { wrapper } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } { error "expected one macro in $wrapper, found [llength $found]" }
  return [lindex $found 0]
}

proc size_of { inst } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr { [$master getWidth] / double($micron) }] [expr { [$master getHeight] / double($micron) }]]
}

# Places a macro on the tracks, a track further in wherever the nearest ones would leave the core.
proc place { inst x y orientation } {
  set core [[ord::get_db_block] getCoreArea]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  while { [[$inst getBBox] xMax] > [$core xMax] } {
    set x [expr { $x - 0.048 }]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  while { [[$inst getBBox] yMax] > [$core yMax] } {
    set y [expr { $y - 0.192 }]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
}

set bank_a [memory u_bank_a]
set bank_b [memory u_bank_b]
set root [memory u_root_ram]
set class [memory u_class_ram]

# BANKS
lassign [size_of $bank_a] bank_width bank_height
set bank_y [expr { $core_bottom + 0.27 * round(($core_top - $core_bottom - $bank_height) / 2.0 / 0.27) }]
set bank_a_x $core_left
set bank_b_x [expr { $bank_a_x + $bank_width + $::env(LOOP_CHANNEL) }]
place $bank_a $bank_a_x $bank_y MY
place $bank_b $bank_b_x $bank_y MX

# ROOT AND CLASS ARRAYS
# Back to back with bank B, whose east side has no pins. The root in the north, where the key enters and
# bank A reads its level-1 address, the class array in the south, near the class word's pins.
set back_gap 1.0
set arrays_x [expr { $bank_b_x + $bank_width + $back_gap }]
lassign [size_of $root] root_width root_height
lassign [size_of $class] class_width class_height
place $root $arrays_x [expr { $core_top - $root_height }] MY
place $class [expr { $arrays_x + $root_width - $class_width }] $core_bottom MY

foreach inst [list $bank_a $bank_b $root $class] {
  set box [$inst getBBox]
  puts [format "macro %-20s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr { [$box xMin] / double($micron) }] [expr { [$box yMin] / double($micron) }]]
}

# PASS-THROUGH REGISTER
# The register that rx_in loads stands in a band across the middle of the loop channel, between the level
# logic that gathers at the banks' pin ends, so the 288 north-south wires meet in one place.
set row_height 0.27
set band_left [expr { [[$bank_a getBBox] xMax] / double($micron) + $::env(MACRO_ROWS_HALO_X) }]
set band_right [expr { [[$bank_b getBBox] xMin] / double($micron) - $::env(MACRO_ROWS_HALO_X) }]
set flops {}
foreach bterm [$block getBTerms] {
  if { ![string match {rx_in*} [$bterm getName]] } { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "D" } { lappend flops [$iterm getInst] }
  }
}
set flop_area 0.0
foreach flop $flops {
  set master [$flop getMaster]
  set flop_area [expr { $flop_area + [$master getWidth] * [$master getHeight] / double($micron * $micron) }]
}
set band_rows [expr { int(ceil($flop_area / $::env(PASS_BAND_DENSITY) / ($band_right - $band_left) / $row_height)) }]
set middle_row [expr { round((($core_top + $core_bottom) / 2.0 - $core_bottom) / $row_height) }]
set band_bottom [expr { $core_bottom + ($middle_row - $band_rows / 2) * $row_height }]
set band_top [expr { $band_bottom + $band_rows * $row_height }]
set region [odb::dbRegion_create $block pass_through]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { round($band_left * $micron) }] [expr { round($band_bottom * $micron) }] \
  [expr { round($band_right * $micron) }] [expr { round($band_top * $micron) }]
set group [odb::dbGroup_create $region pass_through]
foreach flop $flops {
  $group addInst $flop
}
puts [format "pass-through: %d flops in a band of %d rows, %.2f to %.2f um" [llength $flops] $band_rows $band_bottom $band_top]
