# SPARE CELLS
# The groups are placed where the first placement left the units' cells, and fixed before the main placement,
# which then places the logic around them.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clock_net [[$block findBTerm clk] getNet]
if { $clock_net eq "NULL" } { error "the clock port clk has no net" }
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

set contents {}
foreach { cell count } $::env(SPARE_CELLS) {
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  if { $master eq "NULL" } { error "no spare cell $cell in the libraries" }
  for { set index 0 } { $index < $count } { incr index } {
    lappend contents [list ${cell}_$index $master]
  }
}

# FREE SITES
# Sites by row, as free spans in database units. Fixed cells, macros with their halos, blockages, regions and the
# top's edge bands are taken out.
set ::spare_site [[[lindex [$block getRows] 0] getSite] getWidth]
set ::spare_row [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_grid [$die xMin]
set band [expr { [info exists ::env(EDGE_BAND)] ? round($::env(EDGE_BAND) * $micron) : 0 }]
set ::spare_spans [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < [$die yMin] + $band || [$box yMax] > [$die yMax] - $band } { continue }
  if { ([$box xMin] - $::spare_grid) % $::spare_site } { error "row [$row getName] is off the site grid" }
  dict lappend ::spare_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}

set taken {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in { PLACED SUGGESTED UNPLACED NONE } } { continue }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if { $halo eq "NULL" } {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend taken [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
      [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Free spans of a row less a box
proc cut_spans { free left right } {
  set kept {}
  foreach span $free {
    lassign $span start end
    if { $right <= $start || $left >= $end } {
      lappend kept $span
      continue
    }
    if { $left > $start } { lappend kept [list $start $left] }
    if { $right < $end } { lappend kept [list $right $end] }
  }
  return $kept
}

proc take_box { left bottom right top } {
  dict for { y free } $::spare_spans {
    if { $y + $::spare_row <= $bottom || $y >= $top } { continue }
    dict set ::spare_spans $y [cut_spans $free $left $right]
  }
}

foreach box $taken {
  take_box {*}$box
}

# Sites of a row from which a run of the given width fits, as spans of first and last site
proc starts { free width } {
  set found {}
  foreach span $free {
    lassign $span start end
    set first [expr { $::spare_grid + int(ceil(($start - $::spare_grid) / double($::spare_site))) * $::spare_site }]
    set last [expr { $::spare_grid + int(floor(($end - $width - $::spare_grid) / double($::spare_site))) * $::spare_site }]
    if { $first <= $last } { lappend found [list $first $last] }
  }
  return $found
}

proc intersect { first second } {
  set found {}
  foreach a $first {
    foreach b $second {
      set start [expr { max([lindex $a 0], [lindex $b 0]) }]
      set end [expr { min([lindex $a 1], [lindex $b 1]) }]
      if { $start <= $end } { lappend found [list $start $end] }
    }
  }
  return $found
}

# UNIT MIDDLES
# The middle of the standard cells that a group's patterns name, macros standing for the cells on the nets that
# they alone reach, since nets shared between macros (the join tables' write data) lead to common logic.
proc unit_cells { patterns } {
  set cells [dict create]
  foreach pattern $patterns {
    set matched 0
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![string match $pattern [$inst getName]] || [string match spare_* [$inst getName]] } { continue }
      set master [$inst getMaster]
      if { [$master getType] ne "CORE" && ![$master isBlock] } { continue }
      incr matched
      if { ![$master isBlock] } {
        dict set cells [$inst getName] $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
        set alone 1
        foreach other [$net getITerms] {
          if { [[[$other getInst] getMaster] isBlock] && [$other getInst] ne $inst } { set alone 0 }
        }
        if { !$alone } { continue }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if { ![[$cell getMaster] isBlock] } { dict set cells [$cell getName] $cell }
        }
      }
    }
    if { !$matched } { error "spare group pattern $pattern names no instance" }
  }
  return [dict values $cells]
}

