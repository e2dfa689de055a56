import os
import re
import sys

import odb
from openroad import Design, Tech

# The router given a routed block reroutes pins and patches of nets far from the change, clock nets
# among them, whatever their wire type, and from a database it stops while writing access points
# back. It therefore works in a scratch design read from the patched DEF, in which every net but the
# changed ones is held as a special net, its wires copied into special boxes, so that global and
# detailed routing see them as fixed shapes and route only the changed nets. Their new wiring goes out
# as a DEF of those nets alone, which the next step reads into the database.
out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
commands = [f"read_lef {lef}" for lef in os.environ["ROUTE_LEFS"].split()]
commands.append(f"read_def {out}/placed.def")
for command in commands:
    design.evalTclString(command)
block = design.getBlock()
db_tech = block.getDb().getTech()
# the base's metal fill is taken out and put back around the new wires after routing (finish.tcl)
fills = list(block.getFills())
for fill in fills:
    odb.dbFill.destroy(fill)
print(f"{len(fills)} fill shapes left out of the scratch design")
with open(f"{out}/changed_nets.txt") as channel:
    repaired = {line.strip() for line in channel if line.strip()}
if not repaired:
    raise SystemExit(f"{out}/changed_nets.txt names no net")
with open(f"{out}/routed_whole.txt") as channel:
    whole = {line.strip() for line in channel if line.strip()}
# a net left with one pin needs no wire
single = {name for name in repaired if len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) < 2}
repaired -= single
# nets that only gained pins keep their wiring: it stays as fixed shapes of the same net, and the router
# adds the new connections to it
extended = repaired - whole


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

# An extended net is held like the others, but for one segment of its wire near its new pins. That
# segment becomes the only pin of a stub net in the scratch design, which also takes the new pins, so
# the router joins them to the old wire there and moves nothing of it.
added = {}
with open(f"{out}/added_pins.txt") as channel:
    for line in channel:
        if line.strip():
            name, inst, pin = line.split()
            added.setdefault(name, []).append((inst, pin))
if set(added) != extended:
    raise SystemExit(f"added_pins.txt does not match the extended nets: {sorted(set(added) ^ extended)}")

# An extended net whose pins all lie within 150 um is routed whole, since a stub would cross its own
# wire there; only the long ones keep their wire. A net whose wire has no segment long enough to take
# a stub, such as a scan hop that runs on Metal1, is routed whole too.
LOCAL = 150000
routing_layers = {name: db_tech.findLayer(name) for name in ("Metal2", "Metal3", "Metal4", "Metal5")}
END = 600
for name in sorted(extended):
    net = block.findNet(name)
    points = [iterm.getBBox() for iterm in net.getITerms()]
    local = (max(box.xMax() for box in points) - min(box.xMin() for box in points) < LOCAL
             and max(box.yMax() for box in points) - min(box.yMin() for box in points) < LOCAL)
    found = boxes(net.getWire()) if net.getWire() is not None else []
    found += [(db_tech.findLayer(layer), x1, y1, x2, y2) for layer, x1, y1, x2, y2 in patches.get(name, [])]
    tappable = any(shape[0].getName() in routing_layers and max(shape[3] - shape[1], shape[4] - shape[2]) >= 4 * END
                   for shape in found)
    if local or not tappable:
        extended.discard(name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        print(f"{name}: {'local' if local else 'no segment to tap'}, routed whole")
stubs = {}
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or (net.getName() in repaired and net.getName() not in extended):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    found = boxes(wire)
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        found.append((db_tech.findLayer(layer), x1, y1, x2, y2))
    tap = None
    if net.getName() in extended:
        iterms = [block.findInst(inst).findITerm(pin) for inst, pin in added[net.getName()]]
        xs = [iterm.getBBox().xCenter() for iterm in iterms]
        ys = [iterm.getBBox().yCenter() for iterm in iterms]
        cx, cy = sum(xs) // len(xs), sum(ys) // len(ys)
        segments = [shape for shape in found if shape[0].getName() in routing_layers
                    and max(shape[3] - shape[1], shape[4] - shape[2]) >= 4 * END]
        if not segments:
            raise SystemExit(f"{net.getName()} has no wire segment to take its new pins")
        # a segment in the new pins' strip first, so that the stub does not cross a bank row
        level = [shape for shape in segments if shape[2] < cy + 60000 and shape[4] > cy - 60000]
        tap = min(level or segments,
                  key=lambda shape: max(shape[1] - cx, cx - shape[3], 0) + max(shape[2] - cy, cy - shape[4], 0))
        found.remove(tap)
    swire = odb.dbSWire.create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in found:
        odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
    shapes += len(found)
    if tap is not None:
        layer, x1, y1, x2, y2 = tap
        if x2 - x1 > y2 - y1:
            x1, x2 = x1 + END, x2 - END
        else:
            y1, y2 = y1 + END, y2 - END
        stub = odb.dbNet.create(block, f"{net.getName()}_eco_stub")
        for iterm in iterms:
            iterm.disconnect()
            iterm.connect(stub)
        bterm = odb.dbBTerm.create(stub, f"{net.getName()}_eco_tap")
        bterm.setSigType("SIGNAL")
        bterm.setIoType("INOUT")
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, layer, x1, y1, x2, y2)
        bpin.setPlacementStatus("FIRM")
        stubs[stub.getName()] = net.getName()
        print(f"{net.getName()}: {len(iterms)} new pins joined on {layer.getName()} at "
              f"({x1 / 1000:.2f}, {y1 / 1000:.2f}) - ({x2 / 1000:.2f}, {y2 / 1000:.2f})")
