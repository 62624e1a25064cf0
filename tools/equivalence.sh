#!/bin/sh
set -eu

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$EQ_DIR"
work=$(realpath "$EQ_DIR")
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs"
root=$(pwd)

remove=""
for port in $EQ_REMOVE_PORTS; do remove="$remove --remove-port $port"; done
libs=""
for lib in $EQ_LIBS; do libs="$libs --lib $lib"; done

# REFERENCE
# shellcheck disable=SC2086
gatesyn ref --top "$EQ_TOP" $libs $remove -o "$inputs/reference.v" --findings "$inputs/reference.found" $EQ_FILES

# NETLIST
# Scan outputs leave both sides, and fill and tap cells carry no logic.
python3 - "$EQ_NETLIST" "$inputs/netlist.v" "$EQ_REMOVE_PORTS" <<'PYTHON'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3].split()
text = open(source).read()
for port in ports:
    text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), r"wire \1%s;" % port, text)
    text = re.sub(r"(module\s+\w+\s*\()([^;]*)\);", lambda m: m.group(1) + ",".join(
        p for p in m.group(2).split(",") if p.strip() != port) + ");", text, count=1)
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\s*$", "", text, flags=re.M)
open(target, "w").write(text)
PYTHON
cp -r "$EQ_STAGES" "$inputs/stages"

# JOB
libraries=$(printf "'%s', " $EQ_LIBS | sed 's/, $//')
clocks=$(printf "'%s', " $EQ_CLOCKS | sed 's/, $//')
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {$EQ_CONSTANTS}
hints: ['in/stages']
threads: ${EQ_THREADS:-8}
budget_wall_s: ${EQ_WALL:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
