# HAND-OFF VIEWS OF ONE GRADE AND CORNER
# The timing model takes the flow's constraints of the grade without the input driver, like the partition's views,
# and the wires of the grade's sign-off extraction. The slow session also writes the abstract and the netlist.
# The constraints would fall back to the layout's grade without PCL_GRADE, so the session stops instead.
if { ![info exists ::env(PCL_GRADE)] } { error "PCL_GRADE is not set" }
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
puts "grade $::env(PCL_GRADE), clk period [get_property [get_clocks clk] period]"
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name ${level}_$corner $dir/${level}_$corner.lib

# ABSTRACT AND NETLIST
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $dir/$level.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $dir/$level.v
}
