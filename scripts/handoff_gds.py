import os
import sys

import klayout.db as db

LABEL, PIN = 2, 251
top = os.environ["CHECK_TOP"]
layout = db.Layout()
try:
    layout.read(os.environ["CHECK_GDS"])
except RuntimeError as error:
    print(f"FAULT gds: {error}")
    sys.exit(0)
cell = layout.cell(top)
if cell is None:
    print(f"FAULT gds: no cell {top}")
    sys.exit(0)

# DIE AND EXTENT
boundary = db.Box()
for index in layout.layer_indexes():
    if layout.get_info(index).layer == 235:
        boundary += cell.bbox_per_layer(index)
unit = layout.dbu
print(f"boundary {boundary.width() * unit:.4f} {boundary.height() * unit:.4f} "
      f"at {boundary.left * unit:.4f} {boundary.bottom * unit:.4f}")
extent = cell.bbox()
print(f"extent {extent.left * unit:.4f} {extent.bottom * unit:.4f} {extent.right * unit:.4f} {extent.top * unit:.4f}")

# PIN LABELS
# A label counts as placed where it stands on a pin shape of its own metal.
pins = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == PIN:
        pins[info.layer] = db.Region(cell.shapes(index))
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != LABEL:
        continue
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        point = db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1)
        placed = info.layer in pins and not pins[info.layer].interacting(db.Region(point)).is_empty()
        print(f"label {text.string} {info.layer} {'on_pin' if placed else 'off_pin'}")
print("GDS DONE")
