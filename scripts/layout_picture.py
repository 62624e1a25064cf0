import math
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import numpy

# UNITS BY LEVEL
# Cells are matched by the start of their instance names. Colours follow Paul Tol's bright scheme.
UNITS = {
    "trie_partition": [
        ("node unit A", "#4477aa", [r"u_node_a\."]),
        ("node unit B", "#66ccee", [r"u_node_b\."]),
        ("root step", "#228833", [r"u_root_step\.", r"u_key_gate\.", r"lookup_chunk\[", r"lookup_ipv4\$",
                                  r"lookup_stage\["]),
        ("class step", "#ccbb44", [r"u_output_gate\.", r"class_(data|flags|error)\[", r"class_valid\$"]),
        ("write buffer", "#ee6677", [r"u_write_buffer\.", r"write_(stage|target|entry)\["]),
        ("pass-through band", "#aa3377", [r"rx_out\["]),
        ("spare cells", "#000000", [r"spare_"]),
    ],
    "mashhad_pcl": [
        ("intake", "#ee6677", [r"u_intake\."]),
        ("port searches", "#4477aa", [r"u_l4\.u_(source|destination)_port\."]),
        ("protocol map", "#228833", [r"u_l4\.u_protocol\.", r"u_l4\.protocol_delay"]),
        ("join steps", "#ccbb44", [r"u_join\."]),
        ("slot buffer and tokens", "#aa3377", [r"u_slots\.", r"u_tokens\.", r"join_select\["]),
        ("spare cells", "#000000", [r"spare_"]),
    ],
}

# Buffers and inverters that the layout flow adds carry these names and no unit prefix.
REPAIR = re.compile(r"^(hold|rebuffer|input|output|load_slew|wire|max_length|split|clkbuf|clkload|clkdelay|clkfeed)")
REPAIR_UNIT = ("clock and repair", "#aaaaaa")
LOOSE_UNIT = ("no unit found", "#555555")

# Hard macros other than these are memories.
BLOCKS = {"trie_partition"}

# Scan and clock pins say nothing about a cell's unit, and wide nets tie units together.
SKIPPED_PINS = {"SI", "SE", "CLK", "clk"}
WIDEST_NET = 32

BACKGROUND = "#ffffff"
MEMORY_FILL = "#d9d9d9"
BLOCK_FILL = "#eef1f5"
OUTLINE = "#3a3a3a"
TEXT = "#1a1a1a"

# The partitions' clock feed at the top, drawn over everything else
FEED = "#ee7733"
DELAY = "#009988"
FEED_WIRE_PIXELS = 3
MARKER_PIXELS = 9


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def colour(code):
    return numpy.array([int(code[index:index + 2], 16) for index in (1, 3, 5)], dtype=float)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as stream:
        return stream.read()


