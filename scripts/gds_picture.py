import sys

import klayout.db as db
import klayout.lay as lay

# Usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds LAYERS.lyp PICTURE.png [WIDTH]
# Draws the routing layers met1 to met4 of the top cell in the kit's colours, all hierarchy levels
# expanded, so that the picture shows the wiring and the macros' own metal.
SHOWN = {(68, 20), (69, 20), (70, 20), (71, 20)}
layout_path, layers_path, picture = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

view = lay.LayoutView()
view.load_layout(layout_path, True)
view.load_layer_props(layers_path)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = (node.source_layer, node.source_datatype) in SHOWN
    layers.next()
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
cell = view.active_cellview().cell
box = cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"{picture}: {width} x {height} pixels of {cell.name}, {box.width():.1f} x {box.height():.1f} um")
