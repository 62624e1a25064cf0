set step [expr { [info exists ::env(MARGIN_STEP)] ? $::env(MARGIN_STEP) : "measure" }]
set label "hold margins"

proc fail { reason } {
  puts "HOLD MARGINS FAIL $::label: $reason"
  exit 1
}

proc read_table { path } {
  if { ![file readable $path] } { fail "missing $path" }
  set file [open $path]
  set rows {}
  foreach line [split [read $file] "\n"] {
    if { $line eq "" || [string index $line 0] eq "#" } { continue }
    set fields [split $line "\t"]
    if { [llength $fields] != 4 || ![string is double -strict [lindex $fields 2]] } { fail "unparsed line in $path: $line" }
    lappend rows $fields
  }
  close $file
  if { ![llength $rows] } { fail "no endpoints in $path" }
  return $rows
}

if { $step eq "measure" } {

  # CASE AND CORNER
  # Global routing is timed on the router's own estimate, the final layout on a SPEF file.
  set case $::env(MARGIN_CASE)
  set corner $::env(MARGIN_CORNER)
  set label "$case $corner"
  set spef [expr { [info exists ::env(MARGIN_SPEF)] ? $::env(MARGIN_SPEF) : "" }]
  if { $case ni { grt final signoff } } { fail "unknown case $case" }
  if { ($case eq "grt") != ($spef eq "") } { fail "a SPEF file is read in the final cases only" }
  set inputs [list $::env(MARGIN_DB) $::env(MARGIN_SDC) {*}$::env(MARGIN_LIBS) $::env(PLATFORM_DIR)/setRC.tcl]
  if { $spef ne "" } { lappend inputs $spef }
  foreach file $inputs {
    if { ![file readable $file] } { fail "missing $file" }
  }

  # DESIGN
  suppress_msg 1212
  foreach lib $::env(MARGIN_LIBS) {
    read_liberty $lib
  }
  read_db $::env(MARGIN_DB)
  set block [ord::get_db_block]
  set label "[$block getName] $case $corner"
  set hold_cells 0
  foreach inst [$block getInsts] {
    if { [regexp {^hold[0-9]+$} [$inst getName]] } { incr hold_cells }
  }

  # PARASITICS AND CONSTRAINTS
  # The port delays are set against the register nearest the clock's mean arrival, which is found on the
  # parasitics in place when the constraints are read. The parasitics are read again after the constraints, so
  # that the port loads count too.
  proc parasitics {} {
    if { $::spef eq "" } {
      estimate_parasitics -global_routing
    } else {
      read_spef $::spef
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  parasitics
  read_sdc $::env(MARGIN_SDC)
  set_propagated_clock [all_clocks]
  parasitics

  # ANNOTATION
  # Only nets that drive a load are counted, since neither the extraction nor the estimate covers unloaded ones.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set bare {}
  set listed 0
  foreach line [split $text "\n"] {
    if { ![regexp {^\s+(\S+)$} $line -> name] } { continue }
    incr listed
    set driver [get_pins -quiet $name]
    set net [expr { [llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name] }]
    if { [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
      lappend bare $name
    }
  }
  if { ![regexp {Found (\d+) unannotated} $text -> found] || $found != $listed } {
    fail "report_parasitic_annotation not understood"
  }
  if { [llength $bare] } {
    fail "[llength $bare] loaded nets without parasitics, driven by [join [lrange $bare 0 4] {, }]"
  }

  # ENDPOINT CLASSES
  proc endpoint_class { pin } {
    if { [$pin is_top_level_port] } { return "output port" }
    set cell [get_property [$pin instance] ref_name]
    set port [get_property $pin lib_pin_name]
    if { [string match fakeram* $cell] } { return "memory input" }
    if { $cell eq "trie_partition" } { return "partition input" }
    if { [string match ICG* $cell] } { return "clock gate enable" }
    switch -- $port {
      SI { return "SI pin" }
      SE { return "SE pin" }
      D { return "other D pin" }
    }
    return "other"
  }

  # HOLD SLACK BY ENDPOINT
  set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
  if { ![llength $ends] } { fail "no hold paths" }
  file mkdir [file dirname $::env(MARGIN_TABLE)]
  set table [open $::env(MARGIN_TABLE) w]
  puts $table "# [$block getName] $case $corner: [file tail $::env(MARGIN_DB)], [expr { $spef eq "" ? "global route estimate" : [file tail $spef] }], [file tail $::env(MARGIN_SDC)]"
  puts $table "# class\tendpoint\tslack ps\tstartpoint"
  set classes {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if { [info exists seen($name)] } { fail "two hold paths end at $name" }
    set seen($name) 1
    set class [endpoint_class $pin]
    set slack [get_property $end slack]
    puts $table [join [list $class $name [format %.2f $slack] [get_full_name [get_property $end startpoint]]] "\t"]
    dict incr classes $class
    if { ![info exists worst($class)] || $slack < $worst($class) } { set worst($class) $slack }
  }
  close $table

  # SUMMARY
  puts "hold margins $label: [llength $ends] hold endpoints, $hold_cells hold cells"
  puts [format "hold margins %s: worst hold slack %.1f ps" $label [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  foreach class [lsort [dict keys $classes]] {
    puts [format "hold margins %s: %-18s %6d endpoints, worst %.1f ps" $label $class [dict get $classes $class] $worst($class)]
  }
  if { [dict exists $classes other] } { fail "[dict get $classes other] endpoints of no known class" }
  puts "HOLD MARGINS PASS $label"
  exit 0
}

# COMPARISON
# Run in tclsh over the six tables of one level. Differences are taken endpoint by endpoint, over the
# endpoints that read under the limit in any of the three cases at that corner.
set label $::env(MARGIN_LEVEL)
set limit 40.0
set worst_count 50
set cases { grt final signoff }
set corners { fast slow }
set order { "memory input" "partition input" "SI pin" "SE pin" "other D pin" "clock gate enable" "output port" }

foreach corner $corners {
  foreach case $cases {
    foreach row [read_table [file join $::env(MARGIN_DIR) $label-$case-$corner.tsv]] {
      lassign $row class name slack
      dict set slacks $corner $case $name $slack
      dict set class_of $name $class
    }
  }
}

proc rank { values fraction } {
  set sorted [lsort -real $values]
  set index [expr { max(0, int(ceil($fraction * [llength $sorted])) - 1) }]
  lindex $sorted $index
}
proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set half [expr { $count / 2 }]
  if { $count % 2 } { return [lindex $sorted $half] }
  expr { ([lindex $sorted $half-1] + [lindex $sorted $half]) / 2.0 }
}
proc spread { values } {
  if { ![llength $values] } { return [format "%6d %8s %8s %8s" 0 - - -] }
  format "%6d %8.1f %8.1f %8.1f" [llength $values] [tcl::mathfunc::min {*}$values] [rank $values 0.01] [median $values]
}

set report [open [file join $::env(MARGIN_DIR) $label.txt] w]
proc say { line } {
  puts $line
  puts $::report $line
}

say "hold slack of $label by stage: grt = 5_1_grt.odb on the global route estimate, final = 6_final.odb on the"
say "flow's 6_final.spef (both under the flow's constraints), signoff = 6_final.odb on sign-off's extraction under"
say "the functional constraints; differences in ps, endpoint by endpoint, over endpoints under $limit ps in any case"

foreach corner $corners {
  say ""
  say "$corner corner"
  say [format "  %-18s %8s %8s %8s" "worst slack ps" grt final signoff]
  foreach class [concat all $order] {
    set row {}
    foreach case $cases {
      set values {}
      dict for {name slack} [dict get $slacks $corner $case] {
        if { $class eq "all" || [dict get $class_of $name] eq $class } { lappend values $slack }
      }
      lappend row [expr { [llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-" }]
    }
    if { $row ne {- - -} } { say [format "  %-18s %8s %8s %8s" $class {*}$row] }
  }

  # Endpoints near the limit
  set near {}
  foreach case $cases {
    dict for {name slack} [dict get $slacks $corner $case] {
      if { $slack < $limit } { dict set near $name 1 }
    }
  }
  foreach { later earlier } { final grt signoff final } {
    say ""
    say [format "  %-18s %6s %8s %8s %8s   %s - %s, %d endpoints missing from one side" class count min 1% median \
      $later $earlier [llength [lmap name [dict keys $near] {
        if { [dict exists $slacks $corner $later $name] && [dict exists $slacks $corner $earlier $name] } continue
        set name
      }]]]
    set all {}
    foreach class $order {
      set values {}
      foreach name [dict keys $near] {
        if { [dict get $class_of $name] ne $class } { continue }
        if { ![dict exists $slacks $corner $later $name] || ![dict exists $slacks $corner $earlier $name] } { continue }
        lappend values [expr { [dict get $slacks $corner $later $name] - [dict get $slacks $corner $earlier $name] }]
      }
      lappend all {*}$values
      if { [llength $values] } { say [format "  %-18s %s" $class [spread $values]] }
    }
    say [format "  %-18s %s" all [spread $all]]
  }

  # Worst endpoints at sign-off
  set ranked {}
  dict for {name slack} [dict get $slacks $corner signoff] { lappend ranked [list $name $slack] }
  set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr { $worst_count - 1 }]]
  set moves {}
  set listing [open [file join $::env(MARGIN_DIR) $label-$corner-worst.tsv] w]
  puts $listing "# class\tendpoint\tgrt ps\tfinal ps\tsignoff ps"
  foreach pair $ranked {
    lassign $pair name slack
    set row [list [dict get $class_of $name] $name]
    foreach case $cases {
      lappend row [expr { [dict exists $slacks $corner $case $name] ? [dict get $slacks $corner $case $name] : "-" }]
    }
    puts $listing [join $row "\t"]
    if { [dict exists $slacks $corner final $name] } {
      lappend moves [expr { $slack - [dict get $slacks $corner final $name] }]
    }
  }
  close $listing
  say ""
  say [format "  worst %d at sign-off, signoff - final: min %.1f, median %.1f, max %.1f, mean %.1f over %d" \
    [llength $ranked] [tcl::mathfunc::min {*}$moves] [median $moves] [tcl::mathfunc::max {*}$moves] \
    [expr { [tcl::mathop::+ {*}$moves] / [llength $moves] }] [llength $moves]]
}

# CORNER THAT BINDS THE MEMORIES
say ""
say "memory inputs, by case: worst slack at each corner and the endpoints whose slack is lower at the slow corner"
foreach case $cases {
  set lower 0
  set count 0
  set worst {}
  dict for {name slack} [dict get $slacks fast $case] {
    if { [dict get $class_of $name] ne "memory input" } { continue }
    if { ![dict exists $slacks slow $case $name] } { continue }
    incr count
    set slow [dict get $slacks slow $case $name]
    if { $slow < $slack } { incr lower }
    foreach corner $corners value [list $slack $slow] {
      if { ![dict exists $worst $corner] || $value < [dict get $worst $corner] } { dict set worst $corner $value }
    }
  }
  if { !$count } { fail "no memory input timed at both corners in $case" }
  say [format "  %-8s fast %6.1f ps, slow %6.1f ps, %d of %d lower at the slow corner" $case \
    [dict get $worst fast] [dict get $worst slow] $lower $count]
}
close $report
puts "HOLD MARGINS PASS $label"
