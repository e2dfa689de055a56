#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\[]+(?:\[[^\]]*\])?')
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
VARIABLE = re.compile(r"\$(\w+)")
CLOCK_TOLERANCE = 0.01

# A_CLK energy per cycle by the enables at the rising edge
READ = {"A_MEN": True, "A_WEN": False, "A_REN": True}
WRITE = {"A_MEN": True, "A_WEN": True, "A_REN": False}
IDLE_ENABLED = {"A_MEN": True, "A_WEN": False, "A_REN": False}
IDLE = {"A_MEN": False, "A_WEN": False, "A_REN": False}

# pins counted per transition, with the condition of the group used
TOGGLED = [("A_MEN", {}, 1), ("A_WEN", {"A_MEN": True}, 1), ("A_REN", {"A_MEN": True}, 1),
           ("A_ADDR", {"A_MEN": True}, 9), ("A_DIN", {"A_MEN": True}, 64), ("A_BM", {"A_MEN": True}, 64)]


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# liberty

def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read the bank's Liberty: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: the file ends inside a group")
        position += 1
        return tokens[position - 1]

    while position < len(tokens):
        name = take()
        if name == "}":
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced '}}'")
            stack.pop()
            continue
        if name == ";":
            continue
        mark = take()
        if mark == ":":
            stack[-1].attributes[name] = unquote(take())
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if mark != "(":
            raise Failure(f"{path}: cannot parse '{name} {mark}'")
        args = []
        while True:
            token = take()
            if token == ")":
                break
            if token != ",":
                args.append(unquote(token))
        following = tokens[position] if position < len(tokens) else ";"
        if following == "{":
            position += 1
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attributes[name] = args
            if following == ";":
                position += 1
    if len(stack) != 1:
        raise Failure(f"{path}: the file ends inside a group")
    return root


def condition(when):
    literals = {}
    for term in re.split(r"\s*&\s*", when.strip()):
        match = re.fullmatch(r"(!?)\s*(\w+)", term)
        if not match:
            return None
        literals[match.group(2)] = match.group(1) != "!"
    return literals


def label(literals):
    return " & ".join(("" if level else "!") + name for name, level in literals.items()) or "no condition"


def scalar(group, kind):
    tables = group.find(kind)
    if len(tables) != 1 or len(tables[0].attributes.get("values", [])) != 1:
        return None
    try:
        return float(tables[0].attributes["values"][0])
    except ValueError:
        return None


def pin_groups(cell, base):
    pins = []
    for group in cell.groups:
        if group.kind == "pin" and group.args and group.args[0].split("[")[0] == base:
            pins.append(group)
        if group.kind == "bus" and group.args == [base]:
            pins += [pin for pin in group.find("pin") if pin.args and pin.args[0].split("[")[0] == base]
    return pins


def energy(cell, pin_name, wanted):
    found = []
    for pin in pin_groups(cell, pin_name):
        for power in pin.find("internal_power"):
            when = power.attributes.get("when")
            if (condition(when) if when is not None else {}) != wanted:
                continue
            rise = scalar(power, "rise_power")
            fall = scalar(power, "fall_power")
            if rise is None or fall is None:
                raise Failure(f"internal_power on {pin_name} when {label(wanted)} has no scalar rise and fall energy")
            found.append((rise, fall))
    if not found:
        raise Failure(f"no internal_power on {pin_name} when {label(wanted)}")
    if len(set(found)) != 1:
        raise Failure(f"the internal_power groups on {pin_name} when {label(wanted)} differ")
    return found[0]


def read_views(path):
    root = parse_liberty(path)
    libraries = root.find("library")
    cells = [cell for library in libraries for cell in library.find("cell") if cell.args == [CELL]]
    if len(libraries) != 1 or len(cells) != 1:
        raise Failure(f"{path}: expected one library holding the cell {CELL}")
    library = libraries[0]
    cell = cells[0]

    farads = {"ff": 1e-15, "pf": 1e-12}
    watts = {"1pw": 1e-12, "1nw": 1e-9, "1uw": 1e-6, "1mw": 1e-3}
    load_unit = library.attributes.get("capacitive_load_unit")
    leakage_unit = str(library.attributes.get("leakage_power_unit", "")).lower()
    if not isinstance(load_unit, list) or len(load_unit) != 2 or load_unit[1].lower() not in farads:
        raise Failure(f"{path}: capacitive_load_unit {load_unit} not understood")
    if library.attributes.get("voltage_unit") != "1V":
        raise Failure(f"{path}: voltage_unit {library.attributes.get('voltage_unit')} not understood")
    if leakage_unit not in watts:
        raise Failure(f"{path}: leakage_power_unit '{leakage_unit}' not understood")
    try:
        leakage = float(cell.attributes["cell_leakage_power"]) * watts[leakage_unit]
    except (KeyError, ValueError):
        raise Failure(f"{path}: {CELL} has no cell_leakage_power")

    joule = float(load_unit[0]) * farads[load_unit[1].lower()]
    views = {"leakage": leakage}
    for name, literals in [("read", READ), ("write", WRITE), ("idle_enabled", IDLE_ENABLED), ("idle", IDLE)]:
        views[name] = sum(energy(cell, "A_CLK", literals)) * joule
    for pin, literals, _ in TOGGLED:
        views[pin] = sum(energy(cell, pin, literals)) / 2 * joule
    return views


