# HAND-OFF VIEWS OF ONE CORNER
# The timing model takes the flow's constraints without the input driver, like the partition's views, and the
# wires of sign-off's extraction. The slow session also writes the abstract and the netlist.
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_DIR)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# TIMING MODEL
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name ${level}_$corner $dir/${level}_$corner.lib

# ABSTRACT AND NETLIST
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $dir/$level.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $dir/$level.v
}
