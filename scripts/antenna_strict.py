#!/usr/bin/env python3
"""Antenna ratios of a whole layout under a stricter reading of the kit's
antenna deck.

The kit's deck takes a gate as protected when any diffusion joins its net,
however high the layer that joins it, so a gate at a partition's edge, or
one driven by a partition, passes while its lower wires are still open
during manufacture; sign-off's antenna check reads the router's own figures
and does not see those nets either. The stricter reading counts a diffusion
only on the layers that already join it, so that every gate is judged by
the wires that it sees when each layer is made.

The deck is made at run time from the kit's own, in a work folder outside
the repository, by three edits to its rule text; each edit must match
exactly once, or the check fails. An item passes where its cumulative ratio
is at most 1.1 times its rule's limit (up to 220 for the metal rule's 200):
the reading is stricter than the kit's deck, which passes every such net.
Any other item fails the check, as do a missing report, a rule category
missing from it, a value that cannot be read, or the deck's failure.

With --without-diodes the antenna cells placed in the top cell itself are
taken out of a copy of the layout first (those that stand beside the
partitions' pins), to show what they protect.

With --plant the layout is the kit's inverter with a 300 um Metal1 wire on
its input and no diode (ratio about 410), which must fail the check.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
              + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])
TOLERANCE = 1.1

# The three edits: no gate is taken as protected by the diode flag, and a
# layer's ratio is zero only where a diffusion of over 0.16 um2 joins the
# gate on the layers connected so far
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


class CheckError(Exception):
    pass


def make_deck(kit_deck, out):
    text = open(kit_deck).read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise CheckError(f"deck edit matched {count} times, not once: {old}")
        text = text.replace(old, new)
    # The deck finds its rule tables beside itself
    pattern = re.compile(r"^( *)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$", re.M)
    text, count = pattern.subn(
        lambda match: f"{match.group(1)}script_dir = '{os.path.dirname(os.path.abspath(kit_deck))}'", text)
    if count != 1:
        raise CheckError(f"the deck's script_dir line matched {count} times, not once")
    with open(out, "w") as handle:
        handle.write(text)


def make_plant(cell_gds, out):
    import klayout.db as db
    source = db.Layout()
    source.read(cell_gds)
    if source.cell("sg13g2_inv_1") is None:
        raise CheckError(f"no sg13g2_inv_1 in {cell_gds}")
    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell("antenna_plant")
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(source.cell("sg13g2_inv_1"))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    # Metal1 (8/0) from the input pin A (0.31..0.625, 1.52..1.85) westward
    top.shapes(layout.layer(8, 0)).insert(db.DBox(-300.0, 1.52, 0.625, 1.85))
    layout.write(out)
    return "antenna_plant"


def strip_diodes(gds, cell, out):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(cell)
    if top is None:
        raise CheckError(f"no cell {cell} in {gds}")
    removed = 0
    for instance in list(top.each_inst()):
        if instance.cell.name.startswith("sg13g2_antennanp"):
            instance.delete()
            removed += 1
    if not removed:
        raise CheckError(f"no antenna cell in {cell}")
    layout.write(out)
    return removed


def limit_of(description):
    match = re.search(r"(?:=|:)\s*([0-9.]+)\.?\s*$", description)
    if not match:
        raise CheckError(f"no limit in rule description '{description}'")
    return float(match.group(1).rstrip("."))


def cumulative(category, values):
    """The cumulative ratio that the category's rule compares."""
    rule, _, layer = category.partition("_")
    if layer in METALS:
        names = METAL_RATIOS[:METALS.index(layer) + 1]
    elif layer in VIAS:
        names = VIA_RATIOS[:VIAS.index(layer) + 1]
    else:
        return None
    try:
        return sum(values[f"{name}_ratio"] for name in names)
    except KeyError as missing:
        raise CheckError(f"{category} item without the value {missing}")


