# DEF AND NETLIST OF ONE SAVED STAGE
read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_NETLIST)
