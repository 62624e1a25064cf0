# SCAN CHAINS
# Chains are stitched by location after a first global placement: the scan flops are cut into as many
# bands from north to south as there are chains, with the same count in each, and every band is walked in
# strips, east to west and back, so that each chain starts and ends near the east edge.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# The pins were placed with the floorplan, so the flow skipped this placement.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } { incr unplaced }
}
if { $unplaced } {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr { $x / double($micron) }] [expr { $y / double($micron) }]]
  }
}
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_CHAIN_FIRST)
set strip_height 6.0
set flops [lsort -real -decreasing -index 2 $flops]
set per_chain [expr { int(ceil([llength $flops] / double($chains))) }]

proc net_of { iterm_or_bterm name } {
  set net [$iterm_or_bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

for { set chain 0 } { $chain < $chains } { incr chain } {
  set band [lrange $flops [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
  if { ![llength $band] } { error "scan chain $chain is empty" }

  # Strips of the band, each walked in turn against the one before
  set top [lindex $band 0 2]
  set order {}
  set strips [dict create]
  foreach flop $band {
    dict lappend strips [expr { int(($top - [lindex $flop 2]) / $strip_height) }] $flop
  }
  set westward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set row [lsort -real -index 1 [dict get $strips $strip]]
    if { $westward } { set row [lreverse $row] }
    lappend order {*}$row
    set westward [expr { !$westward }]
  }

  # Stitching: scan_in, each QN to the next SI, the last QN to scan_out
  set port [expr { $first_port + $chain }]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } { error "no scan ports for chain $port" }
  set previous [net_of $scan_in "scan_in_$port"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # The tie that held scan_out low until now goes.
  set tied [$scan_out getNet]
  if { $tied ne "NULL" } {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if { [string match TIE* [[$tie getMaster] getName]] } { odb::dbInst_destroy $tie }
    }
    if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } { odb::dbNet_destroy $tied }
  }
  $scan_out connect $previous
  puts "scan: chain $port has [llength $order] flops"
}
