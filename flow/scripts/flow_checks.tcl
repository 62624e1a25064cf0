# CHECKS OF A PLACED STAGE
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
# supply. The constraints are read as the project wrote them, not as the flow saved them.
set faults {}
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Every pattern in a query of the constraints must find something.
set ::empty_queries {}
foreach query { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename ::$query ::checked_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if { "-quiet" ni $args && "-of_objects" ni $args && [llength $args] } {
      foreach pattern [lindex $args end] {
        if { ![llength [::checked_QUERY {*}[lrange $args 0 end-1] -quiet [list $pattern]]] } {
          lappend ::empty_queries "QUERY $pattern"
        }
      }
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach query $::empty_queries {
  lappend faults "constraint matches nothing: $query"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ENDPOINTS
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay }
puts $report
foreach line [split $report "\n"] {
  if { [regexp {^Warning: There (?:is|are) ([0-9]+) (.*)$} $line -> count what] && $count > 0 } {
    lappend faults "$count $what"
  }
}

# MACROS
# Placed and fixed, inside the core, upright or mirrored, and clear of each other.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$inst getOrient] ni { R0 MX MY R180 } } {
    lappend faults "macro $name is turned ([$inst getOrient])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macros {
    if { $other eq $inst || [string compare [$other getName] $name] <= 0 } { continue }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin is on its net, and each net forms one connected grid. Before detailed placement the cells
# stand off their rows, so only the grid and the macros' pins are traced.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } && [$iterm getNet] eq "NULL" } {
      incr open_pins
    }
  }
}
if { $open_pins } { lappend faults "$open_pins supply pins are on no net" }
set stage_option [expr { [info exists ::env(FLOW_LEGAL)] && $::env(FLOW_LEGAL) ? "" : "-floorplanning" }]
foreach net { VDD VSS } {
  # The top has no supply pins. Its bumps feed the M9 straps.
  set options $stage_option
  if { ![llength [[$block findNet $net] getBTerms]] } { lappend options -dont_require_terminals }
  if { [catch { check_power_grid -net $net {*}$options } message] } {
    lappend faults "supply $net: $message"
  }
}

# VERDICT
foreach fault $faults {
  puts "FAULT: $fault"
}
if { [llength $faults] } {
  puts "FLOW CHECKS FAIL: [llength $faults] faults"
} else {
  puts "FLOW CHECKS PASS"
}