# sign-off's run

def read_activity(path):
    activity = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read the activity: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            break
        if not line.strip():
            continue
        match = ACTIVITY.match(line)
        try:
            if not match:
                raise ValueError
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
    return activity


def read_banks(path):
    banks = {}
    try:
        lines = [line for line in open(path).read().split("\n") if line]
    except OSError as error:
        raise Failure(f"cannot read sign-off's instance power: {error}")
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        raise Failure(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_HEADER):
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
        if fields[1] != CELL:
            continue
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
        banks[fields[0]] = {"internal": internal, "switching": switching, "leakage": leakage, "total": total}
    return banks


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read sign-off's report: {error}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise Failure(f"{path}: no figure power_mw")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise Failure(f"{path}: sign-off's power check is '{status}', not pass")
    return power


# The configuration's includes may name [vars] entries and environment variables, as sign-off reads them.
def read_configuration(path, variables=None, seen=()):
    try:
        with open(path, "rb") as handle:
            configuration = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read the configuration: {error}")
    if variables is None:
        variables = configuration.get("vars", {})
    includes = configuration.get("include", [])
    goals = [goal for goal in configuration.get("goal", []) if goal.get("figure") == "power_mw"]
    for include in [includes] if isinstance(includes, str) else includes:
        name = VARIABLE.sub(lambda match: str(variables.get(match.group(1), os.environ.get(match.group(1), match.group(0)))),
                            include)
        if "$" in name or name in seen:
            raise Failure(f"{path}: include '{include}' cannot be resolved")
        goals += read_configuration(name, variables, seen + (path,))[1]
    return configuration, goals


def main():
    parser = argparse.ArgumentParser(description="the cluster's power with each bank access at its Liberty energy")
    parser.add_argument("run", help="sign-off run folder of the top, e.g. build/signoff/mbf_cluster_eco")
    parser.add_argument("--config", required=True, help="the run's configuration, which holds the power goal")
    parser.add_argument("--liberty", required=True, help="the bank's typical Liberty")
    parser.add_argument("--period", required=True, help="the grade's clock period in ns")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--clock", default="CORE_CLK")
    arguments = parser.parse_args()

    try:
        period = float(arguments.period)
        if not period > 0:
            raise ValueError
    except ValueError:
        print(f"FAIL bank_power: the clock period '{arguments.period}' is not a number of ns")
        sys.exit(1)
    grade = f"{1000 / period:.4g} MHz ({arguments.period} ns)"
    try:
        estimate(arguments, period, grade)
    except Failure as failure:
        print(f"FAIL bank_power, {grade}: {failure}")
        sys.exit(1)