routed = (repaired - extended) | set(stubs)
print(f"held {held} nets as {shapes} special boxes; routing {len(routed)}: {' '.join(sorted(routed))}")
if single:
    print(f"left without a wire, one pin each: {' '.join(sorted(single))}")
sys.stdout.flush()

# global routing of the changed nets alone, around the held wires
commands = [f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"]
layers = os.environ["LAYER_ADJUSTMENTS"].split()
for layer, adjustment in zip(layers[::2], layers[1::2]):
    commands.append(f"set_global_routing_layer_adjustment {layer} {adjustment}")
commands.append(f"global_route -congestion_report_file {out}/reports/eco_congestion.rpt -verbose")
# A changed net whose new wire collects more metal on one layer than its gates' area allows gets a hop
# to the layer above, which is metal only. In run signoff-30 a held net routed again whole lost the
# Metal5 in its middle, and a tapped hold gate's output reached a spare on a 293 um Metal3 island; both
# broke the antenna rule in the finish step. Global routing's estimate decides, and the finish step's
# check of the routed wire still rules.
commands.append("repair_antennas -jumper_only")
for command in commands:
    print(command)
    sys.stdout.flush()
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        raise SystemExit(f"{command} failed: {design.evalTclString('set message')}")

threads = os.environ.get("NUM_CORES", "8")
reports = f"{out}/reports"
for command in (f"set_thread_count {threads}",
                f"detailed_route -output_drc {reports}/eco_drc.rpt -droute_end_iter {os.environ.get('ECO_ROUTE_ITERATIONS', '64')} -verbose 1",
                f"check_antennas -report_file {reports}/antenna_scratch.rpt",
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
kept = [entry for entry in entries[1:] if entry.split()[1] in routed]
if len(kept) != len(routed):
    raise SystemExit(f"scratch.def holds {len(kept)} of the {len(routed)} routed nets")
for entry in kept:
    if "ROUTED" not in entry:
        raise SystemExit(f"{entry.split()[1]} has no routing after detailed routing")

# an extended net: its pins and base wiring from the patched DEF, then its stub's wiring
with open(f"{out}/placed.def") as channel:
    text = channel.read()
base_entries = re.split(r"\n(?=    - )", text[text.index("\nNETS ") + 1:text.index("\nEND NETS")])
base = {entry.split()[1]: entry for entry in base_entries[1:] if entry.split()[1] in extended}
for index, entry in enumerate(kept):
    name = entry.split()[1]
    if name not in stubs:
        continue
    old_entry = base[stubs[name]].rstrip().rstrip(";").rstrip()
    kept[index] = old_entry + "\n      NEW" + entry[entry.index("+ ROUTED") + len("+ ROUTED"):]
with open(f"{out}/repaired.def", "w") as channel:
    channel.write(f"{header}\nNETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\nEND DESIGN\n")
print(f"routed {len(kept)} nets into {out}/repaired.def")
