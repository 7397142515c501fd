"""Draws a GDS as a PNG with the kit's layer colours.

Run with $PYTHON_EXE scripts/layout_gds_png.py GDS LAYERS.lyp OUT.png [WIDTH].
"""

import sys

import klayout.lay as lay

gds_path, layers_path, png_path = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 900

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(layers_path)
view.max_hier()
view.zoom_fit()

# Metal and via layers only, so that the routing shows through the cells
shown = 0
for node in view.each_layer():
    source = node.source
    keep = any(name in source for name in ("met1", "met2", "met3", "met4", "met5", "68/20", "69/20", "70/20", "71/20", "72/20"))
    node.visible = keep
    shown += keep
if not shown:
    sys.exit("layout_gds_png: no metal layer in the layer properties")

bbox = view.active_cellview().cell.dbbox()
height = int(width * bbox.height() / bbox.width())
view.save_image(png_path, width, height)
print(f"{png_path}: {width} x {height}")