def judge(report, cell):
    if not os.path.isfile(report):
        raise CheckError(f"no report {report}")
    root = ET.parse(report).getroot()
    limits = {}
    categories = root.find("categories")
    if categories is None:
        raise CheckError("report without categories")
    for category in categories.findall("category"):
        limits[category.findtext("name")] = category.findtext("description") or ""
    missing = [name for name in CATEGORIES if name not in limits]
    if missing:
        raise CheckError(f"report lacks rule categories {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        raise CheckError("report without items section")
    standing, faults, worst = [], [], None
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in limits:
            raise CheckError(f"item in unknown category '{category}'")
        values, place = {}, ""
        for value in item.find("values").findall("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon: ", "box: ", "edge-pair: ", "edge: ")):
                place = text.split(": ", 1)[1].split(";")[0].strip("(")
            else:
                raise CheckError(f"unparsed value '{text}' in {category}")
        ratio = cumulative(category, values)
        rule = category.split("_")[0]
        if ratio is None or rule in ("Ant.e", "Ant.f"):
            faults.append(f"{category} at {place}")
            continue
        limit = limit_of(limits[category])
        entry = (ratio / limit, ratio, limit, category, place)
        worst = max(worst, entry) if worst else entry
        (standing if ratio <= TOLERANCE * limit else faults).append(
            f"{category} ratio {ratio:.1f} (limit {limit:g}) at {place}")
    return standing, faults, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", help="the layout to check")
    parser.add_argument("--cell", help="its top cell")
    parser.add_argument("--kit-deck", required=True, help="the kit's antenna.drc")
    parser.add_argument("--cell-gds", help="the kit's standard cell GDS, for --plant")
    parser.add_argument("--work", required=True, help="folder for the deck, its log and report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--plant", action="store_true", help="check a planted antenna fault instead")
    parser.add_argument("--without-diodes", action="store_true",
                        help="take the top cell's own antenna cells out of a copy first")
    args = parser.parse_args()
    name = "antenna_plant" if args.plant else args.cell
    try:
        os.makedirs(args.work, exist_ok=True)
        deck = os.path.join(args.work, "strict.drc")
        make_deck(args.kit_deck, deck)
        if args.plant:
            if not args.cell_gds:
                raise CheckError("--plant needs --cell-gds")
            gds = os.path.join(args.work, "antenna_plant.gds")
            make_plant(args.cell_gds, gds)
        else:
            if not (args.gds and args.cell):
                raise CheckError("--gds and --cell are needed")
            if not os.path.isfile(args.gds):
                raise CheckError(f"no layout {args.gds}")
            gds = os.path.abspath(args.gds)
            if args.without_diodes:
                stripped = os.path.join(os.path.abspath(args.work), f"{name}_without_diodes.gds")
                removed = strip_diodes(gds, name, stripped)
                print(f"  {removed} antenna cells taken out of {name}")
                gds = stripped
        report = os.path.join(os.path.abspath(args.work), f"{name}.lyrdb")
        log = os.path.join(args.work, f"{name}.log")
        if os.path.exists(report):
            os.remove(report)
        with open(log, "w") as handle:
            result = subprocess.run(
                ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={name}",
                 "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
                stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise CheckError(f"the deck ended with status {result.returncode} (log {log})")
        standing, faults, worst = judge(report, name)
    except (CheckError, OSError, ET.ParseError, ValueError) as error:
        print(f"ANTENNA-STRICT FAIL {name}: {error}")
        return 1
    for line in faults[:20]:
        print(f"  fault: {line}")
    for line in standing[:20]:
        print(f"  stands: {line}")
    worst_text = (f"worst {worst[1]:.1f} against {worst[2]:g} ({worst[3]} at {worst[4]})"
                  if worst else "no item")
    verdict = "FAIL" if faults else "PASS"
    print(f"ANTENNA-STRICT {verdict} {name}: {len(faults)} faults, {len(standing)} items within "
          f"{TOLERANCE:g} times their limit; {worst_text}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
