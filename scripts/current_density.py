#!/usr/bin/env python3
"""DC current density of the supply grid, from sign-off's IR analysis, against the technology LEF.

    current_density.py --lef LEF --work DIR [--nets NET,...] RUN...

RUN is a sign-off run folder. Its ir/NET.current.csv holds each resistor of the solver's model with its
two nodes and its current, and layout/final.odb is the layout that the solver read. OpenROAD writes the
supply shapes of that layout (scripts/current_density.tcl) and this script gives each resistor its
conductor.

A resistor with both nodes on one layer is a wire piece. Its width is the smaller side of the widest
supply wire or block pin (sign-off turns block pins into wires) that holds both nodes. A piece that no
supply shape holds lies in a cell's or macro's own pin shapes, which the solver also takes in, and is
judged with that pin shape's width. A piece whose nodes lie in two different shapes takes the narrower.
Wires inside macros and partition abstracts are not in a level's model: only their pin shapes are.

A resistor between two layers is one via instance, whole arrays included. The solver makes one
resistor per via and gives it the cut resistance over the via's cut count. The check requires the
first, since the resistors of each layer pair must pair one to one with the layout's vias. The second
follows from sign-off's run on release 1.4's partition. There the pins next to the most loaded Via1
array, at (544.03, 381.78) on VDD, are at 1.199359 V, which the currents on the path from the Metal5
source give only with 20/16 ohm for the 16-cut Via4 array and 20/4 ohm for each 4-cut Via1 to Via3
array. So the model's current is the whole array's, and this check divides it evenly over the array's
cuts. The solver does not resolve the split within an array. It is close to even, because one cut
(2.2 to 20 ohm) is at least 9 times the resistance of the metal across its array. A resistor takes the
nearest via of its layer pair, and of two equally near vias the one with fewer cuts.

Limits are the LEF's DCCURRENTDENSITY AVERAGE of each layer. The LEF gives no CURRENT unit, so its
currents are in mA, and it states no temperature for them. A routing layer's figure is in mA per um of
width. For a cut layer the LEF's own unit is mA per um2 of cut area, but the kit's values may be meant
as mA per cut. The check takes the lower of the two readings for each via (the area reading for any cut
below 1 um2) and prints both.
"""
import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
BUCKET_UM = 10.0
TOLERANCE_UM = 0.001
VIA_REACH_UM = 20.0
LISTED_VIOLATIONS = 20


class Failure(Exception):
    pass


# technology LEF

def read_limits(path):
    try:
        raw = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read the technology LEF: {error}")
    text = re.sub(r"#[^\n]*", "", raw)

    units = re.search(r"^\s*UNITS\b(.*?)^\s*END\s+UNITS", text, re.M | re.S)
    current_unit = re.search(r"\bCURRENT\s+(\S+)", units.group(1)) if units else None
    if current_unit and current_unit.group(1) != "MILLIAMPS":
        raise Failure(f"{path}: current unit {current_unit.group(1)}, not MILLIAMPS")
    temperature = [line.strip() for line in raw.splitlines() if re.search(r"temperat", line, re.I)]

    order = []
    types = {}
    figures = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if kind is None:
            raise Failure(f"{path}: layer {name} has no TYPE")
        order.append(name)
        types[name] = kind.group(1)
        values = re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if len(values) > 1:
            raise Failure(f"{path}: layer {name} has {len(values)} DCCURRENTDENSITY AVERAGE statements")
        if values:
            try:
                figures[name] = float(values[0])
            except ValueError:
                raise Failure(f"{path}: layer {name}: DCCURRENTDENSITY AVERAGE '{values[0].strip()}' is not one number")
            if figures[name] <= 0:
                raise Failure(f"{path}: layer {name}: DCCURRENTDENSITY AVERAGE {values[0].strip()} is not positive")
    if not figures:
        raise Failure(f"{path}: no layer has a DCCURRENTDENSITY AVERAGE figure")
    return {"order": order, "types": types, "figures": figures, "unit": current_unit, "temperature": temperature}


