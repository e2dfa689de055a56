import os
import re
import sys

import odb
from openroad import Design, Tech

# The router given a routed block reroutes pins and patches of nets far from the change, clock nets
# among them, whatever their wire type, and from a database it stops while writing access points
# back. It therefore works in a scratch design read from the placed DEF, in which every net but the
# repaired ones is held as a special net, its wires copied into special boxes, so that detailed
# routing sees them as fixed shapes and routes only the repaired nets. Their new wiring goes out as a
# DEF of those nets alone, which the next step reads into the database.
out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
commands = [f"read_lef {lef}" for lef in os.environ["ROUTE_LEFS"].split()]
commands.append(f"read_def {out}/placed.def")
for command in commands:
    design.evalTclString(command)
block = design.getBlock()
db_tech = block.getDb().getTech()
with open(f"{out}/repaired.txt") as channel:
    repaired = {line.strip() for line in channel if line.strip()}
if not repaired:
    raise SystemExit(f"{out}/repaired.txt names no net")


def boxes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                centre = path_shape.point
                for box in via.getBoxes():
                    found.append((box.getTechLayer(), centre.getX() + box.xMin(), centre.getY() + box.yMin(),
                                  centre.getX() + box.xMax(), centre.getY() + box.yMax()))
            else:
                found.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


# patches, which the path iterator leaves out, from the DEF
patch = re.compile(r"(?:ROUTED|NEW) (\S+)[^(]*\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = {}
with open(f"{out}/placed.def") as channel:
    section = False
    name = None
    for line in channel:
        if line.startswith("NETS "):
            section = True
        elif line.startswith("END NETS"):
            break
        elif section:
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
            for layer, x, y, x1, y1, x2, y2 in patch.findall(text):
                x, y = int(x), int(y)
                patches.setdefault(name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))

held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in repaired:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    found = boxes(wire)
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        found.append((db_tech.findLayer(layer), x1, y1, x2, y2))
    swire = odb.dbSWire.create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in found:
        odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
    shapes += len(found)
print(f"held {held} nets as {shapes} special boxes; routing {len(repaired)}: {' '.join(sorted(repaired))}")
sys.stdout.flush()

# Each repaired net is routed again within the gcells and on the layers of its old wire, so that
# its neighbours' coupling stays as it was, plus the gcells from the old wire to its diode.
grid = block.getGCellGrid()
step_x = grid.getGridX()[1] - grid.getGridX()[0]
step_y = grid.getGridY()[1] - grid.getGridY()[0]
routing_layers = {layer.getName(): layer for layer in db_tech.getLayers() if layer.getType() == "ROUTING"}
guided = 0
for name in sorted(repaired):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        raise SystemExit(f"{name} has no wire to follow")
    cells = set()
    for layer, x1, y1, x2, y2 in boxes(wire) + [(db_tech.findLayer(layer), *box) for layer, *box in patches.get(name, [])]:
        if layer.getName() not in routing_layers:
            continue
        for gx in range(x1 // step_x, (x2 - 1) // step_x + 1):
            for gy in range(y1 // step_y, (y2 - 1) // step_y + 1):
                cells.add((layer.getName(), gx, gy))
    odb.dbWire.destroy(wire)
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName() != "sg13g2_antennanp":
            continue
        box = iterm.getBBox()
        dx, dy = box.xCenter() // step_x, box.yCenter() // step_y
        tx, ty = min(((gx, gy) for layer, gx, gy in cells), key=lambda cell: abs(cell[0] - dx) + abs(cell[1] - dy))
        cells.add(("Metal1", dx, dy))
        for layer in ("Metal2", "Metal3"):
            for gx in range(min(dx, tx), max(dx, tx) + 1):
                cells.add((layer, gx, dy))
            for gy in range(min(dy, ty), max(dy, ty) + 1):
                cells.add((layer, tx, gy))
    for guide in list(net.getGuides()):
        odb.dbGuide.destroy(guide)
    for layer, gx, gy in sorted(cells):
        odb.dbGuide.create(net, routing_layers[layer], routing_layers[layer],
                           odb.Rect(gx * step_x, gy * step_y, (gx + 1) * step_x, (gy + 1) * step_y), False)
    guided += len(cells)
print(f"{guided} guide gcells for the repaired nets")

threads = os.environ.get("NUM_CORES", "8")
reports = f"{out}/reports"
for command in (f"set_thread_count {threads}",
                f"detailed_route -output_drc {reports}/eco_drc.rpt -droute_end_iter 64 -verbose 1",
                f"write_def {out}/scratch.def"):
    print(command)
    sys.stdout.flush()
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        raise SystemExit(f"{command} failed: {design.evalTclString('set message')}")

# the repaired nets' wiring alone, as a DEF that the database reads
with open(f"{out}/scratch.def") as channel:
    text = channel.read()
header = text[:text.index("\nCOMPONENTS ")]
header = "\n".join(line for line in header.split("\n")
                   if line.split()[:1] in (["VERSION"], ["DIVIDERCHAR"], ["BUSBITCHARS"], ["DESIGN"], ["UNITS"]))
nets_text = text[text.index("\nNETS ") + 1:text.index("\nEND NETS")]
entries = re.split(r"\n(?=    - )", nets_text)
kept = [entry for entry in entries[1:] if entry.split()[1] in repaired]
if len(kept) != len(repaired):
    raise SystemExit(f"scratch.def holds {len(kept)} of the {len(repaired)} repaired nets")
for entry in kept:
    if "ROUTED" not in entry:
        raise SystemExit(f"{entry.split()[1]} has no routing after detailed routing")
with open(f"{out}/repaired.def", "w") as channel:
    channel.write(f"{header}\nNETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\nEND DESIGN\n")
print(f"routed {len(kept)} nets into {out}/repaired.def")
