# SETUP REPAIR AT PLACEMENT
# The flow repairs only slew and load at placement. Setup is repaired too, once the cells stand legally in
# their rows, so that the placement is judged by its paths. The repaired cells are legalized again.
source $::env(FLOW_SCRIPTS)/dont_use.tcl
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# A level's own edits of the legal placement (PLACE_EDITS_TCL, such as port cells moved into their band)
if { [info exists ::env(PLACE_EDITS_TCL)] && $::env(PLACE_EDITS_TCL) ne "" } {
  source $::env(PLACE_EDITS_TCL)
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
