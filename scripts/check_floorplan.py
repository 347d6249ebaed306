#!/usr/bin/env python3
"""Hold a level's floorplan and placement to the planned targets."""

import argparse
import glob
import os
import re
import sys
import tomllib

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
MAX_CHAIN = 1000
MAX_BUFFER_DEPTH = 40
MAX_CHANNEL_UM = 30.0
# The top is 1.2:1 within 1%, and a lane about 3:1
TOP_RATIO_TOLERANCE = 0.01
LANE_RATIO_TOLERANCE = 0.02
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv")
SCAN_FLOP = re.compile(r"sg13g2_sdf")

BLOCKS = set()

# DEF orientation of each LEF/OpenROAD name
ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class Unreadable(Exception):
    pass


def tokens_of(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"no {name} section")
    return match.group(1)


class Def:
    def __init__(self, path):
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise Unreadable(str(error))
        self.path = path
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise Unreadable(f"{path}: no units or die area")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, _, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((site, int(x) / self.dbu, int(y) / self.dbu, int(count_x), int(step_x) / self.dbu))
        self.components = self.read_components(section(text, "COMPONENTS"))
        self.pins = self.read_pins(section(text, "PINS"))
        self.nets = self.read_nets(section(text, "NETS"))
        special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
        # Wires only: a via stands on its lowest layer with no second point
        wires = r"(?:ROUTED|NEW)\s+(\S+)\s+[1-9]\d*[^()]*\([^()]*\)\s*\("
        self.special_layers = set(re.findall(wires, special.group(1))) if special else set()

    def read_components(self, body):
        components = {}
        for entry in body.split(";"):
            words = tokens_of(entry)
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            place = {"master": master, "placed": False, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place.update(placed=True, x=int(words[index + 2]) / self.dbu,
                                 y=int(words[index + 3]) / self.dbu, orient=words[index + 5])
                if word == "HALO":
                    place["halo"] = [int(value) / self.dbu for value in words[index + 1:index + 5]]
            components[name] = place
        return components

    def read_pins(self, body):
        pins = {}
        for entry in body.split(";\n"):
            words = tokens_of(entry)
            if len(words) < 2 or words[0] != "-":
                continue
            layer = None
            where = None
            places = []
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                if word in ("PLACED", "FIXED"):
                    where = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
                    places.append((layer, where))
            pins[words[1]] = {"layer": layer, "at": where, "places": places}
        return pins

    def read_nets(self, body):
        nets = {}
        for entry in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name = match.group(1)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            nets[name] = connections
        return nets

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise Unreadable(str(error))
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+BLOCK", macro.group(2)):
                BLOCKS.add(macro.group(1))
    if not sizes:
        raise Unreadable("no LEF macros read")
    return sizes


class Report:
    def __init__(self):
        self.failed = 0
        self.lines = 0

    def target(self, name, passed, measured):
        self.lines += 1
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:34} {measured}")


def core_of(design):
    if not design.rows:
        raise Unreadable(f"{design.path}: no rows")
    x0 = min(row[1] for row in design.rows)
    y0 = min(row[2] for row in design.rows)
    x1 = max(row[1] + row[3] * row[4] for row in design.rows)
    height = max(row[2] for row in design.rows) - y0
    return x0, y0, x1, height


