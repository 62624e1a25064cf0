# READ-BACK OF ONE HAND-OFF SET AT ONE MODE AND CORNER
# Every step prints what it read, and a step that fails prints a FAULT line. The judge reads these lines, and
# a log without the closing line counts as failed. The timer's settings are those of sign-off's timing.
suppress_msg 1212
proc step {name script} {
  if { [catch { uplevel #0 $script } message] } {
    puts "FAULT $name: [string map {\n { }} $message]"
  }
}

# NETLIST, LIBERTY AND WIRES
step liberty {
  foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
}
step netlist {
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
}
step parasitics {
  read_spef $::env(CHECK_SPEF)
}
step constraints {
  read_sdc $::env(CHECK_SDC)
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# CLOCKS
step clocks {
  foreach clock [all_clocks] {
    puts "clock [get_name $clock] [format %.6f [expr { [$clock period] * 1e9 }]]"
  }
}

# PORTS AND SCAN FLOPS
step ports {
  foreach port [get_ports *] {
    puts "port [get_full_name $port] [get_property $port direction]"
  }
  # Unused spare registers, with D on their group's tie, stay off the chains; used ones are on them.
  set scan_flops {}
  foreach cell [get_cells -filter {ref_name =~ SDF*}] {
    set d_net [get_name [get_nets -of_objects [get_pins -of_objects $cell -filter {lib_pin_name == D}]]]
    if { [string match spare_* [get_name $cell]] && [string match spare_*_tie $d_net] } { continue }
    lappend scan_flops $cell
  }
  puts "scan_flops [llength $scan_flops]"
  puts "cells [llength [get_cells *]]"
}

# ANNOTATION
# A driver without wires is a fault only where its net has a load. Unused adder carries drive no net at all.
step annotation {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if { [regexp -all {Found \d+} $text] != 2 } { error "unreadable annotation report" }
  regexp {Found (\d+) partially} $text -> partial
  puts "partially_annotated $partial"
  set dangling 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } continue
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } { set pin [get_ports -quiet $name] }
    if { [llength $pin] == 0 } { error "unknown driver $name in the annotation report" }
    set net [get_nets -quiet -of_objects $pin]
    # An output that drives nothing, such as an adder's unused carry, has no net.
    set others 0
    if { [llength $net] && $net ne "NULL" } {
      set others [expr { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1 }]
    }
    if { $others } { puts "unannotated $name $others" } else { incr dangling }
  }
  puts "dangling_drivers $dangling"
}

# SLACK
step slack {
  puts "worst setup [format %.6f [expr { [sta::worst_slack_cmd max] * 1e9 }]]"
  puts "worst hold [format %.6f [expr { [sta::worst_slack_cmd min] * 1e9 }]]"
}
puts "READ-BACK DONE"
