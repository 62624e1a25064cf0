# PORT CELLS INTO THE EDGE BANDS
# Every top port's first cell stands in the band of top rows along its die edge (Floorplan, edge bands). Repair
# at placement rebuffers some test inputs, and legalization can leave their first cell a few rows outside the
# band, where moving it before the later repairs sent those repairs elsewhere. On the routed wires, after the
# repairs, each such port's nearest cell is moved to the band's innermost row at its own x, and the caller's
# legalization finds it a free site there and routes what moved.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr { round($::env(EDGE_BAND) * $micron) }]
set reach [expr { $band + $micron }]

# The rows wholly inside each band, innermost first
set north_rows {}
set south_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= [$die yMax] - $band } { lappend north_rows [list [$box yMin] [$row getOrient]] }
  if { [$box yMax] <= [$die yMin] + $band } { lappend south_rows [list [$box yMin] [$row getOrient]] }
}
set north_rows [lsort -integer -index 0 $north_rows]
set south_rows [lsort -integer -decreasing -index 0 $south_rows]
if { ![llength $north_rows] || ![llength $south_rows] } { error "no rows inside the edge bands" }

set moved 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" } { continue }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  if { [$pin yMax] >= [$die yMax] } {
    set edge north
  } elseif { [$pin yMin] <= [$die yMin] } {
    set edge south
  } else {
    continue
  }
  set nearest ""
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr { $edge eq "north" ? [$die yMax] - [$box yMin] : [$box yMax] - [$die yMin] }]
    if { $nearest eq "" || $distance < [lindex $nearest 1] } { set nearest [list [$iterm getInst] $distance] }
  }
  if { $nearest eq "" } { error "port [$bterm getName] drives or takes no cell" }
  lassign $nearest inst distance
  if { $distance <= $reach } { continue }

  # Only a placed standard cell may move here: a macro, a partition or a fixed cell stops the flow.
  if { [[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ni { PLACED } } {
    error "port [$bterm getName]'s nearest cell [$inst getName] lies outside the band and may not be moved\
      ([[$inst getMaster] getType], [$inst getPlacementStatus])"
  }
  lassign [lindex [set ${edge}_rows] 0] row_y orient
  set from [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] { expr { $value / double($micron) } }]
  $inst setOrient $orient
  $inst setLocation [[$inst getBBox] xMin] $row_y
  $inst setPlacementStatus PLACED
  incr moved
  puts [format "port band: %s's cell %s moved from %.2f %.2f to the %s band's row at %.2f" [$bterm getName] \
    [$inst getName] {*}$from $edge [expr { $row_y / double($micron) }]]
}
puts "port band: $moved cells moved"
