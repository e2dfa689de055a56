#!/usr/bin/env python3
"""Print the targets table of a finished `make signoff` as Markdown rows.

Reads sign-off's report.json of the partition and of the top, the own checks' logs in
build/checks and build/antenna, the top's global-route log, and the log of the `make signoff`
invocation (for the utilization and latency lines, which those checks print only there). Every
figure must be found: a missing file, figure or line stops the script with an error, and
nothing is printed. The top's figures come from the sign-off run named by the third argument,
mbf_cluster by default, or mbf_cluster_eco for the ECO's top; the global-route overflow is always
the flow's top's, since the ECO routes only its changed nets.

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


def main(build, make_log, top_signoff="mbf_cluster"):
    build = Path(build)
    report = {}
    for level, folder in (("mbf_tile", "mbf_tile"), ("mbf_cluster", top_signoff)):
        data = json.loads(read(build / "signoff" / folder / "report.json"))
        if data.get("verdict") != "PASS":
            print(f"note: {level} sign-off verdict is {data.get('verdict')}", file=sys.stderr)
        report[level] = data

    def fig(level, name):
        figures = report[level]["figures"]
        if name not in figures:
            raise Missing(f"figure {name} is not in the {level} report")
        return figures[name]

    def item(level, check, name):
        for entry in report[level]["checks"].get(check, {}).get("items", []):
            if entry["name"] == name:
                return entry["status"]
        raise Missing(f"item {check}/{name} is not in the {level} report")

    slow, typ, fast = "slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"
    tile, top = "mbf_tile", "mbf_cluster"
    log = read(make_log)
    checks = build / "checks"
    clocks = read(checks / "clock_report_func_slow.log")
    gray = read(checks / "gray_report_func_slow.log")
    flat = {(mode, corner): read(checks / f"flat_timing_{mode}_{corner}.log")
            for mode in ("func", "shift") for corner in ("slow", "fast")}
    grt = read(build / "flow" / top / "logs" / "global_route.log")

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
    timing = {}
    for key, text in flat.items():
        timing[key] = match(r"^PASS \w+\s+\w+ setup WNS (-?[\d.]+) TNS [-\d.]+, hold WNS (-?[\d.]+)",
                            text, f"flat timing {key}")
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
    # the fill's bound: the flat sessions with the fill's rise follow its last rise report in the make log
    bound_log = log[log.rfind("fill rise of mbf_cluster"):] if "fill rise of mbf_cluster" in log else ""
    bound = match(r"^(PASS|FAIL) fill_bound", bound_log, "the fill bound's part of the make log")
    bound_flat = match(r"^(?:PASS|FAIL) (\w+)\s+(\w+) setup WNS (-?[\d.]+) TNS [-\d.]+, hold WNS (-?[\d.]+)",
                       bound_log[:bound_log.find("flat_timing")], "the fill bound's flat sessions", every=True)
    if len(bound_flat) != 4:
        raise Missing(f"{len(bound_flat)} flat sessions in the fill bound's part of the make log, not 4")
    antenna = {level: match(r"^(\d+) marker polygons, (\d+) over the allowed ratio of 220\n(PASS|FAIL) antenna_strict",
                            read(build / "antenna" / f"{level}.log"), f"the strict antenna log of {level}")
               for level in ("mbf_tile", "mbf_cluster")}
    # a marker at or under 220 is listed as standing, so the lines must match the count
    standing = re.findall(r"^stands: ratio ([\d.]+)", read(build / "antenna" / "mbf_cluster.log"), re.M)
    if len(standing) != int(antenna["mbf_cluster"][0]) - int(antenna["mbf_cluster"][1]):
        raise Missing("the top's strict antenna log lists a different number of standing markers than it counts")

    # the ir check's note names the feed: its sources, or the block pins
    def feed(level):
        notes = " ".join(report[level]["checks"]["ir"].get("notes", []))
        points = dict((net, count) for net, count in re.findall(r"(\w+) at the (\d+) points of power.sources", notes))
        if set(points) == {"VDD", "VSS"}:
            return f"fed at its sources, {points['VDD']} points on VDD and {points['VSS']} on VSS"
        if "pin shapes" in notes:
            return "over its block pins"
        raise Missing(f"the {level} ir check's note names no feed")

    density_check = match(r"^(PASS|FAIL) current_density: runs judged \d+, layer figures \d+, the highest at ([\d.]+)% of its limit \((.*)\)",
                          log, "the make log")

    def port_skew(level, mode):
        values = [float(entry["text"].split()[0]) for entry in report[level]["checks"]["clocks"]["items"]
                  if entry["name"].startswith(f"port_skew/{mode}/")]
        if not values:
            raise Missing(f"no port_skew/{mode} items in the {level} report")
        return max(values)

    def hold(level, mode, corner):
        return fig(level, f"hold_slack_{mode}_{corner}_ns")

    def setup(level, mode, corner):
        return fig(level, f"setup_slack_{mode}_{corner}_ns")

    rows = [
        ("throughput, core cycles per sample", "8", f"{fig(top, 'bench_cycles_per_sample'):.3f} (bench `test=workload`)"),
        ("lane pin to delay-line entry", "10 cycles",
         f"{fig(top, 'bench_max_lane_latency_cycles'):.3f} cycles, maximum over lanes and words (bench `test=drift`; latency check {latency})"),
        ("drift run: no overflow, underflow or misaligned sample", "pass", item(top, "bench", "run/test=drift")),
        ("power on the sustained workload, typical corner, top / partition", "83.0 / 18.5 mW (own goals)",
         f"{fig(top, 'power_mw'):.3f} / {fig(tile, 'power_mw'):.3f} mW (sign-off `power_mw`)"),
        ("die area, partition / top", "580,000 / 4,300,000 um2",
         f"{fig(tile, 'die_area_um2'):,.0f} / {fig(top, 'die_area_um2'):,.0f} um2"),
        ("partition setup, slow corner", "0 ns",
         f"{ns(setup(tile, 'func', slow))} (func), {ns(setup(tile, 'shift', slow))} (shift)"),
        ("partition hold, fast / slow corner", "0 ns",
         f"{ns(hold(tile, 'func', fast))} / {ns(hold(tile, 'func', slow))} (func), "
         f"{ns(hold(tile, 'shift', fast))} / {ns(hold(tile, 'shift', slow))} (shift)"),
        ("partition port skew, func / shift", "0.3 / 0.8 ns",
         f"{port_skew(tile, 'func'):.3f} / {port_skew(tile, 'shift'):.3f} ns"),
        ("top setup, slow corner", "0 ns",
         f"{ns(setup(top, 'func', slow))} (func), {ns(setup(top, 'shift', slow))} (shift)"),
        ("top hold, every corner and mode", "0 ns", f"{ns(fig(top, 'hold_slack_ns'))}"),
        ("top electrical limits", "none over", "none over" if report[top]["checks"]["electrical"]["status"] == "pass" else "over"),
        ("CORE_CLK insertion, flat across the levels", "4.6 ns", f"{core[0]} to {core[1]} ns"),
        ("CORE_CLK skew, all registers and bank pins", "0.7 ns", f"{core[2]} ns"),
        ("LCLKn insertion / skew, flat", "2.7 / 0.5 ns",
         f"{min(l[0] for l in lanes)} to {max(l[1] for l in lanes)} ns / {max(l[2] for l in lanes)} ns"),
        ("Gray pointer bits, arrival / spread from the source", "4.0 / 1.0 ns",
         f"{max(b[0] for b in bits)} / {max(b[1] for b in bits)} ns (slow)"),
        ("static IR drop, each level fed where the level above feeds it", "2.0% partition, 1.0% top",
         f"partition {fig(tile, 'ir_drop_pct'):.3f}% ({feed(tile)}), top {fig(top, 'ir_drop_pct'):.3f}% ({feed(top)})"),
        ("DC current density of the supply grids (own check `current_density`)", "the kit's LEF figures",
         f"{density_check[0].lower()}, highest {density_check[1]}% of its figure ({density_check[2]})"),
        ("flat timing across the levels", "0 ns",
         f"setup {ns(float(timing[('func', 'slow')][0]))} (func, slow), hold "
         f"{ns(min(float(t[1]) for t in timing.values()))} (worst of both modes and corners)"),
        ("flat timing with the fill's rise (own check `fill_bound`)", "0 ns",
         f"{bound.lower()}: setup {ns(float(next(t[2] for t in bound_flat if t[:2] == ('func', 'slow'))))} (func, slow), "
         f"hold {ns(min(float(t[3]) for t in bound_flat))} (worst of both modes and corners)"),
        ("metal, Activ and GatPoly density, global and every 800 um window", "the kit's rules",
         ("pass at both levels" if all(report[l]["checks"]["drc"]["status"] == "pass" for l in (tile, top)) else "not clean")
         + "; least margin "
         + ", ".join(f"{where} {density[l][1]} {density[l][2]}% (+{density[l][0]:.2f})" for l, where in ((tile, "partition"), (top, "top")))),
        ("utilization after placement", "52% +-3",
         f"partition {utilization['mbf_tile']}%, top {utilization['mbf_cluster']}%"),
        ("global route overflow, top", "0", f"{overflow[2]}"),
        ("antenna ratio, stricter deck on the GDS, partition / top", "200 (220 with its reason)",
         f"{antenna['mbf_tile'][2].lower()}, {antenna['mbf_tile'][1]} over 220 / {antenna['mbf_cluster'][2].lower()}, "
         f"{antenna['mbf_cluster'][1]} over 220" + (f", highest standing {max(float(r) for r in standing):.1f}" if standing else "")),
        ("DRC and LVS", "clean",
         "clean at both levels" if all(report[l]["checks"][c]["status"] == "pass"
                                       for l in (tile, top) for c in ("drc", "lvs")) else "not clean"),
        ("scan shift, every chain, final netlists", "pass",
         f"pass (partition {scan[0][0]} chains, {int(scan[0][1]):,} registers; top {scan[1][0]} chains, "
         f"{int(scan[1][1]):,} registers)"),
        ("four-state reset simulation", "no unknown control output", "pass" if four is not None else ""),
        ("mutants caught, all / control", "85% / 70%",
         f"partition {fig(tile, 'mutants_percent'):.1f}% / {fig(tile, 'control_mutants_percent'):.0f}%, "
         f"top {fig(top, 'mutants_percent'):.1f}% / {fig(top, 'control_mutants_percent'):.0f}%"),
        ("line and branch coverage", "90%",
         f"{fig(top, 'lines_percent'):.0f}% / {fig(top, 'branches_percent'):.0f}% at the top, "
         f"{fig(tile, 'lines_percent'):.0f}% / {fig(tile, 'branches_percent'):.0f}% in the partition"),
    ]
    print("| Target | Limit | Measured |")
    print("|---|---|---|")
    for row in rows:
        print("| " + " | ".join(row) + " |")
    for level in (tile, top):
        name = top_signoff if level == top else level
        print(f"<!-- {name}: sign-off verdict {report[level]['verdict']}, version {report[level]['version']} -->")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    try:
        main(*sys.argv[1:])
    except (Missing, KeyError, ValueError) as error:
        sys.exit(f"run_figures: {error}")
