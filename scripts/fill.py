import sys

import pya

# Metal and Activ fill of one level, computed on its routed layout streamed without fill. Metal fill goes back
# into the database as fill shapes, so that sign-off's routing check traces it; Activ fill has no database
# layer and is added to the GDS alone, in the top cell. Variables (klayout -rd):
#   in_gds       the level's layout without fill
#   design_name  its top cell
#   in_def       its routed DEF, tech_file and layer_map, for the quiet nets' wires
#   keepouts     lines "exclude LAYER x0 y0 x1 y1" (no fill of this level there, um), "hole LAYER x0 y0
#                x1 y1" (no fill and no obstruction there, with no space kept), "inset LAYER um"
#                (no fill that near the outline) and "quiet CLASS NET" (nets that keep fill further away)
#   out_metal    lines "LAYER x0 y0 x1 y1" in database units
#   out_device   GDS with the Activ fill in a cell named as the design
#   out_report   fill area and density by layer
#   out_obstructions  lines "LAYER x0 y0 x1 y1" in um: the region of each layer named by an "obstruct
#                LAYER" line where this level may place fill, for the abstract that the level above reads
#   eco_base     for a metal-only ECO on a filled layout: the base's layout without fill. The metal fill
#                near every shape that the ECO added (wires, vias and their pads) is taken out (out_removed,
#                lines as out_metal) and put back around them in the place that it held; nothing else is
#                computed.

# layer, GDS layer, fill size and pitch, space to other metal, space to quiet nets' wires, vertical
# The kit's rules: metal fill 1 to 5 um wide, 0.42 um to metal and 0.42 um apart; TopMetal fill 5 to
# 10 um wide and 3 um from TopMetal. Squares 0.6 um apart keep clear of the older 0.6 um fill spacing too.
METAL = [
    ("Metal1", 8, 5.0, 6.5, 0.8, 2.4, False),
    ("Metal2", 10, 5.0, 5.42, 0.6, 1.8, True),
    ("Metal3", 30, 5.0, 5.42, 0.6, 1.8, False),
    ("Metal4", 50, 5.0, 6.5, 1.0, 3.0, True),
    ("Metal5", 67, 5.0, 7.5, 1.0, 3.0, False),
    ("TopMetal1", 126, 8.0, 11.0, 4.9, 4.9, True),
    ("TopMetal2", 134, 8.0, 11.0, 4.9, 4.9, False),
]
# the smallest piece kept: the kit's least fill width, and the 1 um squares of its own filler macro
LEAST_WIDTH = {"TopMetal1": 5.0, "TopMetal2": 5.0}
LEAST_AREA = {"TopMetal1": 25.0, "TopMetal2": 25.0}
DEFAULT_LEAST_WIDTH = 1.0
DEFAULT_LEAST_AREA = 1.0
# space between fill shapes: the kit's 0.42 um, and 3 um on TopMetal
FILL_SPACE = {"TopMetal1": 3.0, "TopMetal2": 3.0}

# Activ fill: 1 to 5 um wide, 0.42 um apart, 1.1 um from Cont and GatPoly and 1 um from NWell. It stays
# outside every placed cell, 1.1 um from a standard cell, whose well reaches its outline and whose gates
# and contacts stay 0.14 um inside, and 1.5 um from a macro.
ACTIV = (1, 4.0, 5.0, 1.1, 1.5)
FILL_DATATYPE = 22

layout = pya.Layout()
layout.read(in_gds)
top = layout.cell(design_name)
if top is None:
    print(f"ERROR: {in_gds} has no cell {design_name}")
    sys.exit(1)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def box(fields):
    x0, y0, x1, y1 = (um(float(value)) for value in fields)
    return pya.Box(x0, y0, x1, y1)