def cut_between(technology, lower, upper):
    order = technology["order"]
    if lower not in order or upper not in order:
        return None
    low, high = order.index(lower), order.index(upper)
    between = [name for name in order[low + 1:high] if technology["types"][name] == "CUT"]
    routing = [name for name in order[low + 1:high] if technology["types"][name] == "ROUTING"]
    return between[0] if len(between) == 1 and not routing else None


# layout shapes

class Grid:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, rect, item, reach=0.0):
        x0, y0, x1, y1 = rect
        for column in range(math.floor((x0 - reach) / BUCKET_UM), math.floor((x1 + reach) / BUCKET_UM) + 1):
            for row in range(math.floor((y0 - reach) / BUCKET_UM), math.floor((y1 + reach) / BUCKET_UM) + 1):
                self.cells[(column, row)].append(item)

    def at(self, point):
        return self.cells.get((math.floor(point[0] / BUCKET_UM), math.floor(point[1] / BUCKET_UM)), ())


def inside(point, rect):
    return (rect[0] - TOLERANCE_UM <= point[0] <= rect[2] + TOLERANCE_UM and
            rect[1] - TOLERANCE_UM <= point[1] <= rect[3] + TOLERANCE_UM)


def distance(point, rect):
    dx = max(rect[0] - point[0], 0.0, point[0] - rect[2])
    dy = max(rect[1] - point[1], 0.0, point[1] - rect[3])
    return math.hypot(dx, dy)


def width(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def dump_shapes(run, nets, work, level):
    shapes = os.path.join(work, f"{level}.shapes.tsv")
    log = os.path.join(work, f"{level}.shapes.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "current_density.tcl")
    environment = dict(os.environ, CURRENT_ODB=os.path.join(run, "layout", "final.odb"), CURRENT_SHAPES=shapes,
                       CURRENT_NETS=" ".join(nets))
    try:
        with open(log, "w") as output:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
                                    env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1200).returncode
    except FileNotFoundError:
        raise Failure("no openroad")
    except subprocess.TimeoutExpired:
        raise Failure(f"openroad ran past 1200 s, see {log}")
    if status != 0:
        raise Failure(f"openroad exited with {status}, see {log}")
    return shapes


def read_shapes(path, nets):
    layout = {net: {"wires": defaultdict(Grid), "vias": defaultdict(list), "via_grid": defaultdict(Grid),
                    "blocks": defaultdict(set), "sources": set()} for net in nets}
    scale = None
    for number, line in enumerate(open(path).read().split("\n"), 1):
        if not line:
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "U" and len(fields) == 2:
                scale = 1.0 / float(fields[1])
            elif fields[0] == "W" and len(fields) == 8 and scale:
                net, layer = fields[1], fields[2]
                rect = tuple(int(value) * scale for value in fields[3:7])
                source = fields[7]
                kind = "pin" if source.startswith("instance:") else "supply"
                if source.startswith("instance:BLOCK:"):
                    layout[net]["blocks"][source.split(":", 2)[2]].add(layer)
                if source.startswith("pin:"):
                    layout[net]["sources"].add(layer)
                layout[net]["wires"][layer].add(rect, (rect, kind, source))
            elif fields[0] == "V" and len(fields) == 5 and scale:
                net, name = fields[1], fields[2]
                metals = fields[3].split()
                cuts = fields[4].split()
                if len(metals) != 12 or not cuts or len(cuts) % 5:
                    raise ValueError
                ends = sorted((int(metals[i]), metals[i + 1], tuple(int(v) * scale for v in metals[i + 2:i + 6]))
                              for i in (0, 6))
                cut_layers = {cuts[i] for i in range(0, len(cuts), 5)}
                areas = [(int(cuts[i + 3]) - int(cuts[i + 1])) * (int(cuts[i + 4]) - int(cuts[i + 2])) * scale * scale
                         for i in range(0, len(cuts), 5)]
                if len(cut_layers) != 1:
                    raise ValueError
                via = {"name": name, "cut": cut_layers.pop(), "cuts": len(areas), "cut_area": min(areas),
                       "lower": ends[0][2], "upper": ends[1][2], "used": 0}
                pair = (ends[0][1], ends[1][1])
                layout[net]["vias"][pair].append(via)
                box = (min(ends[0][2][0], ends[1][2][0]), min(ends[0][2][1], ends[1][2][1]),
                       max(ends[0][2][2], ends[1][2][2]), max(ends[0][2][3], ends[1][2][3]))
                layout[net]["via_grid"][pair].add(box, via, VIA_REACH_UM)
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError):
            raise Failure(f"{path}:{number}: cannot parse '{line[:120]}'")
    return layout


