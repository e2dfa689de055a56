"""Sorts the failing setup paths that scripts/failing_paths.tcl reports by unit and by cause.

Usage: failing_paths.py REPORT [REPORT_WITH_FILL]

Each path is split into its launch clock (source to the start register's clock pin), its data path and
its capture clock. The cause is read from that split, in this order:
  clock skew  the capture clock arrives over 0.1 ns before the launch clock (a register start only);
  wire        wire delay is over 30% of the data path;
  fanout      a stage drives 8 or more pins and takes 0.35 ns or more;
  cell delay  otherwise.
With a second report (the same session on the extraction raised for metal fill), an endpoint that fails
only there is counted under the cause "fill's rise". For each unit and cause the table gives WNS, TNS and
the endpoint count, then each unit's worst path with its lines. A line of a path that cannot be read
stops the script.
"""
import re
import sys

UNITS = [
    ("bank read capture", lambda s, e: "u_sram" in s or re.search(r"u_bank\d\.capture", e)),
    ("Gray bounds", lambda s, e: "gray_sync.stage1" in e or "level_sync.stage1" in e),
    ("clock-gate enables", lambda s, e: re.search(r"gate\.u_cell$", e)),
    ("lane inputs and uplink outputs", lambda s, e: re.match(r"lane\d?_", s) or re.match(r"ul_", e)),
    ("alignment schedule into the elastic buffer's read", lambda s, e: ("u_align_schedule" in s or s.startswith("align"))
     and "u_fifo" in e),
    ("downlink strobe into the line control", lambda s, e: "u_downlink" in s and "u_line_control" in e),
    ("select and add stages", lambda s, e: "u_pair_combiner" in s or "u_pair_combiner" in e or "u_subaperture" in e
     or "u_uplink" in e),
    ("tap-select muxes and interpolators", lambda s, e: any(k in e for k in ("u_tap_select", "u_interpolator",
                                                                               "u_delay_lines", "u_delay_table"))),
    ("correlators", lambda s, e: "u_correlator" in e),
]

NUMBER = r"-?\d+\.\d+"
FULL = re.compile(rf"^\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+)(.*)$")
NET = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+)(.*)$")
PLAIN = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+(\S.*)$")
TIME = re.compile(rf"^\s+({NUMBER}) ([v^]) (\S+)(.*)$")


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        check = re.search(r"\((\w+) check against", block)
        slack = float(re.search(rf"({NUMBER})\s+slack \((VIOLATED|MET)\)", block).group(1))
        table = [line for line in lines if line.strip() and not line.startswith(("Fanout", "---"))]
        first = next((i for i, line in enumerate(table) if re.search(r"clock \S+ \((rise|fall) edge\)", line)), None)
        if first is None:   # a bound without a launch clock (set_max_delay from a port)
            first = next(i for i, line in enumerate(table) if PLAIN.match(line) or FULL.match(line) or NET.match(line))
        arrival = next(i for i, line in enumerate(table) if line.strip().endswith("data arrival time"))
        stages = []
        for line in table[first:]:
            if line.strip().endswith("data required time"):
                break
            if match := FULL.match(line):
                fanout, _cap, slew, delay, time, _edge, pin, _rest = match.groups()
                stages.append(dict(kind="cell", fanout=int(fanout), slew=float(slew), delay=float(delay),
                                   time=float(time), pin=pin))
            elif match := NET.match(line):
                slew, delay, time, _edge, pin, _rest = match.groups()
                stages.append(dict(kind="net", slew=float(slew), delay=float(delay), time=float(time), pin=pin))
            elif match := PLAIN.match(line):
                delay, time, text = match.groups()
                stages.append(dict(kind="text", delay=float(delay), time=float(time), pin=text))
            elif match := TIME.match(line):
                time, _edge, pin, _rest = match.groups()
                stages.append(dict(kind="clock pin", delay=0.0, time=float(time), pin=pin))
            elif line.strip().endswith(("data arrival time", "slack (VIOLATED)", "slack (MET)")):
                continue
            else:
                sys.exit(f"failing_paths: unread line in the path to {end}: {line!r}")
        split = arrival - first
        launch, capture = stages[:split], stages[split:]
        paths.append(dict(start=start, end=end, group=group, check=check.group(1) if check else "setup",
                          slack=slack, launch=launch, capture=capture, lines=table))
    return paths


