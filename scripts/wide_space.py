#!/usr/bin/env python3
"""The kit's wide-line space rules on a GDS, every pair of lines counted.

Rules M1.e, M1.f, Mn.e, Mn.f (n = 2 to 5) and TM2.bR of the kit's DRC rule
table: where at least one of two lines on the layer is wider than the rule's
width and they run side by side over more than the rule's run, they must be
at least the rule's space apart. The kit's deck measures each as a
separation between the layer and its own wide part, in which a line's own
copy in the wide part stands between the two lines and hides the pair. This
check measures the same separation with no shape hiding another, so a pair
of wide lines is found as well as a wide line beside a narrow one.

The rule values come from the kit's rule table and the layers from its
layer properties, both read when the check runs. A rule whose layer has no
shape in the cell, a missing rule value or layer, file or cell is an error
(exit 2); any marker fails the check (exit 1).
"""

import argparse
import json
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Rule name: (layer, key of the rule table)
RULES = {"M1.e": ("Metal1", "M1_e"), "M1.f": ("Metal1", "M1_f"), "TM2.bR": ("TopMetal2", "TM2_bR")}
for number in range(2, 6):
    RULES[f"M{number}.e"] = (f"Metal{number}", "Mn_e")
    RULES[f"M{number}.f"] = (f"Metal{number}", "Mn_f")

# Areas the deck takes out of a rule's wide lines
WIDE_EXCLUDED = {"TM2.bR": ["IND"]}


class CannotRun(Exception):
    pass


def layer_numbers(path):
    """(layer, datatype) of each drawing layer in the kit's layer properties."""
    numbers = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if name and match and name.strip().endswith(".drawing"):
            numbers[name.strip()[:-len(".drawing")]] = (int(match.group(1)), int(match.group(2)))
    return numbers


def rule_values(path, key):
    table = json.load(open(path))
    table = table.get("drc_rules", table)
    try:
        return float(table[key]), float(table[f"{key}_w"]), float(table[f"{key}_cr"])
    except KeyError as missing:
        raise CannotRun(f"{path}: no rule value {missing}")


def markers(region, excluded, space, width, run, dbu, shielded=False):
    """Unique marker boxes of one rule on one merged layer."""
    wide = (region - excluded) if excluded is not None else region
    half = round(width / 2 / dbu)
    wide = wide.sized(-half).sized(half)
    pairs = region.separation_check(wide, round(space / dbu), False, db.Metrics.Projection, None,
                                    round(run / dbu) + 1, None, shielded)
    found = {}
    for pair in pairs.each():
        box = pair.bbox()
        found[(box.left, box.bottom, box.right, box.top)] = pair.distance()
    return sorted(found.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--rules", required=True, help="comma-separated rule names, from " + " ".join(RULES))
    parser.add_argument("--rule-table", required=True, help="the kit's DRC rule table (JSON)")
    parser.add_argument("--layer-names", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--show", type=int, default=20, help="markers printed per rule")
    parser.add_argument("--shielded", action="store_true",
                        help="measure as the kit's deck does, where shapes between two lines hide the pair (for comparison only)")
    args = parser.parse_args()

    try:
        rules = [rule.strip() for rule in args.rules.split(",") if rule.strip()]
        unknown = [rule for rule in rules if rule not in RULES]
        if not rules or unknown:
            raise CannotRun(f"unknown or no rules: {unknown or args.rules}")
        numbers = layer_numbers(args.layer_names)
        layout = db.Layout()
        try:
            layout.read(args.gds)
        except RuntimeError as problem:
            raise CannotRun(f"{args.gds}: {problem}")
        cell = layout.cell(args.cell)
        if cell is None:
            raise CannotRun(f"{args.gds}: no cell {args.cell}")
        store = db.DeepShapeStore()
        store.threads = args.threads

        def region(name):
            if name not in numbers:
                raise CannotRun(f"{args.layer_names}: no layer {name}.drawing")
            shapes = db.Region(cell.begin_shapes_rec(layout.layer(*numbers[name])), store)
            shapes.merge()
            return shapes

        failed = 0
        regions = {}
        for rule in rules:
            name, key = RULES[rule]
            space, width, run = rule_values(args.rule_table, key)
            start = time.time()
            if name not in regions:
                regions.clear()
                regions[name] = region(name)
            if regions[name].is_empty():
                raise CannotRun(f"{rule}: {args.cell} has no {name} shape, so the rule has nothing to judge")
            excluded = None
            for other in WIDE_EXCLUDED.get(rule, []):
                excluded = region(other) if excluded is None else excluded + region(other)
            found = markers(regions[name], excluded, space, width, run, layout.dbu, args.shielded)
            failed += bool(found)
            print(f"{rule} ({name}: space {space:g} um beside a line wider than {width:g} um over a run of more than {run:g} um):"
                  f" {len(found)} markers ({time.time() - start:.0f} s)")
            for (left, bottom, right, top), distance in found[:args.show]:
                print(f"  at ({(left + right) / 2 * layout.dbu:.2f}, {(bottom + top) / 2 * layout.dbu:.2f}) um,"
                      f" {(right - left) * layout.dbu:.2f} x {(top - bottom) * layout.dbu:.2f} um, space {distance * layout.dbu:.3f} um")
    except (CannotRun, OSError, ValueError) as problem:
        print(f"WIDE-SPACE ERROR {args.cell}: {problem}")
        return 2
    if args.shielded:
        print(f"WIDE-SPACE {args.cell}: measured as the kit's deck does, which is no verdict")
        return 2
    if failed:
        print(f"WIDE-SPACE FAIL {args.cell}: {failed} of {len(rules)} rules have markers")
        return 1
    print(f"WIDE-SPACE PASS {args.cell}: {len(rules)} rules, no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
