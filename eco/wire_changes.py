#!/usr/bin/env python3
import argparse
import sys


def nets(path):
    found = {}
    section = False
    name = None
    lines = []
    with open(path) as channel:
        for line in channel:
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
                lines = []
                found[name] = lines
            elif name is None:
                raise SystemExit(f"{path}: unparsed line before the first net: {text}")
            lines.append(" ".join(text.split()))
    if not section:
        raise SystemExit(f"{path} has no NETS section")
    return found


def wiring(lines):
    # the routing statements only, so that a new connection alone does not count as a new route
    text = " ".join(lines)
    start = text.find("+ ROUTED")
    return text[start:] if start >= 0 else ""


parser = argparse.ArgumentParser(description="nets whose routing differs between two DEFs of one design")
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--clock-nets", required=True, help="file of clock net names, one a line")
parser.add_argument("--changed", required=True, help="file of the nets that the change may route again, one a line")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

before = nets(arguments.start)
after = nets(arguments.final)
with open(arguments.clock_nets) as channel:
    clock = {line.strip() for line in channel if line.strip()}
if not clock:
    raise SystemExit(f"{arguments.clock_nets} names no clock net")
missing = sorted(clock - set(before))
if missing:
    raise SystemExit(f"clock nets not in {arguments.start}: {' '.join(missing[:5])}")

changed = sorted(name for name in before if name in after and wiring(before[name]) != wiring(after[name]))
removed = sorted(set(before) - set(after))
added = sorted(set(after) - set(before))
touched_clock = [name for name in changed + removed if name in clock]
with open(arguments.changed) as channel:
    allowed = {line.strip() for line in channel if line.strip()}
if not allowed:
    raise SystemExit(f"{arguments.changed} names no net")
stray = [name for name in changed + removed + added if name not in allowed]

with open(arguments.report, "w") as channel:
    for name in changed:
        channel.write(f"routed again\t{name}\t{'clock' if name in clock else 'data'}\n")
    for name in removed:
        channel.write(f"removed\t{name}\n")
    for name in added:
        channel.write(f"added\t{name}\n")

print(f"{len(before)} nets at the start, {len(changed)} routed again, {len(removed)} removed, {len(added)} added")
for name in changed:
    print(f"  routed again: {name}{' (clock)' if name in clock else ''}")
failed = False
if touched_clock:
    print(f"FAIL: {len(touched_clock)} clock nets were routed again or removed: {' '.join(touched_clock[:10])}")
    failed = True
if stray:
    print(f"FAIL: {len(stray)} nets outside the change differ: {' '.join(stray[:10])}")
    failed = True
if failed:
    sys.exit(1)
print(f"PASS: only the {len(allowed)} changed nets differ, and none of the {len(clock)} clock nets")
