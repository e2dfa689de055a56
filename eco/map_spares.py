import json
import os
import re

import odb
from openroad import Design, Tech

# The patch netlist, mapped by Yosys onto the spare cell types, is laid onto the base's routed top:
# each of its gates takes the nearest free spare gate of its type, each of its registers the nearest
# free spare register, and its ports join the base's nets found below by register name.
out = os.environ["OUT"]
tech = Tech()
design = Design(tech)
design.readDb(os.environ["START_DB"])
block = design.getBlock()

with open(os.environ["PATCH_JSON"]) as channel:
    module = json.load(channel)["modules"]["mbf_pair_phase"]

# A port reads its register's output or a buffer's copy of it. A hold gate's output is no copy where the
# gate is one load among others: it comes 1.2 to 2 ns late, and in run signoff-30 the patch read
# line_control's active behind one, which cost its setup path 1.15 ns. A net whose only load is a hold
# gate is a stub in front of the gate, and a tap on it slows every base path through the gate: in run
# signoff-31 the patch read beat[2] on such a stub, whose 0.33 pF of new wire cost the tiles' align_beat[2]
# 0.83 ns, and flat timing at 128 MHz missed. The patch therefore reads past such a gate and never the
# stub. The base's flow keeps tap headroom on the same copies (net_copies in the flow's util.tcl).
BUFFERS = ("sg13g2_buf_",)
HOLD_GATES = ("sg13g2_dlygate",)


def register(pattern):
    found = [inst for inst in block.getInsts() if re.match(pattern, inst.getName())]
    if len(found) != 1:
        raise SystemExit(f"{len(found)} registers match {pattern}, not one")
    return found[0]


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def span(net, extra):
    points = [center(iterm.getInst()) for iterm in net.getITerms()] + [extra]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def stub(net):
    # a net whose only load is a hold gate
    only = loads(net)
    return (not net.getBTerms() and len(only) == 1
            and only[0].getInst().getMaster().getName().startswith(HOLD_GATES))


def copies(net):
    # the net and those that buffers, or the hold gate of a stub, drive from it, which carry the same value
    found = [net]
    for iterm in loads(net):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith(BUFFERS) or (stub(net) and master.startswith(HOLD_GATES)):
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0].getNet()
            if output is not None and not output.getBTerms():
                found += copies(output)
    return found


# base registers that the patch reads and the register whose next state it changes
sources = {
    "strobe": r"u_downlink\.strobe\$",
    "active": r"u_line_control\.active\$",
    "role": r"u_downlink\.role\$",
    "line_role": r"u_line_control\.line_role\$",
    "beat[0]": r"u_align_schedule\.beat\\?\[0\\?\]\$",
    "beat[1]": r"u_align_schedule\.beat\\?\[1\\?\]\$",
    "beat[2]": r"u_align_schedule\.beat\\?\[2\\?\]\$",
    "sched": r"u_align_schedule\.sched\$",
    "sched_seen": r"u_align_schedule\.sched_seen\$",
}
registers = {port: register(pattern) for port, pattern in sources.items()}
target = register(r"u_line_control\.line_unpaired\$")
target_d = target.findITerm("D")
anchor = center(target)
print(f"patch anchor at ({anchor[0] / 1000:.1f}, {anchor[1] / 1000:.1f}) um")

# The net that a port reads is the register's output or a buffered copy of it, whichever wire comes
# nearest the changed register, so that the new connections to it are short. A long net keeps its
# wire and is joined there (eco/route.py).
def reach(net):
    # how far the net's wire comes to the anchor, which a new connection to it has to cover
    wire = net.getWire()
    if wire is None:
        return span(net, anchor)
    best = None
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            distance = (max(box.xMin() - anchor[0], anchor[0] - box.xMax(), 0)
                        + max(box.yMin() - anchor[1], anchor[1] - box.yMax(), 0))
            best = distance if best is None else min(best, distance)
    return span(net, anchor) if best is None else best


# A copy is read only where its driver stays within the kit's fanout limit of 8 with the patch's
# readers added: in run signoff-30 beat[2] was read from a buffer that already drove eight pins.
FANOUT_LIMIT = 8


