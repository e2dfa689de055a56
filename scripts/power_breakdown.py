#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

CLOCK_HZ = 115.2e6
RARE_LOAD = 1.0 / 8.0
SUM_TOLERANCE_MW = 0.001

FILL = re.compile(r"^sg13g2_(fill|decap)_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
REGISTER = re.compile(r"^sg13g2_(sdfrbpq|dfrbpq|dfrbp|sdfbbp|dllrq|dlhq|dllq)_")
MACRO = re.compile(r"^RM_IHPSG13_")
ANONYMOUS = re.compile(
    r"^(_\d+_|place\d+|fanout\d+|rebuffer\d+|split\d+|hold\d+|wire\d+|input\d+|output\d+|load_slew\d+"
    r"|max_cap\d+|ANTENNA_\d+|partition_antenna_\d+|port_buffer_(test_mode|scan_en)\d*|eco\d+_(drive|load)_\d+)$")

TILE_UNITS = [
    ("clock tree", r"^(clkbuf_|clkload|delaybuf|port_buffer_LCLK)|clock_leaf|\.u_\w*gate\.u_cell$|^u_lane_clock_mux\.u_cell$"),
    ("elastic buffer", r"^(u_fifo|u_lane_reset_sync|u_write_reset_sync)\.|^write_reset_stage2_driver$"),
    ("aligner", r"^u_aligner\."),
    ("delay lines", r"^u_delay_lines\."),
    ("tap select", r"^u_tap_select\."),
    ("interpolators", r"^interpolator\["),
    ("subaperture adders", r"^u_subaperture\."),
    ("correlators", r"^u_correlator\."),
    ("tile configuration", r"^u_config\."),
    ("delay table", r"^u_delay_table\."),
    ("beat and settings pipeline", r"^(written|table|select|tap|difference|sample)_(beat|settings)\["),
    ("scan lockup", r"^scan_lockup\d+$"),
]

CLUSTER_UNITS = [
    ("clock tree", r"^(clkbuf_|clkload|delaybuf|port_buffer_LCLK)|clock_leaf|\.u_\w*gate\.u_cell$|\.bank_clock_(buffer|delay_\d+)$"),
    ("pair combiner", r"^u_pair_combiner\."),
    ("uplink", r"^u_uplink\."),
    ("downlink", r"^u_downlink\."),
    ("line control", r"^(u_line_control|u_align_schedule)\."),
    ("resets", r"^(u_core_reset_sync\.|partition_reset\[)"),
]

# input ports reached by a backward walk, for cells that only pass a port on
CLUSTER_PORTS = [
    ("partitions", r"^(lane\d_|LCLK\d|rst_lane\d_n|test_mode|scan_en|scan_in)"),
    ("downlink", r"^dl_"),
    ("resets", r"^rst_core_n$"),
]

TILE_PORTS = [
    ("elastic buffer", r"^(lane_|LCLK|rst_lane_n)"),
    ("tile configuration", r"^(cfg_|fire_)"),
    ("aligner", r"^align_"),
    ("scan lockup", r"^(scan_in|scan_en|test_mode)"),
]

# register groups: unit, name pattern, load condition from the RTL, load rate source
# The rate source is ('q', REGISTER) for the static probability of a register's Q, ('toggle', REGISTER)
# for the Q toggles per cycle of a counter bit that steps once per load, ('port', NAME) for a port's
# static probability, ('fixed', VALUE) for a rate that follows from the beat count, or None.
EVERY = "every cycle"

TILE_GROUPS = [
    ("elastic buffer", "storage", r"^u_fifo\.storage\[", "lane_valid, one word of 16", ("port", "lane_valid", 16)),
    ("elastic buffer", "write pointer", r"^u_fifo\.(write_pointer|wr_gray)\[", "lane_valid", ("port", "lane_valid", 1)),
    ("elastic buffer", "read word", r"^u_fifo\.(read_word|read_pointer|rd_gray)\[|^u_fifo\.read_lap", "load or read_clear", ("toggle", "u_fifo.read_pointer[0]", 1)),
    ("elastic buffer", "read state", r"^u_fifo\.(read_valid|write_level_high)", EVERY, None),
    ("elastic buffer", "synchronizers", r"^u_fifo\.u_(wr_gray|rd_gray|level)_sync\.|^u_(lane_reset|write_reset)_sync\.", EVERY, None),
    ("aligner", "state", r"^u_aligner\.(running|dropped)", EVERY, None),
    ("delay lines", "lines", r"^u_delay_lines\.pair\[\d+\]\.line\[", "gated clock, write beat", None),
    ("beat and settings pipeline", "beat and settings", r"^(written|table|select|tap|difference|sample)_(beat|settings)\[", EVERY, None),
    ("tile configuration", "shadow", r"^u_config\.shadow_", "cfg_valid and field address", ("port", "cfg_valid", 1)),
    ("tile configuration", "active", r"^u_config\.(active_|load_pending)", "fire_load", ("port", "fire_load", 1)),
    ("tile configuration", "frame", r"^u_config\.frame_", "frame_start (beat 0)", ("fixed", 1.0 / 8.0)),
    ("delay table", "terms", r"^u_delay_table\.(row|column|focus)_terms\[", "none, repeats each frame", None),
    ("delay table", "tap and fraction", r"^u_delay_table\.(tap|frac)\[", EVERY, None),
    ("tap select", "near and far", r"^u_tap_select\.(near|far|frac_out)\[", EVERY, None),
    ("interpolators", "stages", r"^interpolator\[\d+\]\.u_interpolator\.(base|difference|weight|sample)\[", EVERY, None),
    ("subaperture adders", "beat and flags", r"^u_subaperture\.(pair_beat\[|pair_settings\[|frame_done|sums_valid)", EVERY, None),
    ("subaperture adders", "frame settings", r"^u_subaperture\.frame_settings\[", "pair_beat == 0", ("fixed", 1.0 / 8.0)),
    ("subaperture adders", "accumulators", r"^u_subaperture\.accumulator\[\d+\]\.(pair_sum|total)\[", EVERY, None),
    ("subaperture adders", "sums", r"^u_subaperture\.(sums|settings_out)\[", "frame_done", ("q", "u_subaperture.sums_valid", 1)),
    ("correlators", "token", r"^u_correlator\.(token\[|result_valid|result_first)", EVERY, None),
    ("correlators", "history", r"^u_correlator\.filter\[\d+\]\.history\[", "sums_valid", ("q", "u_subaperture.sums_valid", 1)),
    ("correlators", "adder stages", r"^u_correlator\.filter\[\d+\]\.(lead_difference|lead_sum|tail_difference|tail_sum|lead|tail|correlation|rounded)\[", "none, kept when token[3]", None),
    ("correlators", "results", r"^u_correlator\.results\[", "token[3]", ("q", "u_correlator.result_valid", 1)),
    ("scan lockup", "lockup latches", r"^scan_lockup\d+$", "scan shift only", None),
]

CLUSTER_GROUPS = [
    ("pair combiner", "frame pipeline", r"^u_pair_combiner\.(read|data|status|index|bank)_\d", EVERY, None),
    ("pair combiner", "slot control", r"^u_pair_combiner\.(next_data|next_status|next_channel\[|next_index\[|slot_)", EVERY, None),
    ("pair combiner", "channel select", r"^u_pair_combiner\.select\[", "data_3, else step", ("q", "u_pair_combiner.data_3", 1)),
    ("pair combiner", "firing B partials", r"^u_pair_combiner\.partial_b\[", "data_3, else shift", ("q", "u_pair_combiner.data_3", 1)),
    ("pair combiner", "sum inputs", r"^u_pair_combiner\.sum_[ab]\[", "none, used when slot_data", None),
    ("pair combiner", "bank strobes", r"^u_pair_combiner\.u_bank\d\.(memory_enable|write_enable|read_enable|read_done)", EVERY, None),
    ("pair combiner", "bank address and data", r"^u_pair_combiner\.u_bank\d\.(address_q|data_q)\[", "gated clock, access", None),
    ("pair combiner", "bank capture", r"^u_pair_combiner\.u_bank\d\.capture\[", "gated clock, read_done", None),
    ("uplink", "status inputs", r"^u_uplink\.(running|dropped|level_high)\[", EVERY, None),
    ("uplink", "status words", r"^u_uplink\.(idle_seen|dropped_seen|level_seen|packet_errors|strobe_errors)\[", EVERY, None),
    ("uplink", "port", r"^u_uplink\.(ul_data\[|ul_valid|status_sent)", EVERY, None),
    ("downlink", "port and framing", r"^u_downlink\.(armed\[|byte_valid|byte_data\[|strobe|state\[|gap\[|remaining\[|packet_error|write_request|setup_request)", EVERY, None),
    ("downlink", "packet fields", r"^u_downlink\.(command|length|checksum|payload)\[", "byte_valid and state", ("q", "u_downlink.byte_valid", 1)),
    ("downlink", "requests", r"^u_downlink\.(request_address|request_data)\[", "write_good or setup_good", ("q", "u_downlink.write_request", 1)),
    ("downlink", "shadow", r"^u_downlink\.(line_len\[|role|cfg_valid\[|cfg_addr\[|cfg_field\[)", "write_request or setup_request", ("q", "u_downlink.write_request", 1)),
    ("line control", "frame marks", r"^u_line_control\.(frame|first|fire_load|phase\[|next_bank\[)", EVERY, None),
    ("line control", "line state", r"^u_line_control\.(active|line_role|line_unpaired|line_number\[|line_len\[|previous_a|next_index\[|last_done)", "accept, status_sent or sample", None),
    ("line control", "align schedule", r"^u_align_schedule\.", EVERY, None),
    ("resets", "synchronizers", r"^u_core_reset_sync\.|^partition_reset\[", EVERY, None),
]

# datapath inputs whose results are kept on some beats only
TILE_DISCARDS = [
    ("correlators", "adder stage D pins", "d", r"^u_correlator\.filter\[\d+\]\.(lead_difference|lead_sum|tail_difference|tail_sum|lead|tail|correlation|rounded)\[",
     "1 pass of 8 (token[3])", 1.0 / 8.0),
    ("correlators", "adder and saturation inputs", "net", r"^u_correlator\.filter\[\d+\]\.(lead_difference|lead_sum|tail_difference|tail_sum|lead|tail|correlation|rounded)\[",
     "1 pass of 8 (token[3])", 1.0 / 8.0),
    ("subaperture adders", "total nets (accumulate and round)", "net", r"^u_subaperture\.accumulator\[\d+\]\.total\[",
     "rounding kept 1 beat of 8, sum every beat", None),
    ("elastic buffer", "read mux inputs (storage)", "net", r"^u_fifo\.storage\[",
     "kept on a load", ("toggle", "u_fifo.read_pointer[0]", 1)),
]

CLUSTER_DISCARDS = [
    ("pair combiner", "sum input D pins", "d", r"^u_pair_combiner\.sum_[ab]\[", "cycles with slot_data", ("q", "u_pair_combiner.slot_data", 1)),
    ("pair combiner", "slot adder inputs", "net", r"^u_pair_combiner\.sum_[ab]\[", "cycles with slot_data", ("q", "u_pair_combiner.slot_data", 1)),
    ("pair combiner", "channel select inputs (capture)", "net", r"^u_pair_combiner\.captured\[", "cycles with slot_data", ("q", "u_pair_combiner.slot_data", 1)),
    ("pair combiner", "partial_b shift D pins", "d", r"^u_pair_combiner\.partial_b\[", "bottom word in slot_data cycles", None),
]


class Failure(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: {error}")
    figures = report.get("figures", {})
    keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
            "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return report, {key: figures[key] for key in keys}


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    instances = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"{path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            raise Failure(f"{path}:{number}: parts do not add up to the total")
        instances[fields[0]] = (fields[1], values[3] * 1e3)
    return instances


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# the loop at the end of the file that applies the figures
ACTIVITY_LOOP = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    activity = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"{path}: {error}")
    while lines and not lines[-1].strip():
        lines.pop()
    if lines[-len(ACTIVITY_LOOP):] != ACTIVITY_LOOP:
        raise Failure(f"{path}: the file does not end with the loop that applies the activity")
    for number, line in enumerate(lines[:-len(ACTIVITY_LOOP)], 1):
        match = ACTIVITY.match(line)
        try:
            if not match:
                raise ValueError
            activity[clean(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
    return activity


def read_nets(run, work):
    path = os.path.join(work, "nets.tsv")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_nets.tcl")
    environment = dict(os.environ, POWER_ODB=os.path.join(run, "layout", "final.odb"), POWER_NETS=path)
    with open(os.path.join(work, "nets.log"), "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=1200).returncode
    if status != 0:
        raise Failure(f"openroad exited with {status}, see {work}/nets.log")

    masters = {}
    pins = defaultdict(list)
    drivers = defaultdict(list)
    sinks = defaultdict(list)
    ports = {}
    for number, line in enumerate(open(path).read().split("\n"), 1):
        if not line:
            continue
        fields = [clean(field) for field in line.split("\t")]
        if fields[0] == "I" and len(fields) == 3:
            masters[fields[1]] = fields[2]
        elif fields[0] == "P" and len(fields) == 5:
            instance, pin, direction, net = fields[1:]
            pins[instance].append((pin, direction, net))
            if direction == "OUTPUT":
                drivers[net].append(("instance", instance, pin))
            elif direction == "INPUT":
                sinks[net].append(("instance", instance, pin))
            else:
                raise Failure(f"{path}:{number}: pin direction {direction}")
        elif fields[0] == "B" and len(fields) == 4:
            port, direction, net = fields[1:]
            ports[port] = direction
            if direction == "INPUT":
                drivers[net].append(("port", port, None))
            elif direction == "OUTPUT":
                sinks[net].append(("port", port, None))
            else:
                raise Failure(f"{path}:{number}: port direction {direction}")
        else:
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
    return masters, pins, drivers, sinks, ports


def first_match(rules, name):
    for unit, pattern in rules:
        if re.search(pattern, name):
            return unit
    return None


class Level:
    def __init__(self, run, work, level):
        self.run = run
        self.level = level
        self.units = TILE_UNITS if level == "mbf_tile" else CLUSTER_UNITS
        self.port_units = TILE_PORTS if level == "mbf_tile" else CLUSTER_PORTS
        self.groups = TILE_GROUPS if level == "mbf_tile" else CLUSTER_GROUPS
        self.discards = TILE_DISCARDS if level == "mbf_tile" else CLUSTER_DISCARDS
        self.report, self.figures = read_report(run)
        self.instances = read_instances(run)
        self.activity = read_activity(run)
        self.masters, self.pins, self.drivers, self.sinks, self.ports = read_nets(run, work)
        self.forward_memo = {}
        self.backward_memo = {}

    def named_unit(self, name, master):
        if MACRO.match(master):
            return "banks"
        if master == "mbf_tile":
            return "partitions"
        if TIE.match(master) or ANONYMOUS.match(name):
            return None
        unit = first_match(self.units, name)
        if unit is None:
            raise Failure(f"instance {name} ({master}) matches no unit and is not an anonymous cell")
        return unit

    def endpoint_unit(self, name):
        master = self.masters[name]
        if MACRO.match(master) or master == "mbf_tile" or TIE.match(master) or ANONYMOUS.match(name):
            return self.named_unit(name, master)
        return first_match(self.units, name)

    def port_unit(self, port):
        unit = first_match(self.port_units, port)
        if unit is None:
            raise Failure(f"input port {port} has no unit")
        return unit

    # forward walk through anonymous cells to named instances and output ports
    def forward(self, net, trail=()):
        if net in self.forward_memo:
            return self.forward_memo[net]
        if net in trail:
            raise Failure(f"combinational loop through net {net}")
        units = set()
        for kind, name, _ in self.sinks.get(net, []):
            if kind == "port":
                units |= self.backward(net, passed_port=True)
                continue
            unit = self.endpoint_unit(name)
            if unit == "partitions" and self.level == "mbf_cluster":
                unit = None
                units |= self.backward(net, passed_port=True)
            elif unit is not None:
                units.add(unit)
            else:
                for pin, direction, output in self.pins[name]:
                    if direction == "OUTPUT":
                        units |= self.forward(output, trail + (net,))
        self.forward_memo[net] = frozenset(units)
        return self.forward_memo[net]

    # backward walk from a port or partition pin to the registers or input ports behind it
    def backward(self, net, passed_port=False, trail=()):
        if net in self.backward_memo:
            return self.backward_memo[net]
        if net in trail:
            raise Failure(f"combinational loop through net {net}")
        units = set()
        for kind, name, _ in self.drivers.get(net, []):
            if kind == "port":
                units.add(self.port_unit(name))
                continue
            unit = self.endpoint_unit(name)
            if unit is not None:
                units.add(unit)
            else:
                for pin, direction, source in self.pins[name]:
                    if direction == "INPUT":
                        units |= self.backward(source, trail=trail + (net,))
        self.backward_memo[net] = frozenset(units)
        return self.backward_memo[net]

    def attribute(self):
        table = defaultdict(lambda: {"cells": 0, "registers": 0, "power": 0.0, "shared": 0.0})
        split_cells = 0
        if set(self.instances) != set(self.masters):
            extra = sorted(set(self.instances) ^ set(self.masters))[:5]
            raise Failure(f"instances.tsv and the layout database list different instances, e.g. {extra}")

        for name, (master, power) in self.instances.items():
            if FILL.match(master):
                if power != 0.0:
                    raise Failure(f"filler {name} draws {power} mW")
                continue
            unit = self.named_unit(name, master)
            if unit is not None:
                row = table[unit]
                row["cells"] += 1
                row["power"] += power
                if REGISTER.match(master):
                    row["registers"] += 1
                continue
            if REGISTER.match(master):
                raise Failure(f"register {name} has no unit")
            units = set()
            outputs = [net for pin, direction, net in self.pins[name] if direction == "OUTPUT"]
            for net in outputs:
                units |= self.forward(net)
            if not outputs:
                for pin, direction, net in self.pins[name]:
                    units |= self.forward(net) | self.backward(net)
            if not units:
                for pin, direction, net in self.pins[name]:
                    if direction == "INPUT":
                        units |= self.backward(net)
            if not units:
                raise Failure(f"cannot attribute {name} ({master}): it reaches no register or port")
            if len(units) > 1:
                split_cells += 1
            for unit in units:
                table[unit]["cells"] += 1.0 / len(units)
                table[unit]["power"] += power / len(units)
                table[unit]["shared"] += power / len(units)

        if self.level == "mbf_cluster":
            partition = self.partition_power()
            count = sum(1 for master in self.masters.values() if master == "mbf_tile")
            table["partitions"]["power"] += count * partition
            banks = sum(power for name, (master, power) in self.instances.items() if MACRO.match(master))
            if abs(count * partition + banks - self.figures["macro_power_mw"]) > SUM_TOLERANCE_MW:
                raise Failure(f"macro power {self.figures['macro_power_mw']:.3f} mW is not {count} x {partition:.3f} mW "
                              f"plus {banks:.3f} mW of banks")
        return table, split_cells

    def clock_branches(self):
        branches = [("delay-line gated clocks", r"u_delay_lines"), ("bank gated clocks", r"u_pair_combiner\.u_bank"),
                    ("lane clocks", r"lane_clk|LCLK"), ("core clock", r".")]
        table = defaultdict(lambda: [0, 0.0])
        for name, (master, power) in self.instances.items():
            if FILL.match(master) or self.named_unit(name, master) != "clock tree":
                continue
            label = name + " " + " ".join(net for pin, direction, net in self.pins[name] if direction == "INPUT")
            branch = first_match(branches, label)
            table[branch][0] += 1
            table[branch][1] += power
        return [(branch, table[branch][0], table[branch][1]) for branch, _ in branches if branch in table]

    def partition_power(self):
        items = self.report.get("checks", {}).get("levels", {}).get("items", [])
        names = [item.get("name") for item in items]
        if names != ["mbf_tile"]:
            raise Failure(f"report.json lists levels {names}, expected mbf_tile")
        report, figures = read_report(os.path.join(os.path.dirname(os.path.abspath(self.run)), "mbf_tile"))
        return figures["power_mw"]

    def rate(self, key):
        key = key.replace("/", ".")
        if key not in self.activity:
            raise Failure(f"no activity for {key}")
        return self.activity[key]

    def register_pin(self, register, pin):
        candidates = [name for name in self.masters if name.startswith(register + "$") and REGISTER.match(self.masters[name])]
        if len(candidates) != 1:
            raise Failure(f"register {register} matches {len(candidates)} cells")
        return self.rate(f"{candidates[0]}.{pin}")

    def load_rate(self, source):
        if source is None:
            return None
        kind = source[0]
        if kind == "fixed":
            return source[1]
        if kind == "port":
            return self.rate(source[1])[1] / source[2]
        if kind == "q":
            return self.register_pin(source[1], "Q")[1] / source[2]
        if kind == "toggle":
            return self.register_pin(source[1], "Q")[0] / CLOCK_HZ / source[2]
        raise Failure(f"rate source {source}")

    def registers(self):
        rows = []
        registers = [name for name, master in self.masters.items() if REGISTER.match(master)]
        taken = defaultdict(list)
        for name in registers:
            for index, group in enumerate(self.groups):
                if re.search(group[2], name):
                    taken[name].append(index)
            if len(taken[name]) != 1:
                raise Failure(f"register {name} falls in {len(taken[name])} register groups")
            unit = self.named_unit(name, self.masters[name])
            if unit != self.groups[taken[name][0]][0]:
                raise Failure(f"register {name} is in unit {unit} but its group is in {self.groups[taken[name][0]][0]}")

        for index, (unit, group, pattern, condition, source) in enumerate(self.groups):
            members = [name for name in registers if taken[name] == [index]]
            if not members:
                raise Failure(f"register group {unit}/{group} matches no register")
            clock_rate = max(self.rate("CORE_CLK")[0], max((value[0] for key, value in self.activity.items() if key.startswith("LCLK")), default=0))
            free = [name for name in members if self.clock_pin(name) >= 0.95 * clock_rate]
            rates = [self.rate(f"{name}.Q")[0] / CLOCK_HZ for name in members]
            power = sum(self.instances[name][1] for name in members)
            rare = sum(1 for name in free if self.rate(f"{name}.Q")[0] / CLOCK_HZ <= RARE_LOAD)
            conditioned = len(free) if condition not in (EVERY,) and not condition.startswith("gated") and not condition.startswith("none") and not condition.startswith("scan") else 0
            rows.append({
                "unit": unit, "group": group, "registers": len(members), "free": len(free),
                "conditioned": conditioned, "condition": condition, "load_rate": self.load_rate(source),
                "q_rate": sum(rates) / len(rates), "rare": rare, "power": power,
            })
        return rows

    def clock_pin(self, name):
        for pin in ("CLK", "GATE_N", "GATE"):
            key = f"{name}.{pin}".replace("/", ".")
            if key in self.activity:
                return self.activity[key][0]
        raise Failure(f"no clock pin activity for register {name}")

    def discarded(self):
        rows = []
        for unit, what, kind, pattern, kept, keep in self.discards:
            rates = []
            if kind == "d":
                for name, master in self.masters.items():
                    if REGISTER.match(master) and re.search(pattern, name):
                        rates.append(self.rate(f"{name}.D")[0])
            else:
                for net, sinks in self.sinks.items():
                    if not re.search(pattern, net):
                        continue
                    for sink_kind, name, pin in sinks:
                        if sink_kind == "instance" and not REGISTER.match(self.masters[name]) and self.named_unit(name, self.masters[name]) is None:
                            rates.append(self.rate(f"{name}.{pin}")[0])
            if not rates:
                raise Failure(f"discard entry {unit}/{what} matches no pin")
            keep_rate = self.load_rate(keep) if isinstance(keep, tuple) else keep
            total = sum(rates)
            rows.append({
                "unit": unit, "what": what, "pins": len(rates), "mean": total / len(rates) / CLOCK_HZ,
                "total": total, "kept": kept, "keep": keep_rate,
                "discarded": None if keep_rate is None else total * (1.0 - keep_rate),
            })
        return rows


def number(value, digits=3):
    return "-" if value is None else f"{value:,.{digits}f}"


def print_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print(title)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser(description="power by group, unit and register load of one sign-off run")
    parser.add_argument("run", help="sign-off run folder, e.g. build/signoff/mbf_tile")
    parser.add_argument("--work", required=True, help="folder for the connectivity dump")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        report, figures = read_report(arguments.run)
        level = report.get("top")
        if level not in ("mbf_tile", "mbf_cluster"):
            raise Failure(f"report.json top is {level}")
        data = Level(arguments.run, arguments.work, level)
        total = figures["power_mw"]

        groups = [("clock", figures["clock_power_mw"]), ("sequential", figures["sequential_power_mw"]),
                  ("combinational", figures["combinational_power_mw"]), ("macro", figures["macro_power_mw"])]
        group_sum = sum(value for _, value in groups)
        if abs(group_sum - total) > SUM_TOLERANCE_MW:
            raise Failure(f"groups add up to {group_sum:.3f} mW, power_mw is {total:.3f} mW")
        rows = [(name, number(value), number(100 * value / total, 1)) for name, value in groups]
        rows.append(("leakage (within the above)", number(figures["leakage_power_mw"], 4), number(100 * figures["leakage_power_mw"] / total, 2)))
        rows.append(("internal (within the above)", number(figures["internal_power_mw"]), number(100 * figures["internal_power_mw"] / total, 1)))
        rows.append(("switching (within the above)", number(figures["switching_power_mw"]), number(100 * figures["switching_power_mw"] / total, 1)))
        rows.append(("total", number(total), "100.0"))
        print(f"{level}: {arguments.run}\n")
        print_table("power by group (report.json)", ["group", "mW", "%"], rows)

        table, split_cells = data.attribute()
        unit_sum = sum(row["power"] for row in table.values())
        if abs(unit_sum - total) > SUM_TOLERANCE_MW:
            raise Failure(f"units add up to {unit_sum:.4f} mW, power_mw is {total:.4f} mW")
        order = [unit for unit, _ in data.units] + (["banks", "partitions"] if level == "mbf_cluster" else [])
        rows = []
        for unit in order:
            row = table.get(unit, {"cells": 0, "registers": 0, "power": 0.0, "shared": 0.0})
            rows.append((unit, number(row["cells"], 0), row["registers"], number(row["power"]), number(row["shared"]),
                         number(100 * row["power"] / total, 1)))
        if set(table) - set(order):
            raise Failure(f"units outside the list: {sorted(set(table) - set(order))}")
        rows.append(("total", number(sum(r["cells"] for r in table.values()), 0), sum(r["registers"] for r in table.values()),
                     number(unit_sum), number(sum(r["shared"] for r in table.values())), "100.0"))
        print_table(f"power by unit (instances.tsv; {split_cells} cells split between units)",
                    ["unit", "cells", "registers", "mW", "by connectivity mW", "%"], rows)

        rows = data.clock_branches()
        print_table("clock tree by branch (clock cells named after their net, load cells by their input net)",
                    ["branch", "cells", "mW", "%"], [(branch, cells, number(power), number(100 * power / total, 1))
                                                      for branch, cells, power in rows])

        groups = data.registers()
        rows = [(g["unit"], g["group"], g["registers"], number(g["power"]), g["free"], g["condition"], g["conditioned"],
                 number(g["load_rate"]), number(g["q_rate"]), g["rare"]) for g in groups]
        print_table("register groups (Q toggles per cycle against 115.2 MHz; mW of the registers alone)",
                    ["unit", "group", "registers", "mW", "free clock", "load condition", "free with condition", "load rate",
                     "mean Q rate", "free, Q rate <= 1/8"], rows)

        units = defaultdict(lambda: [0, 0, 0, 0, 0.0, 0])
        for g in groups:
            row = units[g["unit"]]
            row[0] += g["registers"]
            row[1] += g["free"]
            row[2] += g["conditioned"]
            row[3] += g["rare"]
            if g["load_rate"] is not None and g["conditioned"]:
                row[4] += g["load_rate"] * g["conditioned"]
                row[5] += g["conditioned"]
        rows = []
        for unit in order:
            if unit in units:
                row = units[unit]
                rows.append((unit, row[0], row[1], row[2], number(row[4] / row[5]) if row[5] else "-", row[3]))
        print_table("registers per unit (load rate averaged over the registers whose rate is measured)",
                    ["unit", "registers", "free clock", "free with condition", "mean load rate", "free, Q rate <= 1/8"], rows)

        rows = [(d["unit"], d["what"], d["pins"], number(d["mean"]), number(d["total"] / 1e6, 1), d["kept"],
                 number(d["keep"]), number(None if d["discarded"] is None else d["discarded"] / 1e6, 1))
                for d in data.discarded()]
        print_table("datapath inputs on beats whose results are discarded (toggles per cycle, Mtoggles/s)",
                    ["unit", "inputs", "pins", "mean rate", "total", "kept", "keep rate", "discarded"], rows)
    except Failure as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
