#!/usr/bin/env python3
import argparse
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"
STATE = ("$ff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce",
         "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem_v2", "$memrd_v2", "$memwr_v2")


def bit_numbers(module):
    for net in module["netnames"].values():
        yield from (bit for bit in net["bits"] if isinstance(bit, int))
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            yield from (bit for bit in bits if isinstance(bit, int))


def ungate(name, module, clock):
    cells = module["cells"]
    next_bit = max(bit_numbers(module)) + 1
    (clock_bit,) = module["ports"][clock]["bits"]

    # GATES TO ENABLES
    # The cell's latch holds ENA or SE through the high phase, so a flop behind it loads exactly in the cycles
    # in which either is high at the rising edge.
    enables = {}
    for cell_name in [cell_name for cell_name, cell in cells.items() if cell["type"] == GATE]:
        pins = cells.pop(cell_name)["connections"]
        cells[cell_name + ".enable"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "B_SIGNED": "0", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [next_bit]}}
        if pins["CLK"] != [clock_bit]:
            sys.exit(f"{name}: {cell_name} is not on {clock}")
        enables[pins["GCLK"][0]] = next_bit
        next_bit += 1

    for port_name, port in module["ports"].items():
        if set(port["bits"]) & set(enables):
            sys.exit(f"{name}: gated clock on port {port_name}")

    # FLOPS AND RAMS
    for cell_name, cell in cells.items():
        kind = cell["type"]
        if kind in STATE or (kind == "$dff" and not cell["parameters"]["CLK_POLARITY"].endswith("1")) \
                or not kind.startswith(("$", "fakeram")):
            sys.exit(f"{name}: {kind} {cell_name} is not a flop on the rising edge or a RAM")

    moved = 0
    for cell_name, cell in cells.items():
        for pin, bits in list(cell["connections"].items()):
            gated = [bit for bit in bits if bit in enables]
            if gated:
                if cell["type"] != "$dff" or pin != "CLK":
                    sys.exit(f"{name}: gated clock on {cell['type']} {cell_name}, pin {pin}")
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = "1"
                cell["port_directions"]["EN"] = "input"
                cell["connections"]["CLK"] = [clock_bit]
                cell["connections"]["EN"] = [enables[gated[0]]]
                moved += 1
            elif pin.lower() == "clk" and bits != [clock_bit]:
                sys.exit(f"{name}: {cell['type']} {cell_name} is not on {clock}")

    print(f"{name}: {len(enables)} clock gates, {moved} flops given enables")


# INVARIANT
# The real copy gets an output that is high when FLAG differs from the OR of COUNT, and the mutant the same output
# tied low, so the miter also fails on the invariant. The bounded check and the induction then prove invariant and
# equivalence together from reset, and each induction step may assume both in the frames before it.
def add_invariant(name, module, flag, count):
    nets = module["netnames"]
    if name == "mutant":
        if "mutant_invariant" in module["ports"]:
            sys.exit(f"{name}: port mutant_invariant exists")
        module["ports"]["mutant_invariant"] = {"direction": "output", "bits": ["0"]}
        return
    for net in (flag, count):
        if net not in nets or not all(isinstance(bit, int) for bit in nets[net]["bits"]):
            sys.exit(f"{name}: no net {net}")
    if len(nets[flag]["bits"]) != 1:
        sys.exit(f"{name}: {flag} is not one bit")
    any_bit, fail_bit = max(bit_numbers(module)) + 1, max(bit_numbers(module)) + 2
    width = len(nets[count]["bits"])
    module["cells"]["mutant_invariant.any"] = {
        "hide_name": 1, "type": "$reduce_or", "attributes": {},
        "parameters": {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": 1},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": nets[count]["bits"], "Y": [any_bit]}}
    module["cells"]["mutant_invariant.fail"] = {
        "hide_name": 1, "type": "$xor", "attributes": {},
        "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": nets[flag]["bits"], "B": [any_bit], "Y": [fail_bit]}}
    module["ports"]["mutant_invariant"] = {"direction": "output", "bits": [fail_bit]}
    module["netnames"]["mutant_invariant"] = {"hide_name": 0, "bits": [fail_bit], "attributes": {}}
    print(f"{name}: output mutant_invariant is high when {flag} differs from the OR of {count}")


# The proof has one global clock, so anything clocked otherwise than a flop on CLOCK or on a clock gate fed by it
# stops the run.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("clock")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--invariant", nargs=2, metavar=("FLAG", "COUNT"))
    arguments = parser.parse_args()
    merged = {"creator": "mutant_proof.py", "modules": {}}
    for source in arguments.sources:
        for name, module in json.load(open(source))["modules"].items():
            if name in merged["modules"]:
                continue
            if module.get("cells"):
                ungate(name, module, arguments.clock)
            if arguments.invariant and name in ("real", "mutant"):
                add_invariant(name, module, *arguments.invariant)
            merged["modules"][name] = module
    if arguments.invariant and not {"real", "mutant"} <= set(merged["modules"]):
        sys.exit("no real and mutant copies for the invariant")
    json.dump(merged, open(arguments.out, "w"))


if __name__ == "__main__":
    main()