def readers(port):
    # the patch's input pins on a port bit, named as "beat[2]" or "strobe"
    name, _, index = port.rstrip("]").partition("[")
    bit = module["ports"][name]["bits"][int(index or 0)]
    return sum(1 for cell in module["cells"].values() for pin, pin_bits in cell["connections"].items()
               if pin not in ("Q", "X", "Y") and pin_bits == [bit])


def fanout(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + len(net.getBTerms())


port_nets = {}
for port, inst in registers.items():
    q = inst.findITerm("Q").getNet()
    within = [net for net in copies(q) if not stub(net) and fanout(net) + readers(port) <= FANOUT_LIMIT]
    if not within:
        raise SystemExit(f"every copy of {inst.getName()} drives {FANOUT_LIMIT} pins or more with the patch's readers")
    port_nets[port] = min(within, key=reach)
    print(f"{port}: {inst.getName()} read from net {port_nets[port].getName()} "
          f"(fanout {fanout(port_nets[port])} before the patch)")
port_nets["unpaired_next"] = target_d.getNet()


# trace a clock or reset pin back through the tree's buffers and inverters to its root
def root(net):
    while not net.getBTerms():
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
            break
        inputs = [term for term in source.getInst().getITerms() if term.isInputSignal()]
        net = inputs[0].getNet()
    return net


spares = {}
for inst in block.getInsts():
    if inst.getName().startswith("spare_") and not inst.getMaster().getName().startswith("sg13g2_tie"):
        spares.setdefault(inst.getMaster().getName(), []).append(inst)

# Pin access: a spare's pin is reached by a via to a vertical Metal2 track above it, and the other
# nets, held as they are, may cover those tracks. A track is taken where another net's Metal2 lies
# within a wire's half width and the spacing of it, over the pin's height and half a micron more.
PITCH, REACH, MARGIN = 480, 310, 500
pins = []
for group in spares.values():
    for inst in group:
        for iterm in inst.getITerms():
            if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getName() not in ("CLK", "RESET_B", "SCD", "SCE"):
                box = iterm.getBBox()
                tracks = set(range(-(-box.xMin() // PITCH), box.xMax() // PITCH + 1))
                pins.append([inst.getName(), box.xMin(), box.yMin() - MARGIN, box.xMax(), box.yMax() + MARGIN, tracks])
BIN = 5000
bins = {}
for entry in pins:
    for bx in range(entry[1] // BIN, entry[3] // BIN + 1):
        for by in range(entry[2] // BIN, entry[4] // BIN + 1):
            bins.setdefault((bx, by), []).append(entry)
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia() or box.getTechLayer().getName() != "Metal2":
                continue
            near = []
            for bx in range((box.xMin() - REACH) // BIN, (box.xMax() + REACH) // BIN + 1):
                for by in range(box.yMin() // BIN, box.yMax() // BIN + 1):
                    near += bins.get((bx, by), [])
            for entry in near:
                name, x1, y1, x2, y2, tracks = entry
                if box.yMin() >= y2 or box.yMax() <= y1:
                    continue
                if any(iterm.getNet() is not None and iterm.getNet().getName() == net.getName()
                       for iterm in block.findInst(name).getITerms()):
                    continue
                for track in list(tracks):
                    x = track * PITCH
                    if box.xMin() < x + REACH and box.xMax() > x - REACH:
                        tracks.discard(track)
# Each pin without a free track counts as 1000 um of distance, each with one as 100 um. Where the ECO's
# router left a short at a spare's pin (in run signoff-19 it dropped a via onto the covered one of an
# output's two tracks), the next round routes the held net again, and if that does not serve, leaves
# the spare out (eco/pin_shorts.py). Raising every pin with at most one free track to 1000 um instead
# took 208 spares out alike, and the mapping went to far groups whose long nets broke the slow
# corner's slew limit (run signoff-20).
access_cost = {}
for name, _, _, _, _, tracks in pins:
    cost = 1000000 if not tracks else 100000 if len(tracks) == 1 else 0
    access_cost[name] = access_cost.get(name, 0) + cost
print(f"{sum(1 for cost in access_cost.values() if cost >= 1000000)} spares have a pin without a free Metal2 track")
excluded = set()
if os.path.exists(f"{out}/excluded_spares.txt"):
    with open(f"{out}/excluded_spares.txt") as channel:
        excluded = set(channel.read().split())
for name in sorted(excluded):
    print(f"{name} is not taken: the router left a short at its pin in an earlier round")

# spares by type, nearest to the anchor first, with the cost of their pin access added
for master in spares:
    spares[master].sort(key=lambda inst: abs(center(inst)[0] - anchor[0]) + abs(center(inst)[1] - anchor[1])
                        + access_cost.get(inst.getName(), 0))


def spare_free(inst):
    # a spare is free while every input is on one of its group's tie nets
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() not in ("CLK", "RESET_B", "SCD", "SCE"):
            net = iterm.getNet()
            if net is None or not net.getName().startswith("spare_"):
                return False
    return True


def take(master):
    for inst in spares.get(master, []):
        if spare_free(inst) and inst not in taken and inst.getName() not in excluded:
            taken.append(inst)
            return inst
    raise SystemExit(f"no free spare {master} left")


changed = set()
taken = []
nets = {}


def bit_net(bit, name):
    if bit in nets:
        return nets[bit]
    net = odb.dbNet.create(block, name)
    nets[bit] = net
    return net


relock = set()


losing = set()


def connect(iterm, net):
    old = iterm.getNet()
    if old is not None:
        if old.isDoNotTouch():
            old.setDoNotTouch(False)
            relock.add(old.getName())
        changed.add(old.getName())
        losing.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    changed.add(net.getName())
    added.append((net.getName(), iterm.getInst().getName(), iterm.getMTerm().getName()))


added = []

# port bits
for port, description in module["ports"].items():
    for index, bit in enumerate(description["bits"]):
        name = port if len(description["bits"]) == 1 else f"{port}[{index}]"
        if name in port_nets:
            nets[bit] = port_nets[name]
        elif name not in ("clk", "rst_n", "unpaired_d"):
            raise SystemExit(f"patch port {name} has no base net")

reset_root = root(target.findITerm("RESET_B").getNet())
clock_root = root(target.findITerm("CLK").getNet())


def spare_type(cell):
    if cell["type"] == "$_DFF_PN0_":
        return "sg13g2_sdfrbpq_1"
    if not cell["type"].startswith("sg13g2_"):
        raise SystemExit(f"patch cell has type {cell['type']}, no spare type")
    return cell["type"]


# first choice: the nearest free spare of each type, registers first
chosen = {}
for name, cell in sorted(module["cells"].items(), key=lambda item: (item[1]["type"] != "$_DFF_PN0_", item[0])):
    chosen[name] = take(spare_type(cell))


# Spares by connectivity. Taken cell by cell, the nearest spares can leave one of the patch's nets
# between far groups: on trial E's base (run slews-2) a spare sg13g2_nor3_1 drove a spare
# sg13g2_o21ai_1 400 um away at a 2.86 ns slew. The first choice is therefore improved, moving one
# gate to another free spare of its type or swapping two gates of a type, while the patch's wire
# (estimated from the spares' centres and the base wires that its inputs tap) falls.
def wire_boxes(net):
    boxes = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    box = shape.shape
                    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        boxes = [(x, y, x, y) for x, y in (center(iterm.getInst()) for iterm in net.getITerms())]
    return boxes


def to_boxes(boxes, point):
    x, y = point
    return min(max(x1 - x, x - x2, 0) + max(y1 - y, y - y2, 0) for x1, y1, x2, y2 in boxes)


shared_bits = set(module["ports"]["clk"]["bits"] + module["ports"]["rst_n"]["bits"])
cell_bits = {name: {bits[0] for bits in cell["connections"].values() if bits and isinstance(bits[0], int)} - shared_bits
             for name, cell in module["cells"].items()}
bit_cells = {}
for name, bits in cell_bits.items():
    for bit in bits:
        bit_cells.setdefault(bit, []).append(name)
tapped = {bit: wire_boxes(net) for bit, net in nets.items()}
output_bit = module["ports"]["unpaired_d"]["bits"][0]


# Wire is weighed by what drives it. Each of the patch's own nets is a stage of its own, driven by a
# single-strength spare gate; a tapped net is driven by a base cell whose flow kept ECO tap headroom
# (0.15 pF) under its capacitance limit. With a tapped net's wire counted four times and the patch's own
# once (release 1.8 and run signoff-30), the gates went to the groups that the tapped wires pass and
# their own nets crossed between groups: in signoff-30 strobe's inverter, the accept gate and a
# strobe_beat multiplexer were three groups apart, each driving 0.21 to 0.25 pF at slews of 1.1 to 3.3 ns,
# and setup at 7.8125 ns missed by 1.04 ns. The patch's own wire therefore counts three times and a tap
# once. Counted six times, the patch's own wire gave the same spares on signoff-30's base.
TAP_WEIGHT = 1
INTERNAL_WEIGHT = 3


def bit_cost(bit):
    points = [center(chosen[name]) for name in bit_cells[bit]]
    if bit in tapped:
        return TAP_WEIGHT * sum(to_boxes(tapped[bit], point) for point in points)
    if bit == output_bit:
        points.append(anchor)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return INTERNAL_WEIGHT * (max(xs) - min(xs) + max(ys) - min(ys))


def cells_cost(names):
    bits = set().union(*(cell_bits[name] for name in names))
    return sum(bit_cost(bit) for bit in bits) + sum(access_cost.get(chosen[name].getName(), 0) for name in names)


# Registers move as the gates do. Every spare register's output is a scan net of the base, which the
# ECO's router joins where it runs, wherever the register stands. Kept at their first choice, the four
# nearest the anchor, one of them stood 330 um from the multiplexer that feeds it (run signoff-30).
types = {name: spare_type(cell) for name, cell in module["cells"].items()}
candidates = {master: [inst for inst in spares.get(master, []) if spare_free(inst)
                       and inst.getName() not in excluded and access_cost.get(inst.getName(), 0) < 1000000]
              for master in set(types.values())}
before = sum(bit_cost(bit) for bit in bit_cells)
for sweep in range(20):
    moved = False
    for name in sorted(types):
        held = set(chosen.values())
        best, best_cost = chosen[name], cells_cost([name])
        for inst in candidates[types[name]]:
            if inst in held:
                continue
            chosen[name] = inst
            cost = cells_cost([name])
            if cost < best_cost - 1000:
                best, best_cost = inst, cost
        if chosen[name] is not best:
            moved = True
        chosen[name] = best
    for first in sorted(types):
        for second in sorted(types):
            if first >= second or types[first] != types[second]:
                continue
            cost = cells_cost([first, second])
            chosen[first], chosen[second] = chosen[second], chosen[first]
            if cells_cost([first, second]) < cost - 1000:
                moved = True
            else:
                chosen[first], chosen[second] = chosen[second], chosen[first]
    if not moved:
        break
taken[:] = list(chosen.values())
after = sum(bit_cost(bit) for bit in bit_cells)
print(f"patch wire cost {before / 1000:.0f} um with the nearest spares, {after / 1000:.0f} um by connectivity "
      f"(the patch's own wire counted {INTERNAL_WEIGHT} times, tapped wire {TAP_WEIGHT})")
for port, net in sorted(port_nets.items()):
    bits = [bit for bit, tapped_net in nets.items() if tapped_net is net and bit in bit_cells]
    for bit in bits:
        nearest = min(to_boxes(tapped[bit], center(chosen[name])) for name in bit_cells[bit])
        print(f"{port}: nearest reader {nearest / 1000:.0f} um from the tapped wire, "
              f"{len(bit_cells[bit])} readers within {bit_cost(bit) / TAP_WEIGHT / 1000:.0f} um in all")

# registers first, so that their outputs are known nets
used = []
for name, cell in sorted(module["cells"].items()):
    if cell["type"] != "$_DFF_PN0_":
        continue
    inst = chosen[name]
    inst.setDoNotTouch(False)
    if root(inst.findITerm("RESET_B").getNet()) != reset_root:
        raise SystemExit(f"{inst.getName()} is not reset from {reset_root.getName()}")
    if root(inst.findITerm("CLK").getNet()) != clock_root:
        raise SystemExit(f"{inst.getName()} is not clocked from {clock_root.getName()}")
    q = inst.findITerm("Q")
    if q.getNet() is None:
        q.connect(odb.dbNet.create(block, f"{inst.getName()}_q"))
    nets[cell["connections"]["Q"][0]] = q.getNet()
    changed.add(q.getNet().getName())
    used.append((name, inst))

for name, cell in sorted(module["cells"].items()):
    if cell["type"] == "$_DFF_PN0_":
        continue
    inst = chosen[name]
    inst.setDoNotTouch(False)
    for pin, bits in cell["connections"].items():
        iterm = inst.findITerm(pin)
        if iterm.isOutputSignal():
            net = bit_net(bits[0], f"eco_pair_{inst.getName()}_{pin.lower()}")
            connect(iterm, net)
    used.append((name, inst))

for name, cell in sorted(module["cells"].items()):
    inst = dict(used)[name]
    for pin, bits in cell["connections"].items():
        if cell["type"] == "$_DFF_PN0_":
            if pin != "D":
                continue
            iterm = inst.findITerm("D")
        else:
            iterm = inst.findITerm(pin)
            if iterm.isOutputSignal():
                continue
        if bits[0] not in nets:
            raise SystemExit(f"patch net {bits[0]} at {name}/{pin} has no driver")
        connect(iterm, nets[bits[0]])

# the changed register takes the patch's output
output_bit = module["ports"]["unpaired_d"]["bits"][0]
connect(target_d, nets[output_bit])

with open(f"{out}/reports/spares_used.tsv", "w") as channel:
    channel.write("patch cell\tspare\ttype\tx um\ty um\n")
    for name, inst in used:
        x, y = center(inst)
        channel.write(f"{name}\t{inst.getName()}\t{inst.getMaster().getName()}\t{x / 1000:.2f}\t{y / 1000:.2f}\n")
# A net that lost a pin, or that the patch created, is routed whole. A net that only gained pins keeps
# its wiring, and only the new connections are routed to it, so that no long net of the base moves.
# A held net of the base at whose crossing of a spare's pin the router left a short in an earlier
# round is routed again whole with the ECO's nets (eco/pin_shorts.py).
if os.path.exists(f"{out}/rerouted_nets.txt"):
    with open(f"{out}/rerouted_nets.txt") as channel:
        for name in channel.read().split():
            net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
            if net is None or net.isSpecial() or net.getSigType() != "SIGNAL":
                raise SystemExit(f"{name}, to be routed again, is no signal net of the base")
            print(f"{net.getName()} is routed again: the router left a short where it crosses a spare's pin")
            changed.add(net.getName())
            losing.add(net.getName())
changed = sorted(name for name in changed if block.findNet(name) is not None)
whole = [name for name in changed if name in losing or block.findNet(name).getWire() is None]
with open(f"{out}/changed_nets.txt", "w") as channel:
    channel.write("\n".join(changed) + "\n")
with open(f"{out}/routed_whole.txt", "w") as channel:
    channel.write("\n".join(whole) + "\n")
with open(f"{out}/added_pins.txt", "w") as channel:
    for net, inst, pin in added:
        if net not in whole:
            channel.write(f"{net}\t{inst}\t{pin}\n")
print(f"{len(used)} spares taken, {len(changed)} nets changed, {len(whole)} routed whole")

# the Metal2 clearance that the base kept over the spare outputs
outputs = [iterm.getBBox() for group in spares.values() for inst in group for iterm in inst.getITerms()
           if iterm.isOutputSignal()]
cleared = 0
for obstruction in list(block.getObstructions()):
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "Metal2" and any(
            box.xMin() <= pin.xMin() and box.xMax() >= pin.xMax() and box.yMin() <= pin.yMin() and box.yMax() >= pin.yMax()
            for pin in outputs):
        odb.dbObstruction.destroy(obstruction)
        cleared += 1
print(f"{cleared} Metal2 clearances over spare outputs removed")

for name in changed:
    net = block.findNet(name)
    net.setDoNotTouch(False)
    if name in whole and net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
# the taken gates stay dont_touch as spares were; the taken registers stay free, as the tree builder and
# the scan checks need them
for _, inst in used:
    inst.setDoNotTouch(not inst.getMaster().isSequential())
for name in relock:
    block.findNet(name).setDoNotTouch(True)
design.evalTclString(f"write_db {out}/patched.odb")
design.evalTclString(f"write_def {out}/placed.def")
