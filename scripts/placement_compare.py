#!/usr/bin/env python3
"""How far the cells of one placement moved in another of the same netlist.

Compares the components that two DEFs share by name (fill and decap cells
left out): how many moved, the mean and largest move, and the share that
moved more than 10 and 50 um; and counts the cells that only one of them
has. The run records use it to say what the spare cells moved.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy as np


def components(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if not units or start < 0 or end < 0:
        sys.exit(f"{path}: no units or no COMPONENTS section")
    dbu = float(units.group(1))
    found = {}
    for entry in text[start:end].split(";")[1:]:
        name = re.search(r"- (\S+) (\S+)", entry)
        if not name:
            continue
        if re.match(r"sg13g2_(fill|decap)", name.group(2)):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            sys.exit(f"{path}: {name.group(1)} is not placed")
        found[name.group(1)] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    if not found:
        sys.exit(f"{path}: no components")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF without the change")
    parser.add_argument("after", help="DEF with it")
    args = parser.parse_args()

    before, after = components(args.before), components(args.after)
    shared = sorted(set(before) & set(after))
    moves = np.array([abs(before[n][0] - after[n][0]) + abs(before[n][1] - after[n][1]) for n in shared])
    only_after = [n for n in after if n not in before]
    spares = sum(1 for n in only_after if n.startswith("spare_"))
    print(f"cells in both: {len(shared)}; only before: {len(set(before) - set(after))}; "
          f"only after: {len(only_after)} ({spares} spare)")
    print(f"moved: {np.count_nonzero(moves > 0)} ({100.0 * np.mean(moves > 0):.1f}%), "
          f"mean {moves.mean():.1f} um, largest {moves.max():.1f} um, "
          f"over 10 um {100.0 * np.mean(moves > 10):.1f}%, over 50 um {100.0 * np.mean(moves > 50):.1f}%")


if __name__ == "__main__":
    main()
