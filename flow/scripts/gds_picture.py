# README PICTURE FROM THE GDS
import os
import klayout.db as db
import klayout.lay as lay

gds = os.environ["PICTURE_GDS"]
layers = os.environ["PICTURE_LAYERS"]
picture = os.environ["PICTURE"]
width = int(os.environ.get("PICTURE_WIDTH", "800"))
shown = os.environ.get("PICTURE_SHOW", "M2 M3 M4 M5 M6 M7 M8 M9").split()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    node.visible = len(words) >= 2 and words[-1] == "drawing" and words[-2] in shown
    node.dither_pattern = 0
    iterator.next()

top = view.cellview(0).layout().top_cell()
bbox = top.dbbox()
view.zoom_box(bbox)
height = int(width * bbox.height() / bbox.width())
view.save_image_with_options(picture, width, height, 0, 0, 0, bbox, False)
