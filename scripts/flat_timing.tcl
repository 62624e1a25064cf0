# CORNER AND MODE
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partitions {u_src_high u_src_low u_dst_high u_dst_low}
set label "$corner $mode"

proc fail { reason } {
  puts "FLAT TIMING FAIL $::label: $reason"
  exit 1
}

# INPUTS
# Parasitics are read only with the routed netlists of both levels. Without them the figures are estimates
# for the placed netlists, with ideal clocks.
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set parasitics [expr { $top_spef ne "" || $partition_spef ne "" }]
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_SDC) {*}$::env(FLAT_LIBS)]
if { $parasitics } {
  lappend inputs $top_spef $partition_spef
}
foreach file $inputs {
  if { ![file readable $file] } { fail "missing $file" }
}
if { [llength $::env(FLAT_LIBS)] == 0 } { fail "no libraries" }
puts "flat timing $label: top $::env(FLAT_TOP_NETLIST), partition $::env(FLAT_PARTITION_NETLIST)"
if { $parasitics } {
  puts "parasitics: top $top_spef, partition $partition_spef"
} else {
  puts "no parasitics: wire loads left out and clocks ideal, so these figures are estimates"
}

# DESIGN
# The kit's libraries give a few timing groups from output ports, which the timer ignores.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes mashhad_pcl

# PARASITICS AND CONSTRAINTS
# The constraints measure the clock's mean arrival on the extracted tree, and their loads are timed right only
# once the parasitics are read after them, so the parasitics are read on both sides.
proc read_parasitics {} {
  read_spef $::top_spef
  foreach instance $::partitions {
    read_spef -path $instance $::partition_spef
  }
}
if { $parasitics } {
  set ::clock_tree_built 1
  read_parasitics
}
read_sdc $::env(FLAT_SDC)
if { $parasitics } {
  set_propagated_clock [all_clocks]
  read_parasitics
}

# ANNOTATION
# A net that has loads and no parasitics would be timed as a bare pin, for example where the netlist and the
# extraction disagree on a name. Drivers of unloaded nets are left aside.
set faults {}
if { $parasitics } {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\s+(\S+)$} $line -> name] } { continue }
    set driver [get_pins -quiet $name]
    if { [llength $driver] } {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if { [llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
      lappend bare $name
    }
  }
  if { [llength $bare] } {
    lappend faults "[llength $bare] loaded nets without parasitics, driven by [join [lrange $bare 0 4] {, }]"
  }
}

# WHOLE BLOCK
foreach { check side } { setup max hold min } {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if { ![llength $ends] } { fail "no $check paths" }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  puts [format "worst %s %s: %.1f ps, %s to %s" $check $label $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if { $slack < 0 } { lappend faults "negative $check slack" }
}

# PARTITION BOUNDARIES
# The worst path into and out of each instance, by its pins other than the clock.
foreach instance $partitions {
  foreach direction { input output } {
    set boundary [get_pins -of_objects [get_cells $instance] -filter "direction == $direction && name != clk"]
    if { ![llength $boundary] } { fail "$instance has no $direction pins" }
    foreach { check side } { setup max hold min } {
      set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
      if { ![llength $ends] } {
        puts "boundary $instance ${direction}s $check $label: no path"
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      puts [format "boundary %s %ss %s %s: %.1f ps, %s to %s" $instance $direction $check $label $slack \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}

# VERDICT
if { [llength $faults] } {
  fail [join $faults "; "]
}
puts "FLAT TIMING PASS $label[expr { $parasitics ? "" : " (no parasitics)" }]"
