# INPUTS
set missing {}
foreach name { HOLD_DB HOLD_SDC HOLD_LIBS HOLD_REPORT PLATFORM_DIR } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { lappend missing $name }
}
if { ![llength $missing] } {
  set spef [expr { [info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "" }]
  foreach file [concat $::env(HOLD_DB) $::env(HOLD_SDC) $::env(HOLD_LIBS) $spef $::env(PLATFORM_DIR)/setRC.tcl] {
    if { ![file readable $file] } { lappend missing $file }
  }
}
if { [llength $missing] } {
  puts "HOLD BREAKDOWN FAIL: missing [join $missing {, }]"
  exit 1
}
file mkdir [file dirname $::env(HOLD_REPORT)]
set report [open $::env(HOLD_REPORT) w]
proc say { line } {
  puts $line
  puts $::report $line
}

# FAST CORNER TIMING
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if { $spef ne "" } {
  read_spef $spef
  set wires "extracted wires of [file tail $spef]"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

# HOLD CELLS AND AREA
# Hold repair names its buffers hold<N>. The clock tree, repair_design, setup repair and the port buffers name
# theirs otherwise, and cells that hold repair only resized are not counted.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set hold_cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] in { CORE_WELLTAP ENDCAP } } { continue }
  set size [expr { [$master getWidth] * [$master getHeight] / double($micron * $micron) }]
  set cell_area [expr { $cell_area + $size }]
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    lappend hold_cells $inst
    set hold_area($inst) $size
  }
}

# ENDPOINTS REACHED
# The trace runs forward from each hold cell through buffers, inverters and other combinational cells to
# flop, clock-gate, memory and partition pins and to output ports.
proc reached_endpoints { inst } {
  set found {}
  set nets [list [[$inst findITerm Y] getNet]]
  array set seen {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" || [info exists seen([$net getId])] } { continue }
    set seen([$net getId]) 1
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } { continue }
      set load [$iterm getInst]
      set master [$load getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match fakeram* $cell] } {
        lappend found "sram [regsub {\[.*} $pin {}]"
      } elseif { [$master isBlock] } {
        lappend found partition
      } elseif { [regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell] } {
        lappend found "[string range $cell 0 2] $pin"
      } else {
        foreach output [$load getITerms] {
          if { [[$output getMTerm] getIoType] eq "OUTPUT" } { lappend nets [$output getNet] }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } { lappend found "output port" }
    }
  }
  lsort -unique $found
}

# CLASSES
# A cell that reaches several classes counts once, in the first of this order. A cell that reaches a pin of
# no known kind, such as a clock pin, or no pin at all falls into no class.
set classes {
  "SRAM write data" "SRAM address" "SRAM write enable" "SRAM chip enable"
  "partition pin" "input port" "scan link" "register D or gate enable" "other"
}
set known {^(sram (wd_in|addr_in|we_in|ce_in)|partition|output port|(SDF|DFF|DHL|DLL) D|SDF S[IE]|ICG (ENA|SE))$}
proc classify { endpoints from_port } {
  foreach { group class } { wd_in "SRAM write data" addr_in "SRAM address" we_in "SRAM write enable"
                            ce_in "SRAM chip enable" } {
    if { "sram $group" in $endpoints } { return $class }
  }
  if { "partition" in $endpoints } { return "partition pin" }
  if { $from_port } { return "input port" }
  if { "SDF SI" in $endpoints } { return "scan link" }
  if { [llength [lsearch -all -regexp $endpoints {^((SDF|DFF|DHL|DLL) D|ICG ENA)$}]] } {
    return "register D or gate enable"
  }
  return "other"
}

foreach class $classes {
  set count($class) 0
  set chains($class) 0
  set class_area($class) 0.0
  set ports($class) 0
  set worst($class) ""
  set example($class) ""
}
set unclassed {}
set unresolved {}
set multiple 0
foreach inst $hold_cells {
  set name [$inst getName]
  set endpoints [reached_endpoints $inst]
  set strange [lsearch -all -inline -not -regexp $endpoints $known]
  if { ![llength $endpoints] || [llength $strange] } {
    lappend unclassed "$name reaches [expr { [llength $endpoints] ? [join $strange {, }] : {no endpoint} }]"
    continue
  }
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1]
  set from_port 0
  set slack ""
  if { [llength $paths] } {
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set from_port [expr { [$start is_top_level_port] && [get_property $start direction] eq "input" }]
    set slack [get_property $path slack]
  } else {
    lappend unresolved $name
  }
  set class [classify $endpoints $from_port]
  if { [llength [lsort -unique [lmap endpoint $endpoints { classify [list $endpoint] $from_port }]]] > 1 } {
    incr multiple
  }
  incr count($class)
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^hold[0-9]+$} [[$driver getInst] getName]] } { incr chains($class) }
  set class_area($class) [expr { $class_area($class) + $hold_area($inst) }]
  if { $from_port } {
    incr ports($class)
    incr port_cells([regsub {\[.*} [get_full_name $start] {}])
  }
  if { $slack ne "" && ($worst($class) eq "" || $slack < $worst($class)) } {
    set worst($class) $slack
    set example($class) "[get_full_name $start] to [get_full_name [get_property $path endpoint]]"
  }
}

# REPORT
say "hold cells of [file tail $::env(HOLD_DB)], [$block getName], fast corner, $wires"
say ""
say [format "%-26s %6s %6s %9s %6s %8s" class cells chains "area um2" ports "worst ps"]
set total 0
set total_area 0.0
set total_chains 0
foreach class $classes {
  set shown [expr { $worst($class) eq "" ? "-" : [format %.1f $worst($class)] }]
  say [format "%-26s %6d %6d %9.2f %6d %8s" $class $count($class) $chains($class) $class_area($class) $ports($class) $shown]
  incr total $count($class)
  incr total_chains $chains($class)
  set total_area [expr { $total_area + $class_area($class) }]
}
say [format "%-26s %6d %6d %9.2f" "all classes" $total $total_chains $total_area]
say ""
say [format "placed cells: %.2f um2 without macros, fill, decap and tap cells, %.1f%% of it in hold cells" \
  $cell_area [expr { 100.0 * $total_area / $cell_area }]]
say [format "worst hold slack of the design: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
say "hold cells reaching more than one class: $multiple"
say "ports: cells whose worst hold path starts at an input port"
foreach port [lsort [array names port_cells]] {
  say [format "  %-24s %6d" $port $port_cells($port)]
}
say "worst ps: worst hold slack of the paths through the class's cells"
say ""
foreach class $classes {
  if { $example($class) ne "" } { say "worst $class: $example($class)" }
}
foreach name $unresolved {
  say "no timed path through $name"
}
foreach line $unclassed {
  say "no class: $line"
}
set found [llength $hold_cells]
if { !$found } {
  say "HOLD BREAKDOWN FAIL: no cell named hold<N>"
  close $report
  exit 1
}
if { [llength $unclassed] || [llength $unresolved] || $total != $found } {
  say "HOLD BREAKDOWN FAIL: of $found hold cells, [llength $unclassed] in no class and [llength $unresolved] on no timed path"
  close $report
  exit 1
}
say "HOLD BREAKDOWN PASS: $found hold cells"
close $report
