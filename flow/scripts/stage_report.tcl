# TIMING, SIZE AND CROWDING OF ONE SAVED STAGE
# Slow-corner setup and both corners' hold with the derates and uncertainty of the constraints.
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(FLOW_CLOCK_TREE)] && $::env(FLOW_CLOCK_TREE) } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# SIZE
set block [ord::get_db_block]
set cells 0
set area 0.0
set slvt 0
set rvt 0
set flops 0
set spares 0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } { continue }
  if { [string match spare_* [$inst getName]] } {
    incr spares
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($micron * $micron) }]
  if { [string match *_SL [$master getName]] } { incr slvt }
  if { [string match *_R [$master getName]] } { incr rvt }
  if { [string match SDFH* [$master getName]] } { incr flops }
}
puts [format "size: %d cells, %.0f um2, %d scan flops, SLVT %.1f%%, RVT %d, spare cells apart %d" $cells $area $flops \
  [expr { 100.0 * $slvt / $cells }] $rvt $spares]
report_design_area

# TIMING
puts "setup, both corners, the slow one binding"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1
puts "hold, each corner"
report_checks -path_delay min -scenes slow -group_path_count 3 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CROWDING
# A trial global route of the placed cells gives the overflow and a map of crowded tiles.
if { [info exists ::env(FLOW_CONGESTION)] && $::env(FLOW_CONGESTION) ne "" } {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  global_route -verbose -allow_congestion -congestion_report_file $::env(FLOW_CONGESTION)
}
