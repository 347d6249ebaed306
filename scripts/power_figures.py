#!/usr/bin/env python3
"""Power and IR figures of a sign-off report, one per line."""
import json
import sys

report = json.load(open(sys.argv[1]))
figures = report.get("figures")
if not figures:
    sys.exit(f"{sys.argv[1]}: no figures")
wanted = [name for name in sorted(figures) if name.startswith(("power", "ir_", "workload"))]
if not any(name == "power_mw" for name in wanted):
    sys.exit(f"{sys.argv[1]}: no power_mw")
for name in wanted:
    value = figures[name]
    if isinstance(value, dict):
        value = value["value"]
    print(name, value)
