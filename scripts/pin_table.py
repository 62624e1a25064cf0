#!/usr/bin/env python3
# PIN TABLE
import re
import sys

BEGIN = ".. pin table begin"
END = ".. pin table end"
ROW_GAP = 2.0           # um; a wider gap between neighbours starts a new row
EDGE_NAMES = {"N": "north", "S": "south", "W": "west", "E": "east"}
EDGE_ORDER = "NSWE"


def transform(orientation, x, y):
    if orientation == "N":
        return x, y
    if orientation == "S":
        return -x, -y
    if orientation == "W":
        return -y, x
    if orientation == "E":
        return y, -x
    if orientation == "FN":
        return -x, y
    if orientation == "FS":
        return x, -y
    sys.exit(f"pin orientation {orientation} is not handled")


def placed_boxes(name, port, units):
    if re.search(r"\b(POLYGON|VIA)\b", port):
        sys.exit(f"pin {name} has a polygon or via shape, which is not handled")
    shapes = re.findall(r"LAYER (\w+)(?: \+ (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)? "
                        r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
    placements = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
    if len(shapes) != port.count("LAYER") or not shapes:
        sys.exit(f"pin {name}: {len(shapes)} of its {port.count('LAYER')} layer shapes read")
    if len(placements) != 1:
        sys.exit(f"pin {name} has {len(placements)} placements in one port, not one")
    # Sums stay in database units, so that an edge compares exactly with the die area.
    x, y = (int(v) for v in placements[0][:2])
    orientation = placements[0][2]
    boxes = []
    for layer, *numbers in shapes:
        x1, y1, x2, y2 = (int(v) for v in numbers)
        corners = [transform(orientation, x1, y1), transform(orientation, x2, y2)]
        box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
               x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        boxes.append((layer, tuple(v / units for v in box)))
    return boxes


def read_pins(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit(f"no PINS section in {def_path}")
    declared = int(section.group(1))

    # SIGNAL AND SUPPLY PINS
    # A supply pin may have many shapes, on the layer of its straps. A signal pin must have exactly one.
    pins, supplies = [], []
    for entry in re.split(r"\n\s*- ", section.group(2))[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        ports = re.split(r"\+ PORT\b", entry)
        ports = ports[1:] if len(ports) > 1 else ports
        boxes = [box for port in ports for box in placed_boxes(name, port, units)]
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.append({"name": name, "shapes": boxes})
            continue
        if len(boxes) != 1:
            sys.exit(f"signal pin {name} has {len(boxes)} placed shapes, not one")
        layer, box = boxes[0]
        pins.append({"name": name, "layer": layer, "box": box})
    if len(pins) + len(supplies) != declared:
        sys.exit(f"read {len(pins) + len(supplies)} pins of the {declared} that {def_path} declares")
    return die, pins, supplies


def edge_of(pin, die):
    x1, y1, x2, y2 = pin["box"]
    if y2 == die[3]:
        return "N"
    if y1 == die[1]:
        return "S"
    if x1 == die[0]:
        return "W"
    if x2 == die[2]:
        return "E"
    sys.exit(f"pin {pin['name']} touches no edge of the die")


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# ROWS
# A row is a run of neighbouring pins of one bus whose bits rise or fall by one from pin to pin.
def rows_of(pins):
    rows = []
    for edge in EDGE_ORDER:
        along = 0 if edge in "NS" else 1
        placed = [pin for pin in pins if pin["edge"] == edge]
        placed.sort(key=lambda pin: (pin["box"][along] + pin["box"][along + 2]) / 2)
        for pin in placed:
            position = (pin["box"][along] + pin["box"][along + 2]) / 2
            bus, bit = split_name(pin["name"])
            row = rows[-1] if rows else None
            joins = (row is not None and row["edge"] == edge and row["bus"] == bus and bit is not None
                     and position - row["positions"][-1] <= ROW_GAP)
            if joins:
                step = bit - row["bits"][-1]
                joins = abs(step) == 1 and (len(row["bits"]) == 1 or step == row["bits"][1] - row["bits"][0])
            if joins:
                row["bits"].append(bit)
                row["positions"].append(position)
                row["layers"].append(pin["layer"])
            else:
                rows.append({"edge": edge, "bus": bus, "bits": [bit], "positions": [position],
                             "layers": [pin["layer"]]})
    return rows


def layer_text(layers):
    kinds = sorted(set(layers))
    if len(kinds) == 1:
        return kinds[0]
    alternating = all(a != b for a, b in zip(layers, layers[1:]))
    return f"{', '.join(kinds)} in turn" if alternating else ", ".join(kinds)


def pitch_text(positions):
    if len(positions) < 2:
        return ""
    gaps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
    low, high = min(gaps), max(gaps)
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


def ports_text(row):
    if row["bits"][0] is None:
        return f"``{row['bus']}``"
    return f"``{row['bus']}[{row['bits'][0]}]`` to ``{row['bus']}[{row['bits'][-1]}]``"


def span_text(row):
    first, last = row["positions"][0], row["positions"][-1]
    return f"{first:.3f}" if first == last else f"{first:.3f} to {last:.3f}"


def list_table(header, lines):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + lines:
        out.append(f"   * - {cells[0]}")
        out.extend(f"     - {cell}" if cell else "     -" for cell in cells[1:])
    return out


def supply_lines(supplies):
    lines = []
    for supply in supplies:
        groups = {}
        for layer, (x1, y1, x2, y2) in supply["shapes"]:
            upright = y2 - y1 > x2 - x1
            groups.setdefault((layer, upright), []).append((x1, y1, x2, y2))
        for (layer, upright), boxes in sorted(groups.items()):
            across = 0 if upright else 1
            boxes.sort(key=lambda box: box[across] + box[across + 2])
            centres = [(box[across] + box[across + 2]) / 2 for box in boxes]
            widths = sorted({round(box[across + 2] - box[across], 3) for box in boxes})
            starts = sorted({round(box[1 - across], 3) for box in boxes})
            ends = sorted({round(box[3 - across], 3) for box in boxes})
            reach = f"{starts[0]:.3f} to {ends[-1]:.3f}"
            if len(starts) > 1 or len(ends) > 1:
                reach += ", unequal"
            width = f"{widths[0]:.3f}" if len(widths) == 1 else f"{widths[0]:.3f} to {widths[-1]:.3f}"
            axis, along = ("x", "y") if upright else ("y", "x")
            first, last = centres[0], centres[-1]
            lines.append([f"``{supply['name']}``", layer, str(len(boxes)),
                          "north to south" if upright else "east to west",
                          width,
                          f"{axis} = {first:.3f} to {last:.3f}" if first != last else f"{axis} = {first:.3f}",
                          pitch_text(centres), f"{along} = {reach}"])
    return lines


def tables(die, pins, supplies):
    for pin in pins:
        pin["edge"] = edge_of(pin, die)
    rows = rows_of(pins)
    lines = [[EDGE_NAMES[row["edge"]], ports_text(row), str(len(row["bits"])), layer_text(row["layers"]),
              span_text(row), pitch_text(row["positions"])] for row in rows]
    out = [".. Generated by scripts/pin_table.py from the top's final DEF; rerun it after any change of the pins.",
           ""]
    out += list_table(["Edge", "Ports", "Pins", "Layer", "Centre along the edge (um)", "Pitch (um)"], lines)

    # PIN SHAPES
    shapes = {}
    for pin in pins:
        x1, y1, x2, y2 = pin["box"]
        across, depth = (x2 - x1, y2 - y1) if pin["edge"] in "NS" else (y2 - y1, x2 - x1)
        key = (pin["layer"], round(across, 3), round(depth, 3))
        shapes[key] = shapes.get(key, 0) + 1
    out += [""]
    out += list_table(["Layer", "Width (um)", "Depth from the edge (um)", "Pins"],
                      [[layer, f"{across:.3f}", f"{depth:.3f}", str(count)]
                       for (layer, across, depth), count in sorted(shapes.items())])

    # SUPPLY PINS
    if supplies:
        out += [""]
        out += list_table(["Supply pin", "Layer", "Straps", "Direction", "Width (um)", "Centres (um)",
                           "Pitch (um)", "Extent (um)"], supply_lines(supplies))
    return out


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: pin_table.py DEF [RST]")
    die, pins, supplies = read_pins(sys.argv[1])
    generated = tables(die, pins, supplies)
    if len(sys.argv) == 2:
        print("\n".join(generated))
        return

    # UPDATE IN PLACE
    document = open(sys.argv[2]).read().split("\n")
    if document.count(BEGIN) != 1 or document.count(END) != 1:
        sys.exit(f"{sys.argv[2]} needs exactly one '{BEGIN}' and one '{END}' line")
    first, last = document.index(BEGIN), document.index(END)
    document[first + 1:last] = [""] + generated + [""]
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(document))
    print(f"pin table: {len(pins)} signal pins and {len(supplies)} supply pins in {sys.argv[2]}")


if __name__ == "__main__":
    main()