def find_wire(layout, layer, start, end):
    grid = layout["wires"].get(layer)
    if grid is None:
        return None
    holders = [shape for shape in grid.at(start) if inside(start, shape[0]) and inside(end, shape[0])]
    supply = [shape for shape in holders if shape[1] == "supply"]
    if supply or holders:
        return max(supply or holders, key=lambda shape: width(shape[0]))
    ends = []
    for point in (start, end):
        found = [shape for shape in grid.at(point) if inside(point, shape[0])]
        if not found:
            return None
        ends.append(max(found, key=lambda shape: width(shape[0])))
    return min(ends, key=lambda shape: width(shape[0]))


def find_via(layout, pair, start, end):
    candidates = []
    for via in layout["via_grid"][pair].at(start):
        score = distance(start, via["lower"]) + distance(end, via["upper"])
        candidates.append((round(score, 3), via["cuts"], id(via), via))
    if not candidates:
        return None
    return min(candidates)[3]


# sign-off's IR results

def number_fields(fields, positions):
    values = [float(fields[position]) for position in positions]
    if not all(math.isfinite(value) for value in values):
        raise ValueError
    return values


def read_segments(path):
    segments = []
    with open(path) as stream:
        lines = stream.read().split("\n")
    if not lines or lines[0].strip() != CURRENT_HEADER:
        raise Failure(f"{path}:1: header is not '{CURRENT_HEADER}'")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() and number == len(lines):
            continue
        fields = line.split(",")
        try:
            if len(fields) != 7 or not fields[0] or not fields[3]:
                raise ValueError
            x0, y0, x1, y1, current = number_fields(fields, (1, 2, 4, 5, 6))
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse '{line[:120]}'")
        segments.append((number, fields[0], (x0, y0), fields[3], (x1, y1), abs(current)))
    if not segments:
        raise Failure(f"{path}: no segment")
    return segments


def read_voltages(path):
    voltages = []
    with open(path) as stream:
        lines = stream.read().split("\n")
    if not lines or lines[0].strip() != VOLTAGE_HEADER:
        raise Failure(f"{path}:1: header is not '{VOLTAGE_HEADER}'")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() and number == len(lines):
            continue
        fields = line.split(",")
        try:
            if len(fields) != 6 or not fields[0] or not fields[2]:
                raise ValueError
            voltage = number_fields(fields, (3, 4, 5))[2]
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse '{line[:120]}'")
        voltages.append(voltage)
    return voltages


# judgement

