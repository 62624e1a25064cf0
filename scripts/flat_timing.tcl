# GRADE, CORNER AND MODE
# The constraints fall back to the layout's grade when PCL_GRADE is unset, so a run without it could time the
# wrong grade unseen.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set grade [expr { [info exists ::env(PCL_GRADE)] ? $::env(PCL_GRADE) : "" }]
set partitions {u_src_high u_src_low u_dst_high u_dst_low}
set label "$grade $corner $mode"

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
if { ![string is integer -strict $grade] } { fail "no speed grade in PCL_GRADE" }
if { [llength $::env(FLAT_LIBS)] == 0 } { fail "no libraries" }
puts "flat timing $label: top $::env(FLAT_TOP_NETLIST), partition $::env(FLAT_PARTITION_NETLIST)"
if { $parasitics } {
  puts "parasitics: top $top_spef, partition $partition_spef"
} else {
  puts "no parasitics: wire loads left out and clocks ideal, so these figures are estimates"
}

# CLOCK GATE MODEL
# The kit's clock gates have a falling-only arc from CLK to GCLK under the condition (ENA) + (!ENA * SE). With
# the test enable held at 1 in scan shift, that condition is constant and the open timer drops the default
# arc, so no rising edge reaches the registers behind the gate. The libraries that hold clock gates are read
# from a run-time copy without that condition. The layout program keeps the arc and times the same clocks from
# either copy.
proc mended_library { path } {
  set file [open $path]
  set text [read $file]
  close $file
  if { ![regexp {cell \(ICG} $text] } { return $path }
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set gates [regexp -all {cell \(ICG} $text]
  if { $count < $gates } { fail "only $count conditional arcs found for $gates clock gates in $path" }
  file mkdir $::env(FLAT_LIB_DIR)
  set copy [file join $::env(FLAT_LIB_DIR) [file tail $path]]
  # Runs in parallel write the same copy, so each writes its own file and renames it into place.
  set file [open $copy.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $copy.[pid] $copy
  puts "liberty: $count clock gate arcs made unconditional in a copy of [file tail $path]"
  return $copy
}

# DESIGN
# The kit's libraries give a few timing groups from output ports, which the timer ignores.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty [mended_library $lib]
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
# Scan shift runs its own slow clock at either grade.
set period [get_property [get_clocks clk] period]
puts [format "clock %s: period %.3f ps" $label $period]
if { $mode eq "func" && abs($period - 1e6 / $grade) > 0.01 } {
  fail [format "the constraints give a period of %.3f ps, not the grade's" $period]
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

# CLOCK ARRIVALS
# The mean arrival of the rising edge at the registers of each instance and at the top's own, midway between
# early and late, as the port budgets count it. Macros and clock gates are no registers of the tree. Every
# register must have an arrival in both modes, or its paths go untimed. Registers that the clock does not
# reach at all are counted too.
proc arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side { min max } {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if { $path eq "NULL" } { return "" }
    lappend times [expr { [$path arrival] * 1e12 }]
  }
  return [expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 }]
}
set sums {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if { [get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]] } { continue }
  set time [arrival $pin]
  if { $time eq "" } {
    incr unclocked
    continue
  }
  set owner top
  regexp {^(u_(src|dst)_(high|low))/} [get_full_name $pin] -> owner
  dict incr counts $owner
  if { ![dict exists $sums $owner] } { dict set sums $owner 0.0 }
  dict set sums $owner [expr { [dict get $sums $owner] + $time }]
}
puts "clock $label: $unclocked registers without a clock arrival"
if { $unclocked } { lappend faults "$unclocked registers without a clock arrival" }
foreach owner [dict keys $sums] {
  dict set means $owner [expr { [dict get $sums $owner] / [dict get $counts $owner] }]
  puts [format "clock %s %s: mean arrival %.1f ps over %d registers" $owner $label [dict get $means $owner] \
    [dict get $counts $owner]]
}
if { [llength [dict keys $means]] != 5 } { fail "clock arrivals found for [dict keys $means] only" }

# Each partition's registers must sit within a few picoseconds of the top's own, since the port budgets count
# from one mean arrival for both.
set balance 5.0
foreach instance $partitions {
  set offset [expr { [dict get $means $instance] - [dict get $means top] }]
  puts [format "clock %s %s: %+.1f ps from the top's mean" $instance $label $offset]
  if { abs($offset) > $balance } {
    lappend faults [format "%s registers %+.1f ps from the top's mean, over %.0f" $instance $offset $balance]
  }
}

# PORT BUDGETS OF THE PARTITION
# The functional budgets of the partition's sign-off configuration, {pattern direction ps} in its order, of
# which the first that matches a port binds.
proc read_budgets { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set budgets {}
  foreach block [lrange [split [string map {"\[\[" "\x01"} $text] "\x01"] 1 end] {
    if { ![string match {timing.port]]*} $block] } { continue }
    if { ![regexp {modes\s*=\s*\[([^]]*)\]} $block -> modes] || ![string match {*"func"*} $modes] } { continue }
    if { ![regexp {name\s*=\s*\[([^]]*)\]} $block -> names] } { fail "a port entry without names in $path" }
    foreach direction { input output } {
      if { [regexp "${direction}_ns\\s*=\\s*\\\[\\s*\[-0-9.\]+\\s*,\\s*(\[-0-9.\]+)\\s*\\\]" $block -> ns] } {
        foreach name [regexp -all -inline {"[^"]*"} $names] {
          lappend budgets [list [string trim $name \"] $direction [expr { $ns * 1000.0 }]]
        }
      }
    }
  }
  if { ![llength $budgets] } { fail "no functional port budgets in $path" }
  return $budgets
}
proc budget_of { port direction } {
  foreach entry $::budgets {
    lassign $entry pattern side ps
    if { $side eq $direction && [string match $pattern $port] } { return $ps }
  }
  fail "no $direction budget for $port"
}

