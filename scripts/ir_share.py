#!/usr/bin/env python3
"""Static IR drop of the top and of each lane instance added together."""

import argparse
import csv
import re
import sys
from pathlib import Path


def worst_drops(folder, net, supply):
    """Worst drop in volts on one net, over all pins and by instance."""
    worst = 0.0
    by_instance = {}
    with open(Path(folder) / "ir" / f"{net}.voltage.csv", newline="") as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            worst = max(worst, drop)
            instance = row["Instance"]
            by_instance[instance] = max(by_instance.get(instance, 0.0), drop)
    return worst, by_instance


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--lane", required=True, help="the lane's sign-off folder")
    parser.add_argument("--lane-pattern", default=r"^u_lane\d$")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    arguments = parser.parse_args()

    # Each sign-off run judges its own level's share. The drops add, so the
    # worst drop at each lane's pins in the top's run and the lane's own
    # worst drop are summed, scaled from the simulated power and held to
    # the block's limit.
    limit = arguments.supply * arguments.limit_pct / 100.0
    failed = False
    for net in ("VDD", "VSS"):
        lane_worst, _ = worst_drops(arguments.lane, net, arguments.supply)
        top_worst, by_instance = worst_drops(arguments.top, net, arguments.supply)
        lanes = {name: drop for name, drop in by_instance.items() if re.match(arguments.lane_pattern, name)}
        if not lanes:
            print(f"FAIL  {net}: the top's run has no pins of instances matching {arguments.lane_pattern}")
            failed = True
            continue
        print(f"{net}: top {top_worst * 1e3:.2f} mV at worst, lane {lane_worst * 1e3:.2f} mV at worst")
        for name in sorted(lanes):
            total = (lanes[name] + lane_worst) * arguments.scale
            verdict = "PASS" if total <= limit else "FAIL"
            failed |= total > limit
            print(f"{verdict}  {net} {name}: ({lanes[name] * 1e3:.2f} + {lane_worst * 1e3:.2f}) mV x "
                  f"{arguments.scale} = {total * 1e3:.2f} mV, limit {limit * 1e3:.1f} mV")
        total = top_worst * arguments.scale
        verdict = "PASS" if total <= limit else "FAIL"
        failed |= total > limit
        print(f"{verdict}  {net} top's own cells: {top_worst * 1e3:.2f} mV x {arguments.scale} = "
              f"{total * 1e3:.2f} mV, limit {limit * 1e3:.1f} mV")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
