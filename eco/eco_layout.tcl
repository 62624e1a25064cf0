# START
# A copy of release 1.3's routed top, with the layout program's steps of the change in ECO_STEPS_TCL
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
source $::env(FLOW_SCRIPTS)/dont_use.tcl
source $::env(ECO_STEPS_TCL)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CHANGE NETLIST
# Overrun count on spare cells of the result group. The registers hold the count, so each QN gives its
# complement. Inputs that a row leaves out stay on the group's tie: AO21_1's B and the OA21s' A2 are held low,
# so that these cells work as two-input ANDs. Nets named @ are start nets, found below.
set spare_registers {
  SDFHx1_0  eco_next_0  eco_count_n_0
  SDFHx1_1  eco_next_1  eco_count_n_1
  SDFHx1_2  eco_next_2  eco_count_n_2
  SDFHx1_3  eco_next_3  eco_count_n_3
}
set spare_gates {
  INVx1_0    {A eco_count_n_0}                                         eco_count_0
  INVx1_1    {A eco_count_n_1}                                         eco_count_1
  INVx1_2    {A eco_count_n_2}                                         eco_count_2
  INVx1_3    {A eco_count_n_3}                                         eco_count_3
  INVx1_4    {A @drop_n}                                               eco_drop
  AND4x1_0   {A eco_count_0 B eco_count_1 C eco_count_2 D eco_count_3} eco_full
  OR2x2_0    {A eco_count_n_0 B eco_full}                              eco_step_0
  XNOR2x1_0  {A eco_count_n_1 B eco_count_0}                           eco_flip_1
  OR2x2_1    {A eco_flip_1 B eco_full}                                 eco_step_1
  NOR2x1_0   {A eco_count_n_0 B eco_count_n_1}                         eco_carry_2
  XNOR2x1_1  {A eco_count_n_2 B eco_carry_2}                           eco_flip_2
  NOR2x1_1   {A eco_flip_2 B eco_full}                                 eco_step_n_2
  INVx1_5    {A eco_step_n_2}                                          eco_step_2
  AO21x1_0   {A1 eco_carry_2 A2 eco_count_2 B eco_count_3}             eco_step_3
  AO22x1_0   {A1 eco_drop A2 eco_step_0 B1 @drop_n B2 eco_count_0}     eco_total_0
  AO22x1_1   {A1 eco_drop A2 eco_step_1 B1 @drop_n B2 eco_count_1}     eco_total_1
  AO22x1_2   {A1 eco_drop A2 eco_step_2 B1 @drop_n B2 eco_count_2}     eco_total_2
  AO22x1_3   {A1 eco_drop A2 eco_step_3 B1 @drop_n B2 eco_count_3}     eco_total_3
  AND2x2_0   {A @reset_n B @valid_n}                                   eco_keep
  AND2x2_1   {A eco_keep B eco_total_0}                                eco_next_0
  AO21x1_1   {A1 eco_total_1 A2 eco_keep}                              eco_next_1
  OA21x2_0   {A1 eco_total_2 B eco_keep}                               eco_next_2
  OA21x2_1   {A1 eco_total_3 B eco_keep}                               eco_next_3
}
set spare_group result
# Result bits 15:12 take the count's total in place of their tie cells.
set result_bits { 12 eco_total_0 13 eco_total_1 14 eco_total_2 15 eco_total_3 }

# START NETS
# A net's source through buffers
proc net_source { net } {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] { if { [$iterm isOutputSignal] } { set driver $iterm } }
    if { $driver eq "" } {
      set ports [$net getBTerms]
      if { [llength $ports] != 1 } { error "net [$net getName] has no driver" }
      return "port [[lindex $ports 0] getName]"
    }
    set inst [$driver getInst]
    if { ![regexp {^BUFx} [[$inst getMaster] getName]] } {
      return "[string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc start_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } { error "start: no cell $name" }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } { error "start: [$inst getName]/$pin is not connected" }
  return $net
}

