# TIMING ON EXTRACTED WIRES
# The last repair before routing went by estimates. This one extracts the routed wires, repairs setup and
# hold at both corners, routes the changes and keeps only rounds that gain. The hold margin covers the few
# picoseconds by which hold reads worse in flat timing than in one level alone.
source $::env(FLOW_SCRIPTS)/dont_use.tcl
set_propagated_clock [all_clocks]
# ROUTED_REPAIR_ARGS gives a level's own options, such as rounds for any gain where setup misses narrowly.
set level_args [expr { [info exists ::env(ROUTED_REPAIR_ARGS)] ? $::env(ROUTED_REPAIR_ARGS) : {} }]
repair_routed_timing -setup_margin 2 -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$level_args
