#!/usr/bin/env python3
"""Shorts and spacing markers that the ECO's router left between two nets.

The ECO's router holds every other net as it is, and where another net's Metal2 covers a spare's pin
it can still drop its via there (run signoff-19), or end a new wire too close to a held one (run
signoff-25). This reads the router's marker report, and for each marker between two nets that lies
inside the outline of a spare that the mapping took:
- the base's net in it, held until then, is routed again with the ECO's nets in the next round
  (listed in the file of --rerouted), so that the router can move it off the pin;
- where that net was already routed again, or the short is between the ECO's own nets, the spare is
  left out of the next round's mapping (listed in the file of --excluded).
A held net of the base in a marker away from the spares (a stub to a tapped net crossing it, run
slews-2) is routed again in the next round as well, and so is every held net of the base, clock nets
aside, with a wire on the marker's layer within 1 um of it, so that the router can move the next
wire over too. A wider net (3 um, every layer) freed 53 nets around six markers, and the router then
stalled in its tile passes on 96 markers that it could not clear (run signoff-25). It prints one line
per marker and exits 0; the caller runs mapping and routing again while a list grows. A marker that
names fewer or more than two nets is printed and left to the ECO's check.

    pin_shorts.py MARKERS PLACED_DEF SPARES_USED CHANGED_NETS CELL_LEF [CELL_LEF...] --excluded FILE --rerouted FILE
"""
import argparse
import re
import sys


def read_markers(path):
    markers = []
    kind = None
    sources = ""
    with open(path) as channel:
        for line in channel:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.startswith("srcs:"):
                sources = line.split(":", 1)[1].strip()
            elif line.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                layer = line.rsplit(" ", 1)[1]
                if len(numbers) != 4:
                    sys.exit(f"unparsed marker line in {path}: {line}")
                markers.append((kind, sources, numbers, layer))
    return markers


def read_wires(path, units):
    # the routed segments of every signal net of the DEF, as boxes of their end points in um; clock nets
    # are left out, since the ECO keeps their wires
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    start = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)")
    wires = {}
    clocks = set()
    section = False
    name = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
            if "+ USE CLOCK" in text and name is not None:
                clocks.add(name)
            match = start.search(text)
            if not match or name is None:
                continue
            layer, rest = match.groups()
            x = y = None
            xs, ys = [], []
            for px, py in point.findall(rest):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                xs.append(x)
                ys.append(y)
            if xs:
                wires.setdefault(name, []).append(
                    (layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
    return {net: boxes for net, boxes in wires.items() if net not in clocks}


def read_special(path):
    # names of the DEF's special nets, the supplies, which the ECO never routes again
    names = set()
    section = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("SPECIALNETS "):
                section = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if section and line.strip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    return names


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as channel:
            for line in channel:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_placement(path, names):
    # components of the DEF by name: master, origin and orientation
    units = None
    placed = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as channel:
        for line in channel:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(1) in names:
                placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None:
        sys.exit(f"{path} gives no DEF units")
    return units, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("markers")
    parser.add_argument("placed_def")
    parser.add_argument("spares_used")
    parser.add_argument("changed_nets")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--excluded", required=True)
    parser.add_argument("--rerouted", required=True)
    args = parser.parse_args()

    with open(args.spares_used) as channel:
        used = [line.split("\t")[1] for line in channel.read().splitlines()[1:] if line.strip()]
    if not used:
        sys.exit(f"{args.spares_used} names no spare")
    sizes = read_sizes(args.lefs)
    units, placed = read_placement(args.placed_def, set(used))
    outlines = {}
    for name in used:
        if name not in placed:
            sys.exit(f"{name} is not placed in {args.placed_def}")
        master, x, y, orient = placed[name]
        if master not in sizes:
            sys.exit(f"{master} has no SIZE in the cell LEFs")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines[name] = (x / units, y / units, x / units + width, y / units + height)

    with open(args.changed_nets) as channel:
        changed = {line.strip().replace("\\", "") for line in channel if line.strip()}
    with open(args.rerouted) as channel:
        rerouted = {line.strip() for line in channel if line.strip()}

    wires = read_wires(args.placed_def, units)
    supplies = read_special(args.placed_def)
    if not supplies:
        sys.exit(f"{args.placed_def} has no special net")
    NEAR = 1.0
    excluded = []
    reroute = []
    markers = 0
    for kind, sources, (x1, y1, x2, y2), layer in read_markers(args.markers):
        markers += 1
        what = kind.lower()
        where = f"({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f})"
        nets = [word[4:].replace("\\", "") for word in sources.split() if word.startswith("net:")]
        if len(nets) != 2:
            print(f"{what} on {layer} at {where} between {sources}: not two nets, left to the check")
            continue
        inside = [name for name, (a, b, c, d) in outlines.items() if x1 < c and x2 > a and y1 < d and y2 > b]
        # a supply is never routed again: a marker against it at a spare leaves that spare out, or
        # routes the other net again (run signoff-32: VSS against a taken spare's scan net)
        held = [net for net in nets if net not in changed and net not in supplies and not net.endswith("_eco_stub")]
        near = sorted(net for net, boxes in wires.items()
                      if net not in changed and net not in nets and not net.endswith("_eco_stub")
                      and any(wire_layer == layer and a < x2 + NEAR and c > x1 - NEAR and b < y2 + NEAR and d > y1 - NEAR
                              for wire_layer, a, b, c, d in boxes))
        if not inside:
            fresh = [net for net in held + near if net not in rerouted and net not in reroute]
            reroute += fresh
            print(f"{what} on {layer} at {where} between {nets[0]} and {nets[1]}: at no spare taken"
                  + (f", {', '.join(fresh)} routed again in the next round" if fresh else ""))
            continue
        if held and not all(net in rerouted for net in held):
            fresh = [net for net in held if net not in rerouted and net not in reroute]
            reroute += fresh
            print(f"{what} on {layer} at {where} between {nets[0]} and {nets[1]}, at {', '.join(inside)}: "
                  f"{', '.join(held)} routed again in the next round")
        else:
            fresh = [name for name in inside if name not in excluded]
            excluded += fresh
            print(f"{what} on {layer} at {where} between {nets[0]} and {nets[1]}, at {', '.join(inside)}: "
                  "spare left out of the next round")
    with open(args.rerouted, "a") as channel:
        for name in reroute:
            channel.write(name + "\n")
    with open(args.excluded, "a") as channel:
        for name in excluded:
            channel.write(name + "\n")
    print(f"{markers} markers, {len(reroute)} held nets routed again and {len(excluded)} spares left out in the next round")


if __name__ == "__main__":
    main()
