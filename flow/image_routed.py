"""Picture of a routed level from its GDS, one solid colour per metal."""

import os

import pya

# Lower metals first, so that the upper ones are drawn over them
COLOURS = ["#3a6fd8", "#2f9e44", "#f08c00", "#d6336c", "#7048e8", "#495057"]

view = pya.LayoutView()
view.load_layout(os.environ["INPUT"], True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

for index, source in enumerate(os.environ["IMAGE_ROUTED_GDS"].split()):
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.fill_color = int(COLOURS[index % len(COLOURS)][1:], 16)
    layer.frame_color = layer.fill_color
    layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)

view.zoom_fit()
width = int(os.environ["IMAGE_WIDTH"])
box = view.active_cellview().cell.bbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(os.environ["OUTPUT"], width, height)
print(f"image_routed.py: wrote {os.environ['OUTPUT']} ({width} x {height})")