# keep-outs of this level
excluded = {}
holes = {}
macros = pya.Region()
insets = {}
obstructed = []
quiet_class = {}
with open(keepouts) as channel:
    for number, line in enumerate(channel, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "exclude" and len(fields) == 6:
            excluded.setdefault(fields[1], pya.Region()).insert(box(fields[2:]))
        elif fields[0] == "hole" and len(fields) == 6:
            holes.setdefault(fields[1], pya.Region()).insert(box(fields[2:]))
        elif fields[0] == "macro" and len(fields) == 5:
            macros.insert(box(fields[1:]))
        elif fields[0] == "inset" and len(fields) == 3:
            insets[fields[1]] = float(fields[2])
        elif fields[0] == "obstruct" and len(fields) == 2:
            obstructed.append(fields[1])
        elif fields[0] == "quiet" and len(fields) == 3:
            quiet_class[fields[2]] = fields[1]
        else:
            print(f"ERROR: {keepouts}:{number}: cannot read '{line.strip()}'")
            sys.exit(1)

# the quiet nets' wires and vias, from the DEF with net names
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "net"
routed = pya.Layout()
routed.read(in_def, options)
eco_base = globals().get("eco_base", "")
routed_top = routed.cell(design_name)
if routed_top is None or routed.dbu != dbu:
    print(f"ERROR: {in_def} has no cell {design_name} in the GDS's units")
    sys.exit(1)
quiet = {}
found = {}
for index in routed.layer_indexes():
    info = routed.get_info(index)
    if info.datatype != 0:
        continue
    for shape in routed_top.shapes(index).each():
        net = shape.property("net")
        if net is None or shape.is_text() or str(net) not in quiet_class:
            continue
        quiet.setdefault(info.layer, pya.Region()).insert(shape.polygon)
        found[str(net)] = quiet_class[str(net)]
missing = sorted(set(quiet_class) - set(found))
counts = {}
for net, name in found.items():
    counts[name] = counts.get(name, 0) + 1
print("quiet nets with wires, by class: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
if missing:
    print(f"quiet nets without wires on a drawn layer: {len(missing)}, e.g. {missing[:3]}")

outline = pya.Region(top.bbox())
area = outline.area()


def drawn(layer_number):
    shapes = pya.Region()
    for datatype in (0, 2):
        index = layout.find_layer(layer_number, datatype)
        if index is not None:
            shapes += pya.Region(top.begin_shapes_rec(index))
    shapes.merge()
    return shapes


base_layout = None


def base_drawn(layer_number):
    global base_layout
    if base_layout is None:
        base_layout = pya.Layout()
        base_layout.read(eco_base)
        if base_layout.cell(design_name) is None or base_layout.dbu != dbu:
            print(f"ERROR: {eco_base} has no cell {design_name} in the layout's units")
            sys.exit(1)
    base_top = base_layout.cell(design_name)
    shapes = pya.Region()
    for datatype in (0, 2):
        index = base_layout.find_layer(layer_number, datatype)
        if index is not None:
            shapes += pya.Region(base_top.begin_shapes_rec(index))
    shapes.merge()
    return shapes


def stripes(size, pitch, vertical):
    bounds = top.bbox()
    band = pya.Region()
    if vertical:
        for x in range(bounds.left, bounds.right, um(pitch)):
            band.insert(pya.Box(x, bounds.bottom, x + um(size), bounds.top))
    else:
        for y in range(bounds.bottom, bounds.top, um(pitch)):
            band.insert(pya.Box(bounds.left, y, bounds.right, y + um(size)))
    return band


def pieces(free, size, pitch, least_width, least_area, vertical, space):
    # Cut across the layer's direction first, so that the narrow runs between wires lose only the gaps
    # along them, then cut the pieces still wider than a fill shape may be.
    cut = free & stripes(size, pitch, not vertical)
    wide = cut.with_bbox_width(um(size) + 1, None, False) if vertical else cut.with_bbox_height(um(size) + 1, None, False)
    cut = (cut - wide) + (wide & stripes(size, pitch, vertical))

    # Opened by the least width, a piece is at least that wide everywhere. Its rectangles overlap or abut
    # in the database and merge back into it in the GDS.
    half = um(least_width) // 2
    opened = cut.sized(-half).sized(half) & cut
    opened = opened.with_area(um(1) * um(1) * least_area, None, False)

    # pieces that still stand too near each other, or touch at a corner, are left out whole
    faults = (opened.space_check(um(space)).polygons(1) + opened.width_check(um(least_width)).polygons(1) +
              opened.notch_check(um(space)).polygons(1))
    good = opened.not_interacting(faults)
    print(f"  {opened.count()} pieces, {good.count()} clear of the fill space and width checks")
    rects = []
    for polygon in good.each():
        if polygon.is_box():
            rects.append(polygon.bbox())
            continue
        for slab in pya.Region(polygon).decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids).each():
            if not slab.is_box():
                print(f"ERROR: a fill piece is not rectilinear: {polygon}")
                sys.exit(1)
            rects.append(slab.bbox())
    return rects


report = []
regions = {}
removed_channel = open(out_removed, "w") if eco_base else None
with open(out_metal, "w") as channel:
    for name, number, size, pitch, space, quiet_space, vertical in METAL:
        metal = drawn(number)
        allowed = outline.sized(-um(insets.get(name, 0.0))) - excluded.get(name, pya.Region()).sized(um(space))
        free = allowed - metal.sized(um(space)) - holes.get(name, pya.Region())
        regions[name] = free.dup()
        if eco_base:
            # the base's fill shapes near what the ECO added on this layer, and the place that they held
            added = metal - base_drawn(number)
            base = pya.Region()
            base.merged_semantics = False
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is not None:
                base.insert(top.begin_shapes_rec(index))
            near = base.interacting(added.sized(um(space)))
            # A piece is held as abutting rectangles, some narrower than the least width alone, so the
            # whole piece of every rectangle taken out goes with it.
            while True:
                grown = base.interacting(near)
                if grown.count() == near.count():
                    break
                near = grown
            for polygon in sorted(near.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom)):
                rect = polygon.bbox()
                if not polygon.is_box():
                    print(f"ERROR: a {name} fill shape is not a rectangle: {polygon}")
                    sys.exit(1)
                removed_channel.write(f"{name} {rect.left} {rect.bottom} {rect.right} {rect.top}\n")
            held = near.dup()
            held.merged_semantics = True
            free &= held.merged()
            print(f"{name}: {added.count()} shapes added by the ECO, {near.count()} fill shapes taken out near them")
        # quiet wires: three times the space on their own layer, and as much on the layers beside it
        free -= quiet.get(number, pya.Region()).sized(um(quiet_space))
        position = [entry[0] for entry in METAL].index(name)
        for neighbour in METAL[max(0, position - 1):position] + METAL[position + 1:position + 2]:
            free -= quiet.get(neighbour[1], pya.Region()).sized(um(quiet_space))
        rects = pieces(free, size, pitch, LEAST_WIDTH.get(name, DEFAULT_LEAST_WIDTH),
                       LEAST_AREA.get(name, DEFAULT_LEAST_AREA), vertical, FILL_SPACE.get(name, 0.42))
        print(f"{name}: free of keep-outs {free.area() * dbu * dbu:.0f} um2")
        rects.sort(key=lambda rect: (rect.left, rect.bottom))
        for rect in rects:
            channel.write(f"{name} {rect.left} {rect.bottom} {rect.right} {rect.top}\n")
        fill_area = sum(rect.area() for rect in rects)
        report.append((name, len(rects), fill_area * dbu * dbu, 100.0 * metal.area() / area,
                       100.0 * (metal.area() + fill_area) / area))