def describe(path):
    launch, capture = path["launch"], path["capture"]
    edge = launch[0]["time"]

    def latency(stages):
        network = [s for s in stages if s["kind"] == "text" and s["pin"].startswith("clock network delay")]
        return network[0]["delay"] if network else None

    clock_pin = next((i for i, s in enumerate(launch) if s["kind"] != "text" and s["pin"].startswith(path["start"] + "/")),
                     None)
    if clock_pin is None:   # a port: its data starts at the external delay
        clock_pin = next(i for i, s in enumerate(launch) if s["kind"] == "text" and "external delay" in s["pin"])
        launch_latency = None
    else:
        launch_latency = latency(launch)
        if launch_latency is None:
            launch_latency = launch[clock_pin]["time"] - edge
    data = launch[clock_pin + 1:]
    capture_latency = latency(capture)
    if capture_latency is None:
        pins = [s for s in capture if s["kind"] not in ("text", "clock pin")]
        capture_latency = pins[-1]["time"] - capture[0]["time"] if pins else 0.0
    cell = sum(s["delay"] for s in data if s["kind"] == "cell")
    wire = sum(s["delay"] for s in data if s["kind"] == "net")
    fanout = max((s["fanout"] for s in data if s["kind"] == "cell"), default=0)
    heavy = [s for s in data if s["kind"] == "cell" and s["fanout"] >= 8 and s["delay"] >= 0.35]
    skew = None if launch_latency is None else capture_latency - launch_latency
    if skew is not None and skew < -0.1:
        cause = "clock skew"
    elif cell + wire > 0 and wire / (cell + wire) > 0.3:
        cause = "wire"
    elif heavy:
        cause = "fanout"
    else:
        cause = "cell delay"
    return dict(cell=cell, wire=wire, fanout=fanout, skew=skew, launch_latency=launch_latency,
                capture_latency=capture_latency, cause=cause, stages=len([s for s in data if s["kind"] == "cell"]))


def unit(path):
    for name, test in UNITS:
        if test(path["start"], path["end"]):
            return name
    if path["group"] == "asynchronous" or path["check"] == "recovery":
        return "reset recovery"
    return "other"


def units_table(title, paths):
    print(f"\n{title}: each unit's worst endpoint in the report, and its failing ones")
    print(f"{'unit':52} {'worst ns':>8} {'TNS ns':>8} {'fail':>5} {'listed':>6}")
    units = {}
    for path in paths:
        units.setdefault(path["unit"], []).append(path["slack"])
    for name, slacks in sorted(units.items(), key=lambda item: min(item[1])):
        failing = [slack for slack in slacks if slack < 0]
        print(f"{name:52} {min(slacks):8.4f} {sum(failing):8.4f} {len(failing):5d} {len(slacks):6d}")


def table(title, paths):
    paths = [path for path in paths if path["slack"] < 0]
    print(f"\n{title}")
    print(f"{'unit':52} {'cause':12} {'WNS ns':>8} {'TNS ns':>8} {'ends':>5}")
    classes = {}
    for path in paths:
        classes.setdefault((path["unit"], path["cause"]), []).append(path)
    for (name, cause), members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
        slacks = [p["slack"] for p in members]
        print(f"{name:52} {cause:12} {min(slacks):8.4f} {sum(slacks):8.4f} {len(members):5d}")
    if paths:
        print(f"{'all':65} {min(p['slack'] for p in paths):8.4f} {sum(p['slack'] for p in paths):8.4f} {len(paths):5d}")


def worst_paths(title, paths):
    paths = [path for path in paths if path["slack"] < 0]
    units = {}
    for path in paths:
        units.setdefault(path["unit"], []).append(path)
    for name, members in sorted(units.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        skew = "n/a (port)" if worst["skew"] is None else f"{worst['skew']:.4f}"
        print(f"\n== {title}, {name}: worst {worst['slack']:.4f} ns, {worst['start']} to {worst['end']}")
        print(f"   cause {worst['cause']}; data path {worst['stages']} cells {worst['cell']:.4f} ns, wire "
              f"{worst['wire']:.4f} ns, largest fanout {worst['fanout']}; launch clock {worst['launch_latency'] or 0:.4f}"
              f", capture clock {worst['capture_latency']:.4f}, skew {skew}")
        for line in worst["lines"]:
            print("   " + line)


def read(report):
    paths = parse(open(report).read())
    for path in paths:
        path.update(describe(path))
        path["unit"] = "reset recovery" if path["check"] == "recovery" else unit(path)
    return paths


def main():
    plain = read(sys.argv[1])
    units_table(f"on sign-off's extraction ({sys.argv[1]})", plain)
    table(f"on sign-off's extraction ({sys.argv[1]})", plain)
    fill = []
    if len(sys.argv) > 2:
        causes = {p["end"]: p["cause"] for p in plain if p["slack"] < 0}
        fill = read(sys.argv[2])
        for path in fill:
            path["cause"] = causes.get(path["end"], "fill's rise")
        units_table(f"with the fill's rise ({sys.argv[2]})", fill)
        table(f"with the fill's rise ({sys.argv[2]}); an endpoint that fails only there has the cause fill's rise",
              fill)
    worst_paths("sign-off's extraction", plain)
    if fill:
        worst_paths("with the fill's rise", fill)


main()
