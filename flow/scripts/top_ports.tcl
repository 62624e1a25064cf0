set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Each port's buffer goes to the band of top rows at its edge, beside the port, where placement would
# otherwise draw a buffer with a single far load into the spine.
set die [$block getDieArea]
set inset [expr { 2 * $micron }]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" } { continue }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { [$pin yMin] > [$die yMin] ? [$die yMax] - $inset : [$die yMin] + $inset }]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}

# PARTITION BRANCHES OF THE RESET AND SCAN ENABLE
# Both ports also reach thousands of the top's own flops. The partitions' pins get a branch of their own that
# starts at the port buffer, so that repair builds them a straight path instead of hanging them on the leaves
# of the top's tree. Buffers of the old tree that are left without loads go.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# The buffers of a net that drives nothing, back toward the port
proc prune { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } { return }
      set driver [$iterm getInst]
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } { return }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

foreach port { rst_n scan_enable } {
  set port_net [[$block findBTerm $port] getNet]
  set source ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } { set source [[[$iterm getInst] findITerm Y] getNet] }
  }
  if { $source eq "" } { error "$port has no port buffer" }

  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master ${port}_partition_buffer]
  $buffer setLocation [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [expr { [$pin_box yMin] - 4 * $micron }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set branch [odb::dbNet_create $block ${port}_partitions]
  [$buffer findITerm Y] connect $branch

  foreach partition { u_src_high u_src_low u_dst_high u_dst_low } {
    set iterm [[$block findInst $partition] findITerm $port]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $branch
    prune $old
  }
}
global_connect