if eco_base:
    removed_channel.close()
    for name, count, fill_area, before, after in report:
        print(f"{name:10} {count:8} shapes put back, {fill_area:10.0f} um2")
    sys.exit(0)

# The fill regions as the level above sees them, grown by the kit's least space of fill to metal, so
# that a wire there kept at the router's own spacing would still stand too near the fill.
with open(out_obstructions, "w") as channel:
    for name in obstructed:
        if name not in regions:
            print(f"ERROR: {name} is to be obstructed, but has no fill settings")
            sys.exit(1)
        blocked = (regions[name].sized(um(0.42)) & outline) - holes.get(name, pya.Region())
        for polygon in blocked.decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids).each():
            if not polygon.is_box():
                print(f"ERROR: a {name} obstruction is not a rectangle: {polygon}")
                sys.exit(1)
            rect = polygon.bbox()
            channel.write(f"{name} {rect.left * dbu:.3f} {rect.bottom * dbu:.3f} {rect.right * dbu:.3f} {rect.top * dbu:.3f}\n")

# Activ fill outside the placed cells
number, size, pitch, clearance, macro_clearance = ACTIV
cells = pya.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
free = (outline.sized(-um(insets.get("Activ", 0.0))) - excluded.get("Activ", pya.Region()) - cells.sized(um(clearance)) -
        macros.sized(um(macro_clearance)))
rects = pieces(free, size, pitch, 1.0, 1.0, False, 0.42)
activ_index = layout.find_layer(number, 0)
activ = drawn(number)
device = pya.Layout()
device.dbu = dbu
device_top = device.create_cell(design_name)
fill_layer = device.layer(number, FILL_DATATYPE)
for rect in sorted(rects, key=lambda rect: (rect.left, rect.bottom)):
    device_top.shapes(fill_layer).insert(rect)
device.write(out_device)
fill_area = sum(rect.area() for rect in rects)
report.append(("Activ", len(rects), fill_area * dbu * dbu, 100.0 * activ.area() / area,
               100.0 * (activ.area() + fill_area) / area))

with open(out_report, "w") as channel:
    channel.write("layer\tfill shapes\tfill area um2\tdensity without fill %\tdensity with fill %\n")
    for name, count, fill_area, before, after in report:
        channel.write(f"{name}\t{count}\t{fill_area:.0f}\t{before:.2f}\t{after:.2f}\n")
        print(f"{name:10} {count:8} shapes {fill_area:12.0f} um2  {before:6.2f}% -> {after:6.2f}%")
