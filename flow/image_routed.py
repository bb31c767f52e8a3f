"""Picture of a routed level from its GDS, in the kit's layer colours."""

import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["INPUT"], True)
view.load_layer_props(os.environ["IMAGE_LAYER_PROPERTIES"])
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The supply mesh and the vias would hide the routing, so the picture leaves them out.
shown = set(os.environ["IMAGE_ROUTED_LAYERS"].split())
for layer in view.each_layer():
    source = f"{layer.source_layer}/{layer.source_datatype}"
    layer.visible = source in shown
view.zoom_fit()
width = int(os.environ["IMAGE_WIDTH"])
box = view.active_cellview().cell.bbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(os.environ["OUTPUT"], width, height)
print(f"image_routed.py: wrote {os.environ['OUTPUT']} ({width} x {height})")
