#!/usr/bin/env python3
import argparse
import re
import sys

# wire length by routing layer, and vias by cut layer, of the nets that an ECO routed again or added,
# before and after, from the two DEFs


def routes(path, wanted):
    found = {}
    units = None
    section = False
    name = None
    with open(path) as channel:
        for line in channel:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                if name in wanted:
                    found[name] = []
            elif name in found:
                found[name].append(text)
    if units is None or not section:
        raise SystemExit(f"{path}: no UNITS or NETS section")
    return found, units


def lengths(statements, units):
    # each ROUTED or NEW statement is a layer, an optional width, then points; '*' repeats a coordinate
    per_layer = {}
    text = " ".join(statements)
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = part.split()
        if not words:
            raise SystemExit(f"unparsed routing statement: {part[:80]}")
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part.split(";")[0].split("+ ")[0])
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None:
                per_layer[layer] = per_layer.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        per_layer.setdefault(layer, 0)
        # vias by their cut layer, from the via's name (Via1_YY, TopVia1_EWDefault, ...)
        for via in re.findall(r"\)\s+([A-Za-z]\w*)", part):
            if "via" in via.lower():
                cut = via.split("_")[0]
                per_layer[cut] = per_layer.get(cut, 0) + units
            elif via not in ("NEW", "RECT", "MASK", "VIRTUAL"):
                raise SystemExit(f"unparsed word {via} in a routing statement")
    return {layer: value / units for layer, value in per_layer.items()}


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--changes", required=True, help="the wire check's report, whose 'routed again' nets are read")
arguments = parser.parse_args()

with open(arguments.changes) as channel:
    nets = {line.split("\t")[1].strip() for line in channel if line.startswith(("routed again\t", "added\t"))}
if not nets:
    sys.exit(f"{arguments.changes} lists no net routed again or added")
before, units = routes(arguments.start, nets)
after, _ = routes(arguments.final, nets)
missing = sorted(nets - set(after))
if missing:
    sys.exit(f"nets not in {arguments.final}: {' '.join(missing[:5])}")

totals = {}
touched = {}
for name in nets:
    old = lengths(before.get(name, []), units)
    new = lengths(after[name], units)
    for layer in set(old) | set(new):
        entry = totals.setdefault(layer, [0.0, 0.0])
        entry[0] += old.get(layer, 0.0)
        entry[1] += new.get(layer, 0.0)
        if old.get(layer, 0.0) != new.get(layer, 0.0) or (layer in new) != (layer in old):
            touched[layer] = touched.get(layer, 0) + 1

# wire in um on routing layers, vias counted on cut layers
print("layer\tbefore\tafter\tnets changed on it")
wires = [layer for layer in totals if "Via" not in layer]
cuts = [layer for layer in totals if "Via" in layer]
for layer in sorted(wires) + sorted(cuts):
    print(f"{layer}\t{totals[layer][0]:.1f}\t{totals[layer][1]:.1f}\t{touched.get(layer, 0)}")
print(f"wire, all layers\t{sum(totals[l][0] for l in wires):.1f}\t{sum(totals[l][1] for l in wires):.1f}\t{len(nets)}")