# LEF
def read_lef(path, masters):
    macro = None
    pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"class": None, "size": None, "outputs": set(), "pins": set()}
            masters[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and macro["class"] is None:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"].add(pin)
        elif words[0] == "DIRECTION" and pin is not None:
            if words[1] in ("OUTPUT", "INOUT"):
                macro["outputs"].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None


# DEF
def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in the DEF")
    return int(match.group(1)), match.group(2)


def read_def(path, masters):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not (design and units and die):
        fail("the DEF lacks its DESIGN, UNITS or DIEAREA")
    scale = int(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) < 2:
        fail("unreadable DIEAREA")
    die_box = db.Box(min(x for x, _ in corners), min(y for _, y in corners),
                     max(x for x, _ in corners), max(y for _, y in corners))

    count, body = section(text, "COMPONENTS")
    cells = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component: {statement.strip()[:80]}")
        name, master = words[1].replace("\\", ""), words[2]
        if master not in masters or masters[master]["size"] is None:
            fail(f"no LEF macro for {master} ({name})")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not place:
            fail(f"component {name} is not placed")
        x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
        if orient not in ("N", "S", "FN", "FS", "E", "W", "FE", "FW"):
            fail(f"component {name} has orientation {orient}")
        width, height = (round(size * scale) for size in masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, db.Box(x, y, x + width, y + height))
    if len(cells) != count:
        fail(f"COMPONENTS declares {count} cells, {len(cells)} read")

    count, body = section(text, "NETS")
    nets = []
    routes = {}
    header = None
    for line in body.splitlines():
        stripped = line.strip()
        if header is None:
            if not stripped.startswith("- "):
                if stripped:
                    fail(f"unparsed net line: {stripped[:80]}")
                continue
            header, clock, open_header, lines = "", False, True, []
        lines.append(stripped)
        if open_header:
            header += " " + re.split(r"[+;]", stripped)[0]
            open_header = "+" not in stripped and ";" not in stripped
        clock = clock or re.search(r"\+\s*USE\s+CLOCK\b", stripped) is not None
        if stripped.endswith(";"):
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
            nets.append((header.split()[1], clock, [(cell.replace("\\", ""), pin.replace("\\", ""))
                                                   for cell, pin in connections]))
            routes[header.split()[1]] = " ".join(lines)
            header = None
    read = len(nets)
    if read != count:
        fail(f"NETS declares {count} nets, {read} read")
    return design.group(1), die_box, cells, nets, routes, scale


# Elements of one net's regular routing, each as its layer, its text and its wire segments (x0, y0, x1, y1).
# Patches (RECT) and vias add no length.
def route_elements(name, statement):
    match = re.search(r"\+\s*ROUTED\b(.*)", statement)
    if not match:
        fail(f"net {name} is not routed")
    routing = re.split(r"\+\s*(?:SOURCE|USE|WEIGHT|PROPERTY|SHIELDNET|NONDEFAULTRULE|FIXED|COVER|SHIELD)\b",
                       match.group(1))[0]
    tokens = re.findall(r"\(|\)|[^\s()]+", routing.rstrip(" ;"))
    starts = [0] + [index + 1 for index, token in enumerate(tokens) if token == "NEW"]
    ends = [index for index, token in enumerate(tokens) if token == "NEW"] + [len(tokens)]
    elements = []
    for start, end in zip(starts, ends):
        if start >= end:
            fail(f"empty routing element in {name}")
        segments = []
        last = None
        index = start + 1
        while index < end:
            token = tokens[index]
            if token == "RECT":
                index += 7
                continue
            if token != "(":
                index += 1
                continue
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"unparsed point in {name}: {' '.join(tokens[index:close + 1])}")
            if last is None and "*" in values[:2]:
                fail(f"point with no point before it in {name}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                segments.append((*last, x, y))
            last = (x, y)
            index = close + 1
        elements.append((tokens[start], " ".join(tokens[start:end]), segments))
    return elements


def route_segments(name, statement):
    return [segment for _, _, segments in route_elements(name, statement) for segment in segments]


# PARTITION CLOCK FEED
# Followed back from each partition's clock pin, driver by driver, to the clock port. Delay cells are found by
# the name that the feed's balancing gives them, wherever they stand.
def clock_feed(cells, nets, masters, kind):
    net_of = {}
    connections_of = {}
    for name, _, connections in nets:
        connections_of[name] = connections
        for connection in connections:
            net_of[connection] = name
    feed_nets, buffers = set(), set()
    for block in sorted(name for name, value in kind.items() if value == "block"):
        net = net_of.get((block, "clk"))
        if net is None:
            fail(f"partition {block} has no clock net")
        for _ in range(32):
            feed_nets.add(net)
            if any(cell == "PIN" for cell, _ in connections_of[net]):
                break
            drivers = [cell for cell, pin in connections_of[net] if pin in masters[cells[cell][0]]["outputs"]]
            if len(drivers) != 1:
                fail(f"clock net {net} of {block} has {len(drivers)} drivers")
            driver = drivers[0]
            buffers.add(driver)
            inputs = [net_of[(driver, pin)] for pin in sorted(masters[cells[driver][0]]["pins"])
                      if pin not in masters[cells[driver][0]]["outputs"] and (driver, pin) in net_of]
            if len(inputs) != 1:
                fail(f"feed cell {driver} has {len(inputs)} input nets")
            net = inputs[0]
        else:
            fail(f"the clock of {block} reaches no port")
    if not feed_nets:
        return [], [], []
    delays = {name for name in cells if name.startswith("clkdelay_")}
    buffers -= delays
    for name, _, connections in nets:
        if any(cell in delays for cell, _ in connections):
            feed_nets.add(name)
    return sorted(feed_nets), sorted(buffers), sorted(delays)


# Fill, tap and end cells, partitions and memories, or None for a standard cell
def macro_kind(masters, master):
    macro_class = masters[master]["class"] or ""
    if macro_class.startswith("CORE SPACER") or macro_class.startswith("CORE WELLTAP") \
            or macro_class.startswith("ENDCAP"):
        return "physical"
    if macro_class.startswith("BLOCK"):
        return "block" if master in BLOCKS else "memory"
    return None


# UNIT OF EVERY CELL
def assign_units(level, cells, nets, masters):
    rules = [(unit, re.compile("^(" + "|".join(prefixes) + ")")) for unit, _, prefixes in UNITS[level]]
    order = {unit: index for index, (unit, _, _) in enumerate(UNITS[level])}
    unit_of = {}
    named = Counter()
    kind = {}
    for name, (master, _) in cells.items():
        if macro_kind(masters, master):
            kind[name] = macro_kind(masters, master)
        else:
            kind[name] = "repair" if REPAIR.match(name) else "logic"
            for unit, rule in rules:
                if rule.match(name):
                    unit_of[name] = unit
                    named[unit] += 1
                    kind[name] = "logic"
                    break

    # Each cell's drivers and loads, over the narrow signal nets and over all of them
    drivers, loads = defaultdict(set), defaultdict(set)
    wide_drivers, wide_loads = defaultdict(set), defaultdict(set)
    for _, clock, connections in nets:
        for cell, pin in connections:
            if cell != "PIN" and cell not in cells:
                fail(f"net pin on unknown cell {cell}")
            if cell != "PIN" and pin not in masters[cells[cell][0]]["pins"]:
                fail(f"{cells[cell][0]} has no pin {pin}")
        if clock:
            continue
        pins = [(cell, pin) for cell, pin in connections if cell != "PIN"]
        sources = [cell for cell, pin in pins if pin in masters[cells[cell][0]]["outputs"]]
        sinks = [cell for cell, pin in pins if pin not in masters[cells[cell][0]]["outputs"]
                 and pin not in SKIPPED_PINS]
        narrow = len(sinks) <= WIDEST_NET
        for source in sources:
            for sink in sinks:
                if source != sink:
                    wide_loads[source].add(sink)
                    wide_drivers[sink].add(source)
                    if narrow:
                        loads[source].add(sink)
                        drivers[sink].add(source)

    # Logic takes the unit of the registers it feeds, else of those that feed it.
    def spread(neighbours):
        frontier = [name for name in unit_of]
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for other in neighbours[name]:
                    if other not in unit_of and kind[other] in ("logic", "repair"):
                        votes[other][unit_of[name]] += 1
            frontier = []
            for name, counter in votes.items():
                best = max(counter.values())
                unit_of[name] = min((unit for unit, total in counter.items() if total == best), key=order.get)
                frontier.append(name)

    for neighbours in (drivers, loads, wide_drivers, wide_loads):
        spread(neighbours)

    shown = {}
    for name, cell_kind in kind.items():
        if cell_kind == "repair":
            shown[name] = REPAIR_UNIT[0]
        elif cell_kind == "logic":
            shown[name] = unit_of.get(name, LOOSE_UNIT[0])
    return kind, shown, named


# DRAWING
def coverage(boxes, origin, pitch, columns, rows):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    if region.is_empty():
        return numpy.zeros((rows, columns))
    area = numpy.array(region.rasterize(origin, db.Vector(pitch, pitch), columns, rows), dtype=float)
    return area[::-1] / float(pitch * pitch)


def paint(image, alpha, code):
    alpha = numpy.clip(alpha, 0.0, 1.0)[..., None]
    image *= 1.0 - alpha
    image += alpha * colour(code)


def frame(box, width):
    return db.Region(box) - db.Region(box.enlarged(-width, -width))


# TEXT
# Glyph outlines come from a TrueType font, since the layout library's own font has capitals only. Contours are
# joined by exclusive or, which fills them even-odd.
class Font:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"missing font {path}")
        with open(path, "rb") as stream:
            self.data = stream.read()
        tables = {}
        for index in range(struct.unpack_from(">H", self.data, 4)[0]):
            tag, _, offset, _ = struct.unpack_from(">4sIII", self.data, 12 + 16 * index)
            tables[tag.decode("latin-1")] = offset
        if not all(tag in tables for tag in ("head", "hhea", "hmtx", "cmap", "loca", "glyf")):
            fail(f"{path} is not a TrueType font with outlines")
        self.tables = tables
        self.em = struct.unpack_from(">H", self.data, tables["head"] + 18)[0]
        self.long_offsets = struct.unpack_from(">h", self.data, tables["head"] + 50)[0] == 1
        self.metrics = struct.unpack_from(">H", self.data, tables["hhea"] + 34)[0]
        self.map = self.read_cmap()
        self.glyphs = {}

    def read_cmap(self):
        base = self.tables["cmap"]
        for index in range(struct.unpack_from(">H", self.data, base + 2)[0]):
            platform, encoding, offset = struct.unpack_from(">HHI", self.data, base + 4 + 8 * index)
            table = base + offset
            if (platform, encoding) in ((3, 1), (0, 3)) and struct.unpack_from(">H", self.data, table)[0] == 4:
                break
        else:
            fail("the font has no Unicode character map")
        segments = struct.unpack_from(">H", self.data, table + 6)[0] // 2
        ends = struct.unpack_from(f">{segments}H", self.data, table + 14)
        starts = struct.unpack_from(f">{segments}H", self.data, table + 16 + 2 * segments)
        deltas = struct.unpack_from(f">{segments}h", self.data, table + 16 + 4 * segments)
        range_base = table + 16 + 6 * segments
        ranges = struct.unpack_from(f">{segments}H", self.data, range_base)
        mapping = {}
        for code in range(32, 127):
            for segment in range(segments):
                if starts[segment] <= code <= ends[segment]:
                    if ranges[segment] == 0:
                        glyph = (code + deltas[segment]) & 0xffff
                    else:
                        where = range_base + 2 * segment + ranges[segment] + 2 * (code - starts[segment])
                        glyph = struct.unpack_from(">H", self.data, where)[0]
                        glyph = (glyph + deltas[segment]) & 0xffff if glyph else 0
                    mapping[chr(code)] = glyph
                    break
        return mapping

    def advance(self, glyph):
        index = min(glyph, self.metrics - 1)
        return struct.unpack_from(">H", self.data, self.tables["hmtx"] + 4 * index)[0]

    def contours(self, glyph):
        if glyph in self.glyphs:
            return self.glyphs[glyph]
        loca = self.tables["loca"]
        if self.long_offsets:
            start, end = struct.unpack_from(">II", self.data, loca + 4 * glyph)
        else:
            start, end = (2 * value for value in struct.unpack_from(">HH", self.data, loca + 2 * glyph))
        outlines = []
        if end > start:
            base = self.tables["glyf"] + start
            count = struct.unpack_from(">h", self.data, base)[0]
            if count < 0:
                fail(f"glyph {glyph} is composite")
            ends = struct.unpack_from(f">{count}H", self.data, base + 10)
            points = ends[-1] + 1
            cursor = base + 10 + 2 * count
            cursor += 2 + struct.unpack_from(">H", self.data, cursor)[0]
            flags = []
            while len(flags) < points:
                flag = self.data[cursor]
                cursor += 1
                repeat = 1
                if flag & 8:
                    repeat += self.data[cursor]
                    cursor += 1
                flags += [flag] * repeat
            coordinates = []
            for short, same in ((2, 16), (4, 32)):
                value, values = 0, []
                for flag in flags[:points]:
                    if flag & short:
                        step = self.data[cursor]
                        cursor += 1
                        value += step if flag & same else -step
                    elif not flag & same:
                        value += struct.unpack_from(">h", self.data, cursor)[0]
                        cursor += 2
                    values.append(value)
                coordinates.append(values)
            first = 0
            for last in ends:
                contour = [(coordinates[0][index], coordinates[1][index], flags[index] & 1)
                           for index in range(first, last + 1)]
                outlines.append(flatten(contour))
                first = last + 1
        self.glyphs[glyph] = outlines
        return outlines

    def text(self, label, size):
        # Baseline at y = 0 and the first glyph at x = 0, size being the em
        scale = size / self.em
        region = db.Region()
        x = 0
        for character in label:
            glyph = self.map.get(character, 0)
            for outline in self.contours(glyph):
                points = [db.Point(round(x + px * scale), round(py * scale)) for px, py in outline]
                if len(points) >= 3:
                    region ^= db.Region(db.Polygon(points))
            x += self.advance(glyph) * scale
        return region


