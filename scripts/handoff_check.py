#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="Judges a level's hand-off set of one speed grade from the logs of its read-back.")
parser.add_argument("--level", required=True)
parser.add_argument("--grade", required=True, help="speed grade of the set, by its clock in MHz")
parser.add_argument("--set", required=True, help="folder of the level's set")
parser.add_argument("--logs", required=True, help="folder of the read-back logs")
parser.add_argument("--report", required=True, help="report.json of the level's sign-off run at the grade")
parser.add_argument("--tolerance", type=float, required=True, help="ns on each worst slack")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--block", action="append", default=[], help="scan chains of a hardened block in the level")
arguments = parser.parse_args()
level = arguments.level
grade = arguments.grade
faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


if not os.path.isfile(arguments.report):
    fault(f"{arguments.report}: no sign-off report")
    print(f"HANDOFF CHECK {grade} {level} FAIL")
    sys.exit(1)


def read_log(name, closing):
    """The log's lines, or None where it is missing or was cut short; FAULT and warning lines count as faults."""
    path = os.path.join(arguments.logs, name)
    if not os.path.exists(path):
        fault(f"{name}: missing")
        return None
    lines = open(path, errors="replace").read().splitlines()
    for line in lines:
        if line.startswith("FAULT") or re.match(r"^(Warning|Error)\b", line) or re.match(r"^\[(WARNING|ERROR)", line):
            fault(f"{name}: {line[:300]}")
    if closing not in lines:
        fault(f"{name}: ends before '{closing}'")
    return lines


def bits(pins):
    """Drops the bus names that a reader lists beside their bits."""
    return {name: direction for name, direction in pins.items() if not any(other.startswith(name + "[") for other in pins)}


# FILES AND MANIFEST
expected = [f"{level}{suffix}" for suffix in [".gds", ".lef", ".v", ".scan.json"]]
for corner in arguments.corners:
    expected += [f"{level}_{corner}.lib", f"{level}_{corner}.spef"]
    expected += [f"{level}.{mode}.{corner}.sdc" for mode in arguments.modes]
for name in expected + ["MANIFEST.txt"]:
    if not os.path.isfile(os.path.join(arguments.set, name)):
        fault(f"{name}: missing from the set")
listed = {}
manifest = os.path.join(arguments.set, "MANIFEST.txt")
if os.path.isfile(manifest):
    set_grade, report_digest = None, None
    for line in open(manifest).read().splitlines():
        words = line.split()
        if words[:2] == ["#", "grade"] and len(words) == 3:
            set_grade = words[2]
        elif words[:3] == ["#", "sign-off", "report"] and len(words) == 5:
            report_digest = words[3]
        if line.startswith("#"):
            continue
        digest, name = line.split(None, 1)
        listed[name.strip()] = digest
    for name in expected:
        path = os.path.join(arguments.set, name)
        if name not in listed:
            fault(f"{name}: not in the manifest")
        elif os.path.isfile(path) and hashlib.sha256(open(path, "rb").read()).hexdigest() != listed[name]:
            fault(f"{name}: differs from its hash in the manifest")
    for name in sorted(set(os.listdir(arguments.set)) - set(expected) - {"MANIFEST.txt"}):
        fault(f"{name}: in the set but not expected")

    # A set answers to exactly one sign-off run, of its own grade.
    if set_grade != grade:
        fault(f"MANIFEST.txt: grade {set_grade}, not {grade}")
    if report_digest != hashlib.sha256(open(arguments.report, "rb").read()).hexdigest():
        fault(f"MANIFEST.txt: the set answers to sign-off report {report_digest}, not to {arguments.report}")

# CONSTRAINTS STAND ALONE
for corner in arguments.corners:
    for mode in arguments.modes:
        path = os.path.join(arguments.set, f"{level}.{mode}.{corner}.sdc")
        if os.path.isfile(path):
            for number, line in enumerate(open(path), 1):
                if re.match(r"\s*(source|read_sdc|include)\b", line) or re.search(r"mean_(clock_)?arrival", line):
                    fault(f"{os.path.basename(path)}:{number}: refers outside the set: {line.strip()}")

