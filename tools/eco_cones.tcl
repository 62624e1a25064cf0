# CHANGED CONES
# Hook of the change's first session, on a scratch copy of the routed top. The layout program's update_netlist
# gives the registers, blocks and ports of the design the signals of the resynthesized netlist, and in doing so
# strips the scan flops, repair buffers and hold cells that the netlist lacks. Only the cells that it adds are
# taken from it: ECO_CONES gets each with the drivers of its inputs and the loads of its outputs, and the
# change's own script builds them into the real database. A driver that update_netlist removed can't be named,
# so the session stops on one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }

set changed_nets [update_netlist $::env(ECO_NETLIST)]
puts "changed cones: update_netlist gave $changed_nets nets other pins"

set added [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } { dict set added [$inst getName] $inst }
}

# A net's driver as the change's script finds it: a start cell's pin, an added cell's pin or an input port
proc net_driver { net added } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set name [[$iterm getInst] getName]
      set kind [expr { [dict exists $added $name] ? "new" : "start" }]
      return [list $kind $name [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { return [list port [$bterm getName]] }
  }
  error "changed cones: net [$net getName] has no driver"
}

set file [open $::env(ECO_CONES) w]
foreach name [lsort [dict keys $added]] {
  set inst [dict get $added $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } } { continue }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { $net eq "NULL" } { continue }
    if { [$iterm isOutputSignal] } {
      set loads {}
      foreach load [$net getITerms] {
        if { $load eq $iterm } { continue }
        set load_name [[$load getInst] getName]
        set kind [expr { [dict exists $added $load_name] ? "new" : "start" }]
        lappend loads [list $kind $load_name [[$load getMTerm] getName]]
      }
      foreach bterm [$net getBTerms] { lappend loads [list port [$bterm getName]] }
      lappend pins [list $pin out $loads]
    } else {
      lappend pins [list $pin in [net_driver $net $added]]
    }
  }
  puts $file [list cell $name [[$inst getMaster] getName] $pins]
}
close $file
puts "changed cones: [dict size $added] cells added by update_netlist, written to $::env(ECO_CONES)"
