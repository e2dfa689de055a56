#!/usr/bin/env python3
"""Repair rounds after routing of one level, from its flow logs (logs/final_round*.log).

    scripts/repair_rounds.py LEVEL_FOLDER
"""
import re
import sys
from pathlib import Path

STATE = re.compile(r"^round(\d+): (clean|misses) slew (\d+) capacitance (\d+) setup (-?[\d.]+) hold (-?[\d.]+) branch (\d+)$")
COUNTS = [
    ("leaf buffers", re.compile(r"^round \d+: .* buffered from the branch ")),
    ("driver buffers", re.compile(r"^round \d+: buffer at the driver of ")),
    ("buffers beside a load", re.compile(r"^round \d+: buffer beside ")),
]
# repair_design, then setup, then hold repair, told apart by the lines that open each step
NUMBERS = {
    "RSZ-0038": re.compile(r"Inserted (\d+) buffers in \d+ nets"),
    "RSZ-0039": re.compile(r"Resized (\d+) instances"),
    "RSZ-0040": re.compile(r"Inserted (\d+) buffers"),
    "RSZ-0032": re.compile(r"Inserted (\d+) hold buffers"),
    "GRT-0015": re.compile(r"Inserted (\d+) diodes"),
}


def summarize(path):
    text = path.read_text(errors="replace").splitlines()
    state = None
    step = "design"
    found = {name: 0 for name, _ in COUNTS}
    found.update({"design buffers": 0, "resized": 0, "setup buffers": 0, "setup resized": 0,
                  "hold buffers": 0, "diodes": 0, "delay cells made buffers": 0, "nets routed again": 0})
    for line in text:
        for name, pattern in COUNTS:
            if pattern.search(line):
                found[name] += 1
        match = re.search(r"^round \d+: (\d+) hold delay cells on paths that miss setup", line)
        if match:
            found["delay cells made buffers"] = int(match.group(1))
            step = "setup"
        match = re.search(r"^round \d+: (\d+) nets routed again", line)
        if match:
            found["nets routed again"] = int(match.group(1))
            step = "antenna"
        if step == "setup" and re.search(r"RSZ-00(46|33)\]", line):
            step = "hold"
        tag = re.search(r"\[INFO (\w+-\d+)\]", line)
        if tag and tag.group(1) in NUMBERS:
            number = NUMBERS[tag.group(1)].search(line)
            if not number:
                raise SystemExit(f"FAIL repair_rounds: unparsed line in {path}: {line}")
            value = int(number.group(1))
            key = {("RSZ-0038", "design"): "design buffers", ("RSZ-0039", "design"): "resized",
                   ("RSZ-0040", "setup"): "setup buffers", ("RSZ-0039", "setup"): "setup resized",
                   ("RSZ-0032", "hold"): "hold buffers", ("GRT-0015", "antenna"): "diodes"}.get((tag.group(1), step))
            if key is None:
                raise SystemExit(f"FAIL repair_rounds: {tag.group(1)} in the {step} step of {path}: {line}")
            found[key] += value
        match = STATE.match(line)
        if match:
            state = match.groups()
    if state is None:
        raise SystemExit(f"FAIL repair_rounds: {path} has no closing state line")
    return found, state


def main(folder):
    logs = sorted(Path(folder, "logs").glob("final_round*.log"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
    if not logs:
        raise SystemExit(f"FAIL repair_rounds: no final_round*.log in {folder}/logs")
    for expected, path in enumerate(logs):
        number = int(re.sub(r"\D", "", path.stem))
        if number != expected:
            raise SystemExit(f"FAIL repair_rounds: round {expected} has no log in {folder}/logs")
        found, (round_number, verdict, slew, capacitance, setup, hold, branch) = summarize(path)
        if int(round_number) != number:
            raise SystemExit(f"FAIL repair_rounds: {path} closes with the state of round {round_number}")
        done = ", ".join(f"{value} {name}" for name, value in found.items() if value) if number else "none"
        print(f"round {number}: {done}")
        print(f"round {number} left: {verdict}, {slew} slew and {capacitance} capacitance pins, {branch} registers on "
              f"branch nets, setup {float(setup):+.3f} ns, hold {float(hold):+.3f} ns")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    main(sys.argv[1])
