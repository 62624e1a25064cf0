# TIMING ON EXTRACTED WIRES
# The last repair before routing went by estimates. This one extracts the routed wires, repairs setup and
# hold at both corners, routes the changes and keeps only rounds that gain. The hold margin covers the few
# picoseconds by which hold reads worse in flat timing than in one level alone.
source $::env(FLOW_SCRIPTS)/dont_use.tcl
set_propagated_clock [all_clocks]

# PARTITION CLOCK FEED
# The estimates before routing leave the partitions some picoseconds off the top's mean, by a different amount at
# each corner. The feed's delay cells are sized again on the extracted wires against the level's targets
# (FEED_ROUTED_TARGETS, slow and fast, in ps), and follow_edits places and routes the cells that changed.
source $::env(FLOW_SCRIPTS)/partition_clocks.tcl
if { [llength [partition_instances]] } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  follow_edits
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  size_routed_feed [list slow [lindex $::env(FEED_ROUTED_TARGETS) 0] fast [lindex $::env(FEED_ROUTED_TARGETS) 1]]
  puts "clock feed: [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]"
  report_partition_offsets "routed again"
}

# ROUTED_REPAIR_ARGS gives a level's own options, such as rounds for any gain where setup misses narrowly.
set level_args [expr { [info exists ::env(ROUTED_REPAIR_ARGS)] ? $::env(ROUTED_REPAIR_ARGS) : {} }]
repair_routed_timing -setup_margin 2 -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$level_args

