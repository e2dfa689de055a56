#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'"[^"]*"|\S+')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER"}


class Failures:
    def __init__(self):
        self.messages = []

    def add(self, message):
        self.messages.append(message)

    def stop_if_any(self):
        if self.messages:
            for message in self.messages:
                print(f"antenna_lef: error: {message}", file=sys.stderr)
            sys.exit(1)


def tokens_of(text):
    text = "\n".join(line.split("#", 1)[0] if '"' not in line else line for line in text.splitlines())
    return TOKEN.findall(text)


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def block_end(tokens, start, name):
    for j in range(start, len(tokens) - 1):
        if tokens[j].upper() == "END" and tokens[j + 1] == name:
            return j
    raise ValueError(f"no END {name}")


def rectangle_area(values):
    x1, y1, x2, y2 = (float(v) for v in values)
    return abs(x2 - x1) * abs(y2 - y1)


def polygon_area(values):
    points = [(float(values[i]), float(values[i + 1])) for i in range(0, len(values) - 1, 2)]
    total = 0.0
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        total += xa * yb - xb * ya
    return abs(total) / 2


def generated_via(params, scale):
    cut_x, cut_y = (float(v) / scale for v in params["CUTSIZE"])
    space_x, space_y = (float(v) / scale for v in params["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (float(v) / scale for v in params["ENCLOSURE"])
    rows, columns = (int(v) for v in params.get("ROWCOL", ("1", "1")))
    bottom, cut, top = params["LAYERS"]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    return [
        (bottom, (width + 2 * bottom_x) * (height + 2 * bottom_y)),
        (cut, rows * columns * cut_x * cut_y),
        (top, (width + 2 * top_x) * (height + 2 * top_y)),
    ]


class Library:
    def __init__(self, failures):
        self.failures = failures
        self.routing_width = {}
        self.layer_type = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        i = 0
        while i < len(tokens):
            keyword = tokens[i].upper()
            if keyword in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE"):
                name = tokens[i + 1]
                end = block_end(tokens, i + 2, name)
                body = tokens[i + 2:end]
                if keyword == "LAYER":
                    self.read_layer(name, body)
                elif keyword == "VIA":
                    self.read_via(name, body, path)
                elif keyword == "MACRO":
                    self.read_macro(name, body, path)
                i = end + 2
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                i = block_end(tokens, i + 1, tokens[i]) + 2
            elif keyword == "END" and i + 1 < len(tokens) and tokens[i + 1].upper() == "LIBRARY":
                break
            else:
                while i < len(tokens) and tokens[i] != ";":
                    i += 1
                i += 1

    def read_layer(self, name, body):
        for statement in statements(body):
            keyword = statement[0].upper()
            if keyword == "TYPE":
                self.layer_type[name] = statement[1].upper()
            elif keyword == "WIDTH" and len(statement) == 2:
                self.routing_width[name] = float(statement[1])

    def read_via(self, name, body, path):
        shapes = []
        params = {}
        layer = None
        for statement in statements(body[1:] if body and body[0].upper() in ("DEFAULT", "GENERATED") else body):
            keyword = statement[0].upper()
            values = statement[3:] if len(statement) > 1 and statement[1].upper() == "MASK" else statement[1:]
            if keyword == "LAYER":
                layer = statement[1]
            elif keyword == "RECT":
                shapes.append((layer, rectangle_area(values)))
            elif keyword == "POLYGON":
                shapes.append((layer, polygon_area(values)))
            elif keyword in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "LAYERS"):
                params[keyword] = statement[1:]
            elif keyword == "PATTERN":
                self.failures.add(f"{path}: via {name} has a cut PATTERN, which is not handled")
        if params:
            shapes = generated_via(params, 1.0)
        self.vias[name] = shapes

    def read_macro(self, name, body, path):
        macro = {"class": None, "pins": {}}
        i = 0
        while i < len(body):
            keyword = body[i].upper()
            if keyword == "PIN":
                pin = body[i + 1]
                end = block_end(body, i + 2, pin)
                macro["pins"][pin] = self.read_pin(name, pin, body[i + 2:end], path)
                i = end + 2
            elif keyword == "OBS":
                while body[i].upper() != "END":
                    i += 1
                i += 1
            else:
                j = i
                while j < len(body) and body[j] != ";":
                    j += 1
                if keyword == "CLASS":
                    macro["class"] = body[i + 1].upper()
                i = j + 1
        self.macros[name] = macro

    def read_pin(self, macro, pin, body, path):
        data = {
            "direction": None,
            "use": "SIGNAL",
            "gate": 0.0,
            "diff": 0.0,
            "metal": defaultdict(float),
            "cut": defaultdict(float),
        }
        model = "OXIDE1"
        i = 0
        while i < len(body):
            if body[i].upper() == "PORT":
                while body[i].upper() != "END":
                    i += 1
                i += 1
                continue
            j = i
            while body[j] != ";":
                j += 1
            statement = body[i:j]
            keyword = statement[0].upper()
            if keyword == "DIRECTION":
                data["direction"] = statement[1].upper()
            elif keyword == "USE":
                data["use"] = statement[1].upper()
            elif keyword == "ANTENNAMODEL":
                model = statement[1].upper()
            elif keyword == "ANTENNAGATEAREA":
                if model != "OXIDE1":
                    self.failures.add(f"{path}: {macro}/{pin} gives gate area under {model}, only OXIDE1 is handled")
                data["gate"] += float(statement[1])
            elif keyword == "ANTENNADIFFAREA":
                data["diff"] += float(statement[1])
            elif keyword in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
                if len(statement) != 4 or statement[2].upper() != "LAYER":
                    self.failures.add(f"{path}: {macro}/{pin} gives {keyword} without a layer")
                else:
                    kind = "metal" if keyword == "ANTENNAPARTIALMETALAREA" else "cut"
                    data[kind][statement[3]] += float(statement[1])
            i = j + 1
        return data


class Design:
    def __init__(self, path, library, failures):
        self.library = library
        self.failures = failures
        self.path = path
        self.scale = 1000.0
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.special_nets = set()
        self.nets = {}
        sections = defaultdict(list)
        section = None
        with open(path) as handle:
            for line in handle:
                head = line.split(None, 1)[0] if line.strip() else ""
                if section is None and head in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = head
                    continue
                if section is not None and line.startswith("END " + section):
                    section = None
                    continue
                if section is not None:
                    sections[section].append(line)
                elif head == "UNITS":
                    self.scale = float(line.split()[3])
        for name in ("COMPONENTS", "PINS", "NETS"):
            if not sections[name]:
                failures.add(f"{path}: no {name} section")
        self.read_vias(sections["VIAS"])
        self.read_rules(sections["NONDEFAULTRULES"])
        self.read_components(sections["COMPONENTS"])
        self.read_pins(sections["PINS"])
        for statement in statements(tokens_of("".join(sections["SPECIALNETS"]))):
            if statement and statement[0] == "-":
                self.special_nets.add(statement[1])
        self.read_nets(sections["NETS"])

    def read_vias(self, lines):
        for statement in statements(tokens_of("".join(lines))):
            name = statement[1]
            params = {}
            shapes = []
            i = 2
            while i < len(statement):
                if statement[i] != "+":
                    self.failures.add(f"{self.path}: via {name}: unexpected '{statement[i]}'")
                    break
                keyword = statement[i + 1].upper()
                if keyword == "RECT":
                    values = [v for v in statement[i + 3:i + 12] if v not in ("(", ")")][:4]
                    shapes.append((statement[i + 2], rectangle_area(values) / self.scale ** 2))
                    i += 11
                    continue
                if keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
                    params[keyword] = statement[i + 2:i + 4]
                    i += 4
                elif keyword == "LAYERS":
                    params[keyword] = statement[i + 2:i + 5]
                    i += 5
                elif keyword == "ENCLOSURE":
                    params[keyword] = statement[i + 2:i + 6]
                    i += 6
                elif keyword == "VIARULE":
                    i += 3
                elif keyword in ("ORIGIN", "OFFSET"):
                    i += 4 if keyword == "ORIGIN" else 6
                else:
                    self.failures.add(f"{self.path}: via {name}: '+ {keyword}' is not handled")
                    break
            if params:
                shapes = generated_via(params, self.scale)
            self.vias[name] = shapes

    def read_rules(self, lines):
        for statement in statements(tokens_of("".join(lines))):
            widths = {}
            for i, token in enumerate(statement):
                if token == "LAYER" and statement[i + 2] == "WIDTH":
                    widths[statement[i + 1]] = float(statement[i + 3]) / self.scale
                if token == "WIREEXT":
                    self.failures.add(f"{self.path}: rule {statement[1]} sets WIREEXT, which is not handled")
            self.rules[statement[1]] = widths

    def read_components(self, lines):
        for statement in statements(tokens_of("".join(lines))):
            name, master = statement[1], statement[2]
            if master not in self.library.macros:
                self.failures.add(f"{self.path}: component {name} has master {master}, which is in no LEF")
            self.components[name] = master

    def read_pins(self, lines):
        for statement in statements(tokens_of("".join(lines))):
            name = statement[1]
            if "NET" not in statement:
                self.failures.add(f"{self.path}: pin {name} names no net")
                continue
            self.pins[name] = statement[statement.index("NET") + 1]

    def read_nets(self, lines):
        for statement in statements(tokens_of("".join(lines))):
            if not statement or statement[0] != "-":
                self.failures.add(f"{self.path}: net statement '{' '.join(statement[:6])}' is not understood")
                continue
            name = statement[1]
            net = {"connections": [], "metal": defaultdict(float), "cut": defaultdict(float)}
            i = 2
            while i < len(statement) and statement[i] == "(":
                net["connections"].append((statement[i + 1], statement[i + 2]))
                if statement[i + 3] != ")":
                    self.failures.add(f"{self.path}: net {name}: connection '{' '.join(statement[i:i + 4])}' is not understood")
                i += 4
            rule = None
            wiring = []
            while i < len(statement):
                if statement[i] != "+":
                    self.failures.add(f"{self.path}: net {name}: '{statement[i]}' is not understood")
                    break
                keyword = statement[i + 1].upper()
                j = i + 2
                while j < len(statement) and statement[j] != "+":
                    j += 1
                if keyword in WIRING:
                    wiring.append(statement[i + 2:j])
                elif keyword == "NONDEFAULTRULE":
                    rule = statement[i + 2]
                    if rule not in self.rules:
                        self.failures.add(f"{self.path}: net {name} uses rule {rule}, which is not defined")
                elif keyword not in ("USE", "SOURCE", "WEIGHT", "PROPERTY", "FIXEDBUMP", "ORIGINAL", "PATTERN"):
                    self.failures.add(f"{self.path}: net {name}: '+ {keyword}' is not understood")
                i = j
            for tokens in wiring:
                self.read_wiring(name, net, tokens, self.rules.get(rule, {}))
            self.nets[name] = net

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        return self.library.vias.get(name)

    def read_wiring(self, name, net, tokens, rule):
        library = self.library
        scale = self.scale
        paths = []
        current = []
        for token in tokens:
            if token == "NEW":
                paths.append(current)
                current = []
            else:
                current.append(token)
        paths.append(current)

        def fail(detail):
            self.failures.add(f"{self.path}: net {name}: {detail}")

        for path in paths:
            if not path or library.layer_type.get(path[0]) != "ROUTING":
                fail(f"wiring '{' '.join(path[:4])}' does not start on a routing layer")
                continue
            layer = path[0]
            tapered = False
            point = None
            extension = None
            drawn = False
            i = 1
            while i < len(path):
                token = path[i]
                width = library.routing_width[layer] if tapered else rule.get(layer, library.routing_width[layer])
                if token == "(":
                    close = path.index(")", i)
                    values = path[i + 1:close]
                    if len(values) not in (2, 3):
                        fail(f"point '{' '.join(path[i:close + 1])}' is not understood")
                        break
                    x = point[0] if values[0] == "*" else float(values[0])
                    y = point[1] if values[1] == "*" else float(values[1])
                    end_extension = float(values[2]) / scale if len(values) == 3 else None
                    if point is not None:
                        if x != point[0] and y != point[1]:
                            fail(f"segment {point} to ({x}, {y}) on {layer} is not orthogonal")
                            break
                        length = (abs(x - point[0]) + abs(y - point[1])) / scale
                        start = width / 2 if extension is None else extension
                        end = width / 2 if end_extension is None else end_extension
                        net["metal"][layer] += width * (length + start + end)
                        drawn = True
                    point = (x, y)
                    extension = end_extension
                    i = close + 1
                elif token == "MASK":
                    i += 2
                elif token == "TAPER":
                    tapered = True
                    i += 1
                elif token in ("TAPERRULE", "STYLE"):
                    fail(f"{token} wiring is not handled")
                    break
                elif token == "VIRTUAL":
                    close = path.index(")", i)
                    values = path[i + 2:close]
                    x = point[0] if values[0] == "*" else float(values[0])
                    y = point[1] if values[1] == "*" else float(values[1])
                    point = (x, y)
                    extension = None
                    i = close + 1
                elif token == "RECT":
                    close = path.index(")", i)
                    values = path[i + 2:close]
                    if point is None or len(values) != 4:
                        fail(f"patch '{' '.join(path[i:close + 1])}' is not understood")
                        break
                    net["metal"][layer] += rectangle_area(values) / scale ** 2
                    drawn = True
                    i = close + 1
                else:
                    shapes = self.via_shapes(token)
                    if shapes is None or point is None:
                        fail(f"'{token}' on {layer} is not understood")
                        break
                    i += 1
                    if i < len(path) and path[i] in ORIENTS:
                        i += 1
                    count = 1
                    if i < len(path) and path[i] == "DO":
                        count = int(path[i + 1]) * int(path[i + 3])
                        i += 7
                    touched = []
                    for shape_layer, area in shapes:
                        kind = library.layer_type.get(shape_layer)
                        if kind == "ROUTING":
                            net["metal"][shape_layer] += area * count
                            if shape_layer not in touched:
                                touched.append(shape_layer)
                        elif kind == "CUT":
                            net["cut"][shape_layer] += area * count
                        else:
                            fail(f"via {token} has a shape on unknown layer {shape_layer}")
                    if layer not in touched:
                        fail(f"via {token} does not touch {layer}")
                        break
                    others = [other for other in touched if other != layer]
                    if others:
                        layer = others[0]
                    tapered = False
                    extension = None
                    drawn = True
            else:
                if not drawn:
                    fail(f"wiring '{' '.join(path[:8])}' draws no metal")


def pin_antenna(design, pin, direction, failures):
    net_name = design.pins.get(pin)
    if net_name is None or net_name not in design.nets:
        failures.add(f"pin {pin}: its net cannot be found in {design.path}")
        return None
    if net_name in design.special_nets:
        failures.add(f"pin {pin}: net {net_name} is a special net, its wiring is not read")
    net = design.nets[net_name]
    result = {
        "net": net_name,
        "gate": 0.0,
        "diff": 0.0,
        "metal": defaultdict(float, net["metal"]),
        "cut": defaultdict(float, net["cut"]),
        "counted": [],
    }
    for component, terminal in net["connections"]:
        if component == "PIN":
            if terminal != pin:
                result["counted"].append(f"PIN {terminal}")
            continue
        master_name = design.components.get(component)
        if master_name is None:
            failures.add(f"pin {pin}: net {net_name} connects {component}, which is not a component")
            continue
        master = design.library.macros.get(master_name)
        if master is None:
            continue
        data = master["pins"].get(terminal)
        if data is None:
            failures.add(f"pin {pin}: {master_name} has no pin {terminal} ({component})")
            continue
        result["gate"] += data["gate"]
        result["diff"] += data["diff"]
        note = f"{component}/{terminal} {master_name}"
        if data["gate"]:
            note += f" gate {data['gate']:.4f}"
        if data["diff"]:
            note += f" diff {data['diff']:.4f}"
        if master["class"] == "BLOCK":
            for layer, area in data["metal"].items():
                result["metal"][layer] += area
                note += f" {layer} {area:.4f}"
            for layer, area in data["cut"].items():
                result["cut"][layer] += area
                note += f" {layer} {area:.4f}"
        result["counted"].append(note)
    if direction == "INPUT" and result["gate"] == 0:
        failures.add(f"input pin {pin}: net {net_name} reaches no gate")
    if direction == "OUTPUT" and result["diff"] == 0:
        failures.add(f"output pin {pin}: net {net_name} has no driver")
    if direction == "INOUT" and result["gate"] == 0 and result["diff"] == 0:
        failures.add(f"inout pin {pin}: net {net_name} has neither gate nor diffusion")
    return result


def antenna_lines(result, indent, routing, cuts):
    lines = []
    for layer in routing:
        if result["metal"].get(layer, 0) > 0:
            lines.append(f"{indent}ANTENNAPARTIALMETALAREA {result['metal'][layer]:.4f} LAYER {layer} ;\n")
    for layer in cuts:
        if result["cut"].get(layer, 0) > 0:
            lines.append(f"{indent}ANTENNAPARTIALCUTAREA {result['cut'][layer]:.4f} LAYER {layer} ;\n")
    if result["diff"] > 0:
        lines.append(f"{indent}ANTENNADIFFAREA {result['diff']:.4f} ;\n")
    if result["gate"] > 0:
        lines.append(f"{indent}ANTENNAMODEL OXIDE1 ;\n")
        lines.append(f"{indent}  ANTENNAGATEAREA {result['gate']:.4f} ;\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Add antenna data from a routed DEF to an abstract LEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    failures = Failures()

    library = Library(failures)
    for path in arguments.lef:
        library.read(path)
    if not library.routing_width:
        failures.add("no routing layer with a default width in the LEFs given")
    failures.stop_if_any()

    design = Design(arguments.def_file, library, failures)
    routing = [name for name, kind in library.layer_type.items() if kind == "ROUTING" and name in library.routing_width]
    cuts = [name for name, kind in library.layer_type.items() if kind == "CUT" and name != "Cont"]
    with open(arguments.abstract) as handle:
        abstract = handle.readlines()

    # metal and cut areas are summed shape by shape, overlaps not removed, so they read slightly high
    output = []
    rows = []
    kinds = defaultdict(int)
    pin = None
    for number, line in enumerate(abstract, 1):
        output.append(line)
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin = {"name": words[1], "direction": None}
        elif pin is not None and words[:1] == ["DIRECTION"]:
            pin["direction"] = words[1]
        elif pin is not None and words[:1] and words[0].startswith("ANTENNA"):
            failures.add(f"{arguments.abstract}:{number}: pin {pin['name']} already has antenna data")
        elif pin is not None and words[:1] == ["USE"]:
            use = words[1]
            if use in ("POWER", "GROUND"):
                kinds["supply"] += 1
            elif pin["direction"] is None:
                failures.add(f"{arguments.abstract}:{number}: pin {pin['name']} has no DIRECTION before USE")
            else:
                result = pin_antenna(design, pin["name"], pin["direction"], failures)
                if result is not None:
                    indent = line[:len(line) - len(line.lstrip())]
                    output.extend(antenna_lines(result, indent, routing, cuts))
                    kinds[pin["direction"].lower()] += 1
                    if result["diff"] > 0 and pin["direction"] == "INPUT":
                        kinds["input with diode"] += 1
                    if result["gate"] > 0 and pin["direction"] == "OUTPUT":
                        kinds["output with gates"] += 1
                    rows.append((pin, result))
            pin["done"] = True
        elif pin is not None and words == ["END", pin["name"]]:
            if not pin.get("done"):
                failures.add(f"{arguments.abstract}:{number}: pin {pin['name']} has no USE line")
            pin = None
    if not rows:
        failures.add(f"{arguments.abstract}: no signal pin found")
    failures.stop_if_any()

    with open(arguments.out, "w") as handle:
        handle.writelines(output)
    with open(arguments.report, "w") as handle:
        header = ["pin", "direction", "net", "gate_area", "diff_area"] + routing + cuts + ["instance_pins"]
        handle.write("\t".join(header) + "\n")
        for pin, result in rows:
            fields = [pin["name"], pin["direction"], result["net"], f"{result['gate']:.4f}", f"{result['diff']:.4f}"]
            fields += [f"{result['metal'].get(layer, 0):.4f}" for layer in routing]
            fields += [f"{result['cut'].get(layer, 0):.4f}" for layer in cuts]
            fields.append("; ".join(result["counted"]))
            handle.write("\t".join(fields) + "\n")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"antenna_lef: {arguments.out}: {len(rows)} signal pins annotated ({summary})")


if __name__ == "__main__":
    main()
