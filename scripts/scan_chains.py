#!/usr/bin/env python3
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:]")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
SCAN_FLOPS = ("SDF",)
SPARE = "spare_"
SPARE_NAME = re.compile(r"spare_(\w+)_[A-Za-z0-9]+_\d+$")


def tokens(path):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def bits(words, start):
    """One connection expression from words[start]: the list of its bits, most significant first, and the end."""
    if words[start] == "{":
        found, at = [], start + 1
        while words[at] != "}":
            part, at = bits(words, at)
            found += part
            if words[at] == ",":
                at += 1
        return found, at + 1
    name = words[start]
    if words[start + 1] == "[" and words[start + 3] == "]":
        return [f"{name}[{words[start + 2]}]"], start + 4
    return [name], start + 1


def parse(path):
    """Ports, bit by bit, and instances of the netlist's one module."""
    words = tokens(path)
    top = words[words.index("module") + 1]
    ports, instances, at = {}, [], 0
    end = words.index("endmodule")
    at = words.index(";", words.index("module")) + 1
    while at < end:
        word = words[at]
        if word in ("input", "output", "inout", "wire"):
            close = words.index(";", at)
            declared = words[at + 1:close]
            if declared[0] == "[":
                high, low = int(declared[1]), int(declared[3])
                names = [name for name in declared[5:] if name != ","]
                expanded = [f"{name}[{bit}]" for name in names for bit in range(high, low - 1, -1)]
            else:
                expanded = [name for name in declared if name != ","]
            if word != "wire":
                for name in expanded:
                    ports[name] = word
            at = close + 1
            continue
        if word == "assign":
            raise SystemExit(f"{path}: assign statements are not traced")
        cell, name, at = word, words[at + 1], at + 3
        pins = {}
        while words[at] == ".":
            pin = words[at + 1]
            if words[at + 3] == ")":
                connected, at = [], at + 4
            else:
                connected, at = bits(words, at + 3)
                at += 1
            if len(connected) == 1:
                pins[pin] = connected[0]
            else:
                for offset, net in enumerate(connected):
                    pins[f"{pin}[{len(connected) - 1 - offset}]"] = net
            if words[at] == ",":
                at += 1
        if words[at:at + 2] != [")", ";"]:
            raise SystemExit(f"{path}: unparsed text at instance {name}: {' '.join(words[at:at + 8])}")
        instances.append((cell, name, pins))
        at += 2
    return top, ports, instances


def enable_nets(ports, instances):
    """Nets of the scan_enable port and its tree of buffers and inverters, each with whether it is inverted."""
    loads = {}
    for cell, name, pins in instances:
        if cell.startswith(BUFFERS + INVERTERS) and "A" in pins:
            loads.setdefault(pins["A"], []).append((cell, pins.get("Y")))
    found = {}
    stages = [("scan_enable", False)] if ports.get("scan_enable") == "input" else []
    while stages:
        net, inverted = stages.pop()
        if net is None or net in found:
            continue
        found[net] = inverted
        stages += [(output, inverted != cell.startswith(INVERTERS)) for cell, output in loads.get(net, [])]
    return found


def spare_registers(top, ports, instances):
    """Used and unused spare registers. One is used when its D is off its group's tie, and then takes SI off the
    tie and SE to the scan_enable port, directly or through the port's buffers and inverter pairs. An unused one
    keeps all three on the tie and its QN open."""
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            loads[net] = loads.get(net, 0) + 1
    enable = enable_nets(ports, instances)
    used, unused, faults = [], [], []
    for cell, name, pins in instances:
        if not cell.startswith(SCAN_FLOPS) or not name.startswith(SPARE):
            continue
        group = SPARE_NAME.match(name)
        if not group:
            faults.append(f"{top}: spare register {name} is not named spare_<group>_<cell>_<n>")
            continue
        tie = f"spare_{group.group(1)}_tie"
        open_pins = [pin for pin in ("D", "SE", "SI") if pin not in pins]
        if open_pins:
            faults.append(f"{top}: spare register {name} has {' and '.join(open_pins)} open")
        on_tie = [pin for pin in ("D", "SE", "SI") if pins.get(pin) == tie]
        if "D" not in on_tie:
            used.append(name)
            if on_tie:
                faults.append(f"{top}: used spare register {name} has {' and '.join(on_tie)} on {tie}")
            if "SE" in pins and "SE" not in on_tie and enable.get(pins["SE"]) is not False:
                carries = "scan_enable inverted" if pins["SE"] in enable else "no scan_enable"
                faults.append(f"{top}: used spare register {name} has SE on {pins['SE']}, which carries {carries}")
        else:
            unused.append(name)
            off_tie = [pin for pin in ("SE", "SI") if pin not in on_tie]
            if off_tie:
                faults.append(f"{top}: unused spare register {name} has D on {tie} but {' and '.join(off_tie)} off it")
            if loads.get(pins.get("QN"), 0) > 1:
                faults.append(f"{top}: unused spare register {name} has D on {tie} but drives {pins['QN']}")
    return used, unused, faults


def counts(paths):
    """Scan flops, spare registers apart and used spare registers. A further netlist is a block, counted once
    for each of its instances in the first."""
    total = [0, 0, 0]
    top_instances = None
    for path in paths:
        design, ports, instances = parse(path)
        used, unused, faults = spare_registers(design, ports, instances)
        if faults:
            raise SystemExit("\n".join(faults))
        flops = sum(1 for cell, name, _ in instances if cell.startswith(SCAN_FLOPS) and not name.startswith(SPARE))
        if top_instances is None:
            top_instances, times = instances, 1
        else:
            times = sum(1 for cell, _, _ in top_instances if cell == design)
            if not times:
                raise SystemExit(f"{path}: {design} has no instance in {paths[0]}")
        for index, count in enumerate((flops + len(used), len(unused), len(used))):
            total[index] += times * count
    return total


