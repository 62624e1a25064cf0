# CHANGE ON THE ROUTED TOP, LAYOUT PROGRAM'S STEPS
# The change's script calls these around its own edits. follow_edits places what changed and routes the nets
# that changed, and its first call opens the session in which it tracks them.
proc eco_open {} {
  follow_edits
}

# Extracted wires for timing, without a parasitics file
proc eco_extract {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

proc eco_place {} {
  set result [follow_edits]
  puts "change placed and routed globally: $result"
}

# Detailed routing of the changed nets
proc eco_route {} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  puts "change routed: $result"
}

# Repair on extracted wires with the margins of the released flow. Cells and nets that the caller holds are left
# as they are.
proc eco_repair {} {
  repair_routed_timing -setup_margin 2 -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]
}

# Routes and extracts again after the script's own edits on the routed wires
proc eco_follow {} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  puts "change routed again: $result"
  return $result
}
