#!/usr/bin/env python3
"""Current into each supply tap of a level, from its solved sign-off grid."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

SUPPLY = 1.2
TOLERANCE_UM = 1e-4


class Unreadable(Exception):
    pass


def read_sources(folder, net):
    """Tap boxes of one rail in microns, as the solver script lists them."""
    path = Path(folder) / "ir" / f"{net}.tcl"
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(str(error))
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not line:
        raise Unreadable(f"{path}: no list of sources")
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))
    if not sources or 2 * len(sources) != line.group(1).count('[list "'):
        raise Unreadable(f"{path}: unparsed list of sources")
    return [(layer, [int(value) for value in box]) for layer, *box in sources]


def database_units(def_file):
    try:
        with open(def_file) as text:
            for line in text:
                units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if units:
                    return int(units.group(1))
                if line.startswith(("COMPONENTS", "DIEAREA")):
                    break
    except OSError as error:
        raise Unreadable(str(error))
    raise Unreadable(f"{def_file}: no units")


def total_current(folder, net):
    """The rail's current in amperes, from the level's power."""
    report = Path(folder) / "report.json"
    if report.exists():
        try:
            figure = json.loads(report.read_text())["figures"]["power_mw"]
        except (ValueError, KeyError) as error:
            raise Unreadable(f"{report}: no power_mw ({error})")
        if isinstance(figure, dict):
            figure = figure["value"]
        return float(figure) * 1e-3 / SUPPLY, f"power_mw {float(figure):.3f} in report.json"
    log = Path(folder) / "ir" / f"{net}.log"
    try:
        power = re.search(r"Total power\s*:\s*(\S+)\s*W", log.read_text())
    except OSError as error:
        raise Unreadable(str(error))
    if not power:
        raise Unreadable(f"{log}: no total power")
    return float(power.group(1)) / SUPPLY, f"total power {power.group(1)} W in {net}.log"


def read_resistors(folder, net):
    path = Path(folder) / "ir" / f"{net}.current.csv"
    resistors = []
    try:
        with open(path, newline="") as table:
            rows = csv.reader(table)
            header = next(rows, None)
            if not header or len(header) != 7 or header[-1] != "Current":
                raise Unreadable(f"{path}: unexpected header {header}")
            for row in rows:
                layer0, x0, y0, layer1, x1, y1, current = row
                resistors.append((layer0, float(x0), float(y0), layer1, float(x1), float(y1), float(current)))
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if not resistors:
        raise Unreadable(f"{path}: no resistors")
    return resistors


def inside(layer, x, y, tap):
    tap_layer, (x0, y0, x1, y1) = tap
    return (layer == tap_layer and x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM
            and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM)


def tap_currents(taps, resistors):
    """Current and resistor count across each tap box's edge.

    The file gives magnitudes only. Every load draws from the rail, so no
    current can flow back into a VDD source or out of a VSS one, and the
    magnitudes of the resistors that cross a box simply add.
    """
    results = []
    for tap in taps:
        amps = 0.0
        count = 0
        for layer0, x0, y0, layer1, x1, y1, current in resistors:
            if inside(layer0, x0, y0, tap) != inside(layer1, x1, y1, tap):
                amps += abs(current)
                count += 1
        results.append((amps, count))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--def", dest="def_file", help="the level's DEF, for its units (default: the sign-off layout)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    parser.add_argument("--rst", help="also write the tables as reStructuredText to this file")
    arguments = parser.parse_args()

    folder = Path(arguments.signoff)
    failed = False
    sections = []
    try:
        scale = database_units(arguments.def_file or folder / "layout" / "final.def")
        for net in arguments.nets:
            sources = read_sources(folder, net)
            taps = [(layer, [value / scale for value in box]) for layer, box in sources]
            resistors = read_resistors(folder, net)
            total, origin = total_current(folder, net)
            results = tap_currents(taps, resistors)

            rows = []
            for (layer, (x0, y0, x1, y1)), (amps, count) in zip(taps, results):
                rows.append((layer, (x0 + x1) / 2, (y0 + y1) / 2, amps * 1e3, count))
            measured = sum(amps for amps, _ in results)
            difference = (measured - total) / total * 100.0
            empty = [row for row in rows if row[4] == 0]
            verdict = "PASS" if abs(difference) <= arguments.tolerance_pct and not empty else "FAIL"
            failed |= verdict == "FAIL"

            print(f"{folder.name} {net}: {len(taps)} taps")
            print(f"  {'layer':<10} {'x um':>9} {'y um':>9} {'mA':>8} {'share':>7} {'resistors':>9}")
            for layer, x, y, milliamps, count in rows:
                print(f"  {layer:<10} {x:9.2f} {y:9.2f} {milliamps:8.2f} {milliamps / measured / 10:6.1f}% {count:9d}")
            print(f"{verdict}  {folder.name} {net}: taps {measured * 1e3:.2f} mA against {total * 1e3:.2f} mA "
                  f"({origin}), {difference:+.2f}%, limit {arguments.tolerance_pct:.1f}%"
                  + (f", {len(empty)} taps without a resistor" if empty else ""))
            sections.append((net, rows, measured, total, difference))
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1

    if arguments.rst:
        lines = []
        for net, rows, measured, total, difference in sections:
            lines += [f".. list-table:: {folder.name} {net}, tap currents at the simulated power",
                      "   :header-rows: 1", "",
                      "   * - Layer", "     - x (um)", "     - y (um)", "     - Current (mA)"]
            for layer, x, y, milliamps, _ in rows:
                lines += [f"   * - {layer}", f"     - {x:.1f}", f"     - {y:.1f}", f"     - {milliamps:.2f}"]
            lines += ["   * - Sum", "     -", "     -", f"     - {measured * 1e3:.2f}",
                      "   * - Rail total", "     -", "     -", f"     - {total * 1e3:.2f}", ""]
        Path(arguments.rst).write_text("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