def area_of(design, sizes, skip=()):
    total = 0.0
    for name, component in design.components.items():
        if component["master"] in skip:
            continue
        if component["master"] not in sizes:
            raise Unreadable(f"no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        total += width * height
    return total


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def pin_side(design, pin):
    x, y = pin["at"]
    x0, y0, x1, y1 = design.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def macros(design, sizes, pattern):
    found = {}
    for name, component in design.components.items():
        if re.search(pattern, Def.unescape(name)) and component["master"] in BLOCKS:
            found[Def.unescape(name)] = component
    return found


def trace_chain(design, masters, start_net):
    """Flops on a chain from the net of a scan input to a scan output port."""
    loads = {}
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = design.components.get(instance, {}).get("master", "")
            if pin in ("SCD", "A") or (pin == "D" and not SCAN_FLOP.match(master)):
                loads.setdefault(net, []).append((instance, pin))
            if pin in ("Q", "X", "Y"):
                drivers[(instance, pin)] = net
    flops = 0
    net = start_net
    seen = set()
    while net not in seen:
        seen.add(net)
        if any(instance == "PIN" and pin.startswith("scan_out") for instance, pin in design.nets.get(net, [])):
            return flops
        following = None
        frontier = [(net, 0)]
        for _ in range(MAX_BUFFER_DEPTH):
            buffered = []
            for candidate, inverted in frontier:
                for instance, pin in loads.get(candidate, []):
                    master = design.components[instance]["master"]
                    if pin == "SCD" and SCAN_FLOP.match(master) and not inverted and following is None:
                        flops += 1
                        following = drivers.get((instance, "Q"))
                    elif pin == "A" and BUFFERS.match(master):
                        buffered.append((drivers.get((instance, "X")), inverted))
                    elif pin == "A" and INVERTERS.match(master):
                        buffered.append((drivers.get((instance, "Y")), 1 - inverted))
                if not inverted and any(instance == "PIN" and pin.startswith("scan_out")
                                        for instance, pin in design.nets.get(candidate, [])):
                    return flops
            if following is not None or not buffered:
                break
            frontier = [item for item in buffered if item[0]]
        if following is None:
            raise Unreadable(f"scan chain from {start_net} breaks after {flops} flops at net {net}")
        net = following
    raise Unreadable(f"scan chain from {start_net} loops")


def scan_nets(design):
    """Net of each scan input port, by chain number."""
    starts = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin) if instance == "PIN" else None
            if match:
                starts[int(match.group(1))] = net
    return starts


