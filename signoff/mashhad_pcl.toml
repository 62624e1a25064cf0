include = ["signoff/mashhad_pcl.limits.toml", "signoff/mashhad_pcl.bumps.toml"]
design = "designs/mashhad_pcl.json"

[files]
synth = "build/mashhad_pcl/synth/mashhad_pcl.v"
def = "build/mashhad_pcl/final.def"
gds = "build/mashhad_pcl/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mashhad_pcl.func.sdc"]
vars = { PCL_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/mashhad_pcl.shift.sdc"]
vars = { PCL_GRADE = "1125" }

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
# The timing views come from the extraction of the partition's sign-off run of the same grade, written after it.
report = "build/signoff/trie_partition/report.json"
lib = { slow = "build/trie_partition/signoff_views/trie_partition_slow.lib", typical = "build/trie_partition/signoff_views/trie_partition_typical.lib", fast = "build/trie_partition/signoff_views/trie_partition_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