def flatten(contour):
    # Off-curve neighbours imply an on-curve point halfway between them.
    points = []
    for index, (x, y, on) in enumerate(contour):
        previous = contour[index - 1]
        if not on and not previous[2]:
            points.append(((x + previous[0]) / 2, (y + previous[1]) / 2, 1))
        points.append((x, y, on))
    start = next(index for index, point in enumerate(points) if point[2])
    points = points[start:] + points[:start]
    outline = []
    for index, (x, y, on) in enumerate(points):
        if on:
            outline.append((x, y))
            continue
        before, after = points[index - 1], points[(index + 1) % len(points)]
        for step in (0.25, 0.5, 0.75):
            rest = 1 - step
            outline.append((rest * rest * before[0] + 2 * rest * step * x + step * step * after[0],
                            rest * rest * before[1] + 2 * rest * step * y + step * step * after[1]))
    return outline


def macro_label(name):
    parts = [part for part in name.split(".") if part != "u_macro"]
    return parts[-1]


def write_png(path, image, notes):
    # Indexed colour halves the file. The 256 commonest colours are kept and the rest, edge pixels of text and
    # outlines, take the nearest of them.
    rows, columns, _ = image.shape
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8).reshape(-1, 3)
    colours, counts = numpy.unique(pixels, axis=0, return_counts=True)
    palette = colours[numpy.argsort(-counts, kind="stable")[:256]].astype(int)
    keys = (pixels.astype(int) * [65536, 256, 1]).sum(axis=1)
    palette_keys = (palette * [65536, 256, 1]).sum(axis=1)
    order = numpy.argsort(palette_keys)
    found = numpy.clip(numpy.searchsorted(palette_keys[order], keys), 0, len(order) - 1)
    index = order[found].astype(numpy.uint8)
    rest = numpy.flatnonzero(palette_keys[order][found] != keys)
    for start in range(0, len(rest), 16384):
        chosen = rest[start:start + 16384]
        distance = ((pixels[chosen].astype(int)[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
        index[chosen] = distance.argmin(axis=1)
    raw = b"".join(b"\x00" + row.tobytes() for row in index.reshape(rows, columns))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
        for key, value in notes.items():
            stream.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# WHOLE LEVEL
def level_picture(def_path, picture, width, font, masters, level, die, cells, nets, routes, scale):
    if level not in UNITS:
        fail(f"no unit table for design {level}")
    kind, shown, named = assign_units(level, cells, nets, masters)

    # Cell counts by unit
    counts = Counter(shown.values())
    units = [(unit, code) for unit, code, _ in UNITS[level]] + [REPAIR_UNIT]
    if counts[LOOSE_UNIT[0]]:
        units.append(LOOSE_UNIT)
    physical = sum(1 for value in kind.values() if value == "physical")
    print(f"{level}: {len(shown)} cells, {physical} fill and tap cells left out")
    for unit, _ in units:
        note = f", {named[unit]} by name" if unit in named else ""
        print(f"  {unit:<24} {counts[unit]:>6}{note}")

    feed_nets, feed_buffers, delay_cells = clock_feed(cells, nets, masters, kind)
    clock_nets = {name for name, clock, _ in nets if clock}
    missing = [name for name in feed_nets if name not in clock_nets]
    if missing:
        fail(f"feed nets not marked as clock nets: {' '.join(missing)}")
    feed_segments = [segment for name in feed_nets for segment in route_segments(name, routes[name])]
    if feed_nets:
        length = sum(abs(x1 - x0) + abs(y1 - y0) for x0, y0, x1, y1 in feed_segments) / scale
        print(f"clock feed: {len(feed_nets)} nets, {length:.1f} um of wire, {len(feed_buffers)} buffers "
              f"({' '.join(feed_buffers)}), {len(delay_cells)} delay cells ({' '.join(delay_cells)})")

    # Canvas in DEF units, one pitch to a pixel, legend below the die
    margin = 12
    label_size = 15
    legend_size = 14
    pitch = math.ceil(die.width() / (width - 2 * margin))
    die_columns = math.ceil(die.width() / pitch)
    die_rows = math.ceil(die.height() / pitch)
    legend = [(unit, code, "cells") for unit, code in units]
    legend.append(("memories", MEMORY_FILL, "macro"))
    if "block" in kind.values():
        legend.append(("partitions", BLOCK_FILL, "macro"))
    if feed_buffers:
        legend.append(("partitions' clock feed", FEED, "feed"))
    if delay_cells:
        legend.append(("clock delay cells", DELAY, "marker"))
    swatch = legend_size * pitch
    label_width = max(font.text(unit, legend_size * pitch).bbox().width() for unit, _, _ in legend)
    entry_width = swatch + legend_size * pitch // 2 + label_width + 3 * legend_size * pitch
    per_row = max(1, (width - 2 * margin) * pitch // entry_width)
    entry_width = (width - 2 * margin) * pitch // per_row
    row_height = 2 * legend_size * pitch
    legend_rows = math.ceil(len(legend) / per_row)
    rows = 2 * margin + die_rows + legend_rows * (row_height // pitch) + margin // 2
    left = die.left - (margin + (width - 2 * margin - die_columns) // 2) * pitch
    top = die.top + margin * pitch
    origin = db.Point(left, top - rows * pitch)
    image = numpy.ones((rows, width, 3)) * colour(BACKGROUND)

    def shade(shapes, code):
        paint(image, coverage(shapes, origin, pitch, width, rows), code)

    # Standard cells, mixed by unit where they share a pixel
    by_unit = defaultdict(list)
    for name, unit in shown.items():
        by_unit[unit].append(cells[name][1])
    shares = {unit: coverage(by_unit[unit], origin, pitch, width, rows) for unit, _ in units}
    total = sum(shares.values())
    mixed = sum(shares[unit][..., None] * colour(code) for unit, code in units)
    mixed /= numpy.maximum(total, 1e-9)[..., None]
    alpha = numpy.clip(1.6 * total, 0.0, 1.0)[..., None]
    image *= 1.0 - alpha
    image += mixed * alpha

    # Macros with their names
    macros = [(name, box, kind[name]) for name, (_, box) in cells.items() if kind[name] in ("memory", "block")]
    for _, box, macro_kind in macros:
        shade([box], MEMORY_FILL if macro_kind == "memory" else BLOCK_FILL)
        shade(frame(box, int(1.5 * pitch)).each(), OUTLINE)
    for name, box, macro_kind in macros:
        size = label_size * pitch * (1.2 if macro_kind == "block" else 1.0)
        glyphs = font.text(macro_label(name), size)
        glyphs.move(-glyphs.bbox().center().x, -round(0.36 * size))
        inside = box.enlarged(-3 * pitch, -3 * pitch)
        if glyphs.bbox().width() > inside.width() and box.height() > box.width():
            glyphs.transform(db.Trans(db.Trans.R90))
        fit = min(inside.width() / glyphs.bbox().width(), inside.height() / glyphs.bbox().height())
        if fit < 1:
            glyphs.transform(db.ICplxTrans(fit))
        shade(glyphs.moved(box.center().x, box.center().y).each(), TEXT)
    shade(frame(die, int(1.5 * pitch)).each(), OUTLINE)

    # Clock feed, wires first, then a marker on each of its cells
    half = FEED_WIRE_PIXELS * pitch // 2
    shade([db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)).enlarged(half, half)
           for x0, y0, x1, y1 in feed_segments], FEED)

    def marker(centre, code):
        box = db.Box(centre, centre).enlarged(MARKER_PIXELS * pitch // 2, MARKER_PIXELS * pitch // 2)
        shade([box], code)
        shade(frame(box, pitch).each(), OUTLINE)

    for name in feed_buffers:
        marker(cells[name][1].center(), FEED)
    for name in delay_cells:
        marker(cells[name][1].center(), DELAY)

    # Legend
    for index, (unit, code, style) in enumerate(legend):
        x = left + margin * pitch + (index % per_row) * entry_width
        y = die.bottom - margin * pitch - (index // per_row) * row_height - swatch
        box = db.Box(x, y, x + swatch, y + swatch)
        shade([box], code)
        if style == "macro":
            shade(frame(box, pitch).each(), OUTLINE)
        elif style in ("feed", "marker"):
            shade([box], BACKGROUND)
            if style == "feed":
                shade([db.Box(box.left, box.center().y - half, box.right, box.center().y + half)], code)
            inner = box.enlarged(-swatch // 5, -swatch // 5)
            shade([inner], code)
            shade(frame(inner, pitch).each(), OUTLINE)
        glyphs = font.text(unit, legend_size * pitch)
        glyphs.move(x + swatch + legend_size * pitch // 2, y + swatch // 2 - round(0.36 * legend_size * pitch))
        shade(glyphs.each(), TEXT)

    title = f"{level}, standard cells shaded by unit"
    if feed_buffers:
        title += ", with the partitions' clock feed"
    write_png(picture, image, {
        "Title": title,
        "Source": f"drawn by scripts/layout_picture.py from {os.path.relpath(def_path)}",
    })


# CHANGE WINDOW
# A window of a changed layout: standard cells in grey, spare cells by use, chosen cells highlighted, and the
# wires of the nets that the change routed, by layer.
SPARE = re.compile(r"^spare_(.+)_(TIELOx1|[A-Za-z0-9]+_\d+)$")
CELL_FILL = "#d0d0d0"
USED_SPARE = "#cc3311"
FREE_SPARE = "#333333"
HIGHLIGHTS = ["#0077bb", "#ee7733", "#009988", "#ee3377"]
LAYERS = {"M1": "#66ccee", "M2": "#4477aa", "M3": "#228833", "M4": "#ccbb44", "M5": "#aa3377", "M6": "#ee6677",
          "M7": "#555555"}
KEPT_WIRE = "#999999"
ROUTED = re.compile(r"\+\s*ROUTED\b")
WIRE_PIXELS = 2


def micron_box(text, scale):
    values = text.split()
    if len(values) != 4:
        fail(f"window '{text}' is not four numbers in microns")
    try:
        left, bottom, right, top = (round(float(value) * scale) for value in values)
    except ValueError:
        fail(f"window '{text}' is not four numbers in microns")
    if right <= left or top <= bottom:
        fail(f"window '{text}' is empty")
    return db.Box(left, bottom, right, top)


# Entries "label=pattern pattern ...", separated by semicolons; patterns are regular expressions on whole names.
def highlight_entries(text):
    entries = []
    for entry in text.split(";"):
        if not entry.strip():
            continue
        label, separator, patterns = entry.partition("=")
        if not separator or not label.strip() or not patterns.split():
            fail(f"unreadable highlight entry '{entry.strip()}'")
        entries.append((label.strip(), re.compile("^(?:" + "|".join(patterns.split()) + ")$")))
    return entries


# A spare gate is used when its output has a load, a spare register when its D is off its group's tie.
def spare_use(cells, nets, masters):
    net_of, size = {}, {}
    for name, _, connections in nets:
        size[name] = len(connections)
        for connection in connections:
            net_of[connection] = name
    use = {}
    for name, (master, _) in cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        group = match.group(1)
        if master.startswith("TIELO"):
            state = "tie"
        elif master.startswith("SDF"):
            state = "used" if net_of.get((name, "D")) not in (None, f"spare_{group}_tie") else "free"
        else:
            loaded = [pin for pin in masters[master]["outputs"] if size.get(net_of.get((name, pin)), 0) > 1]
            state = "used" if loaded else "free"
        use[name] = (group, state)
    return use


# Nets drawn: those named, and with a start layout those whose routing differs from it. Each element is new, or
# kept when the start has the same element on the same net.
def changed_wires(routes, patterns, start_routes):
    drawn = {}
    for name, statement in routes.items():
        named = any(pattern.match(name) for pattern in patterns)
        if start_routes is None:
            if named:
                drawn[name] = [(layer, segments, True) for layer, _, segments in route_elements(name, statement)]
            continue
        if not named and start_routes.get(name) == statement:
            continue
        elements = route_elements(name, statement) if ROUTED.search(statement) or named else []
        before = {text for _, text, _ in route_elements(name, start_routes[name])} \
            if ROUTED.search(start_routes.get(name, "")) else set()
        if named or {text for _, text, _ in elements} != before:
            drawn[name] = [(layer, segments, text not in before) for layer, text, segments in elements]
    for pattern in patterns:
        if not any(pattern.match(name) for name in routes):
            fail(f"no net matches {pattern.pattern}")
    return drawn


def change_picture(def_path, picture, width, font, masters, level, die, cells, nets, routes, scale):
    window = micron_box(os.environ["PICTURE_WINDOW"], scale) & die
    if window.empty():
        fail("the window is off the die")
    inset = None
    if os.environ.get("PICTURE_INSET"):
        inset = micron_box(os.environ["PICTURE_INSET"], scale)
        if not window.contains(inset.p1) or not window.contains(inset.p2):
            fail("the inset is not inside the window")
    highlights = highlight_entries(os.environ.get("PICTURE_HIGHLIGHT", ""))
    patterns = [re.compile(f"^(?:{pattern})$") for pattern in os.environ.get("PICTURE_NETS", "").split()]
    start_path = os.environ.get("PICTURE_START")
    start_routes = None
    if start_path:
        start_level, _, _, _, start_routes, _ = read_def(start_path, masters)
        if start_level != level:
            fail(f"the start layout is {start_level}, not {level}")

    # Cells in the window
    inside = {name: (master, box) for name, (master, box) in cells.items() if box.overlaps(window)}
    kinds = {name: macro_kind(masters, master) for name, (master, _) in inside.items()}
    use = spare_use(cells, nets, masters)
    marked = []
    for label, pattern in highlights:
        names = sorted(name for name in cells if pattern.match(name))
        if not names:
            fail(f"no cell matches the highlight {label}")
        outside = [name for name in names if name not in inside]
        if outside:
            fail(f"highlight {label} has cells outside the window: {' '.join(outside)}")
        marked.append((label, names))
    groups = defaultdict(list)
    for name in inside:
        if name in use:
            groups[use[name][0]].append(name)
    states = Counter(use[name][1] for name in inside if name in use)
    standard = sum(1 for name in inside if kinds[name] is None)
    print(f"{level} window {window.left / scale:g}-{window.right / scale:g} um by "
          f"{window.bottom / scale:g}-{window.top / scale:g} um: {standard} standard cells, "
          f"{sum(states.values())} of them spare cells in {len(groups)} groups ({' '.join(sorted(groups))}), "
          f"{states['used']} used, {states['free']} free, {states['tie']} ties")
    for group in sorted(groups):
        used = sorted(name for name in groups[group] if use[name][1] == "used")
        print(f"  spare group {group}: {len(groups[group])} cells, {len(used)} used")
    for label, names in marked:
        print(f"  {label}: {' '.join(names)}")

    # Wires
    drawn = changed_wires(routes, patterns, start_routes)
    if not drawn:
        fail("no net to draw")
    layers = {layer for elements in drawn.values() for layer, _, _ in elements}
    unknown = sorted(layer for layer in layers if layer not in LAYERS)
    if unknown:
        fail(f"no colour for layers {' '.join(unknown)}")
    new_layers = [layer for layer in LAYERS if any(layer == element[0] and element[2]
                                                   for elements in drawn.values() for element in elements)]
    kept = sum(1 for elements in drawn.values() for element in elements if not element[2])
    new = sum(1 for elements in drawn.values() for element in elements if element[2])
    by_name = sorted(name for name in drawn if any(pattern.match(name) for pattern in patterns))
    rerouted = sorted(name for name in drawn if name not in by_name)
    print(f"nets drawn: {len(drawn)}, {len(by_name)} by name and {len(rerouted)} rerouted since the start; "
          f"{new} new routing elements on {' '.join(new_layers)}, {kept} kept")
    if start_routes is not None:
        print(f"  rerouted: {' '.join(rerouted) or 'none'}")
        removed = sorted(name for name in start_routes if name not in routes)
        print(f"  start nets no longer present, not drawn: {' '.join(removed) or 'none'}")

    # Panels one above the other, each with its own pitch in DEF units to a pixel: the window, the inset if one
    # is given, and the legend at the window's pitch
    margin = 12
    label_size = 13
    legend_size = 14

    def panel(view, caption, mark):
        pitch = math.ceil(view.width() / (width - 2 * margin))
        view_columns = math.ceil(view.width() / pitch)
        view_rows = math.ceil(view.height() / pitch)
        header = 2 * label_size
        rows = header + view_rows
        left = view.left - (margin + (width - 2 * margin - view_columns) // 2) * pitch
        origin = db.Point(left, view.top + header * pitch - rows * pitch)
        image = numpy.ones((rows, width, 3)) * colour(BACKGROUND)
        clip = db.Region(view)
        half = WIRE_PIXELS * pitch // 2

        def shade(shapes, code, clipped=True):
            region = db.Region()
            for shape in shapes:
                region.insert(shape)
            if clipped:
                region &= clip
            paint(image, coverage(region.each(), origin, pitch, width, rows), code)

        def outline(box, code):
            shade(frame(box, pitch).each(), code)

        # Cells and memories
        seen = {name: box for name, (_, box) in inside.items() if box.overlaps(view)}
        shade([box for name, box in seen.items() if kinds[name] is None], CELL_FILL)
        for name, box in seen.items():
            if kinds[name] in ("memory", "block"):
                shade([box], MEMORY_FILL if kinds[name] == "memory" else BLOCK_FILL)
                outline(box, OUTLINE)

        # Wires, the unchanged ones first and the new ones by layer upwards
        def wire_boxes(layer, new):
            return [db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)).enlarged(half, half)
                    for elements in drawn.values() for element_layer, segments, element_new in elements
                    if element_new == new and (layer is None or element_layer == layer)
                    for x0, y0, x1, y1 in segments]

        shade(wire_boxes(None, False), KEPT_WIRE)
        for layer in new_layers:
            shade(wire_boxes(layer, True), LAYERS[layer])

        # Spare cells and highlights go over the wires, which would hide them at this scale.
        for name, box in seen.items():
            if name in use and use[name][1] != "used":
                shade([box.enlarged(-pitch // 2, -pitch // 2)], BACKGROUND)
                outline(box.enlarged(-pitch // 2, -pitch // 2), FREE_SPARE)
        shade([box for name, box in seen.items() if name in use and use[name][1] == "used"], USED_SPARE)
        for index, (_, names) in enumerate(marked):
            for name in names:
                if name in seen:
                    shade([seen[name]], HIGHLIGHTS[index % len(HIGHLIGHTS)])
                    outline(seen[name], OUTLINE)

        # Names of the spare groups and highlights, beside their cells
        def name_tag(label, boxes):
            area = db.Box()
            for box in boxes:
                area += box
            area &= view
            if area.empty():
                return
            glyphs = font.text(label, label_size * pitch)
            gap = label_size * pitch // 2
            glyphs.move(area.center().x - glyphs.bbox().center().x, area.top + gap - glyphs.bbox().bottom)
            if glyphs.bbox().top > view.top:
                glyphs.move(0, area.bottom - gap - glyphs.bbox().top)
            shift = max(0, view.left + 2 * pitch - glyphs.bbox().left) \
                - max(0, glyphs.bbox().right - view.right + 2 * pitch)
            glyphs.move(shift, 0)
            shade(glyphs.sized(2 * pitch).each(), BACKGROUND)
            shade(glyphs.each(), TEXT)

        for group in sorted(groups):
            name_tag(f"{group} spares", [inside[name][1] for name in groups[group]])
        for label, names in marked:
            name_tag(label, [inside[name][1] for name in names])
        for name, box in seen.items():
            if kinds[name] in ("memory", "block"):
                visible = box & view
                glyphs = font.text(macro_label(name), label_size * pitch)
                if visible.height() > 3 * glyphs.bbox().height() and visible.width() > glyphs.bbox().width():
                    glyphs.move(visible.center().x - glyphs.bbox().center().x,
                                visible.center().y - glyphs.bbox().center().y)
                    shade(glyphs.each(), TEXT)
        if mark is not None:
            shade(frame(mark.enlarged(pitch, pitch), pitch).each(), TEXT)

        shade(frame(view, pitch).each(), OUTLINE, clipped=False)

        # Caption and scale bar above the view
        baseline = view.top + label_size * pitch // 2
        glyphs = font.text(caption, label_size * pitch)
        glyphs.move(view.left - glyphs.bbox().left, baseline)
        shade(glyphs.each(), TEXT, clipped=False)
        bar = max(length for length in (0.1, 0.2, 0.5, 1, 2, 5, 10, 20, 50, 100, 200, 500)
                  if length * scale <= view.width() / 5 or length == 0.1)
        glyphs = font.text(f"{bar:g} um", label_size * pitch)
        glyphs.move(view.right - glyphs.bbox().right, baseline)
        right = glyphs.bbox().left - label_size * pitch // 2
        middle = baseline + round(0.36 * label_size * pitch)
        bar_box = db.Box(right - round(bar * scale), middle - pitch, right, middle + pitch)
        shade(glyphs.each(), TEXT, clipped=False)
        shade([bar_box], TEXT, clipped=False)
        for end in (bar_box.left, bar_box.right - 2 * pitch):
            shade([db.Box(end, middle - 4 * pitch, end + 2 * pitch, middle + 4 * pitch)], TEXT, clipped=False)
        return image, pitch

    def extent(box):
        return f"x {box.left / scale:g} to {box.right / scale:g} um, y {box.bottom / scale:g} to {box.top / scale:g} um"

    panels = [panel(window, f"{level}, {extent(window)}", inset)]
    if inset is not None:
        zoom = window.width() / inset.width()
        panels.append(panel(inset, f"marked area enlarged {zoom:.1f} times, {extent(inset)}", None))

    # Legend at the window's pitch
    pitch = panels[0][1]
    legend = [("standard cells", CELL_FILL, "fill")]
    if any(kinds[name] in ("memory", "block") for name in inside):
        legend.append(("memories", MEMORY_FILL, "macro"))
    legend += [("used spare cells", USED_SPARE, "fill"), ("free spare cells and ties", FREE_SPARE, "outline")]
    legend += [(label, HIGHLIGHTS[index % len(HIGHLIGHTS)], "macro") for index, (label, _) in enumerate(marked)]
    legend += [(f"{layer} wires", LAYERS[layer], "wire") for layer in new_layers]
    if kept:
        legend.append(("unchanged wires", KEPT_WIRE, "wire"))
    swatch = legend_size * pitch
    label_width = max(font.text(label, legend_size * pitch).bbox().width() for label, _, _ in legend)
    entry_width = swatch + legend_size * pitch // 2 + label_width + 3 * legend_size * pitch
    per_row = max(1, (width - 2 * margin) * pitch // entry_width)
    entry_width = (width - 2 * margin) * pitch // per_row
    row_height = 2 * legend_size * pitch
    rows = margin + math.ceil(len(legend) / per_row) * (row_height // pitch) + margin // 2
    origin = db.Point(0, -rows * pitch)
    key = numpy.ones((rows, width, 3)) * colour(BACKGROUND)

    def shade(shapes, code):
        paint(key, coverage(shapes, origin, pitch, width, rows), code)

    half = WIRE_PIXELS * pitch // 2
    for index, (label, code, style) in enumerate(legend):
        x = margin * pitch + (index % per_row) * entry_width
        y = -margin * pitch - (index // per_row) * row_height - swatch
        box = db.Box(x, y, x + swatch, y + swatch)
        if style == "fill":
            shade([box], code)
        elif style == "macro":
            shade([box], code)
            shade(frame(box, pitch).each(), OUTLINE)
        elif style == "outline":
            shade(frame(box.enlarged(-swatch // 6, -swatch // 6), pitch).each(), code)
        elif style == "wire":
            shade([db.Box(box.left, box.center().y - half, box.right, box.center().y + half)], code)
        glyphs = font.text(label, legend_size * pitch)
        glyphs.move(x + swatch + legend_size * pitch // 2, y + swatch // 2 - round(0.36 * legend_size * pitch))
        shade(glyphs.each(), TEXT)
    gap = numpy.ones((margin, width, 3)) * colour(BACKGROUND)
    image = numpy.vstack([panel_image for panel_image, _ in panels] + [gap, key])

    sources = os.path.relpath(def_path)
    if start_path:
        sources += f" against {os.path.relpath(start_path)}"
    write_png(picture, image, {
        "Title": f"{level}, window {window.left / scale:g}-{window.right / scale:g} um by "
                 f"{window.bottom / scale:g}-{window.top / scale:g} um, with the wires of the change",
        "Source": f"drawn by scripts/layout_picture.py from {sources}",
    })


def main():
    def_path = os.environ["PICTURE_DEF"]
    lef_paths = os.environ["PICTURE_LEFS"].split()
    picture = os.environ["PICTURE"]
    width = int(os.environ.get("PICTURE_WIDTH", "800"))
    font = Font(os.environ["PICTURE_FONT"])
    if not lef_paths:
        fail("no LEFs given")

    masters = {}
    for path in lef_paths:
        read_lef(path, masters)
    layout = read_def(def_path, masters)
    if os.environ.get("PICTURE_WINDOW"):
        change_picture(def_path, picture, width, font, masters, *layout)
    else:
        level_picture(def_path, picture, width, font, masters, *layout)


main()
