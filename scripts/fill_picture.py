import sys

import pya

# A picture of a level's wires and fill on some layers within a window, for the run records.
#   klayout -b -r scripts/fill_picture.py -rd gds=LAYOUT -rd design_name=TOP -rd window="x0 y0 x1 y1"
#     -rd layers="Metal3:30 Metal4:50" -rd out=PNG

COLOURS = [(0x1f77b4, 0x9ecae1), (0xd62728, 0xfc9272), (0x2ca02c, 0xa1d99b), (0x9467bd, 0xcbc9e2)]

layout_view = pya.LayoutView()
layout_view.set_config("background-color", "#ffffff")
layout_view.set_config("grid-visible", "false")
layout_view.set_config("text-visible", "false")
layout_view.load_layout(gds, True)
layout = layout_view.active_cellview().layout()
top = layout.cell(design_name)
if top is None:
    print(f"ERROR: {gds} has no cell {design_name}")
    sys.exit(1)
layout_view.active_cellview().cell = top
layout_view.clear_layers()
shown = 0
for index, entry in enumerate(layers.split()):
    name, number = entry.split(":")
    wire, fill = COLOURS[index % len(COLOURS)]
    for datatype, colour, pattern in ((22, fill, 0), (0, wire, 0)):
        if layout.find_layer(int(number), datatype) is None:
            continue
        properties = pya.LayerProperties()
        properties.source = f"{number}/{datatype}@1"
        properties.name = f"{name} {'fill' if datatype == 22 else 'drawn'}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        layout_view.insert_layer(layout_view.end_layers(), properties)
        shown += 1
if shown == 0:
    print(f"ERROR: {gds} holds none of the layers {layers}")
    sys.exit(1)
layout_view.max_hier()
x0, y0, x1, y1 = (float(value) for value in window.split())
layout_view.zoom_box(pya.DBox(x0, y0, x1, y1))
layout_view.save_image(out, 1000, int(1000 * (y1 - y0) / (x1 - x0)))
print(f"{out}: {layers} in ({x0}, {y0}) - ({x1}, {y1}) of {design_name}")
