#!/usr/bin/env python3
"""Writes a speed grade's design.json from a released one."""

import argparse
import json
import sys
import tomllib
from pathlib import Path


def core_period(limits):
    """The period of clk in func, as the grade's limits give it."""
    for clock in tomllib.loads(Path(limits).read_text())["timing"]["clock"]:
        if clock["name"] == ["clk"] and "func" in clock.get("modes", []):
            return clock["period_ns"]
    sys.exit(f"{limits}: no period of clk in func")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, type=Path, help="the released design.json")
    parser.add_argument("--limits", required=True, type=Path, help="the grade's limits")
    parser.add_argument("--sources", type=Path,
                        help="patched copy of rtl/, tb/ and model/ that the bench and model take")
    parser.add_argument("--patched-rtl", action="store_true",
                        help="the design's own RTL is taken from --sources too (a change of the lane)")
    parser.add_argument("--sdc", required=True, type=Path,
                        help="the grade's SDC of the operating mode, which its flow reads")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if args.patched_rtl and not args.sources:
        sys.exit("--patched-rtl needs --sources")

    design = json.loads(args.design.read_text())
    period = core_period(args.limits)

    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{args.design}: {len(clocks)} entries for clk")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

    # The bench's clock follows the grade, so every run, the power virus
    # among them, runs at the grade's period
    runs = design["bench"]["plusargs"]
    if any("period_ns" in run for run in runs):
        sys.exit(f"{args.design}: a run already sets its period")
    design["bench"]["plusargs"] = [f"{run} +period_ns={period}" for run in runs]

    if args.sources:
        def patched(path):
            return str(args.sources / path) if path.split("/")[0] in ("rtl", "tb", "model") else path

        design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
        design["model"] = patched(design["model"])
        if args.patched_rtl:
            design["files"] = [patched(path) for path in design["files"]]
        for path in design["files"] + design["bench"]["files"] + [design["model"]]:
            if not Path(path).is_file():
                sys.exit(f"{path}: missing")

    # The flow of a grade reads the grade's own constraints
    if not args.sdc.is_file():
        sys.exit(f"{args.sdc}: missing")
    design["flow"]["sdc"] = [str(args.sdc)]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.out}: clk {period} ns, {len(runs)} bench runs")


if __name__ == "__main__":
    main()