# TIMING READ-BACK
# The grades' periods lie 88.9 ps apart, so 1 ps on the functional period covers any rounding in the report.
report = json.load(open(arguments.report))["figures"]
period = report.get("period_clk_ns")
if period is None:
    fault("sign-off's report has no period_clk_ns")
ports = None
scan_flops = None
func_periods = set()
print(f"{'mode':6} {'corner':6} {'check':6} {'read-back ns':>13} {'sign-off ns':>12} {'difference ps':>14}")
for mode in arguments.modes:
    for corner in arguments.corners:
        name = f"readback_{mode}-{corner}.log"
        lines = read_log(name, "READ-BACK DONE")
        if lines is None:
            continue
        session_ports, bare, clocks = {}, [], {}
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "port":
                session_ports[words[1]] = words[2]
            elif words[0] == "clock":
                clocks[words[1]] = float(words[2])
            elif words[0] == "scan_flops":
                scan_flops = int(words[1])
            elif words[0] == "unannotated":
                bare.append(words[1])
            elif words[0] == "partially_annotated" and words[1] != "0":
                fault(f"{name}: {words[1]} drivers partly annotated")
            elif words[0] == "worst":
                check, value = words[1], float(words[2])
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in report:
                    fault(f"{name}: sign-off's report has no {key}")
                    continue
                difference = (value - report[key]) * 1000
                print(f"{mode:6} {corner:6} {check:6} {value:13.6f} {report[key]:12.6f} {difference:14.3f}")
                if abs(value - report[key]) > arguments.tolerance:
                    fault(f"{name}: worst {check} slack {value:.6f} ns against sign-off's {report[key]:.6f} ns")
        if bare:
            fault(f"{name}: {len(bare)} nets with loads have no wires in the SPEF, driven by {', '.join(bare[:5])}")
        if "clk" not in clocks:
            fault(f"{name}: no clock clk read")
        elif mode == "func":
            func_periods.add(clocks["clk"])
            if period is not None and abs(clocks["clk"] - period) > 0.001:
                fault(f"{name}: clk period {clocks['clk']:.6f} ns against sign-off's {period:.6f} ns")
        if ports is None:
            ports = session_ports
        elif session_ports != ports:
            fault(f"{name}: ports differ from the other sessions'")
if not ports:
    fault("no ports read from the netlist")
    ports = {}

# LIBERTY PINS
lines = read_log("liberty_pins.log", "PINS DONE") or []
by_view = {}
for line in lines:
    words = line.split()
    if words and words[0] == "libpin":
        by_view.setdefault(words[1], {})[words[2]] = words[3]
for corner in arguments.corners:
    view = f"{level}_{corner}.lib"
    pins = bits(by_view.get(view, {}))
    if pins != ports:
        missing = sorted(set(ports) - set(pins))[:5]
        extra = sorted(set(pins) - set(ports))[:5]
        turned = sorted(name for name in set(pins) & set(ports) if pins[name] != ports[name])[:5]
        fault(f"{view}: pins disagree with the netlist's ports (missing {missing}, extra {extra}, direction {turned})")

# ABSTRACT
lines = read_log("lef.log", "LEF DONE") or []
lef_signals, lef_supplies, size = {}, set(), None
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "size":
        size = (float(words[1]), float(words[2]))
    elif words[0] == "class" and words[1] != "BLOCK":
        fault(f"{level}.lef: class {words[1]}, not BLOCK")
    elif words[0] == "lefpin":
        name, direction, use, shapes = words[1], words[2], words[3], int(words[4])
        if shapes == 0:
            fault(f"{level}.lef: pin {name} has no shape")
        if use in ("POWER", "GROUND"):
            lef_supplies.add(name)
        else:
            lef_signals[name] = direction
    elif words[0] == "obstructions" and words[1] == "0":
        fault(f"{level}.lef: no obstructions")
if lef_signals != ports:
    missing = sorted(set(ports) - set(lef_signals))[:5]
    extra = sorted(set(lef_signals) - set(ports))[:5]
    turned = sorted(name for name in set(lef_signals) & set(ports) if lef_signals[name] != ports[name])[:5]
    fault(f"{level}.lef: pins disagree with the netlist's ports (missing {missing}, extra {extra}, direction {turned})")
