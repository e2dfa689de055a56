#!/usr/bin/env python3
"""Checks that a block's abstract leaves its TopMetal2 supply straps open out to the die's edge.

The chip's grid reaches the straps at their ends, so no TopMetal2 obstruction may lie between a
strap's end and the outline in line with it.

    supply_entries.py LEF
"""
import re
import sys

RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def rects(lines, wanted):
    found = []
    layer = None
    for line in lines:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and layer == wanted:
            found.append(tuple(float(value) for value in match.groups()))
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if size is None:
        sys.exit(f"FAIL supply_entries: {sys.argv[1]} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    straps = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin.group(2), re.M):
            straps += [(pin.group(1), rect) for rect in rects(pin.group(2).splitlines(), "TopMetal2")]
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not straps or obstruction is None:
        sys.exit(f"FAIL supply_entries: {sys.argv[1]} has no TopMetal2 supply pin or no obstruction")
    blocked = rects(obstruction.group(1).splitlines(), "TopMetal2")

    closed = 0
    for name, (x0, y0, x1, y1) in straps:
        horizontal = x1 - x0 >= y1 - y0
        bands = ([(0.0, y0, x0, y1), (x1, y0, width, y1)] if horizontal else
                 [(x0, 0.0, x1, y0), (x0, y1, x1, height)])
        for bx0, by0, bx1, by1 in bands:
            if bx1 <= bx0 or by1 <= by0:
                continue
            if any(ox0 < bx1 and ox1 > bx0 and oy0 < by1 and oy1 > by0 for ox0, oy0, ox1, oy1 in blocked):
                print(f"{name} strap at {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}: obstructed between its end and the edge "
                      f"({bx0:.3f} {by0:.3f} {bx1:.3f} {by1:.3f})")
                closed += 1
    verdict = "FAIL" if closed else "PASS"
    print(f"{verdict} supply_entries: {len(straps)} TopMetal2 supply straps, {closed} ends closed to the edge")
    sys.exit(1 if closed else 0)


if __name__ == "__main__":
    main()