def judge_net(technology, layout, segments):
    figures = technology["figures"]
    worst = {}
    violations = []
    via_segments = defaultdict(int)
    for number, layer, start, other, end, current in segments:
        milliamps = current * 1000.0
        if layer == other:
            if layer not in figures:
                raise Failure(f"line {number}: layer {layer} has no DCCURRENTDENSITY figure in the LEF")
            shape = find_wire(layout, layer, start, end)
            if shape is None:
                raise Failure(f"line {number}: {layer} piece ({start[0]:.4f}, {start[1]:.4f}) to "
                              f"({end[0]:.4f}, {end[1]:.4f}) lies on no {layer} shape of the net")
            size = width(shape[0])
            if size <= 0:
                raise Failure(f"line {number}: {layer} shape {shape[2]} has no width")
            key = (layer, "supply wires" if shape[1] == "supply" else "cell and macro pins")
            figure, limit = milliamps / size, figures[layer]
            detail = f"{size:.3f} um wide {shape[2]}"
            unit = "mA/um"
        else:
            order = technology["order"]
            if layer in order and other in order and order.index(layer) > order.index(other):
                layer, other, start, end = other, layer, end, start
            cut = cut_between(technology, layer, other)
            pair = (layer, other)
            if cut is None:
                raise Failure(f"line {number}: no single cut layer between {layer} and {other}")
            if cut not in figures:
                raise Failure(f"line {number}: layer {cut} has no DCCURRENTDENSITY figure in the LEF")
            via = find_via(layout, pair, start, end)
            if via is None:
                raise Failure(f"line {number}: no {cut} via within {VIA_REACH_UM:.0f} um of ({start[0]:.4f}, "
                              f"{start[1]:.4f})")
            if via["cut"] != cut:
                raise Failure(f"line {number}: via {via['name']} has cut layer {via['cut']}, not {cut}")
            via["used"] += 1
            via_segments[pair] += 1
            key = (cut, "vias")
            figure = milliamps / via["cuts"]
            limit = min(figures[cut], figures[cut] * via["cut_area"])
            detail = f"{via['cuts']} cuts of {via['cut_area']:.4f} um2, {via['name']}"
            unit = "mA/cut"
        row = (figure, limit, milliamps, start, end, detail, unit)
        if key not in worst or figure / limit > worst[key][0] / worst[key][1]:
            worst[key] = row
        if figure > limit:
            violations.append((key, number) + row)

    for pair, vias in layout["vias"].items():
        used = sum(1 for via in vias if via["used"] == 1)
        if via_segments[pair] != len(vias) or used != len(vias):
            raise Failure(f"{pair[0]} to {pair[1]}: {via_segments[pair]} via resistors against {len(vias)} vias in "
                          f"the layout, {len(vias) - used} not paired one to one, so the cut model does not hold")
    for pair in via_segments:
        if pair not in layout["vias"]:
            raise Failure(f"{pair[0]} to {pair[1]}: via resistors but no via in the layout")
    return worst, violations


def place(start, end):
    return f"({start[0]:.3f}, {start[1]:.3f}) to ({end[0]:.3f}, {end[1]:.3f})"


def print_net(level, net, technology, worst, violations):
    order = technology["order"]
    rows = sorted(worst.items(), key=lambda item: (order.index(item[0][0]), item[0][1]))
    header = ["layer", "on", "worst", "limit", "unit", "margin", "current mA", "at (um)", "conductor"]
    table = [header]
    for (layer, kind), (figure, limit, milliamps, start, end, detail, unit) in rows:
        table.append([layer, kind, f"{figure:.4f}", f"{limit:.4f}", unit, f"{100 * (1 - figure / limit):.1f}%",
                      f"{milliamps:.5f}", place(start, end), detail])
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        print("  " + "  ".join(cell.ljust(size) for cell, size in zip(row, widths)).rstrip())
    for (layer, kind), number, figure, limit, milliamps, start, end, detail, unit in violations[:LISTED_VIOLATIONS]:
        print(f"  OVER {level} {net} line {number}: {layer} {figure:.4f} {unit} over its limit {limit:.4f} at "
              f"{place(start, end)}, {milliamps:.5f} mA on {detail}")
    if len(violations) > LISTED_VIOLATIONS:
        print(f"  ... and {len(violations) - LISTED_VIOLATIONS} more over their limits")