# PARTITION PORT TIMING
# In the slow functional run, for every port of every instance: what the top needs, the latest arrival at an
# input or the earliest time the top must have an output, counted from the top's mean arrival, against the
# budget. The top must leave each port its budget. What the partition's own paths allow, from the instance's
# own mean, is printed beside it; the partition's own sign-off holds it to the budget with a port driver,
# which takes some 20 ps more. An input is read at the first cell inside the instance, an output at the last.
# The points of a path are read through their own methods, in seconds, because the layout program's
# get_property refuses them after 1,024 path searches in one session.
if { $corner eq "slow" && $mode eq "func" } {
  set budgets [read_budgets $::env(FLAT_PARTITION_CONFIG)]
  puts "budget $label: [llength $budgets] functional port budgets from $::env(FLAT_PARTITION_CONFIG)"
  set uncertainty 27.0
  set groups {
    input  {key_*}     input  {cfg_valid}  input {cfg_addr* cfg_data* cfg_target*}   input {rx_in*}
    input  {rst_n scan_enable}             input {scan_in*}
    output {class_*}   output {scan_out*}  output {rx_out*}
  }
  set rows {}
  set least ""
  foreach instance $partitions {
    set own [dict get $means $instance]
    set top [dict get $means top]
    foreach { direction patterns } $groups {
      set need ""
      set allow ""
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $instance/$pattern] {
          set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
          if { ![llength $ends] } { continue }
          set end [lindex $ends 0]
          set inside {}
          foreach point [get_property $end points] {
            if { [string match $instance/* [get_full_name [$point pin]]] } { lappend inside $point }
          }
          if { ![llength $inside] } { fail "no cell of $instance on the path through [get_full_name $pin]" }
          set point [lindex $inside [expr { $direction eq "input" ? 0 : "end" }]]
          set arrival [expr { [$point arrival] * 1e12 }]
          set required [expr { $arrival + [get_property $end slack] }]
          if { $direction eq "input" } {
            set top_side [expr { $arrival - $top }]
            set own_side [expr { $required - $own }]
          } else {
            set top_side [expr { $period - $uncertainty - $required + $top }]
            set own_side [expr { $period - $uncertainty - $arrival + $own }]
          }
          set port [string range [get_full_name $pin] [string length $instance/] end]
          set budget [budget_of $port $direction]
          set margin [expr { $budget - $top_side }]
          if { $need eq "" || $margin < [lindex $need 0] } { set need [list $margin $top_side $budget $port] }
          if { $allow eq "" || $own_side < [lindex $allow 0] } { set allow [list $own_side $port] }
        }
      }
      if { $need eq "" } { fail "no timed path through $instance [join $patterns]" }
      lassign $need margin top_side budget port
      puts [format "budget %s %s %s: the top needs %.0f ps of %.0f (%s, %+.0f), the partition allows %.0f ps (%s)" \
        $instance [join $patterns] $direction $top_side $budget $port $margin {*}$allow]
      if { $least eq "" || $margin < [lindex $least 0] } { set least [list $margin $instance/$port $top_side $budget] }
      if { $margin < 0 } { lappend faults "$instance/$port needs [format %.0f $top_side] ps against its budget of [format %.0f $budget]" }
      lappend rows [list $instance [join $patterns] $direction [format %.0f $budget] [format %.0f $top_side] \
        [format %+.0f $margin] [format %.0f [lindex $allow 0]]]
    }
  }

  puts [format "budget %s: least margin %+.0f ps at %s, which needs %.0f ps of %.0f" $label {*}$least]

  # Table of the port budgets for the documents
  if { [info exists ::env(FLAT_BUDGET_TABLE)] && $::env(FLAT_BUDGET_TABLE) ne "" } {
    set file [open $::env(FLAT_BUDGET_TABLE) w]
    puts $file ".. Generated by the flat timing check (scripts/flat_timing.tcl, slow corner, functional mode, grade $grade)."
    puts $file ".. Top: $::env(FLAT_TOP_NETLIST), partition: $::env(FLAT_PARTITION_NETLIST)."
    puts $file ".. Budgets: $::env(FLAT_PARTITION_CONFIG)."
    puts $file ""
    puts $file ".. list-table::"
    puts $file "   :header-rows: 1"
    puts $file ""
    puts $file "   * - Instance\n     - Ports\n     - Direction\n     - Budget (ps)\n     - Top needs (ps)\n     - Margin (ps)\n     - Partition allows (ps)"
    foreach row $rows {
      puts $file "   * - [join [lmap cell $row { string map {* \\* _ \\_} $cell }] "\n     - "]"
    }
    close $file
  }
}

# VERDICT
if { [llength $faults] } {
  fail [join $faults "; "]
}
puts "FLAT TIMING PASS $label[expr { $parasitics ? "" : " (no parasitics)" }]"
