"""Layout picture of a placed level: cells in grey, registers coloured by unit."""

import os

import pya

# The placed layout, cells as their LEF outlines
options = pya.LoadLayoutOptions()
config = options.lefdef_config
# KLayout takes relative LEF paths from the DEF's folder.
config.lef_files = [os.path.abspath(path) for path in os.environ["IMAGE_LEFS"].split()]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = "name"
config.macro_resolution_mode = 1
source = pya.Layout()
source.read(os.environ["INPUT"], options)
placed = source.top_cell()

# Drawing
picture = pya.Layout()
picture.dbu = source.dbu
top = picture.create_cell(placed.name)
cells = picture.layer(1, 0)
macros = picture.layer(2, 0)
labels = picture.layer(3, 0)
outline = picture.layer(4, 0)
top.shapes(outline).insert(placed.bbox())

# Registers carry their unit in their names. Other gates were renamed by synthesis.
containers = os.environ["IMAGE_CONTAINERS"].split()


def unit_of(name):
    parts = name.replace("\\", "").split(".")[:-1]
    for index, part in enumerate(parts):
        if part not in containers:
            return ".".join(parts[:index + 1])
    return None


units = {}
for inst in placed.each_inst():
    name = inst.property("name")
    if name is None:
        continue
    box = inst.bbox()
    master = inst.cell.name
    if master.startswith("TAPCELL"):
        continue
    if inst.cell.bbox().height() > 2000:
        top.shapes(macros).insert(box)
        if "." not in name:
            units.setdefault(name, []).append(box.center())
        continue
    top.shapes(cells).insert(box)
    if master.startswith(("SDFH", "DFF")):
        unit = unit_of(name)
        if unit is not None:
            units.setdefault(unit, []).append(box)

palette = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0, 0xf032e6,
           0xbcf60c, 0xfabebe, 0x008080, 0xe6beff, 0x9a6324, 0xfffac8, 0x800000, 0xaaffc3]
unit_layers = {}
for index, (unit, boxes) in enumerate(sorted(units.items())):
    layer = picture.layer(10 + index, 0)
    unit_layers[unit] = (layer, palette[index % len(palette)])
    for item in boxes:
        if isinstance(item, pya.Box):
            top.shapes(layer).insert(item)
    if isinstance(boxes[0], pya.Box) and len(boxes) < int(os.environ["IMAGE_LABEL_REGISTERS"]):
        continue
    points = [item.center() if isinstance(item, pya.Box) else item for item in boxes]
    x = sum(point.x for point in points) // len(points)
    y = sum(point.y for point in points) // len(points)
    top.shapes(labels).insert(pya.Text(unit, x, y))

# View
view = pya.LayoutView()
cellview = view.cellview(view.create_layout(True))
cellview.layout().assign(picture)
cellview.cell_name = placed.name
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "3")
view.set_config("default-text-size", str(float(os.environ["IMAGE_TEXT_SIZE"])))
view.set_config("text-color", "#000000")
view.set_config("grid-visible", "false")


def show(layer, colour, dither, frame=None):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


show(outline, 0xffffff, 1, 0x000000)
show(cells, 0xc8c8c8, 0)
show(macros, 0x404040, 0, 0x000000)
for unit, (layer, colour) in unit_layers.items():
    show(layer, colour, 0)
show(labels, 0x000000, 1)
view.max_hier()
view.zoom_fit()
width = int(os.environ["IMAGE_WIDTH"])
box = placed.bbox()
view.save_image(os.environ["OUTPUT"], width, int(width * box.height() / box.width()))
