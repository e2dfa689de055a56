import sys

import pya

# Every fill shape of a level's GDS lies inside an obstruction of its abstract on the same layer, so
# that the level above can neither route nor fill over it.
#   klayout -b -r scripts/fill_abstract.py -rd lef=ABSTRACT -rd gds=LAYOUT -rd design_name=TOP

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22

layout = pya.Layout()
layout.read(gds)
top = layout.cell(design_name)
if top is None:
    print(f"FAIL fill_abstract: {gds} has no cell {design_name}")
    sys.exit(1)
dbu = layout.dbu

# the macro's obstructions, by layer
obstructions = {}
in_macro = False
in_obstruction = False
layer = None
with open(lef) as channel:
    for number, line in enumerate(channel, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == design_name
        elif in_macro and words[0] == "OBS":
            in_obstruction = True
        elif in_obstruction and words[0] == "END":
            in_obstruction = False
        elif in_obstruction and words[0] == "LAYER":
            layer = words[1]
        elif in_obstruction and words[0] == "RECT":
            try:
                x0, y0, x1, y1 = (int(round(float(value) / dbu)) for value in words[1:5])
            except ValueError:
                print(f"FAIL fill_abstract: {lef}:{number}: cannot read '{line.strip()}'")
                sys.exit(1)
            obstructions.setdefault(layer, pya.Region()).insert(pya.Box(x0, y0, x1, y1))
if not obstructions:
    print(f"FAIL fill_abstract: {lef} has no obstruction of {design_name}")
    sys.exit(1)

status = 0
total = 0
for name, number in LAYERS.items():
    index = layout.find_layer(number, FILL_DATATYPE)
    if index is None:
        continue
    fill = pya.Region(top.begin_shapes_rec(index))
    fill.merged_semantics = False
    total += fill.count()
    outside = fill.not_inside(obstructions.get(name, pya.Region()).merged())
    verdict = "PASS" if outside.is_empty() else "FAIL"
    if outside.is_empty():
        print(f"PASS {name}: {fill.count()} fill shapes, all inside the abstract's obstructions")
    else:
        box = outside.bbox()
        print(f"FAIL {name}: {outside.count()} of {fill.count()} fill shapes outside the abstract's obstructions, "
              f"within ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) - ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
        status = 1
if total == 0:
    print(f"FAIL fill_abstract: {gds} holds no metal fill")
    status = 1
print("PASS fill_abstract" if status == 0 else "FAIL fill_abstract")
sys.exit(status)
