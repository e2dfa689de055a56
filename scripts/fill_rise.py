#!/usr/bin/env python3
import argparse
import os
import sys

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
WIRE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
HEADER_KEYWORDS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                   "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class Failure(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


# wire in um per layer of each regular net, and the routing layers in the order of their tracks
def read_def(path):
    units = None
    layers = []
    nets = {}
    segments = {}
    statement = []
    in_nets = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if not in_nets:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "TRACKS" and "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                    if layer not in layers:
                        layers.append(layer)
                elif words[0] == "NETS":
                    in_nets = True
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                in_nets = False
                continue
            for word in words:
                if word.endswith(";") and word != ";":
                    statement.append(word[:-1])
                    word = ";"
                if word == ";":
                    name, wire, pieces = net_wire(statement, path, number)
                    nets[plain_name(name)] = wire
                    segments[plain_name(name)] = pieces
                    statement = []
                else:
                    statement.append(word)
    if units is None:
        raise Failure(f"{path} has no UNITS DISTANCE MICRONS line")
    if statement:
        raise Failure(f"{path} ends inside a net statement")
    if not nets:
        raise Failure(f"{path} has no nets")
    for wire in nets.values():
        for layer in wire:
            wire[layer] /= units
            if layer not in layers:
                layers.append(layer)
    return nets, layers, segments, units


