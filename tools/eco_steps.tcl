# CHANGE ON THE ROUTED TOP, LAYOUT PROGRAM'S STEPS
# The change's script calls these around its own edits. follow_edits routes the nets that changed, and its
# first call, before the edits, opens the session in which it tracks them.
proc eco_open {} {
  follow_edits
}

# Extracted wires for timing, without a parasitics file
proc eco_extract {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# Global and detailed routing of the changed nets, then extraction
proc eco_route {} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  puts "change routed: $result"
  if { [dict exists $result violations] && [dict get $result violations] } {
    error "change: the router left [dict get $result violations] violations"
  }
  return $result
}
