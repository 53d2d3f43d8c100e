"""Picture of a level's GDS, for the run records.

Run as: $PYTHON_EXE scripts/gds_picture.py GDS PNG WIDTH
The picture shows the routing layers M2 to M7 (ASAP7 GDS layers 20 to 70)
in KLayout's default colours, at WIDTH pixels and the layout's aspect
ratio.
"""

import sys

import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
metals = {20, 30, 40, 50, 60, 70}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.source_layer in metals and properties.source_datatype == 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = max(1, int(round(width * box.height() / box.width())))
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
print(f"wrote {png}: {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