# PLACING
# The cells are shared among the rows widest first, each to the row that holds least so far, and each row is
# laid from the group's west edge. Of all the places where every row fits, the one whose middle lies nearest the
# unit's middle is taken.
set rows $::env(SPARE_ROWS)
set ys [lsort -integer [dict keys $::spare_spans]]
set total_cells 0
foreach group $::env(SPARE_GROUPS) {
  set name [lindex $group 0]
  set cells [unit_cells [lrange $group 1 end]]
  if { ![llength $cells] } { error "spare group $name has no cells beside it" }
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set box [$cell getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set middle_x [expr { $x / [llength $cells] }]
  set middle_y [expr { $y / [llength $cells] }]

  set members [concat [list [list TIELOx1 $tie_master]] $contents]
  set members [lsort -decreasing -command [list apply { { a b } {
    expr { [[lindex $a 1] getWidth] - [[lindex $b 1] getWidth] }
  } }] $members]
  set loads [lrepeat $rows {}]
  set widths [lrepeat $rows 0]
  foreach member $members {
    set row 0
    for { set index 1 } { $index < $rows } { incr index } {
      if { [lindex $widths $index] < [lindex $widths $row] } { set row $index }
    }
    lset loads $row [concat [lindex $loads $row] [list $member]]
    lset widths $row [expr { [lindex $widths $row] + [[lindex $member 1] getWidth] }]
  }
  set width [tcl::mathfunc::max {*}$widths]

  set best ""
  for { set first 0 } { $first + $rows <= [llength $ys] } { incr first } {
    set band_ys [lrange $ys $first [expr { $first + $rows - 1 }]]
    if { [lindex $band_ys end] - [lindex $band_ys 0] != ($rows - 1) * $::spare_row } { continue }
    set fits [list [list -1000000000 1000000000]]
    foreach row_y $band_ys row_width $widths {
      set fits [intersect $fits [starts [dict get $::spare_spans $row_y] $row_width]]
    }
    set group_y [expr { [lindex $band_ys 0] + $rows * $::spare_row / 2.0 }]
    foreach fit $fits {
      lassign $fit start end
      set left [expr { $::spare_grid + round(($middle_x - $width / 2.0 - $::spare_grid) / double($::spare_site)) * $::spare_site }]
      set left [expr { min(max($left, $start), $end) }]
      set cost [expr { abs($left + $width / 2.0 - $middle_x) + abs($group_y - $middle_y) }]
      if { $best eq "" || $cost < [lindex $best 0] } { set best [list $cost $left $band_ys] }
    }
  }
  if { $best eq "" } { error "no free place for spare group $name" }
  lassign $best cost left band_ys

  set tie ""
  set placed {}
  foreach row_y $band_ys row_members $loads {
    set place $left
    foreach member $row_members {
      lassign $member label master
      set inst [odb::dbInst_create $block $master spare_${name}_$label]
      if { $inst eq "NULL" } { error "spare_${name}_$label already exists" }
      $inst setOrient [dict get $orients $row_y]
      $inst setLocation $place $row_y
      $inst setPlacementStatus FIRM
      lappend placed $inst
      if { $master eq $tie_master } { set tie $inst }
      incr place [$master getWidth]
    }
  }
  take_box $left [lindex $band_ys 0] [expr { $left + $width }] [expr { [lindex $band_ys end] + $::spare_row }]

  # CONNECTIONS
  # Every input on the tie, every output open, and each register's clock on the level's clock. Cells and tie
  # nets are dont_touch, so that no repair sizes, buffers or removes them; the tree step releases the registers.
  set tie_net [odb::dbNet_create $block spare_${name}_tie]
  [$tie findITerm L] connect $tie_net
  foreach inst $placed {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in { POWER GROUND } || [$mterm getIoType] ne "INPUT" } { continue }
      if { [$mterm getSigType] eq "CLOCK" } {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1

  incr total_cells [llength $placed]
  puts [format "spare: %s, %d cells in %.2f %.2f to %.2f %.2f, %.1f um from the middle of %d cells of %s" $name \
    [llength $placed] [expr { $left / double($micron) }] [expr { [lindex $band_ys 0] / double($micron) }] \
    [expr { ($left + $width) / double($micron) }] [expr { ([lindex $band_ys end] + $::spare_row) / double($micron) }] \
    [expr { $cost / $micron }] [llength $cells] [join [lrange $group 1 end] ", "]]
}
global_connect
puts "spare: $total_cells cells in [llength $::env(SPARE_GROUPS)] groups"
