include = ["signoff/mashhad_pcl.limits.toml", "signoff/mashhad_pcl.bumps.toml"]
design = "designs/eco/mashhad_pcl.json"

[files]
synth = "build/eco/synth/mashhad_pcl.v"
def = "build/mashhad_pcl_eco/final.def"
gds = "build/mashhad_pcl_eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mashhad_pcl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mashhad_pcl.shift.sdc"]

# MEMORIES AND PARTITIONS
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "trie_partition"
lef = "build/trie_partition/views/trie_partition.lef"
gds = "build/trie_partition/final.gds"
lib = { slow = "build/trie_partition/views/trie_partition_slow.lib", typical = "build/trie_partition/views/trie_partition_typical.lib", fast = "build/trie_partition/views/trie_partition_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# RELEASE 1.1 AS THE START
# The change adds the error-source registers and their cones to release 1.1's routed top. The tie cells of result
# bits 11 to 4 serve nothing once those bits have drivers. The new registers join existing clock leaves.
[frozen]
start = "build/mashhad_pcl/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_join.res_data[4]$_DFF_P__*", "u_join.res_data[5]$_DFF_P__*", "u_join.res_data[6]$_DFF_P__*",
          "u_join.res_data[7]$_DFF_P__*", "u_join.res_data[8]$_DFF_P__*", "u_join.res_data[9]$_DFF_P__*",
          "u_join.res_data[10]$_DFF_P__*", "u_join.res_data[11]$_DFF_P__*", "u_join.source_*"]
reason = "the tie cells of result bits 11:4 are dead once the bits have drivers; the new error-source registers are added sinks of the clock tree"

# SIZE OF THE CHANGE
# Set from the change before its first layout: 30 registers and 73 gates from the resynthesized cones, up to 60
# repair and hold cells, and fillers laid again around them (up to two for each new cell, 270).
[[goal]]
figure = "cells_added"
max = 400

# The 8 tie cells and the fillers that give way (up to two for each new cell)
[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

# Drivers that take new loads may be sized up by the repair
[[goal]]
figure = "cells_resized"
max = 10

# About 120 new nets, 40 start nets with new loads, the clock leaves, scan enables and chains, and neighbours
# that the router moves
[[goal]]
figure = "nets_rerouted"
max = 600
