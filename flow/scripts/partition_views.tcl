# TIMING VIEW AND ABSTRACT OF THE ROUTED PARTITION
# One corner a session, so that each view keeps its own clock-to-output. The clock is propagated through the
# built tree, so the arcs carry the insertion delay that the top balances against.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name trie_partition_$corner $::env(VIEW_DIR)/trie_partition_$corner.lib

# MEAN INSERTION DELAY
# The top balances its own registers against the partition's by this figure, not by the view's longest path.
set latency [open $::env(VIEW_DIR)/trie_partition_$corner.latency w]
puts $latency [format "%.1f" [mean_clock_arrival clk]]
close $latency
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/trie_partition.lef
}