if lef_supplies != {"VDD", "VSS"}:
    fault(f"{level}.lef: supply pins {sorted(lef_supplies)}, not VDD and VSS")
if size is None:
    fault(f"{level}.lef: no size read")
else:
    die = (report.get("die_width_um"), report.get("die_height_um"))
    if None in die or abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        fault(f"{level}.lef: size {size} against sign-off's die {die}")

# GDS
lines = read_log("gds.log", "GDS DONE") or []
labels, boundary = {}, None
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "boundary":
        boundary = (float(words[1]), float(words[2]))
        if float(words[4]) != 0 or float(words[5]) != 0:
            fault(f"{level}.gds: boundary starts at {words[4]} {words[5]}, not at the origin")
    elif words[0] == "extent" and boundary and (float(words[1]) < 0 or float(words[2]) < 0
                                                or float(words[3]) > boundary[0] + 0.0005 or float(words[4]) > boundary[1] + 0.0005):
        fault(f"{level}.gds: shapes reach beyond the boundary: {' '.join(words[1:])}")
    elif words[0] == "label":
        labels.setdefault(words[1], set()).add(words[3])
if boundary is None:
    fault(f"{level}.gds: no boundary")
elif size and (abs(boundary[0] - size[0]) > 0.0005 or abs(boundary[1] - size[1]) > 0.0005):
    fault(f"{level}.gds: boundary {boundary} against the abstract's size {size}")
lef_names = set(lef_signals) | lef_supplies
if set(labels) != lef_names:
    fault(f"{level}.gds: labels disagree with the abstract's pins "
          f"(unlabelled {sorted(lef_names - set(labels))[:5]}, unknown {sorted(set(labels) - lef_names)[:5]})")
stray = sorted(name for name, places in labels.items() if "off_pin" in places)
if stray:
    fault(f"{level}.gds: labels off their pin shapes: {stray[:5]}")

# SCAN CHAINS
path = os.path.join(arguments.set, f"{level}.scan.json")
if os.path.isfile(path):
    chains = json.load(open(path))
    blocks = {}
    for block in arguments.block:
        inner = json.load(open(block))
        blocks[inner["design"]] = {chain["scan_in"]: chain["length"] for chain in inner["chains"]}
    scan_ins = sorted(name for name in ports if name.startswith("scan_in["))
    if sorted(chain["scan_in"] for chain in chains["chains"]) != scan_ins:
        fault(f"{level}.scan.json: chains start at {len(chains['chains'])} ports, the netlist has {len(scan_ins)} scan inputs")
    own = 0
    for chain in chains["chains"]:
        if ports.get(chain["scan_out"]) != "output":
            fault(f"{level}.scan.json: {chain['scan_out']} is no output of the netlist")
        own += chain["own_flops"]
        inner_length = 0
        for stage in chain["order"]:
            if isinstance(stage, dict):
                inner_length += stage["length"]
                if blocks.get(stage["cell"], {}).get(stage["scan_in"]) != stage["length"]:
                    fault(f"{level}.scan.json: {stage['instance']} {stage['scan_in']} counts {stage['length']}, "
                          f"its own trace {blocks.get(stage['cell'], {}).get(stage['scan_in'])}")
        if chain["length"] != chain["own_flops"] + inner_length:
            fault(f"{level}.scan.json: {chain['scan_in']} length {chain['length']} is not the sum of its stages")
    if scan_flops is not None and own != scan_flops:
        fault(f"{level}.scan.json: {own} flops on chains, the netlist has {scan_flops} scan flops")
    print(f"scan: {len(chains['chains'])} chains, {own} own flops, netlist {scan_flops} scan flops")

print(f"func clk period: set {' '.join(f'{value:.6f}' for value in sorted(func_periods))} ns, sign-off {period} ns")
print(f"ports: netlist {len(ports)}, abstract {len(lef_signals)} signal and {len(lef_supplies)} supply, "
      f"GDS labels {len(labels)}, size {size}, GDS boundary {boundary}")
print(f"HANDOFF CHECK {grade} {level} {'FAIL' if faults else 'PASS'}")
sys.exit(1 if faults else 0)