# The overrun flag's logic takes the drop, the reset and the result load where the count needs them: its
# result bit is the flag or the drop, and its next state that or-term gated by the reset and the load.
set flag [start_inst {u_join.overrun$_SDFF_PP0_}]
set flag_n [pin_net $flag QN]
set flag_bit [[start_inst {u_join.res_data[3]$_DFF_P_}] findITerm D]
set start_nets [dict create]
foreach iterm [[$flag_bit getNet] getITerms] {
  if { ![$iterm isOutputSignal] } { continue }
  foreach input [[$iterm getInst] getITerms] {
    if { [$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ne $flag_n } {
      dict set start_nets @drop_n [$input getNet]
    }
  }
}
set valid_source "u_tokens.stage_valid\[19\]\$_SDFF_PP0_/QN"
foreach iterm [[pin_net $flag D] getITerms] {
  if { ![$iterm isOutputSignal] } { continue }
  foreach input [[$iterm getInst] getITerms] {
    if { ![$input isInputSignal] || [$input getNet] eq "NULL" } { continue }
    set source [net_source [$input getNet]]
    if { $source eq "port rst_n" } { dict set start_nets @reset_n [$input getNet] }
    if { $source eq $valid_source } { dict set start_nets @valid_n [$input getNet] }
  }
}
foreach name { @drop_n @reset_n @valid_n } {
  if { ![dict exists $start_nets $name] } { error "start: the overrun flag's logic gives no net for $name" }
  puts "start: $name is [[dict get $start_nets $name] getName] (from [net_source [dict get $start_nets $name]])"
}

# SCAN LINK
# The count's registers join the chain after result bit 13, whose scan enable net they share, in bit order.
set link_after [start_inst {u_join.res_data[13]$_DFF_P_}]
set link_net [pin_net $link_after QN]
set link_next ""
foreach iterm [$link_net getITerms] {
  if { [[$iterm getMTerm] getName] eq "SI" } { set link_next $iterm }
}
if { $link_next eq "" } { error "scan: [$link_after getName]/QN drives no scan input" }
dict set start_nets @scan_enable [pin_net $link_after SE]
puts "scan: the count joins after [$link_after getName], ahead of [[$link_next getInst] getName]"

# CELLS BEFORE THE CHANGE
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
puts "start: [dict size $start_cells] cells"

# EDITS
# Every cell is fixed while the change is routed, so that nothing is placed again.
foreach inst [$block getInsts] { $inst setPlacementStatus FIRM }
eco_open

set tie [$block findNet spare_${spare_group}_tie]
if { $tie eq "NULL" } { error "change: no net spare_${spare_group}_tie" }
$tie setDoNotTouch 0
set new_nets [dict create]
proc change_net { name } {
  global start_nets new_nets block
  if { [string index $name 0] eq "@" } { return [dict get $start_nets $name] }
  if { ![dict exists $new_nets $name] } {
    set net [$block findNet $name]
    if { $net ne "NULL" } { error "change: net $name already exists" }
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}
proc spare_pin { cell pin net } {
  global spare_group tie
  set inst [start_inst spare_${spare_group}_$cell]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } { error "change: $cell has no pin $pin" }
  if { [$iterm isInputSignal] && [$iterm getNet] ne $tie } { error "change: $cell/$pin is not on the tie" }
  if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { error "change: $cell/$pin already drives a net" }
  if { [$iterm getNet] ne "NULL" } { $iterm disconnect }
  $iterm connect [change_net $net]
}

foreach { cell inputs output } $spare_gates {
  foreach { pin net } $inputs { spare_pin $cell $pin $net }
  spare_pin $cell Y $output
}

# Registers, in bit order along the chain
set registers {}
foreach { cell d_net q_net } $spare_registers {
  spare_pin $cell D $d_net
  spare_pin $cell QN $q_net
  spare_pin $cell SE @scan_enable
  lappend registers [start_inst spare_${spare_group}_$cell]
}
set previous $link_net
foreach inst $registers {
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $previous
  set previous [pin_net $inst QN]
}
$link_next disconnect
$link_next connect $previous

# Result bits: each tie cell keeps its net, which loses its load and its wire.
foreach { bit net } $result_bits {
  set d [[start_inst "u_join.res_data\[$bit\]\$_DFF_P_"] findITerm D]
  set old [$d getNet]
  set tie_cell ""
  foreach iterm [$old getITerms] { if { [$iterm isOutputSignal] } { set tie_cell [$iterm getInst] } }
  if { $tie_cell eq "" || ![string match TIELO* [[$tie_cell getMaster] getName]] || [llength [$old getITerms]] != 2 } {
    error "change: result bit $bit is not on a tie cell of its own"
  }
  $d disconnect
  set wire [$old getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  $d connect [change_net $net]
}
puts "change: [dict size $new_nets] new nets, [expr { [llength $spare_gates] / 3 }] gates and [llength $registers] registers of spare_$spare_group used"

# ROUTING
# The change's nets take the lower layers, so that the layers above them keep their masks.
set_routing_layers -signal M2-$::env(ECO_TOP_LAYER)
eco_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CELLS AFTER THE CHANGE
# Placement, sizes and the set of cells must be as before.
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } { puts "FAULT: cell $name added"; incr faults; continue }
  lassign [dict get $start_cells $name] master location orient status
  if { [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
    puts "FAULT: cell $name changed"
    incr faults
  }
  $inst setPlacementStatus $status
}
if { [llength [$block getInsts]] != [dict size $start_cells] } { puts "FAULT: cells removed"; incr faults }
if { $faults } { error "change: $faults cells added, removed, moved or resized" }
foreach { cell - - } $spare_gates { [start_inst spare_${spare_group}_$cell] setDoNotTouch 1 }
foreach inst $registers { $inst setDoNotTouch 1 }
$tie setDoNotTouch 1

# TIMING OF THE CHANGE
# Every endpoint that the change's nets reach, at both corners, on the extracted wires
eco_extract
set endpoints {}
foreach inst $registers { lappend endpoints [get_pins [$inst getName]/D] [get_pins [$inst getName]/SI] }
foreach { bit net } $result_bits { lappend endpoints [get_pins "u_join.res_data\\\[$bit\\\]\$_DFF_P_/D"] }
lappend endpoints [get_pins [string map {[ \\[ ] \\]} [[$link_next getInst] getName]]/SI]
set failing 0
foreach { kind scene } { max slow max fast min slow min fast } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $kind -scene $scene -to [concat {*}$endpoints] -group_path_count 100] {
    set slack [get_property $path_end slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } { set worst [list $slack [get_full_name [get_property $path_end endpoint]]] }
  }
  lassign $worst slack pin
  puts [format "timing: change's worst %s slack at %s %.1f ps at %s" [expr { $kind eq "max" ? "setup" : "hold" }] \
    [expr { $scene eq "slow" ? "SS" : "FF" }] $slack $pin]
  if { $slack < 0 } { incr failing }
}
foreach { kind scene } { max slow min fast } {
  set path_end [lindex [find_timing_paths -path_delay $kind -scene $scene] 0]
  puts [format "timing: design's worst %s slack at %s %.1f ps" [expr { $kind eq "max" ? "setup" : "hold" }] \
    [expr { $scene eq "slow" ? "SS" : "FF" }] [get_property $path_end slack]]
}
report_checks -path_delay max -scene slow -to [concat {*}$endpoints] -format full_clock_expanded -digits 1
report_checks -path_delay min -scene fast -to [concat {*}$endpoints] -format full_clock_expanded -digits 1
if { $failing } { error "change: $failing of its timing checks fail" }

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
