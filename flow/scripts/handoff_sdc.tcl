# ONE MODE'S CONSTRAINTS, RESOLVED AT ONE CORNER
# The mode's file sources the flow's constraints and the helper for the mean clock arrival. The timer runs
# both on the final DEF with sign-off's wires and writes back what it holds, so the copy stands alone.
# The reference pin of the mean arrival is chosen at each corner, so each corner gets its own file.
# The flow's constraints would fall back to the layout's grade without PCL_GRADE, so the session stops instead.
if { ![info exists ::env(PCL_GRADE)] } { error "PCL_GRADE is not set" }
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(HANDOFF_OUT)