def trace(path, blocks):
    top, ports, instances = parse(path)
    used, unused, faults = spare_registers(top, ports, instances)
    loads = {}
    outputs = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, name, pin))
        if cell.startswith(BUFFERS + INVERTERS):
            outputs[name] = pins.get("Y")
        elif cell.startswith(SCAN_FLOPS):
            outputs[name] = pins.get("QN")
    out_ports = {port: port for port, direction in ports.items() if direction == "output"}

    def next_stage(net, inverted):
        found = []
        if net in out_ports and net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for cell, name, pin in loads.get(net, []):
            if cell.startswith(BUFFERS) and pin == "A":
                found += next_stage(outputs[name], inverted)
            elif cell.startswith(INVERTERS) and pin == "A":
                found += next_stage(outputs[name], not inverted)
            elif cell.startswith(SCAN_FLOPS) and pin == "SI":
                found.append(("flop", name, inverted))
            elif cell in blocks and pin.startswith("scan_in["):
                found.append(("block", (cell, name, pin), inverted))
        return found

    chains, seen = [], set()
    scan_ins = sorted((port for port in ports if port.startswith("scan_in[")), key=lambda port: int(port[8:-1]))
    for scan_in in scan_ins:
        order, length, inverted, net = [], 0, False, scan_in
        while True:
            found = next_stage(net, inverted)
            if len(found) != 1:
                raise SystemExit(f"{top}: chain from {scan_in} forks or stops after {len(order)} stages at net {net}: {found}")
            kind, what, inverted = found[0]
            if kind == "port":
                break
            if kind == "flop":
                if what in seen:
                    raise SystemExit(f"{top}: {what} is on two chains")
                if what in unused:
                    raise SystemExit(f"{top}: unused spare register {what} is on the chain from {scan_in}")
                seen.add(what)
                order.append(what)
                length += 1
                inverted = not inverted
                net = outputs[what]
                continue
            cell, instance, pin = what
            inner = blocks[cell][pin]
            pins = next(pins for _, name, pins in instances if name == instance)
            order.append({"instance": instance, "cell": cell, "scan_in": pin, "scan_out": inner["scan_out"],
                          "length": inner["length"]})
            length += inner["length"]
            inverted = inverted != inner["inverting"]
            net = pins[inner["scan_out"]]
        expected = "scan_out[" + scan_in[8:]
        if what != expected:
            raise SystemExit(f"{top}: the chain from {scan_in} ends at {what}, not {expected}")
        chains.append({"scan_in": scan_in, "scan_out": what, "length": length,
                       "own_flops": sum(1 for stage in order if isinstance(stage, str)), "inverting": inverted,
                       "order": order})
    faults += [f"{top}: used spare register {name} is on no chain" for name in used if name not in seen]
    if faults:
        raise SystemExit("\n".join(faults))
    flops = sum(1 for cell, name, _ in instances if cell.startswith(SCAN_FLOPS) and not name.startswith(SPARE))
    return {"design": top, "netlist": path, "scan_flops": flops + len(used), "spare_flops": len(unused),
            "used_spare_flops": len(used), "chained_flops": len(seen), "chains": chains}


def main():
    parser = argparse.ArgumentParser(description="Traces each scan chain of a routed netlist from scan_in[k] through SI and QN to scan_out[k].")
    parser.add_argument("netlist")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--block", action="append", default=[], metavar="CHAINS.json",
                        help="chains of a hardened block instanced in the netlist, traced in its own netlist")
    parser.add_argument("--counts", action="store_true",
                        help="print only the scan flops, spare registers apart and used spare registers")
    parser.add_argument("--block-netlist", action="append", default=[], metavar="BLOCK.v",
                        help="with --counts, a block counted once for each of its instances in the netlist")
    arguments = parser.parse_args()
    if arguments.counts:
        try:
            print(*counts([arguments.netlist] + arguments.block_netlist))
        except SystemExit as error:
            sys.exit("\n".join(f"FAULT: {line}" for line in str(error.code).splitlines()))
        return
    if arguments.output is None:
        parser.error("no output file for the chains")
    blocks = {}
    for path in arguments.block:
        with open(path) as source:
            inner = json.load(source)
        blocks[inner["design"]] = {chain["scan_in"]: chain for chain in inner["chains"]}
    result = trace(arguments.netlist, blocks)
    with open(arguments.output, "w") as output:
        json.dump(result, output, indent=1)
        output.write("\n")
    for chain in result["chains"]:
        print(f"{result['design']} {chain['scan_in']} -> {chain['scan_out']}: {chain['length']} flops "
              f"({chain['own_flops']} own){', inverting' if chain['inverting'] else ''}")
    print(f"{result['design']}: {result['chained_flops']} of {result['scan_flops']} scan flops on chains, "
          f"{result['used_spare_flops']} of them used spare registers, {result['spare_flops']} spare registers apart")
    if result["chained_flops"] != result["scan_flops"]:
        print(f"{result['design']}: {result['scan_flops'] - result['chained_flops']} of {result['scan_flops']} "
              "scan flops are on no chain")
        sys.exit(1)


if __name__ == "__main__":
    main()
