# CLOCK TREE OPTIONS
# In the partition the layout program's tree builder makes a latency set on register clock pins into skew
# (-latency_as_skew), which clocks the registers that take inputs ahead of the mean. The top keeps the stock
# tree: built with skew targets, its delay scaled 1.73 times from FF to SS against 1.61 for the partitions'
# feed and trees, and the partitions fell 12 ps out of step at FF.
# Both levels build their trees from SLVT buffers alone.
FLOW_CTS_BUFFERS = {$(foreach size,4f 6f 8 10 12f 16f,BUFx$(size)_ASAP7_75t_SL)}
FLOW_CTS_ARGS_trie_partition = -sink_clustering_enable -repair_clock_nets -latency_as_skew -buf_list $(FLOW_CTS_BUFFERS)
FLOW_CTS_ARGS_mashhad_pcl    = -sink_clustering_enable -repair_clock_nets -buf_list $(FLOW_CTS_BUFFERS)
