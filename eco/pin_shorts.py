#!/usr/bin/env python3
"""Spares at whose outline the ECO's router left a short.

The ECO's router holds every other net as it is, and where another net's Metal2 covers a spare's pin
it can still drop its via there (run signoff-19). This reads the router's marker report, and for each
short that lies inside the outline of a spare that the mapping took, adds that spare to the list of
spares that the next round of mapping leaves out. It prints one line per short and exits 0; the
caller runs the mapping again while the list grows.

    pin_shorts.py MARKERS PLACED_DEF SPARES_USED CELL_LEF [CELL_LEF...] --excluded FILE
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
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--excluded", required=True)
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

    found = []
    shorts = 0
    for kind, sources, (x1, y1, x2, y2), layer in read_markers(args.markers):
        if kind != "Short":
            continue
        shorts += 1
        inside = [name for name, (a, b, c, d) in outlines.items() if x1 < c and x2 > a and y1 < d and y2 > b]
        where = ", ".join(inside) if inside else "no spare taken"
        print(f"short on {layer} at ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f}) between {sources}: {where}")
        found += [name for name in inside if name not in found]
    with open(args.excluded, "a") as channel:
        for name in found:
            channel.write(name + "\n")
    print(f"{shorts} shorts, {len(found)} spares left out of the next round")


if __name__ == "__main__":
    main()
