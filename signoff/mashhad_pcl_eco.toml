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
# The timing views come from the partition's sign-off extraction, written after its sign-off run.
lib = { slow = "build/trie_partition/signoff_views/trie_partition_slow.lib", typical = "build/trie_partition/signoff_views/trie_partition_typical.lib", fast = "build/trie_partition/signoff_views/trie_partition_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# RELEASE 1.3 AS THE START
# The change connects spare cells that release 1.3 placed and routes the nets that it touched. Cells, their
# places, fill and the clock tree stay as they are. It routes on M2 to M4, with pin access on M1, so M5 and up
# and the vias above M4 keep their masks. M4 changes in any case: the tie nets of result bit 14 and of the
# spare group carry M4 wire that the change takes out.
[frozen]
start = "build/mashhad_pcl/final.def"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a change in the metal layers only, on release 1.3's spare cells, routed on M2 to M4"

# SIZE OF THE CHANGE
# Set before the first layout: no cell added, removed, moved or resized, and the 37 nets that the change's
# netlist touches (27 new, 10 of the start's) with up to 13 neighbours that the router may move.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50