def net_wire(words, path, number):
    if len(words) < 2 or words[0] != "-":
        raise Failure(f"{path}:{number}: net statement does not start with '- NAME'")
    name = words[1]
    wire = {}
    segments = []
    position = 2
    routing = False
    layer = None
    last = None

    def point(at):
        end = words.index(")", at)
        values = words[at + 1:end]
        if len(values) not in (2, 3):
            raise Failure(f"{path}:{number}: net {name}: point ( {' '.join(values)} ) not understood")
        return values, end + 1

    while position < len(words):
        word = words[position]
        if word == "+":
            keyword = words[position + 1]
            if keyword in ("SUBNET", "VPIN"):
                raise Failure(f"{path}:{number}: net {name}: {keyword} wiring is not read by this script")
            routing = keyword in WIRE_KEYWORDS
            if routing:
                layer = words[position + 2]
                last = None
                position += 3
            else:
                position += 2
            continue
        if not routing:
            position += 1
            continue
        if word == "NEW":
            layer = words[position + 1]
            last = None
            position += 2
        elif word == "TAPER":
            position += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif word == "RECT":
            # a patch, no length of wire
            if words[position + 1] != "(":
                raise Failure(f"{path}:{number}: net {name}: RECT without its box")
            position = words.index(")", position + 1) + 1
        elif word == "VIRTUAL":
            _, position = point(position + 1)
            last = None
        elif word == "(":
            values, position = point(position)
            if last is None:
                last = [int(values[0]), int(values[1])]
                continue
            if last == "via":
                raise Failure(f"{path}:{number}: net {name}: a path goes on after a via, which this script does not follow")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if x != last[0] and y != last[1]:
                raise Failure(f"{path}:{number}: net {name}: diagonal segment on {layer}")
            wire[layer] = wire.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            segments.append((layer, last[0], last[1], x, y))
            last = [x, y]
        elif word.startswith("(") or word.startswith(")"):
            raise Failure(f"{path}:{number}: net {name}: word {word} not understood")
        else:
            # a via, with its orientation if one follows
            last = "via"
            position += 1
            if position < len(words) and words[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                position += 1
    return name, wire, segments


def read_spef(path, keep=False):
    header = {}
    names = {}
    nets = {}
    owners = {}
    lines = [] if keep else None
    net = None
    section = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if keep:
                lines.append(line)
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if head in ("*D_NET", "*R_NET"):
                if head == "*R_NET" or len(words) != 3:
                    raise Failure(f"{path}:{number}: net line not understood: {line.strip()}")
                net = words[1]
                nets[net] = {"total": float(words[2]), "caps": []}
                section = None
                continue
            if head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                if net is None:
                    raise Failure(f"{path}:{number}: {head} outside a net")
                section = head
                continue
            if head == "*END":
                net = None
                section = None
                continue
            if net is None:
                if head in ("*NAME_MAP", "*PORTS"):
                    section = head
                elif head in HEADER_KEYWORDS:
                    header[head] = words[1:]
                    section = None
                elif section == "*NAME_MAP" and len(words) == 2 and head[1:].isdigit():
                    names[head] = words[1]
                elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    pass
                else:
                    raise Failure(f"{path}:{number}: line not understood: {line.strip()}")
                continue
            if section == "*CONN":
                if head not in ("*P", "*I") or len(words) < 3:
                    raise Failure(f"{path}:{number}: connection not understood: {line.strip()}")
                owners[words[1]] = net
            elif section == "*CAP":
                if len(words) == 3:
                    nets[net]["caps"].append((words[1], None, float(words[2])))
                elif len(words) == 4:
                    nets[net]["caps"].append((words[1], words[2], float(words[3])))
                else:
                    raise Failure(f"{path}:{number}: capacitance not understood: {line.strip()}")
            elif section in ("*RES", "*INDUC"):
                if len(words) != 4:
                    raise Failure(f"{path}:{number}: resistance not understood: {line.strip()}")
            else:
                raise Failure(f"{path}:{number}: line not understood inside net {net}: {line.strip()}")
    if "*C_UNIT" not in header or "*DELIMITER" not in header:
        raise Failure(f"{path} has no *C_UNIT or *DELIMITER line")
    if not nets:
        raise Failure(f"{path} has no nets")
    for key, entry in nets.items():
        listed = sum(cap for _, _, cap in entry["caps"])
        if abs(listed - entry["total"]) > 1e-4 * entry["total"] + 1e-8:
            raise Failure(f"{path}: net {names.get(key, key)} totals {entry['total']}, its capacitances {listed:.6g}")
    return {"header": header, "names": names, "nets": nets, "owners": owners, "lines": lines, "path": path}


def totals(spef):
    names = spef["names"]
    return {plain_name(names.get(key, key)): entry["total"] for key, entry in spef["nets"].items()}


def compare_nets(first, second, first_label, second_label):
    missing = sorted(set(first) - set(second))
    if missing:
        raise Failure(f"{len(missing)} nets of {first_label} are missing from {second_label}, e.g. {missing[0]}")
    missing = sorted(set(second) - set(first))
    if missing:
        raise Failure(f"{len(missing)} nets of {second_label} are missing from {first_label}, e.g. {missing[0]}")


def node_owner(spef, node):
    if node in spef["owners"]:
        return spef["owners"][node]
    prefix = node.rsplit(spef["header"]["*DELIMITER"][0], 1)[0]
    if prefix in spef["nets"]:
        return prefix
    raise Failure(f"{spef['path']}: node {node} belongs to no net")


def write_scaled(spef, factors, path):
    names = spef["names"]
    by_key = {key: factors[plain_name(names.get(key, key))] for key in spef["nets"]}
    scaled_total = {}
    scaled_caps = {}
    for key, entry in spef["nets"].items():
        own = by_key[key]
        values = []
        for first, second, cap in entry["caps"]:
            if second is None:
                values.append(cap * own)
            else:
                other = node_owner(spef, second if node_owner(spef, first) == key else first)
                values.append(cap * max(own, by_key[other]))
        scaled_caps[key] = values
        scaled_total[key] = sum(values)
    net = None
    section = None
    index = 0
    with open(path, "w") as target:
        for line in spef["lines"]:
            words = line.split()
            if words and words[0] == "*D_NET":
                net = words[1]
                target.write(f"*D_NET {net} {scaled_total[net]:.6g}\n")
                continue
            if words and words[0] in ("*CONN", "*RES", "*INDUC", "*END"):
                section = None
            if words and words[0] == "*CAP":
                section = "*CAP"
                index = 0
                target.write(line)
                continue
            if section == "*CAP" and words:
                words[-1] = f"{scaled_caps[net][index]:.6g}"
                index += 1
                target.write(" ".join(words) + "\n")
                continue
            target.write(line)


def main():
    parser = argparse.ArgumentParser(description="rise of wire capacitance from metal fill, and sign-off's extraction scaled by it")
    parser.add_argument("--level", required=True)
    parser.add_argument("--plain", required=True, help="nominal extraction without fill")
    parser.add_argument("--grounded", required=True, help="nominal extraction with the fill grounded")
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF of the same database")
    parser.add_argument("--signoff", required=True, help="sign-off run of the level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=float, default=100.0, help="side of a window, in um")
    parser.add_argument("--quiet", help="the fill stage's keep-outs, whose quiet lines name the quiet nets")
    parser.add_argument("--min-window-wire", type=float, default=500.0,
                        help="least wire on a layer, in um, for a window to set the layer's rise")
    arguments = parser.parse_args()

    wires, layers, segments, units = read_def(arguments.routed)
    plain = read_spef(arguments.plain)
    grounded = read_spef(arguments.grounded)
    if plain["header"]["*C_UNIT"] != grounded["header"]["*C_UNIT"]:
        raise Failure("the two extractions differ in *C_UNIT")
    before = totals(plain)
    after = totals(grounded)
    compare_nets(before, after, arguments.plain, arguments.grounded)

    # nets of the DEF without a wire are not extracted
    missing = sorted(name for name in before if name not in wires)
    if missing:
        raise Failure(f"{len(missing)} extracted nets are missing from {arguments.routed}, e.g. {missing[0]}")
    unextracted = sorted(name for name in wires if name not in before)
    routed_unextracted = [name for name in unextracted if sum(wires[name].values()) > 0]
    if routed_unextracted:
        raise Failure(f"{len(routed_unextracted)} routed nets of {arguments.routed} are not extracted, e.g. {routed_unextracted[0]}")

    # Sign-off's corner files differ from a nominal extraction only in *C_UNIT, so their figures must
    # equal the plain extraction's; otherwise the database is not the one that sign-off read.
    signoff = {}
    for corner in CORNERS:
        signoff[corner] = read_spef(os.path.join(arguments.signoff, "parasitics", corner + ".spef"), keep=True)
        figures = totals(signoff[corner])
        compare_nets(before, figures, arguments.plain, signoff[corner]["path"])
        differing = [name for name in before if abs(before[name] - figures[name]) > 1e-4 * before[name] + 1e-8]
        if differing:
            raise Failure(f"{len(differing)} nets differ between {arguments.plain} and {signoff[corner]['path']}, "
                          f"e.g. {differing[0]} {before[differing[0]]} and {figures[differing[0]]} pF: "
                          "the filled database does not hold the sign-off run's wires")

    # rise of each net
    rise = {}
    for name, cap in before.items():
        rise[name] = (after[name] - cap) / cap if cap > 0 else 0.0

    # Each net's capacitance and its rise, spread over its wire by length, summed in square windows by
    # layer: a window's rise on a layer is that of all the wire on the layer in the window.
    # Quiet nets keep wider space from fill, and their rise is taken among themselves.
    quiet = set()
    if arguments.quiet:
        with open(arguments.quiet) as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if words and words[0] == "quiet":
                    if len(words) != 3:
                        raise Failure(f"{arguments.quiet}:{number}: quiet line not understood: {line.strip()}")
                    quiet.add(plain_name(words[2]))
        unknown = sorted(quiet - set(before))
        if unknown:
            raise Failure(f"{len(unknown)} quiet nets of {arguments.quiet} are not extracted, e.g. {unknown[0]}")
        if not quiet:
            raise Failure(f"{arguments.quiet} names no quiet net")

    window = arguments.window * units
    plain_sum = {}
    rise_sum = {}
    wire_sum = {}
    for name, cap in before.items():
        length = sum(wires[name].values()) * units
        if cap <= 0 or length == 0:
            continue
        per_unit = cap / length
        rise_per_unit = (after[name] - cap) / length
        for layer, x0, y0, x1, y1 in segments[name]:
            low, high = sorted((x0, x1)) if y0 == y1 else sorted((y0, y1))
            across = int(y0 // window) if y0 == y1 else int(x0 // window)
            position = low
            while position < high:
                edge = min(high, (position // window + 1) * window)
                along = int(position // window)
                cell = (name in quiet, layer, along, across) if y0 == y1 else (name in quiet, layer, across, along)
                piece = edge - position
                plain_sum[cell] = plain_sum.get(cell, 0.0) + per_unit * piece
                rise_sum[cell] = rise_sum.get(cell, 0.0) + rise_per_unit * piece
                wire_sum[cell] = wire_sum.get(cell, 0.0) + piece / units
                position = edge
    least = {False: arguments.min_window_wire, True: arguments.min_window_wire / 5}
    window_rise = {cell: rise_sum[cell] / plain_sum[cell] for cell in plain_sum
                   if wire_sum[cell] >= least[cell[0]] and plain_sum[cell] > 0}
    if not any(not cell[0] for cell in window_rise):
        raise Failure(f"no window holds {arguments.min_window_wire:g} um of wire on a layer")
    layer_rise = {}
    worst_window = {}
    counted = {}
    for cell, value in window_rise.items():
        key = cell[:2]
        counted[key] = counted.get(key, 0) + 1
        if key not in layer_rise or value > layer_rise[key]:
            layer_rise[key] = max(value, 0.0)
            worst_window[key] = cell
    overall = max(value for key, value in layer_rise.items() if not key[0])
    # a layer with too little quiet wire takes the other nets' rise
    for layer in layers:
        if (False, layer) in layer_rise and (True, layer) not in layer_rise:
            layer_rise[(True, layer)] = layer_rise[(False, layer)]

    # each net raised by the rises of its layers, weighted by its wire on each, and never below its own
    factors = {}
    own_higher = []
    for name in before:
        length = sum(wires[name].values())
        if length > 0:
            raised = sum(wire / length * layer_rise.get((name in quiet, layer), overall)
                         for layer, wire in wires[name].items())
        else:
            raised = overall
        factors[name] = 1 + max(raised, rise[name])
        if rise[name] > raised:
            own_higher.append(name)

    # report
    rises = sorted(rise.values())
    print(f"fill rise of {arguments.level}: {arguments.plain} without fill, {arguments.grounded} with the fill grounded, "
          f"wire from {arguments.routed}")
    print(f"A layer's rise is the largest, over windows of {arguments.window:g} um with at least "
          f"{arguments.min_window_wire:g} um of wire on it ({arguments.min_window_wire / 5:g} um for quiet nets), of the "
          "rise of all the wire on that layer in the window, each net's capacitance with and without fill spread over "
          "its wire by length, for quiet nets and the others apart.")
    print("Each net is raised by its layers' rises, weighted by its wire on each, or by its own rise where that is "
          "higher; a net without wire by the largest layer rise; a coupling capacitance takes the larger factor of its "
          "two nets.")
    print()
    print(f"{'nets':<7} {'layer':<10} {'windows':>8} {'largest rise':>13}  window (um)")
    for kind in (False, True):
        for layer in layers:
            label = "quiet" if kind else "other"
            key = (kind, layer)
            if key in worst_window:
                _, _, column, row = worst_window[key]
                print(f"{label:<7} {layer:<10} {counted[key]:>8} {100 * layer_rise[key]:>12.1f}%  "
                      f"({column * arguments.window:g}, {row * arguments.window:g})")
            elif key in layer_rise:
                print(f"{label:<7} {layer:<10} {0:>8} {100 * layer_rise[key]:>12.1f}%  as the other nets")
            else:
                print(f"{label:<7} {layer:<10} {0:>8} {'-':>13}")
    print(f"quiet nets: {len(quiet)}" + (f" from {arguments.quiet}" if arguments.quiet else ", none given"))
    print()
    print(f"nets extracted {len(before)}; {len(own_higher)} take their own rise, above their layers'"
          + (f" (largest {100 * max(rise[name] for name in own_higher):.1f}%, {max(own_higher, key=rise.get)})" if own_higher else ""))
    print(f"nets of the DEF without wire and not extracted: {len(unextracted)}" + (f" ({' '.join(unextracted[:8])})" if unextracted else ""))
    print(f"net rise: mean {100 * sum(rises) / len(rises):.1f}%, median {100 * rises[len(rises) // 2]:.1f}%, "
          f"largest {100 * rises[-1]:.1f}% ({max(rise, key=rise.get)})")
    print(f"net factor: mean {sum(factors.values()) / len(factors):.3f}, largest {max(factors.values()):.3f}")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "factors.tsv"), "w") as table:
        table.write("net\tplain_pf\tgrounded_pf\trise\twire_um\tfactor\n")
        for name in sorted(before):
            table.write(f"{name}\t{before[name]:.6g}\t{after[name]:.6g}\t{rise[name]:.4f}\t"
                        f"{sum(wires[name].values()):.2f}\t{factors[name]:.4f}\n")
    for corner in CORNERS:
        path = os.path.join(arguments.out, corner + ".spef")
        write_scaled(signoff[corner], factors, path)
        print(f"scaled {signoff[corner]['path']} to {path}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL: {failure}")
        sys.exit(1)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
