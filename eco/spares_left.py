import os
import re
import sys

from openroad import Design, Tech

# The spares that remain free on the ECO's top, by group and type, with each group's place, for the
# integration notes. A spare counts as taken when the mapping's report lists it, and must then be in use:
# a gate drives a net, a flip-flop's data input is off its tie net. Every other spare must still be as the
# flow left it: each input of a gate, and the data input of a flip-flop, on its group's tie net, and no
# gate output connected. Any other state fails this script. SPARES_DB and SPARES_USED name the database
# and the report (the ECO's by default); SPARES_USED=- reads a level that no ECO touched, the partition.
out = os.environ.get("OUT", "")
tech = Tech()
design = Design(tech)
design.readDb(os.environ.get("SPARES_DB", f"{out}/final.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

with open(os.environ["SPARE_GROUP"]) as channel:
    mix = [line.split() for line in channel if line.strip() and not line.startswith("#")]
types = [master.replace("sg13g2_", "") for master, _ in mix]
per_group = {master.replace("sg13g2_", ""): int(count) for master, count in mix}

used = os.environ.get("SPARES_USED", f"{out}/reports/spares_used.tsv")
if used == "-":
    rows = []
else:
    with open(used) as channel:
        rows = [line.rstrip("\n").split("\t") for line in channel][1:]
    if not rows:
        sys.exit("FAIL spares_left: the mapping's report lists no spare")
taken = {row[1] for row in rows}

groups = {}
errors = []
pattern = re.compile(r"spare_(\d+)_(.+)_(\d+)$")
for inst in block.getInsts():
    match = pattern.match(inst.getName())
    if not match:
        continue
    group, kind = int(match.group(1)), match.group(2)
    if kind == "tielo":
        continue
    if kind not in per_group:
        errors.append(f"{inst.getName()} is of no type in the spare mix")
        continue
    entry = groups.setdefault(group, {"box": None, "free": {}, "taken": {}})
    box = inst.getBBox()
    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if entry["box"] is None:
        entry["box"] = corners
    else:
        entry["box"] = tuple(min(a, b) if i < 2 else max(a, b) for i, (a, b) in enumerate(zip(entry["box"], corners)))
    name = inst.getName()
    sequential = inst.getMaster().isSequential()
    if name in taken:
        # a taken gate drives a net, and a taken flip-flop's data input left its tie net
        if sequential:
            net = inst.findITerm("D").getNet()
            if net is None or net.getName().startswith(f"spare_{group}_low_"):
                errors.append(f"taken spare {name}: its data input is still tied")
        elif not any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms()):
            errors.append(f"taken spare {name}: its output drives nothing")
        entry["taken"][kind] = entry["taken"].get(kind, 0) + 1
        taken.discard(name)
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if iterm.isInputSignal() and (not sequential or pin == "D"):
            if net is None or not re.match(rf"spare_{group}_low_\d+$", net.getName()):
                errors.append(f"free spare {name}: input {pin} is not on its group's tie net")
        if iterm.isOutputSignal() and not sequential and net is not None:
            errors.append(f"free spare {name}: output {pin} drives {net.getName()}")
    entry["free"][kind] = entry["free"].get(kind, 0) + 1

errors += [f"the mapping's report names {name}, which is no spare on this top" for name in sorted(taken)]
for group, entry in sorted(groups.items()):
    for kind in types:
        count = entry["free"].get(kind, 0) + entry["taken"].get(kind, 0)
        if count != per_group[kind]:
            errors.append(f"group {group} has {count} spares of {kind}, the mix {per_group[kind]}")
if len(groups) != 8:
    errors.append(f"{len(groups)} spare groups, not 8")

print("group\tx0 um\ty0 um\tx1 um\ty1 um\t" + "\t".join(types) + "\tfree\ttaken")
totals = {kind: 0 for kind in types}
for group, entry in sorted(groups.items()):
    box = "\t".join(f"{value / dbu:.2f}" for value in entry["box"])
    counts = [entry["free"].get(kind, 0) for kind in types]
    for kind, count in zip(types, counts):
        totals[kind] += count
    print(f"{group}\t{box}\t" + "\t".join(map(str, counts)) + f"\t{sum(counts)}\t{sum(entry['taken'].values())}")
print("all\t\t\t\t\t" + "\t".join(str(totals[kind]) for kind in types) + f"\t{sum(totals.values())}\t{len(rows)}")

for error in errors:
    print(f"FAIL spares_left: {error}")
if errors:
    sys.exit(1)