def check_common(report, outline, placed, sizes, aspect, tolerance, lane_footprint=0.0):
    x0, y0, x1, _ = core_of(outline)
    rows_y = sorted({row[2] for row in outline.rows})
    row_height = rows_y[1] - rows_y[0] if len(rows_y) > 1 else 0
    core_height = rows_y[-1] + row_height - rows_y[0]
    core_width = x1 - x0
    core_area = core_width * core_height
    used = area_of(outline, sizes, skip={"hib_lane"})
    utilization = 100.0 * used / (core_area - lane_footprint)
    report.target("utilization at the floorplan", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% (cells and SRAMs {used:.0f} um2 over {core_area - lane_footprint:.0f} um2)")
    die_width = outline.die[2] - outline.die[0]
    die_height = outline.die[3] - outline.die[1]
    ratio = die_width / die_height
    report.target("die aspect ratio, width to height", abs(ratio - aspect) <= tolerance * aspect,
                  f"{ratio:.4f} ({die_width:.2f} x {die_height:.2f} um; plan {aspect} within {100 * tolerance:.0f}%)")
    unplaced = [name for name, component in placed.components.items() if not component["placed"]]
    report.target("every instance placed", not unplaced, f"{len(unplaced)} unplaced")
    return core_width, core_height


def check_halos(report, design, sizes, pattern):
    found = macros(design, sizes, pattern)
    missing = [name for name, component in found.items() if not component["halo"] or min(component["halo"]) <= 0]
    report.target("keep-out halo on every macro", bool(found) and not missing,
                  f"{len(found) - len(missing)} of {len(found)} macros")


def check_layers(report, design, signal_layers, supply_layers, settings):
    layers = set()
    for name, pin in design.pins.items():
        if pin["layer"] and name not in ("VDD", "VSS"):
            layers.add(pin["layer"])
    allowed = set(signal_layers)
    report.target("pin layers", layers <= allowed, " ".join(sorted(layers)) or "none")
    report.target("grid layers", design.special_layers <= set(supply_layers),
                  " ".join(sorted(design.special_layers)) or "none")
    try:
        with open(settings) as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(str(error))
    match = re.search(r"set ::signal_layers (\S+)-(\S+)", text)
    if not match:
        raise Unreadable(f"{settings}: no signal layer range")
    top = match.group(2)
    report.target("signal routing layers", top in signal_layers, f"{match.group(1)} to {top}")


def check_lane(report, args, sizes):
    outline = Def(args.outline)
    placed = Def(args.placed)
    width, height = check_common(report, outline, placed, sizes, 3.0, LANE_RATIO_TOLERANCE)
    check_halos(report, placed, sizes, r"u_table_[ab]")
    x0, y0, x1, _ = core_of(placed)
    y1 = y0 + height

    tables = macros(placed, sizes, r"u_table_([ab])\.")
    table_a = next((c for n, c in tables.items() if "u_table_a" in n), None)
    table_b = next((c for n, c in tables.items() if "u_table_b" in n), None)
    if not table_a or not table_b:
        raise Unreadable("tables not found")
    box_a = box_of(table_a, sizes)
    box_b = box_of(table_b, sizes)
    report.target("table A orientation (pins south)", table_a["orient"] == ORIENT["R0"], table_a["orient"])
    report.target("table B orientation (pins north)", table_b["orient"] == ORIENT["MX"], table_b["orient"])
    report.target("table A at the northwest corner", box_a[0] - x0 < 1.0 and y1 - box_a[3] < 1.0,
                  f"{box_a[0] - x0:.2f} um from west, {y1 - box_a[3]:.2f} um from north")
    report.target("table B at the southwest corner", box_b[0] - x0 < 1.0 and box_b[1] - y0 < 1.0,
                  f"{box_b[0] - x0:.2f} um from west, {box_b[1] - y0:.2f} um from south")

    wrong = []
    for name, pin in placed.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if pin["at"] is None:
            raise Unreadable(f"pin {name} is not placed")
        side = "west" if name.startswith("evt_") else "east"
        if pin_side(placed, pin) != side:
            wrong.append(name)
        elif side == "west" and not box_b[3] <= pin["at"][1] <= box_a[1]:
            wrong.append(name)
    report.target("pin sides (evt_* west between tables)", not wrong,
                  f"{len(wrong)} misplaced" + (f", such as {wrong[0]}" if wrong else ""))

    starts = scan_nets(placed)
    lengths = [trace_chain(placed, sizes, starts[chain]) for chain in sorted(starts)]
    report.target("scan chains", len(lengths) == 4, f"{len(lengths)} (plan 4)")
    report.target("longest scan chain", bool(lengths) and max(lengths) <= MAX_CHAIN,
                  f"{max(lengths) if lengths else 0} flops (at most {MAX_CHAIN})")
    flops = sum(1 for component in placed.components.values() if SCAN_FLOP.match(component["master"]))
    report.target("every flop on a chain", sum(lengths) == flops, f"{sum(lengths)} of {flops}")

    check_layers(report, placed, ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
                 ["Metal1", "Metal5", "TopMetal1"], args.settings)


def check_top(report, args, sizes):
    outline = Def(args.outline)
    placed = Def(args.placed)
    lanes = macros(placed, sizes, r"^u_lane\d$")
    if len(lanes) != 4:
        raise Unreadable(f"{len(lanes)} lanes found")
    footprint = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in lanes.values())
    check_common(report, outline, placed, sizes, 1.2, TOP_RATIO_TOLERANCE, footprint)
    check_halos(report, placed, sizes, r"u_bank|u_lane")
    x0, y0, x1, _ = core_of(placed)

    boxes = {name: box_of(component, sizes) for name, component in lanes.items()}
    order = sorted(boxes, key=lambda name: -boxes[name][1])
    report.target("lanes from north to south", order == [f"u_lane{n}" for n in range(4)], " ".join(order))
    report.target("lanes in R0", all(c["orient"] == "N" for c in lanes.values()),
                  " ".join(c["orient"] for c in lanes.values()))
    west = max(box[0] for box in boxes.values()) - x0
    report.target("lanes against the west edge", west <= MAX_CHANNEL_UM, f"{west:.1f} um from the core edge")
    channels = [boxes[upper][1] - boxes[lower][3] for upper, lower in zip(order, order[1:])]
    report.target("channels between lanes", max(channels) <= MAX_CHANNEL_UM,
                  " ".join(f"{gap:.1f}" for gap in channels) + f" um (at most {MAX_CHANNEL_UM})")

    banks = macros(placed, sizes, r"bank\[(\d)\]\..*u_macro")
    if len(banks) != 8:
        raise Unreadable(f"{len(banks)} banks found")
    numbered = {int(re.search(r"bank\[(\d)\]", name).group(1)): component for name, component in banks.items()}
    wrong = [n for n, c in numbered.items() if c["orient"] != (ORIENT["R0"] if n % 2 == 0 else ORIENT["MX"])]
    report.target("bank orientations (2p R0, 2p+1 MX)", not wrong, f"{len(wrong)} wrong")
    bank_boxes = {n: box_of(c, sizes) for n, c in numbered.items()}
    east = max(x1 - box[2] for box in bank_boxes.values())
    report.target("banks against the east edge", east <= MAX_CHANNEL_UM, f"{east:.1f} um from the core edge")
    facing = [bank_boxes[2 * p][1] - bank_boxes[2 * p + 1][3] for p in range(4)]
    report.target("bank pairs face a band", all(60.0 <= gap <= 140.0 for gap in facing),
                  " ".join(f"{gap:.0f}" for gap in facing) + " um")

    wrong = []
    for name, pin in placed.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if pin["at"] is None:
            raise Unreadable(f"pin {name} is not placed")
        side = "west" if name.startswith("evt") else "east" if name.startswith("ro_") else "north"
        if pin_side(placed, pin) != side:
            wrong.append(name)
    report.target("pin sides", not wrong, f"{len(wrong)} misplaced" + (f", such as {wrong[0]}" if wrong else ""))

    starts = scan_nets(placed)
    report.target("scan chains", len(starts) == 22, f"{len(starts)} (plan 22)")
    own = [trace_chain(placed, sizes, starts[chain]) for chain in sorted(starts) if chain >= 16]
    report.target("longest scan chain of the top", bool(own) and max(own) <= MAX_CHAIN,
                  f"{max(own) if own else 0} flops (at most {MAX_CHAIN})")

    die_width = placed.die[2] - placed.die[0]
    with open(args.settings) as source:
        pitch = re.search(r"set ::strap_pitch ([\d.]+)", source.read())
    if not pitch:
        raise Unreadable(f"{args.settings}: no strap pitch")
    for net in ("VDD", "VSS"):
        taps = sorted(placed.pins.get(net, {}).get("places", []), key=lambda place: place[1])
        offset = 0.0 if net == "VDD" else float(pitch.group(1))
        wanted = sorted(die_width * fraction / 6.0 + offset for fraction in (1, 3, 5))
        xs = sorted({round(where[0], 2) for _, where in taps})
        sides = {where[0]: set() for _, where in taps}
        for _, where in taps:
            sides[where[0]].add("north" if where[1] > (placed.die[1] + placed.die[3]) / 2 else "south")
        passed = (len(taps) == 6 and len(xs) == 3 and all(abs(a - b) < 1.0 for a, b in zip(xs, wanted))
                  and all(side == {"north", "south"} for side in sides.values()))
        report.target(f"{net} taps, three per edge", passed, " ".join(f"{x:.1f}" for x in xs) + " um")
        if args.signoff:
            with open(args.signoff, "rb") as source:
                sources = tomllib.load(source).get("power", {}).get("sources", {}).get(net, [])
            given = sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in sources)
            drawn = sorted((layer, round(where[0], 2), round(where[1], 2)) for layer, where in taps)
            report.target(f"{net} taps as sign-off feeds them", given == drawn,
                          f"{len(given)} sources, {len(drawn)} taps" + ("" if given == drawn else ", places differ"))

    check_layers(report, placed, ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"],
                 ["Metal1", "Metal5", "TopMetal1", "TopMetal2"], args.settings)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["hib_lane", "hib"])
    parser.add_argument("--outline", required=True, help="DEF of the floorplan before scan")
    parser.add_argument("--placed", required=True, help="DEF of the placed level")
    parser.add_argument("--lef", action="append", required=True, help="LEF files or patterns")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--signoff", help="the level's sign-off configuration, for the supply taps")
    args = parser.parse_args()

    report = Report()
    try:
        paths = [path for pattern in args.lef for path in (glob.glob(pattern) or [pattern])]
        sizes = read_lef_sizes(paths)
        if args.level == "hib_lane":
            check_lane(report, args, sizes)
        else:
            check_top(report, args, sizes)
    except (Unreadable, KeyError, IndexError, ValueError) as error:
        print(f"FAIL  could not read the design: {error}")
        report.failed += 1
    print(f"targets: {report.lines} checked, {report.failed} missed or unreadable")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
