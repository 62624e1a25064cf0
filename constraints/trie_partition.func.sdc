source constraints/trie_partition.flow.sdc

# MODE
# Scan shift is held off, so the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_enable]