def estimate(arguments, period, grade):
    configuration, goals = read_configuration(arguments.config)
    if not goals or any(not isinstance(goal.get("max"), (int, float)) for goal in goals):
        raise Failure(f"{arguments.config}: no [[goal]] with figure power_mw and a max")
    goal = min(goal["max"] for goal in goals)
    configured = configuration.get("vars", {}).get("period")
    if configured is not None and not re.fullmatch(r"\d*\.?\d+", str(configured)):
        raise Failure(f"{arguments.config}: the period '{configured}' is not a number of ns")
    if configured is not None and abs(float(configured) - period) > 1e-6:
        raise Failure(f"{arguments.config} runs at {configured} ns, not the grade's {period} ns")

    views = read_views(arguments.liberty)
    report = os.path.join(arguments.run, "report.json")
    power_mw = read_report(report)
    instances = os.path.join(arguments.run, "power", "instances.tsv")
    banks = read_banks(instances)
    activity_path = os.path.join(arguments.run, "activity", "activity.tcl")
    activity = read_activity(activity_path)

    # bank instances: sign-off's power table and the activity must name the same ones
    active = {name[:-len(".A_CLK")] for name in activity if name.endswith(".A_CLK")}
    if len(banks) != arguments.banks:
        raise Failure(f"{instances}: {len(banks)} instances of {CELL}, expected {arguments.banks}")
    if active != set(banks):
        extra = sorted(active ^ set(banks))
        raise Failure(f"the activity and sign-off's power table name different banks, e.g. {extra[0]}")

    # the workload's clock at the grade's period
    cycle_hz = 1e9 / period
    clock = activity.get(arguments.clock)
    if clock is None:
        raise Failure(f"{activity_path}: no activity on {arguments.clock}")
    if abs(clock[0] / 2 / cycle_hz - 1) > CLOCK_TOLERANCE:
        raise Failure(f"{arguments.clock} toggles {clock[0]:.6g}/s in the workload, not at {period} ns")

    print(f"bank_power, {grade}: {CELL} from {arguments.liberty}, activity from {activity_path}")
    print(f"  A_CLK per cycle: read {views['read'] * 1e12:.4f} pJ, write {views['write'] * 1e12:.4f} pJ, "
          f"idle {views['idle'] * 1e12:.4f} pJ, enabled idle {views['idle_enabled'] * 1e12:.4f} pJ; "
          f"leakage {views['leakage'] * 1e6:.4f} uW")
    print(f"  {'bank':34} {'reads':>8} {'writes':>8} {'access':>9} {'pins':>8} {'leakage':>8} {'own':>9} {'sign-off':>9}")
    print(f"  {'':34} {'/cycle':>8} {'/cycle':>8} {'uW':>9} {'uW':>8} {'uW':>8} {'uW':>9} {'uW':>9}")

    problems = []
    own_w = 0.0
    replaced_w = 0.0
    signoff_w = 0.0
    for bank in sorted(banks):
        pins = ["A_CLK", "A_BIST_EN"] + [pin if width == 1 else f"{pin}[{bit}]"
                                         for pin, _, width in TOGGLED for bit in range(width)]
        missing = [pin for pin in pins if f"{bank}.{pin}" not in activity]
        if missing:
            problems.append(f"{bank}: no activity on {', '.join(missing[:4])}{' ...' if len(missing) > 4 else ''}")
            continue
        pin = {name: activity[f"{bank}.{name}"] for name in pins}

        # A gated or divided bank clock would make the enables' duty count the wrong number of edges.
        if abs(pin["A_CLK"][0] / clock[0] - 1) > CLOCK_TOLERANCE:
            problems.append(f"{bank}: A_CLK toggles {pin['A_CLK'][0]:.6g}/s against {arguments.clock}'s {clock[0]:.6g}/s")
            continue
        if pin["A_BIST_EN"] != (0.0, 0.0):
            problems.append(f"{bank}: A_BIST_EN is not held low {pin['A_BIST_EN']}")
            continue

        # The enables are registered single-cycle strobes, so each one's duty is its share of
        # the cycles. A_WEN or A_REN without A_MEN, or both at once, would break that count.
        enabled = pin["A_MEN"][1]
        reads = pin["A_REN"][1]
        writes = pin["A_WEN"][1]
        if reads + writes > enabled * 1.001 + 1e-9:
            problems.append(f"{bank}: A_REN and A_WEN duties {reads:.6g} + {writes:.6g} exceed A_MEN's {enabled:.6g}")
            continue
        access_w = cycle_hz * (reads * views["read"] + writes * views["write"]
                               + max(enabled - reads - writes, 0.0) * views["idle_enabled"]
                               + (1 - enabled) * views["idle"])
        pins_w = sum(pin[name if width == 1 else f"{name}[{bit}]"][0] * views[name]
                     for name, _, width in TOGGLED for bit in range(width))
        total_w = access_w + pins_w + views["leakage"]

        own_w += total_w
        replaced_w += banks[bank]["internal"] + banks[bank]["leakage"]
        signoff_w += banks[bank]["total"]
        print(f"  {bank:34} {reads:8.5f} {writes:8.5f} {access_w * 1e6:9.2f} {pins_w * 1e6:8.2f} "
              f"{views['leakage'] * 1e6:8.3f} {total_w * 1e6:9.2f} {banks[bank]['total'] * 1e6:9.2f}")
    if problems:
        raise Failure("; ".join(problems))

    # Sign-off's switching power of each bank is its read data nets, which the own estimate leaves
    # out, so only its internal and leakage power are replaced.
    cluster_mw = power_mw - replaced_w * 1e3 + own_w * 1e3
    print(f"  {len(banks)} banks: own {own_w * 1e3:.3f} mW, sign-off {signoff_w * 1e3:.3f} mW "
          f"(internal and leakage {replaced_w * 1e3:.3f} mW)")
    print(f"  cluster: sign-off's {power_mw:.3f} mW - {replaced_w * 1e3:.3f} + {own_w * 1e3:.3f} = {cluster_mw:.3f} mW, "
          f"goal at most {goal} mW ({arguments.config})")
    if cluster_mw > goal:
        raise Failure(f"the cluster takes {cluster_mw:.3f} mW with the banks' own estimate, "
                      f"{cluster_mw - goal:.3f} mW over the goal of {goal} mW")
    print(f"PASS bank_power, {grade}: the cluster takes {cluster_mw:.3f} mW with the banks' own estimate, "
          f"within the goal of {goal} mW")


if __name__ == "__main__":
    main()
