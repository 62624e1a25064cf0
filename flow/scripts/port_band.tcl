# PORT CELLS INTO THE EDGE BANDS
# Repair at placement rebuffers some test inputs, and legalization can leave such a port's first cell a few
# rows outside the band of top rows along its edge. Each such cell takes the free site nearest its pin in the
# band. Then every port's first cell is fixed and every port net held.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr { round($::env(EDGE_BAND) * $micron) }]

proc band_edge { die pin } {
  if { [$pin yMax] >= [$die yMax] } { return north }
  if { [$pin yMin] <= [$die yMin] } { return south }
  return ""
}

proc in_band { die band edge box } {
  if { $edge eq "north" } { return [expr { [$box yMin] >= [$die yMax] - $band }] }
  return [expr { [$box yMax] <= [$die yMin] + $band }]
}

# Band rows
# Each row segment wholly inside a band, with the cells that stand on it as taken spans of x.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach edge { north south } {
    if { [in_band $die $band $edge $box] } {
      lappend segments [list $edge [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] \
        [[$row getSite] getWidth]]
    }
  }
}
if { ![llength $segments] } { error "port band: no rows inside the edge bands" }

set taken [dict create]
set lowest [expr { [$die yMax] - $band - 1 }]
set highest [expr { [$die yMin] + $band + 1 }]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "NONE" } { continue }
  set box [$inst getBBox]
  if { [$box yMax] <= $lowest && [$box yMin] >= $highest } { continue }
  foreach segment $segments {
    lassign $segment edge left right bottom top
    if { [$box yMin] < $top && [$box yMax] > $bottom && [$box xMin] < $right && [$box xMax] > $left } {
      dict lappend taken $bottom [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach segment $segments {
    lassign $segment edge left right bottom top
    if { [$box yMin] < $top && [$box yMax] > $bottom } {
      dict lappend taken $bottom [list [$box xMin] [$box xMax] blockage]
    }
  }
}

# The legal origin nearest x in one segment for a cell of the given width: on the site grid, over no taken
# span, and leaving no gap of a single site on either side.
proc nearest_origin { segment spans width x } {
  lassign $segment edge left right bottom top orient site
  set best ""
  set start $left
  foreach span [concat [lsort -integer -index 0 $spans] [list [list $right $right]]] {
    lassign $span span_left span_right
    set low [expr { $left + int(ceil(double($start - $left) / $site)) * $site }]
    set high [expr { $left + int(floor(double(min($span_left, $right) - $width - $left) / $site)) * $site }]
    set snapped [expr { $left + round(double($x - $left) / $site) * $site }]
    foreach origin [list $low $high [expr { max($low + 2 * $site, min($high - 2 * $site, $snapped)) }]] {
      if { $origin < $low || $origin > $high || $origin - $low == $site || $high - $origin == $site } { continue }
      if { $best eq "" || abs($origin - $x) < abs($best - $x) } { set best $origin }
    }
    set start [expr { max($start, $span_right) }]
  }
  return $best
}

# Moves
set moved 0
set held 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" } { continue }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set edge [band_edge $die $pin]
  if { $edge eq "" } { continue }
  set net [$bterm getNet]
  if { $net eq "NULL" || ![llength [$net getITerms]] } { error "port band: port [$bterm getName] reaches no cell" }
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { $edge eq "north" ? [$die yMax] : [$die yMin] }]

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if { [in_band $die $band $edge $box] } { continue }

    # Only a placed standard cell may move: a macro, a partition or a fixed cell stops the flow.
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" } {
      error "port band: [$bterm getName]'s cell [$inst getName] lies outside the $edge band and may not move\
        ([$master getType], [$inst getPlacementStatus])"
    }

    set width [$master getWidth]
    set height [$master getHeight]
    set best ""
    foreach segment $segments {
      lassign $segment segment_edge left right bottom top orient
      if { $segment_edge ne $edge || $top - $bottom != $height } { continue }
      set spans [expr { [dict exists $taken $bottom] ? [dict get $taken $bottom] : {} }]
      set spans [lsearch -all -inline -not -index 2 $spans [$inst getName]]
      set origin [nearest_origin $segment $spans $width [expr { $pin_x - $width / 2 }]]
      if { $origin eq "" } { continue }
      set distance [expr { abs($origin + $width / 2 - $pin_x) + abs(($bottom + $top) / 2 - $pin_y) }]
      if { $best eq "" || $distance < [lindex $best 0] } { set best [list $distance $origin $bottom $orient] }
    }
    if { $best eq "" } { error "port band: no free site in the $edge band for [$inst getName] ([$bterm getName])" }
    lassign $best distance origin bottom orient

    set from [list [expr { [$box xMin] / double($micron) }] [expr { [$box yMin] / double($micron) }]]
    $inst setOrient $orient
    $inst setLocation $origin $bottom
    $inst setPlacementStatus FIRM
    dict lappend taken $bottom [list $origin [expr { $origin + $width }] [$inst getName]]
    incr moved
    puts [format "port band: %s's cell %s (%s) moved from %.3f %.3f to %.3f %.3f, %.2f um from its pin" \
      [$bterm getName] [$inst getName] [$master getName] {*}$from [expr { $origin / double($micron) }] \
      [expr { $bottom / double($micron) }] [expr { $distance / double($micron) }]]
  }

  # Every first cell is fixed and every port net held, the moved ones and the rest, so that the later repairs
  # buffer behind them and no first cell leaves its band.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus FIRM
    }
  }
  $net setDoNotTouch 1
  incr held
}
puts "port band: $moved cells moved, $held port nets held with their first cells fixed"
check_placement -verbose