def check_run(run, nets, technology, work):
    level = os.path.basename(os.path.normpath(run))
    inputs = [os.path.join(run, "layout", "final.odb")]
    for net in nets:
        inputs += [os.path.join(run, "ir", f"{net}.current.csv"), os.path.join(run, "ir", f"{net}.voltage.csv")]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise Failure(f"missing {', '.join(missing)}")

    layout = read_shapes(dump_shapes(run, nets, work, level), nets)
    over = 0
    use = []
    for net in nets:
        current = os.path.join(run, "ir", f"{net}.current.csv")
        voltages = read_voltages(os.path.join(run, "ir", f"{net}.voltage.csv"))
        segments = read_segments(current)
        try:
            worst, violations = judge_net(technology, layout[net], segments)
        except Failure as failure:
            raise Failure(f"{current}: {failure}")
        span = f", {min(voltages):.6f} V to {max(voltages):.6f} V" if voltages else ""
        print(f"{level} {net}: {len(segments)} resistors in {current}; {len(voltages)} pin voltages{span}")
        print_net(level, net, technology, worst, violations)
        sources = layout[net]["sources"]
        fed = feed_note(run, net)
        if fed is None:
            print(f"  {os.path.join(run, 'report.json')} does not say where sign-off fed {net}")
        elif "power.sources" in fed:
            print(f"  sign-off feeds {fed}, so the model's current enters there")
        elif sources:
            highest = max(sources, key=lambda layer: technology["order"].index(layer)
                          if layer in technology["order"] else -1)
            print(f"  sign-off feeds {net} over its block pins on their highest layer ({highest}), so the model has "
                  f"no current along those pins")
        blocks = layout[net]["blocks"]
        if blocks:
            print("  inside " + ", ".join(f"{master} ({', '.join(sorted(layers))})" for master, layers in sorted(blocks.items()))
                  + ": pin shapes only, the wires inside these blocks are not in this model")
        over += len(violations)
        use += [(row[0] / row[1], f"{level} {net} {key[0]} {key[1]}") for key, row in worst.items()]
    return over, use


def feed_note(run, net):
    """Where sign-off's ir check fed the net, from its note in the run's report, or None."""
    try:
        with open(os.path.join(run, "report.json")) as stream:
            notes = json.load(stream)["checks"]["ir"].get("notes", [])
    except (OSError, ValueError, KeyError):
        return None
    for note in notes:
        for part in note.split(":", 1)[-1].split(";"):
            if part.strip().startswith(f"{net} "):
                return part.strip()
    return None


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid from sign-off's IR analysis")
    parser.add_argument("runs", nargs="+", help="sign-off run folders, e.g. build/signoff/mbf_tile")
    parser.add_argument("--lef", required=True, help="technology LEF with the DCCURRENTDENSITY figures")
    parser.add_argument("--nets", default="VDD,VSS", help="supply nets, comma-separated (default VDD,VSS)")
    parser.add_argument("--work", required=True, help="folder for the shape dumps and OpenROAD's logs")
    arguments = parser.parse_args()

    try:
        technology = read_limits(arguments.lef)
        os.makedirs(arguments.work, exist_ok=True)
    except (Failure, OSError) as failure:
        sys.exit(f"FAIL current_density: {failure}")

    unit = "CURRENT " + technology["unit"].group(1) if technology["unit"] else "no CURRENT unit, so mA"
    temperature = "; ".join(technology["temperature"]) or "none stated"
    print(f"limits from {arguments.lef} (DCCURRENTDENSITY AVERAGE; {unit}; temperature: {temperature}):")
    for layer in technology["order"]:
        if layer not in technology["figures"]:
            continue
        value = technology["figures"][layer]
        if technology["types"][layer] == "CUT":
            print(f"  {layer:10} {value:g} mA/um2 of cut area as the LEF defines it, or {value:g} mA per cut; "
                  f"judged on the lower for each via")
        else:
            print(f"  {layer:10} {value:g} mA/um of width")
    print()

    failed = []
    over = 0
    use = []
    for run in arguments.runs:
        try:
            run_over, run_use = check_run(run, arguments.nets.split(","), technology, arguments.work)
        except (Failure, OSError) as failure:
            print(f"FAIL current_density {run}: {failure}")
            failed.append(run)
            continue
        over += run_over
        use += run_use
        print()

    if failed or over or not use:
        print(f"FAIL current_density: resistors over their limits {over}, runs not judged {len(failed)} of "
              f"{len(arguments.runs)}")
        sys.exit(1)
    highest, where = max(use)
    print(f"PASS current_density: runs judged {len(arguments.runs)}, layer figures {len(use)}, the highest at "
          f"{100 * highest:.1f}% of its limit ({where})")


if __name__ == "__main__":
    main()
