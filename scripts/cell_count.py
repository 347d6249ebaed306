#!/usr/bin/env python3
"""Cell counts of a synthesized level, and of the whole block."""

import argparse
import re
import sys

LANES = 4
PLANNED_TOTAL = 83000


def read_usage(path):
    """Count of each library cell in a flat cell-usage report."""
    counts = {}
    pattern = re.compile(r"^\s*(\d+)\s+[\d.]+\s+(\S+)\s*$")
    with open(path) as report:
        for line in report:
            match = pattern.match(line)
            if match and match.group(2) != "cells":
                counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if not counts:
        sys.exit(f"{path}: no cell lines found")
    return counts


def summarize(counts):
    groups = {"macros": 0, "registers": 0, "clock gates": 0, "buffers": 0, "ties": 0, "logic": 0}
    for cell, count in counts.items():
        if not cell.startswith("sg13g2_"):
            groups["macros"] += count
        elif re.match(r"sg13g2_s?df", cell):
            groups["registers"] += count
        elif "gcp" in cell:
            groups["clock gates"] += count
        elif re.match(r"sg13g2_(buf|dlygate)", cell):
            groups["buffers"] += count
        elif cell.startswith("sg13g2_tie"):
            groups["ties"] += count
        else:
            groups["logic"] += count
    groups["all"] = sum(counts.values())
    groups["without buffers and ties"] = groups["all"] - groups["buffers"] - groups["ties"]
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", help="cell usage of hib_lane")
    parser.add_argument("--top", help="cell usage of hib, lanes as black boxes")
    args = parser.parse_args()
    if not args.lane and not args.top:
        parser.error("give --lane, --top or both")

    levels = {}
    if args.lane:
        levels["hib_lane"] = summarize(read_usage(args.lane))
    if args.top:
        top = read_usage(args.top)
        top.pop("hib_lane", None)
        levels["hib"] = summarize(top)

    keys = list(next(iter(levels.values())))
    print(f"{'':26}" + "".join(f"{name:>10}" for name in levels))
    for key in keys:
        print(f"{key:26}" + "".join(f"{figures[key]:>10}" for figures in levels.values()))

    if len(levels) == 2:
        for key in ("all", "without buffers and ties"):
            total = LANES * levels["hib_lane"][key] + levels["hib"][key]
            print(f"block, {LANES} lanes and top, {key}: {total} "
                  f"({100.0 * (total - PLANNED_TOTAL) / PLANNED_TOTAL:+.1f}% against {PLANNED_TOTAL})")


if __name__ == "__main__":
    main()
