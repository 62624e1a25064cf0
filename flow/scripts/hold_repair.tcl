# HOLD REPAIR
# Setup repair keeps to the flow's cells. Hold repair alone may take the kit's hold buffers, which the list of
# barred cells takes out with every other *xp* cell, since they give more delay for their area than a plain
# buffer. Setup repair also mends the hold misses that it meets, whatever its hold margin, and does so with
# plain buffers. It is given no margin, so that it pads no end that already meets hold.
set ::hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if { [llength [lsort -unique [lmap cell $::hold_cells { get_name $cell }]]] != 4 } {
  error "hold buffers missing from the libraries"
}

# Hold buffers by the name of the instance: hold repair's own, and the port and setup buffers that it resized
proc count_hold_cells {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match HB*xp67_* [[$inst getMaster] getName]] } { continue }
    regexp {^[a-z_]+} [$inst getName] kind
    dict incr counts $kind
  }
  puts "hold cells by name: $counts"
}

proc repair_setup_then_hold { args } {
  set margin $::env(HOLD_SLACK_MARGIN)
  unset ::env(HOLD_SLACK_MARGIN)
  repair_timing_helper -setup {*}$args
  set ::env(HOLD_SLACK_MARGIN) $margin
  unset_dont_use $::hold_cells
  repair_timing_helper -hold {*}$args
  set_dont_use $::hold_cells
  count_hold_cells
}
