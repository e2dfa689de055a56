import sys

import pya

# Density by layer of a level's GDS, as the kit's density deck derives its layers: the global figure,
# the least and most covered 800 x 800 um window (step 400 um, with windows along the top and right
# edges), and at the top the share of the partitions, the banks and the top's own area. The cells'
# own Activ and GatPoly are split into filler and decap cells and the rest.
#   klayout -b -r scripts/density_report.py -rd gds=LAYOUT -rd design_name=TOP [-rd out=TSV]

LAYERS = [
    ("Activ", 1, [0, 20, 22]),
    ("GatPoly", 5, [0, 22]),
    ("Metal1", 8, [0, 22]),
    ("Metal2", 10, [0, 22]),
    ("Metal3", 30, [0, 22]),
    ("Metal4", 50, [0, 22]),
    ("Metal5", 67, [0, 22]),
    ("TopMetal1", 126, [0, 22]),
    ("TopMetal2", 134, [0, 22]),
]
WINDOW = 800.0
STEP = 400.0

layout = pya.Layout()
layout.read(gds)
top = layout.cell(design_name)
if top is None:
    print(f"ERROR: {gds} has no cell {design_name}")
    sys.exit(1)
dbu = layout.dbu
chip = top.bbox()
chip_region = pya.Region(chip)
chip_area = chip_region.area()


def um(value):
    return int(round(value / dbu))


def material(number, datatypes):
    shapes = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes += pya.Region(top.begin_shapes_rec(index))
    slit = layout.find_layer(number, 24)
    if slit is not None:
        shapes -= pya.Region(top.begin_shapes_rec(slit))
    shapes.merge()
    return shapes


def starts(low, high):
    if high - low <= um(WINDOW):
        return [low]
    positions = list(range(low, high - um(WINDOW) + 1, um(STEP)))
    if positions[-1] + um(WINDOW) < high:
        positions.append(high - um(WINDOW))
    return positions


windows = []
for x in starts(chip.left, chip.right):
    for y in starts(chip.bottom, chip.top):
        windows.append(pya.Box(x, y, min(x + um(WINDOW), chip.right), min(y + um(WINDOW), chip.top)))

regions = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name == "mbf_tile":
        regions.setdefault("partitions", pya.Region()).insert(instance.bbox())
    elif name.startswith("RM_"):
        regions.setdefault("banks", pya.Region()).insert(instance.bbox())
if regions:
    own = chip_region.dup()
    for region in regions.values():
        own -= region
    regions["top's own area"] = own

rows = []
for name, number, datatypes in LAYERS:
    shapes = material(number, datatypes)
    if shapes.is_empty() and name.startswith("Metal"):
        print(f"ERROR: {gds} holds no {name}")
        sys.exit(1)
    densities = []
    for window in windows:
        densities.append((shapes.area(window) / window.area(), window))
    least = min(densities, key=lambda entry: entry[0])
    most = max(densities, key=lambda entry: entry[0])
    shares = {key: (shapes & region).area() / region.area() for key, region in regions.items()}
    rows.append((name, shapes.area() / chip_area, least, most, shares))


def place(window):
    return f"({window.left * dbu:.0f},{window.bottom * dbu:.0f})"


header = ["layer", "global %", "least window %", "at", "most window %", "at"] + [f"{key} %" for key in regions]
lines = ["\t".join(header)]
for name, overall, least, most, shares in rows:
    line = [name, f"{100 * overall:.2f}", f"{100 * least[0]:.2f}", place(least[1]), f"{100 * most[0]:.2f}", place(most[1])]
    line += [f"{100 * shares[key]:.2f}" for key in regions]
    lines.append("\t".join(line))

# the Activ and GatPoly inside filler and decap cells and inside the other standard cells
filler_cells = pya.Region()
other_cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        filler_cells.insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        other_cells.insert(instance.bbox())
other_cells -= filler_cells
for name, number, datatypes in LAYERS[:2]:
    shapes = material(number, datatypes)
    lines.append(f"{name} in filler and decap cells\t{100 * (shapes & filler_cells).area() / chip_area:.2f}\t"
                 f"in other standard cells\t{100 * (shapes & other_cells).area() / chip_area:.2f}")

lines.append(f"windows\t{len(windows)}\tchip um2\t{chip_area * dbu * dbu:.0f}")
text = "\n".join(lines) + "\n"
print(text, end="")
out = globals().get("out", "")
if out:
    with open(out, "w") as channel:
        channel.write(text)
