# Layout picture
# Run as: klayout -zz -r scripts/layout_png.py -rd gds=GDS -rd layers=LYP -rd png=PNG
import os
import sys

import pya

width = 1200
limit_bytes = 200 * 1024

# Load the layout with the kit's colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
print(f"layout_png: {box.width():.1f} x {box.height():.1f} um, picture {width} x {height} px")

# Hide the cell interiors below the metal stack
# Device layers would turn the picture to noise at this scale, so only metals and the outline stay.
shown = ("Metal", "TopMetal", "prBoundary")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name.startswith(shown) or properties.name.startswith(shown)
    layer.next()

# Write the picture
view.save_image(png, width, height)
size = os.path.getsize(png)
print(f"layout_png: wrote {png}, {size} bytes")
if size > limit_bytes:
    sys.exit(f"layout_png: {png} is {size} bytes, over {limit_bytes}")
