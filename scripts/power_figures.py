#!/usr/bin/env python3
"""Power and IR figures of a sign-off report, with the window and run they come from."""
import argparse
import json
import sys
import tomllib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="the sign-off run's report.json")
parser.add_argument("--config", required=True, help="the level's sign-off configuration")
parser.add_argument("--commit", required=True, help="the commit that was built")
arguments = parser.parse_args()

report = json.load(open(arguments.report))
figures = report.get("figures")
if not figures:
    sys.exit(f"{arguments.report}: no figures")
with open(arguments.config, "rb") as source:
    power = tomllib.load(source).get("power", {})
if "workload" not in power:
    sys.exit(f"{arguments.config}: no [power] workload")


def value_of(name):
    value = figures[name]
    return value["value"] if isinstance(value, dict) else value


# The window's bounds are named in the configuration and measured by the
# bench, whose figures the report gives with a bench_ prefix
bounds = []
for key in ("from_ns", "to_ns"):
    name = f"bench_{power.get(key)}"
    if name not in figures:
        sys.exit(f"{arguments.report}: no figure {name} for the window")
    bounds.append(value_of(name))

wanted = [name for name in sorted(figures) if name.startswith(("power", "ir_", "workload"))]
if "power_mw" not in wanted:
    sys.exit(f"{arguments.report}: no power_mw")
print("commit", arguments.commit)
print("workload_run", power["workload"])
print("window_ns", bounds[0], bounds[1])
for name in wanted:
    print(name, value_of(name))
