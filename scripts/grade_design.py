"""Writes the design description of a speed grade (Design plan, Clocking).

Usage: grade_design.py DESIGN.json PERIOD_NS > OUT.json

The output is DESIGN.json with every clock's period_ns and target_ns set to PERIOD_NS, so that the
grade's sign-off times its SDC at that period and runs the bench, whose +period_ns it sets, at the
grade's clock. Everything else is copied as it stands. It stops if the input has no clock.
"""
import json
import sys

design_file, period = sys.argv[1], float(sys.argv[2])
with open(design_file) as handle:
    design = json.load(handle)
if not design.get("clocks"):
    sys.exit(f"{design_file} names no clock")
for clock in design["clocks"]:
    clock["period_ns"] = period
    clock["target_ns"] = period
json.dump(design, sys.stdout, indent=2)
print()
