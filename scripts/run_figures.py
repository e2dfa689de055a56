#!/usr/bin/env python3
"""Print the targets table of a finished `make signoff` as Markdown rows, a column for each grade.

Reads sign-off's report.json of the partition and of the top at both grades (mbf_tile and
mbf_tile_128, TOP_SIGNOFF and TOP_SIGNOFF_128), the own checks' logs in build/checks (the flat and
fill-bound timing per grade in its gradeNAME folder) and build/antenna, the top's global-route log,
and the log of the `make signoff` invocation (for the utilization, latency and bank power lines,
which those checks print only there). Every figure must be found: a missing file, figure or line stops the
script with an error, and nothing is printed. A figure that holds no period is read once and shown
in both columns. The global-route overflow is always the flow's top's, since the ECO routes only
its changed nets.

    scripts/run_figures.py BUILD_DIR MAKE_SIGNOFF_LOG [TOP_SIGNOFF]
"""
import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text(errors="replace")


def match(pattern, text, where, every=False):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise Missing(f"no line matching /{pattern}/ in {where}")
    return found if every else found[-1]


def ns(value):
    return f"{value:+.3f} ns"


GRADES = (("115", "", "115.2 MHz"), ("128", "_128", "128 MHz"))


def main(build, make_log, top_signoff="mbf_cluster_eco"):
    build = Path(build)
    report = {}
    for name, suffix, _label in GRADES:
        for level, folder in (("mbf_tile", "mbf_tile"), ("mbf_cluster", top_signoff)):
            data = json.loads(read(build / "signoff" / f"{folder}{suffix}" / "report.json"))
            if data.get("verdict") != "PASS":
                print(f"note: {folder}{suffix} sign-off verdict is {data.get('verdict')}", file=sys.stderr)
            report[level, name] = data

    def fig(level, name, grade="115"):
        figures = report[level, grade]["figures"]
        if name not in figures:
            raise Missing(f"figure {name} is not in the {level} report of the grade {grade}")
        return figures[name]

    def item(level, check, name, grade="115"):
        for entry in report[level, grade]["checks"].get(check, {}).get("items", []):
            if entry["name"] == name:
                return entry["status"]
        raise Missing(f"item {check}/{name} is not in the {level} report of the grade {grade}")

    slow, fast = "slow_1p08V_125C", "fast_1p32V_m40C"
    tile, top = "mbf_tile", "mbf_cluster"
    log = read(make_log)
    checks = build / "checks"
    clocks = read(checks / "clock_report_func_slow.log")
    gray = read(checks / "gray_report_func_slow.log")
    grt = read(build / "flow" / top / "logs" / "global_route.log")

    def flat_sessions(folder, where):
        sessions = {}
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                text = read(folder / f"flat_timing_{mode}_{corner}.log")
                sessions[mode, corner] = match(
                    r"^(PASS|FAIL) \w+\s+\w+ setup WNS (-?[\d.]+) TNS [-\d.]+, hold WNS (-?[\d.]+)",
                    text, f"{where} {mode} {corner}")
        return sessions

    flat = {name: flat_sessions(checks / f"grade{name}", f"flat timing at the grade {name}") for name, _, _ in GRADES}
    bound = {name: flat_sessions(checks / "fill" / f"grade{name}", f"the fill bound's flat timing at the grade {name}")
             for name, _, _ in GRADES}
    bound_verdict = {name: match(rf"^(PASS|FAIL) fill_bound timing, {re.escape(label)} ", log,
                                 f"the make log (fill bound at {label})") for name, _, label in GRADES}

    bank_power = {name: match(rf"^(PASS|FAIL) bank_power, {re.escape(label)} \([\d.]+ ns\): the cluster takes ([\d.]+) mW", log,
                              f"the make log (bank power at {label})") for name, _, label in GRADES}

    core = match(r"^PASS CORE_CLK\s+\d+ pins, latency ([\d.]+) to ([\d.]+) ns, skew ([\d.]+) ns",
                 clocks, "the slow clock report")
    lanes = match(r"^PASS LCLK\d\s+\d+ pins, latency ([\d.]+) to ([\d.]+) ns, skew ([\d.]+) ns",
                  clocks, "the slow clock report", every=True)
    if len(lanes) != 4:
        raise Missing(f"{len(lanes)} passing LCLKn lines in the slow clock report, not 4")
    bits = match(r"^PASS u_tile\d (?:wr|rd)_gray\s+latest bit ([\d.]+) ns, spread ([\d.]+) ns",
                 gray, "the slow Gray report", every=True)
    if len(bits) != 8:
        raise Missing(f"{len(bits)} passing Gray buses in the slow report, not 8")
    overflow = match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)", grt,
                     "the top's global-route log")
    utilization = dict(match(r"^  (mbf_\w+): ([\d.]+)% of the area left for cells, target", log,
                             "the make log", every=True))
    latency = match(r"^PASS latency: at most ([\d.]+) core cycles", log, "the make log")
    scan = [match(r"^PASS scan_shift: (\d+) chains, (\d+) registers", read(checks / f"scan_{level}.log"),
                  f"the scan shift log of {level}") for level in ("mbf_tile", "mbf_cluster")]
    four = match(r"^PASS four_state$", log, "the make log")
    # least margin over each level's density minimum, from the deck's own report
    density = {}
    for level, folder in ((tile, tile), (top, top_signoff)):
        layers = match(r"(\w+)\s+Density % = ([\d.]+)%\s+\[Min = ([\d.]+)%", read(build / "signoff" / folder / "drc" / "density.log"),
                       f"the density log of {folder}", every=True)
        density[level] = min(((float(value) - float(least), name, value) for name, value, least in layers))
    antenna = {level: match(r"^(\d+) marker polygons, (\d+) over the allowed ratio of 220\n(PASS|FAIL) antenna_strict",
                            read(build / "antenna" / f"{level}.log"), f"the strict antenna log of {level}")
               for level in ("mbf_tile", "mbf_cluster")}
    # a marker at or under 220 is listed as standing, so the lines must match the count
    standing = re.findall(r"^stands: ratio ([\d.]+)", read(build / "antenna" / "mbf_cluster.log"), re.M)
    if len(standing) != int(antenna["mbf_cluster"][0]) - int(antenna["mbf_cluster"][1]):
        raise Missing("the top's strict antenna log lists a different number of standing markers than it counts")

    # the ir check's note names the feed: its sources, or the block pins
    def feed(level, grade):
        notes = " ".join(report[level, grade]["checks"]["ir"].get("notes", []))
        points = dict((net, count) for net, count in re.findall(r"(\w+) at the (\d+) points of power.sources", notes))
        if set(points) == {"VDD", "VSS"}:
            return f"fed at its sources, {points['VDD']} points on VDD and {points['VSS']} on VSS"
        if "pin shapes" in notes:
            return "over its block pins"
        raise Missing(f"the {level} ir check's note names no feed at the grade {grade}")

    # the partition figure that the top's power counts, from sign-off's note
    def counted(grade):
        notes = " ".join(report[top, grade]["checks"]["power"].get("notes", []))
        return match(r"each mbf_tile counts with the ([\d.]+) mW of its own run", notes,
                     f"the top's power note at the grade {grade}")

    density_check = match(r"^(PASS|FAIL) current_density: runs judged \d+, layer figures \d+, the highest at ([\d.]+)% of its limit \((.*)\)",
                          log, "the make log")

    # the highest use of a limit in each sign-off run's tables: the runs of one grade are the partition's
    # and the top's, named by their folders
    density_use = {}
    run = None
    for line in log.splitlines():
        header = re.match(r"^(\S+) (\S+): \d+ resistors in ", line)
        if header:
            run = header.group(1), header.group(2)
            continue
        row = re.match(r"^  (\S+)\s+.*?\s(-?[\d.]+)%\s", line)
        if run and row:
            use = 100.0 - float(row.group(2))
            if use >= density_use.get(run[0], (-1.0,))[0]:
                density_use[run[0]] = (use, f"{run[1]} {row.group(1)}")
        elif not line.startswith("  "):
            run = None

    def current_use(grade):
        suffix = dict((name, suffix) for name, suffix, _label in GRADES)[grade]
        parts = []
        for folder in ("mbf_tile", top_signoff):
            if f"{folder}{suffix}" not in density_use:
                raise Missing(f"no current_density table of {folder}{suffix} in the make log")
            use, where = density_use[f"{folder}{suffix}"]
            parts.append(f"{folder}{suffix} {use:.1f}% ({where})")
        return f"{density_check[0].lower()}, highest " + ", ".join(parts)

    def port_skew(level, mode, grade):
        values = [float(entry["text"].split()[0]) for entry in report[level, grade]["checks"]["clocks"]["items"]
                  if entry["name"].startswith(f"port_skew/{mode}/")]
        if not values:
            raise Missing(f"no port_skew/{mode} items in the {level} report of the grade {grade}")
        return max(values)

    def per_grade(text):
        return [text(name) for name, _, _ in GRADES]

    def same(text):
        return [text, text]

    def setup(level, mode, corner, grade):
        return fig(level, f"setup_slack_{mode}_{corner}_ns", grade)

    def hold(level, mode, corner, grade):
        return fig(level, f"hold_slack_{mode}_{corner}_ns", grade)

    def power(grade):
        text = f"{fig(top, 'power_mw', grade):.3f} / {fig(tile, 'power_mw', grade):.3f} mW"
        if abs(float(counted(grade)) - fig(tile, "power_mw", grade)) > 0.01:
            corrected = fig(top, "power_mw", grade) + 4 * (fig(tile, "power_mw", grade) - float(counted(grade)))
            text += (f" (sign-off counted each partition at {counted(grade)} mW; at its own grade's figure the "
                     f"cluster takes {corrected:.3f} mW)")
        return text

    def flat_text(sessions):
        return (f"setup {ns(float(sessions['func', 'slow'][1]))} (func, slow), hold "
                f"{ns(min(float(t[2]) for t in sessions.values()))} (worst of both modes and corners)")

    rows = [
        ("throughput, core cycles per sample", "8",
         per_grade(lambda g: f"{fig(top, 'bench_cycles_per_sample', g):.3f} (bench `test=workload`)")),
        ("lane pin to delay-line entry", "10 cycles",
         per_grade(lambda g: f"{fig(top, 'bench_max_lane_latency_cycles', g):.3f} cycles (bench `test=drift`)"
                   + (f"; latency check {latency}" if g == "115" else ""))),
        ("drift run: no overflow, underflow or misaligned sample", "pass",
         per_grade(lambda g: item(top, "bench", "run/test=drift", g))),
        ("power on the sustained workload, typical corner, top / partition",
         "83.0 / 18.5 mW at 115.2 MHz, 92.2 / 20.5 mW at 128 MHz (own goals)", per_grade(power)),
        ("power with the banks at their Liberty energies, cluster (own check `bank_power`)",
         "83.0 mW at 115.2 MHz, 92.2 mW at 128 MHz (own goals)",
         per_grade(lambda g: f"{bank_power[g][0].lower()}: {bank_power[g][1]} mW")),
        ("die area, partition / top", "580,000 / 4,300,000 um2",
         same(f"{fig(tile, 'die_area_um2'):,.0f} / {fig(top, 'die_area_um2'):,.0f} um2")),
        ("partition setup, slow corner", "0 ns",
         per_grade(lambda g: f"{ns(setup(tile, 'func', slow, g))} (func), {ns(setup(tile, 'shift', slow, g))} (shift)")),
        ("partition hold, fast / slow corner", "0 ns",
         per_grade(lambda g: f"{ns(hold(tile, 'func', fast, g))} / {ns(hold(tile, 'func', slow, g))} (func), "
                   f"{ns(hold(tile, 'shift', fast, g))} / {ns(hold(tile, 'shift', slow, g))} (shift)")),
        ("partition port skew, func / shift", "0.3 / 0.8 ns",
         per_grade(lambda g: f"{port_skew(tile, 'func', g):.3f} / {port_skew(tile, 'shift', g):.3f} ns")),
        ("top setup, slow corner", "0 ns",
         per_grade(lambda g: f"{ns(setup(top, 'func', slow, g))} (func), {ns(setup(top, 'shift', slow, g))} (shift)")),
        ("top hold, every corner and mode", "0 ns", per_grade(lambda g: f"{ns(fig(top, 'hold_slack_ns', g))}")),
        ("top electrical limits", "none over",
         per_grade(lambda g: "none over" if report[top, g]["checks"]["electrical"]["status"] == "pass" else "over")),
        ("CORE_CLK insertion, flat across the levels", "4.6 ns", same(f"{core[0]} to {core[1]} ns")),
        ("CORE_CLK skew, all registers and bank pins", "0.7 ns", same(f"{core[2]} ns")),
        ("LCLKn insertion / skew, flat", "2.7 / 0.5 ns",
         same(f"{min(l[0] for l in lanes)} to {max(l[1] for l in lanes)} ns / {max(l[2] for l in lanes)} ns")),
        ("Gray pointer bits, arrival / spread from the source", "4.0 / 1.0 ns",
         same(f"{max(b[0] for b in bits)} / {max(b[1] for b in bits)} ns (slow)")),
        ("static IR drop, each level fed where the level above feeds it", "2.0% partition, 1.0% top",
         per_grade(lambda g: f"partition {fig(tile, 'ir_drop_pct', g):.3f}% ({feed(tile, g)}), "
                   f"top {fig(top, 'ir_drop_pct', g):.3f}% ({feed(top, g)})")),
        ("DC current density of the supply grids (own check `current_density`)", "the kit's LEF figures",
         per_grade(current_use)),
        ("flat timing across the levels", "0 ns", per_grade(lambda g: flat_text(flat[g]))),
        ("flat timing with the fill's rise (own check `fill_bound`)", "0 ns",
         per_grade(lambda g: f"{bound_verdict[g].lower()}: {flat_text(bound[g])}")),
        ("metal, Activ and GatPoly density, global and every 800 um window", "the kit's rules",
         same(("pass at both levels" if all(report[l, "115"]["checks"]["drc"]["status"] == "pass" for l in (tile, top))
               else "not clean") + "; least margin "
              + ", ".join(f"{where} {density[l][1]} {density[l][2]}% (+{density[l][0]:.2f})"
                          for l, where in ((tile, "partition"), (top, "top"))))),
        ("utilization after placement", "52% +-3",
         same(f"partition {utilization['mbf_tile']}%, top {utilization['mbf_cluster']}%")),
        ("global route overflow, top", "0", same(f"{overflow[2]}")),
        ("antenna ratio, stricter deck on the GDS, partition / top", "200 (220 with its reason)",
         same(f"{antenna['mbf_tile'][2].lower()}, {antenna['mbf_tile'][1]} over 220 / {antenna['mbf_cluster'][2].lower()}, "
              f"{antenna['mbf_cluster'][1]} over 220" + (f", highest standing {max(float(r) for r in standing):.1f}" if standing else ""))),
        ("DRC and LVS", "clean",
         per_grade(lambda g: "clean at both levels" if all(report[l, g]["checks"][c]["status"] == "pass"
                                                            for l in (tile, top) for c in ("drc", "lvs")) else "not clean")),
        ("scan shift, every chain, final netlists", "pass",
         same(f"pass (partition {scan[0][0]} chains, {int(scan[0][1]):,} registers; top {scan[1][0]} chains, "
              f"{int(scan[1][1]):,} registers)")),
        ("four-state reset simulation", "no unknown control output", same("pass" if four is not None else "")),
        ("mutants caught, all / control", "85% / 70%",
         per_grade(lambda g: f"partition {fig(tile, 'mutants_percent', g):.1f}% / {fig(tile, 'control_mutants_percent', g):.0f}%, "
                   f"top {fig(top, 'mutants_percent', g):.1f}% / {fig(top, 'control_mutants_percent', g):.0f}%")),
        ("line and branch coverage", "90%",
         per_grade(lambda g: f"{fig(top, 'lines_percent', g):.0f}% / {fig(top, 'branches_percent', g):.0f}% at the top, "
                   f"{fig(tile, 'lines_percent', g):.0f}% / {fig(tile, 'branches_percent', g):.0f}% in the partition")),
    ]
    print("| Target | Limit | " + " | ".join(label for _, _, label in GRADES) + " |")
    print("|---|---|---|---|")
    for target, limit, values in rows:
        print("| " + " | ".join([target, limit] + values) + " |")
    for name, suffix, _label in GRADES:
        for level in (tile, top):
            folder = (top_signoff if level == top else level) + suffix
            print(f"<!-- {folder}: sign-off verdict {report[level, name]['verdict']}, version {report[level, name]['version']} -->")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    try:
        main(*sys.argv[1:])
    except (Missing, KeyError, ValueError) as error:
        sys.exit(f"run_figures: {error}")
