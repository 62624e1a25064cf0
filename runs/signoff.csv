name,figure,value
mashhad_pcl,bench_cycles_per_header,3
mashhad_pcl,bench_latency_cycles,25
mashhad_pcl,bench_passthrough_cycles,2
mashhad_pcl,bench_workload_from_ns,4523
mashhad_pcl,bench_workload_to_ns,5873.7
mashhad_pcl,cell_area_um2,3560.45
mashhad_pcl,core_area_um2,66922.2
mashhad_pcl,die_area_um2,67512.1
mashhad_pcl,excepted_endpoints,0
mashhad_pcl,exceptions,2
mashhad_pcl,hold_slack_ns,0.008292
mashhad_pcl,period_ns,0.888889
mashhad_pcl,power_mw,151.179
mashhad_pcl,setup_slack_ns,0.11515
mashhad_pcl,synth_cells,11808
mashhad_pcl,timed_endpoints,28874
mashhad_pcl,wire_length_um,214093
mashhad_pcl_1250,bench_cycles_per_header,3
mashhad_pcl_1250,bench_latency_cycles,25
mashhad_pcl_1250,bench_passthrough_cycles,2
mashhad_pcl_1250,bench_workload_from_ns,4523
mashhad_pcl_1250,bench_workload_to_ns,5873.7
mashhad_pcl_1250,cell_area_um2,3560.45
mashhad_pcl_1250,core_area_um2,66922.2
mashhad_pcl_1250,die_area_um2,67512.1
mashhad_pcl_1250,excepted_endpoints,0
mashhad_pcl_1250,exceptions,2
mashhad_pcl_1250,hold_slack_ns,0.008292
mashhad_pcl_1250,period_ns,0.8
mashhad_pcl_1250,power_mw,167.701
mashhad_pcl_1250,setup_slack_ns,0.026261
mashhad_pcl_1250,synth_cells,11808
mashhad_pcl_1250,timed_endpoints,28874
mashhad_pcl_1250,wire_length_um,214093
mashhad_pcl_eco,bench_cycles_per_header,3
mashhad_pcl_eco,bench_latency_cycles,25
mashhad_pcl_eco,bench_passthrough_cycles,2
mashhad_pcl_eco,bench_workload_from_ns,4523
mashhad_pcl_eco,bench_workload_to_ns,5873.7
mashhad_pcl_eco,cell_area_um2,3542.79
mashhad_pcl_eco,core_area_um2,66922.2
mashhad_pcl_eco,die_area_um2,67512.1
mashhad_pcl_eco,excepted_endpoints,0
mashhad_pcl_eco,exceptions,2
mashhad_pcl_eco,hold_slack_ns,0.008057
mashhad_pcl_eco,period_ns,0.888889
mashhad_pcl_eco,power_mw,150.98
mashhad_pcl_eco,setup_slack_ns,0.047282
mashhad_pcl_eco,synth_cells,11786
mashhad_pcl_eco,timed_endpoints,28874
mashhad_pcl_eco,wire_length_um,216518
trie_partition,bench_cycles_per_header,3
trie_partition,bench_latency_cycles,25
trie_partition,bench_passthrough_cycles,2
trie_partition,bench_workload_from_ns,4523
trie_partition,bench_workload_to_ns,5873.7
trie_partition,cell_area_um2,1228.29
trie_partition,core_area_um2,6497.47
trie_partition,die_area_um2,8307.28
trie_partition,excepted_endpoints,0
trie_partition,exceptions,2
trie_partition,hold_slack_ns,0.004249
trie_partition,period_ns,0.888889
trie_partition,power_mw,27.7949
trie_partition,setup_slack_ns,0.041127
trie_partition,synth_cells,5510
trie_partition,timed_endpoints,7702
trie_partition,wire_length_um,92109.1
trie_partition_1250,bench_cycles_per_header,3
trie_partition_1250,bench_latency_cycles,25
trie_partition_1250,bench_passthrough_cycles,2
trie_partition_1250,bench_workload_from_ns,4523
trie_partition_1250,bench_workload_to_ns,5873.7
trie_partition_1250,cell_area_um2,1228.29
trie_partition_1250,core_area_um2,6497.47
trie_partition_1250,die_area_um2,8307.28
trie_partition_1250,excepted_endpoints,0
trie_partition_1250,exceptions,2
trie_partition_1250,hold_slack_ns,0.004249
trie_partition_1250,period_ns,0.8
trie_partition_1250,power_mw,30.8326
trie_partition_1250,setup_slack_ns,0.032238
trie_partition_1250,synth_cells,5510
trie_partition_1250,timed_endpoints,7702
trie_partition_1250,wire_length_um,92109.1
