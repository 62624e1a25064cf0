include = "signoff/trie_partition.limits.toml"
design = "designs/trie_partition.json"

[files]
synth = "build/trie_partition/synth/trie_partition.v"
def = "build/trie_partition/final.def"
gds = "build/trie_partition/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trie_partition.func.sdc"]
vars = { PCL_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/trie_partition.shift.sdc"]
vars = { PCL_GRADE = "1125" }

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# The partition is tested where it stands, by the top's bench, which also needs the join tables.
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

# PORT BUDGETS, REVISION 1
# Set from flat timing of both routed levels; the partition budgets document derives them.
[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["cfg_valid"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["class_*"]
modes = ["func"]
output_ns = [0.0, 0.720]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.690]

[[timing.port]]
name = ["rx_in*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["rx_out*"]
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.690]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
