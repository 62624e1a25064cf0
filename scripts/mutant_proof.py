#!/usr/bin/env python3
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


# The proof has one global clock, so anything clocked otherwise than a flop on CLOCK or on a clock gate fed by it
# stops the run.
def main():
    out, clock, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
    merged = {"creator": "mutant_proof.py", "modules": {}}
    for source in sources:
        for name, module in json.load(open(source))["modules"].items():
            if name in merged["modules"]:
                continue
            if module.get("cells"):
                ungate(name, module, clock)
            merged["modules"][name] = module
    json.dump(merged, open(out, "w"))


if __name__ == "__main__":
    main()
