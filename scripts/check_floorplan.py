#!/usr/bin/env python3
"""Hold a level's floorplan and placement to the planned targets."""

import argparse
import bisect
import collections
import glob
import math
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


# Strict reading for the comparison with a released layout

DEF_ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WORD = re.compile(r'"[^"]*"|[^\s;]+|;')
SHOWN = 3


class Statement:
    def __init__(self, words, path, lines, scale):
        self.words = words
        self.path = path
        self.lines = lines
        self.scale = scale
        self.index = 0

    def error(self, what):
        # A supply net is one statement of thousands of lines, so name the line of the word
        starts = [start for start, _ in self.lines]
        line = self.lines[max(bisect.bisect_right(starts, self.index - 1) - 1, 0)][1]
        return Unreadable(f"{self.path}:{line}: {what}")

    def done(self):
        return self.index >= len(self.words)

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.words[index] if index < len(self.words) else None

    def take(self, what="a word"):
        try:
            word = self.words[self.index]
        except IndexError:
            raise self.error(f"statement ends where {what} was expected") from None
        self.index += 1
        return word

    def expect(self, *choices):
        word = self.take(" or ".join(choices))
        if word not in choices:
            raise self.error(f"'{word}' where {' or '.join(choices)} was expected")
        return word

    def option(self, name):
        if self.peek() == "+" and self.peek(1) == name:
            self.index += 2
            return True
        return False

    def number(self):
        word = self.take("a number")
        try:
            return int(word) * self.scale
        except ValueError:
            raise self.error(f"'{word}' is not a whole number of database units")

    def count(self):
        word = self.take("a count")
        if not word.isdigit():
            raise self.error(f"'{word}' is not a count")
        return int(word)

    def orient(self):
        word = self.take("an orientation")
        if word not in DEF_ORIENTS:
            raise self.error(f"'{word}' is not an orientation")
        return word

    def mask(self):
        return self.take("a mask") if self.option("MASK") else None

    def point(self, previous=None, extended=False):
        self.expect("(")
        values = []
        for axis in range(2):
            if self.peek() == "*":
                if previous is None:
                    raise self.error("'*' in the first point of a path")
                self.index += 1
                values.append(previous[axis])
            else:
                values.append(self.number())
        extension = None
        if extended and self.peek() != ")":
            extension = self.number()
        self.expect(")")
        return (values[0], values[1], extension) if extended else (values[0], values[1])

    def points(self, least):
        found = []
        while self.peek() == "(":
            found.append(self.point())
        if len(found) < least:
            raise self.error(f"{len(found)} points where at least {least} were expected")
        return found

    def values(self):
        while not self.done() and self.peek() != "+":
            self.index += 1


def line_starts(pattern, text, end=None):
    """Matches of a pattern that begins a line, found without a slow '^' search."""
    found = []
    for match in re.compile(pattern).finditer(text, 0, len(text) if end is None else end):
        if not text[text.rfind("\n", 0, match.start()) + 1:match.start()].strip():
            found.append(match)
    return found


def split_statements(body, first_line, path, scale):
    found = []
    words = []
    lines = []
    for number, line in enumerate(body.split("\n"), first_line):
        if '"' in line or "#" in line:
            line_words = []
            for word in WORD.findall(line):
                if word.startswith("#"):
                    break
                line_words.append(word)
        else:
            line_words = line.replace(";", " ; ").split()
        while line_words:
            lines.append((len(words), number))
            if ";" not in line_words:
                words.extend(line_words)
                break
            cut = line_words.index(";")
            words.extend(line_words[:cut])
            found.append(Statement(words, path, lines, scale))
            words = []
            lines = []
            line_words = line_words[cut + 1:]
    if words:
        raise Unreadable(f"{path}:{lines[0][1]}: statement without its ';'")
    return found


def point_order(point):
    return point[0], point[1], -1 if point[2] is None else point[2]


def box(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))


class Layout:
    """Die, rows, pins, macros and supply grid of a DEF, read without skipping anything."""

    def __init__(self, path):
        try:
            with open(path) as source:
                self.text = source.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(str(error))
        self.path = path
        if not line_starts(r"END[ \t]+DESIGN\b", self.text):
            raise Unreadable(f"{path}: no END DESIGN, so the file is cut short")
        units = line_starts(r"UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", self.text)
        if len(units) != 1 or int(units[0].group(1)) <= 0:
            raise Unreadable(f"{path}: no single UNITS DISTANCE MICRONS")
        self.dbu = int(units[0].group(1))

    def read(self, units):
        self.units = units
        self.scale = units // self.dbu
        self.read_die()
        self.read_rows()
        self.vias = {}
        for statement in self.section("VIAS", required=False):
            statement.expect("-")
            name = statement.take("a via name")
            self.vias[name] = statement.words[statement.index:]
        self.components = dict(self.read_component(statement) for statement in self.section("COMPONENTS"))
        self.pins = dict(self.read_pin(statement) for statement in self.section("PINS"))
        self.special = dict(self.read_special_net(statement) for statement in self.section("SPECIALNETS"))
        del self.text

    def header(self, keyword):
        start = line_starts(r"COMPONENTS[ \t]+\d+[ \t]*;", self.text)
        if not start:
            raise Unreadable(f"{self.path}: no COMPONENTS section")
        found = []
        line = 1
        position = 0
        for match in line_starts(rf"{keyword}\b[^;]*;", self.text, start[0].start()):
            line += self.text.count("\n", position, match.start())
            position = match.start()
            found.extend(split_statements(match.group(0), line, self.path, self.scale))
        return found

    def read_die(self):
        found = self.header("DIEAREA")
        if len(found) != 1:
            raise Unreadable(f"{self.path}: {len(found)} DIEAREA statements")
        statement = found[0]
        statement.expect("DIEAREA")
        self.die_points = statement.points(2)
        if not statement.done():
            raise statement.error(f"'{statement.peek()}' after the die area")
        xs = [point[0] for point in self.die_points]
        ys = [point[1] for point in self.die_points]
        self.die = [min(xs), min(ys), max(xs), max(ys)]

    def read_rows(self):
        self.row_set = collections.Counter()
        self.rows = []
        for statement in self.header("ROW"):
            statement.expect("ROW")
            statement.take("a row name")
            site = statement.take("a site")
            x = statement.number()
            y = statement.number()
            orient = statement.orient()
            count_x = count_y = 1
            step_x = step_y = 0
            if statement.peek() == "DO":
                statement.take()
                count_x = statement.count()
                statement.expect("BY")
                count_y = statement.count()
                if statement.peek() == "STEP":
                    statement.take()
                    step_x = statement.number()
                    step_y = statement.number()
            while not statement.done():
                statement.expect("+")
                statement.expect("PROPERTY")
                statement.values()
            self.row_set[(site, x, y, orient, count_x, count_y, step_x, step_y)] += 1
            self.rows.append((site, x / self.units, y / self.units, count_x, step_x / self.units))
        if not self.rows:
            raise Unreadable(f"{self.path}: no rows")

    def section(self, name, required=True):
        starts = line_starts(rf"{name}[ \t]+(\d+)[ \t]*;", self.text)
        ends = line_starts(rf"END[ \t]+{name}\b", self.text)
        if not starts and not ends and not required:
            return []
        if len(starts) != 1 or len(ends) != 1 or ends[0].start() < starts[0].end():
            raise Unreadable(f"{self.path}: no single {name} section")
        first_line = self.text.count("\n", 0, starts[0].end()) + 1
        found = split_statements(self.text[starts[0].end():ends[0].start()], first_line, self.path, self.scale)
        if len(found) != int(starts[0].group(1)):
            raise Unreadable(f"{self.path}: {name} announces {starts[0].group(1)} entries and holds {len(found)}")
        return found

    def read_component(self, statement):
        statement.expect("-")
        name = statement.take("an instance name")
        master = statement.take("a master")
        place = None
        while not statement.done():
            statement.expect("+")
            option = statement.take("a component option")
            if option in ("PLACED", "FIXED", "COVER"):
                place = statement.point() + (statement.orient(),)
            elif option == "UNPLACED":
                place = None
            elif option in ("EEQMASTER", "SOURCE", "MASKSHIFT", "WEIGHT", "REGION"):
                statement.take()
            elif option == "HALO":
                if statement.peek() == "SOFT":
                    statement.take()
                for _ in range(4):
                    statement.number()
            elif option == "ROUTEHALO":
                statement.number()
                statement.take("a layer")
                statement.take("a layer")
            elif option == "PROPERTY":
                statement.values()
            else:
                raise statement.error(f"unknown component option '{option}'")
        return name, {"master": master, "place": place}

    def read_pin(self, statement):
        statement.expect("-")
        name = statement.take("a pin name")
        pin = {"net": None, "special": False, "direction": None, "use": None, "ports": []}
        port = None
        while not statement.done():
            statement.expect("+")
            option = statement.take("a pin option")
            if option == "NET":
                pin["net"] = statement.take("a net name")
            elif option == "SPECIAL":
                pin["special"] = True
            elif option in ("DIRECTION", "USE"):
                pin[option.lower()] = statement.take()
            elif option in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAMODEL"):
                statement.take()
            elif option.startswith("ANTENNA"):
                statement.take("a value")
                if statement.peek() == "LAYER":
                    statement.take()
                    statement.take("a layer")
            elif option == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif option in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                if option in ("PLACED", "FIXED", "COVER"):
                    port["place"] = statement.point() + (statement.orient(),)
                    continue
                shape_name = statement.take("a layer or via")
                mask = statement.mask()
                if option == "VIA":
                    port["shapes"].append(("VIA", shape_name, mask, statement.point()))
                    continue
                rule = None
                for keyword in ("SPACING", "DESIGNRULEWIDTH"):
                    if statement.option(keyword):
                        rule = (keyword, statement.number())
                if option == "LAYER":
                    port["shapes"].append(("LAYER", shape_name, mask, rule, box(statement.point(), statement.point())))
                else:
                    port["shapes"].append(("POLYGON", shape_name, mask, rule, tuple(statement.points(3))))
            else:
                raise statement.error(f"unknown pin option '{option}'")
        if pin["net"] is None:
            raise statement.error(f"pin {name} has no net")
        return name, pin

    def read_special_net(self, statement):
        statement.expect("-")
        name = statement.take("a net name")
        net = {"use": None, "elements": collections.Counter(), "vias": set()}
        while statement.peek() == "(":
            statement.take()
            connection = ("connection", statement.take("an instance"), statement.take("a pin"))
            if statement.option("SYNTHESIZED"):
                connection += ("SYNTHESIZED",)
            statement.expect(")")
            net["elements"][connection] += 1
        while not statement.done():
            statement.expect("+")
            option = statement.take("a special net option")
            if option in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                shield = statement.take("a net name") if option == "SHIELD" else None
                self.read_wiring(statement, net, shield)
            elif option == "RECT":
                layer = statement.take("a layer")
                mask = statement.mask()
                net["elements"][("rect", layer, mask, box(statement.point(), statement.point()))] += 1
            elif option == "POLYGON":
                layer = statement.take("a layer")
                mask = statement.mask()
                net["elements"][("polygon", layer, mask, tuple(statement.points(3)))] += 1
            elif option == "VIA":
                via = statement.take("a via name")
                mask = statement.mask()
                orient = statement.orient() if statement.peek() in DEF_ORIENTS else None
                for point in statement.points(1):
                    net["elements"][("via", None, None, None, None, mask, via, orient, None, point)] += 1
                net["vias"].add(via)
            elif option == "USE":
                net["use"] = statement.take("a use")
            elif option in ("VOLTAGE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT"):
                statement.take()
            elif option == "FIXEDBUMP":
                pass
            elif option == "PROPERTY":
                statement.values()
            else:
                raise statement.error(f"unknown special net option '{option}'")
        return name, net

    def read_wiring(self, statement, net, shield):
        # Segments after a via keep the layer of their path in the key. Both
        # DEFs are described the same way, so the sets still compare exactly.
        elements = net["elements"]
        while True:
            layer = statement.take("a layer")
            width = statement.number()
            shape = style = None
            while statement.peek() == "+" and statement.peek(1) in ("SHAPE", "STYLE"):
                statement.take()
                if statement.take() == "SHAPE":
                    shape = statement.take("a shape")
                else:
                    style = statement.take("a style")
            path = (layer, width, shape, style, shield)
            previous = statement.point(extended=True)
            mask = None
            joined = False
            while statement.peek() not in (None, "+", "NEW"):
                word = statement.peek()
                if word == "(":
                    current = statement.point(previous, extended=True)
                    elements[("wire",) + path + (mask,) + tuple(sorted((previous, current), key=point_order))] += 1
                    previous = current
                elif word == "MASK":
                    statement.take()
                    mask = statement.take("a mask")
                    continue
                elif word == "VIRTUAL":
                    statement.take()
                    previous = statement.point(previous, extended=True)
                elif word == "RECT":
                    statement.take()
                    statement.expect("(")
                    offsets = [statement.number() for _ in range(4)]
                    statement.expect(")")
                    corners = [(previous[0] + offsets[0], previous[1] + offsets[1]),
                               (previous[0] + offsets[2], previous[1] + offsets[3])]
                    elements[("rect", layer, mask, box(*corners))] += 1
                else:
                    via = statement.take()
                    orient = statement.orient() if statement.peek() in DEF_ORIENTS else None
                    pattern = None
                    if statement.peek() == "DO":
                        statement.take()
                        count_x = statement.count()
                        statement.expect("BY")
                        count_y = statement.count()
                        statement.expect("STEP")
                        pattern = (count_x, count_y, statement.number(), statement.number())
                    elements[("via",) + path[:4] + (mask, via, orient, pattern, previous[:2])] += 1
                    net["vias"].add(via)
                joined = True
                mask = None
            if not joined:
                elements[("point",) + path + (previous,)] += 1
            if statement.peek() != "NEW":
                return
            statement.take()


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


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def spot(point, units):
    return "(" + " ".join(microns(value, units) for value in point[:2]) + ")"


def describe(element, units):
    kind = element[0]
    if kind == "wire":
        layer, width, shape, _, _, _, first, second = element[1:]
        ends = " to ".join(spot(point, units) for point in (first, second))
        return f"{layer} {microns(width, units)} um {shape or 'wire'} {ends}"
    if kind == "via":
        return f"via {element[6]} at {spot(element[9], units)}"
    if kind == "point":
        return f"{element[1]} point at {spot(element[6], units)}"
    if kind == "rect":
        return f"{element[1]} rectangle {spot(element[3][:2], units)} to {spot(element[3][2:], units)}"
    if kind == "polygon":
        return f"{element[1]} polygon from {spot(element[3][0], units)}"
    return f"connection ({' '.join(element[1:])})"


def difference_order(item):
    kinds = ("wire", "rect", "polygon", "point", "via", "connection")
    return kinds.index(item[0]) if isinstance(item, tuple) and item[0] in kinds else 0, str(item)


def differences(placed, reference):
    """Entries missing from the placed DEF and extra in it, repeats counted."""
    extra = sorted((placed - reference).elements(), key=difference_order)
    missing = sorted((reference - placed).elements(), key=difference_order)
    return missing, extra


def difference_text(missing, extra, name, changed=()):
    parts = [f"{len(missing)} missing", f"{len(extra)} extra"]
    if changed:
        parts.append(f"{len(changed)} moved or changed")
    parts = [part for part in parts if not part.startswith("0 ")]
    parts += [f"missing {name(item)}" for item in missing[:SHOWN]]
    parts += [f"extra {name(item)}" for item in extra[:SHOWN]]
    parts += list(changed[:SHOWN])
    return ", ".join(parts)


def compare_outline(report, placed, reference):
    units = reference.units
    passed = placed.die_points == reference.die_points
    shown = " ".join(spot(point, units) for point in placed.die_points) + " um"
    if not passed:
        shown += ", reference " + " ".join(spot(point, units) for point in reference.die_points)
    report.target("same die area", passed, shown)

    core = core_of(placed)
    wanted = core_of(reference)
    shown = f"x {core[0]:g} to {core[2]:g}, rows from y {core[1]:g} to {core[1] + core[3]:g} um"
    if core != wanted:
        shown += f", reference x {wanted[0]:g} to {wanted[2]:g}, y {wanted[1]:g} to {wanted[1] + wanted[3]:g}"
    report.target("same core", core == wanted, shown)

    missing, extra = differences(placed.row_set, reference.row_set)

    def row(item):
        return f"{item[0]} row at {spot(item[1:3], units)} {item[3]} by {item[4]}"

    report.target("same rows", not missing and not extra,
                  f"{sum(placed.row_set.values())} rows" if not missing and not extra
                  else difference_text(missing, extra, row))


def port_places(pin):
    return sorted((port["place"] for port in pin["ports"]), key=str)


def port_shapes(pin):
    return collections.Counter(shape for port in pin["ports"] for shape in port["shapes"])


def shape_text(shape, units):
    if shape[0] == "VIA":
        return f"via {shape[1]} at {spot(shape[3], units)}"
    if shape[0] == "LAYER":
        return f"{shape[1]} {spot(shape[4][:2], units)} {spot(shape[4][2:], units)}"
    return f"{shape[1]} polygon of {len(shape[4])} points"


def place_text(places, units):
    return ", ".join("unplaced" if place is None else f"{spot(place, units)} {place[2]}" for place in places)


def pin_kind(pin):
    words = [pin["net"], "SPECIAL" if pin["special"] else None, pin["direction"], pin["use"]]
    return " ".join(word for word in words if word)


def edge_order(layout):
    edges = {"north": [], "east": [], "south": [], "west": []}
    for name, pin in layout.pins.items():
        for port in pin["ports"]:
            if port["place"] is None:
                continue
            x, y = port["place"][:2]
            side = pin_side(layout, {"at": (x, y)})
            edges[side].append((x if side in ("north", "south") else y, name))
    return {side: [name for _, name in sorted(found)] for side, found in edges.items()}


def compare_pins(report, placed, reference):
    units = reference.units
    names = set(placed.pins)
    wanted = set(reference.pins)
    missing = sorted(wanted - names)
    extra = sorted(names - wanted)
    report.target("same pins", not missing and not extra,
                  f"{len(names)} pins" if not missing and not extra
                  else difference_text(missing, extra, Def.unescape))
    common = sorted(names & wanted)

    wrong = []
    for name in common:
        kinds = [pin_kind(layout.pins[name]) for layout in (placed, reference)]
        if kinds[0] != kinds[1]:
            wrong.append(f"{Def.unescape(name)} {kinds[0]}, reference {kinds[1]}")
    report.target("same pin nets and directions", not wrong,
                  f"{len(wrong)} differ" + "".join(f", {text}" for text in wrong[:SHOWN]))

    wrong = []
    for name in common:
        lost, added = differences(port_shapes(placed.pins[name]), port_shapes(reference.pins[name]))
        if lost or added:
            found = [f"lacks {shape_text(shape, units)}" for shape in lost[:1]]
            found += [f"has {shape_text(shape, units)}" for shape in added[:1]]
            wrong.append(f"{Def.unescape(name)} " + " and ".join(found))
    report.target("same pin layers and shapes", not wrong,
                  f"{len(wrong)} differ" + "".join(f", {text}" for text in wrong[:SHOWN]))

    wrong = []
    for name in common:
        places = port_places(placed.pins[name])
        wanted_places = port_places(reference.pins[name])
        if places != wanted_places:
            wrong.append(f"{Def.unescape(name)} at {place_text(places, units)}, "
                         f"reference {place_text(wanted_places, units)}")
    report.target("same pin places and orientations", not wrong,
                  f"{len(wrong)} differ" + "".join(f", {text}" for text in wrong[:SHOWN]))

    order = edge_order(placed)
    wanted_order = edge_order(reference)
    for side in ("north", "east", "south", "west"):
        sequence = order[side]
        wanted_sequence = wanted_order[side]
        along = "west to east" if side in ("north", "south") else "south to north"
        shown = f"{len(sequence)} pins from {along}"
        if sequence != wanted_sequence:
            first = next(index for index, pair in enumerate(zip(sequence + [None], wanted_sequence + [None]))
                         if pair[0] != pair[1])
            shown += (f", from place {first + 1}: "
                      + " ".join(Def.unescape(name) for name in sequence[first:first + SHOWN])
                      + ", reference " + " ".join(Def.unescape(name) for name in wanted_sequence[first:first + SHOWN]))
            if len(sequence) != len(wanted_sequence):
                shown += f" (reference has {len(wanted_sequence)} pins)"
        report.target(f"same pin order, {side} edge", sequence == wanted_sequence, shown)


def compare_macros(report, placed, reference):
    units = reference.units
    found = {name: part for name, part in placed.components.items() if part["master"] in BLOCKS}
    wanted = {name: part for name, part in reference.components.items() if part["master"] in BLOCKS}
    if not wanted:
        raise Unreadable(f"{reference.path}: no instance of a block from the LEFs")
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    wrong = []
    for name in sorted(set(wanted) & set(found)):
        part = found[name]
        other = wanted[name]
        if part["master"] != other["master"]:
            wrong.append(f"{Def.unescape(name)} is {part['master']}, reference {other['master']}")
        elif part["place"] != other["place"]:
            wrong.append(f"{Def.unescape(name)} at {place_text([part['place']], units)}, "
                         f"reference {place_text([other['place']], units)}")
    passed = not missing and not extra and not wrong
    shown = f"{len(found)} macros"
    if not passed:
        shown = difference_text(missing, extra, Def.unescape, wrong)
    report.target("same macros, places and orientations", passed, shown)


def supply_nets(layout):
    return {name for name, net in layout.special.items() if net["use"] in ("POWER", "GROUND")}


def compare_grid(report, placed, reference):
    units = reference.units
    nets = supply_nets(reference)
    if not nets:
        raise Unreadable(f"{reference.path}: no supply net in SPECIALNETS")
    for name in sorted(nets | supply_nets(placed)):
        if name not in placed.special or name not in reference.special:
            where = placed if name not in placed.special else reference
            report.target(f"same {name} grid", False, f"no {name} in {where.path}")
            continue
        elements = placed.special[name]["elements"]
        wanted = reference.special[name]["elements"]
        missing, extra = differences(elements, wanted)
        kinds = collections.Counter(element[0] for element in elements.elements())
        shown = ", ".join(f"{kinds[kind]} {kind}s" for kind in ("wire", "via", "rect", "polygon", "point") if kinds[kind])
        if missing or extra:
            shown = difference_text(missing, extra, lambda element: describe(element, units))
        report.target(f"same {name} grid", not missing and not extra, shown)

    used = set()
    for layout in (placed, reference):
        for name in supply_nets(layout) & set(layout.special):
            used |= layout.special[name]["vias"]
    wrong = sorted(name for name in used if placed.vias.get(name) != reference.vias.get(name))
    defined = sum(1 for name in used if name in reference.vias)
    report.target("same grid via definitions", not wrong,
                  f"{len(used)} vias, {defined} defined in the DEF" if not wrong
                  else f"{len(wrong)} differ, such as {', '.join(wrong[:SHOWN])}")


def supply_sources(path):
    try:
        with open(path, "rb") as source:
            config = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    sources = config.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise Unreadable(f"{path}: no [power] sources")
    taps = {}
    for net, places in sources.items():
        if not isinstance(places, list) or not all(
                isinstance(place, list) and len(place) == 3 and isinstance(place[0], str)
                and all(isinstance(value, (int, float)) for value in place[1:]) for place in places):
            raise Unreadable(f"{path}: sources.{net} is not a list of [layer, x, y]")
        taps[net] = sorted((layer, float(x), float(y)) for layer, x, y in places)
    return taps


def compare_sources(report, signoff, reference_signoff):
    taps = supply_sources(signoff)
    wanted = supply_sources(reference_signoff)
    for net in ("VDD", "VSS"):
        if net not in wanted:
            raise Unreadable(f"{reference_signoff}: no sources.{net}")
    for net in sorted(set(taps) | set(wanted)):
        found = taps.get(net, [])
        expected = wanted.get(net, [])
        shown = f"{len(found)} sources"
        if found != expected:
            lost = [place for place in expected if place not in found]
            added = [place for place in found if place not in expected]
            shown += f", reference {len(expected)}"
            shown += "".join(f", missing {layer} ({x:g} {y:g})" for layer, x, y in lost[:SHOWN])
            shown += "".join(f", extra {layer} ({x:g} {y:g})" for layer, x, y in added[:SHOWN])
        report.target(f"same {net} sources as the reference", found == expected, shown)


def check_reference(report, args):
    placed = Layout(args.placed)
    reference = Layout(args.reference)
    units = math.lcm(placed.dbu, reference.dbu)
    placed.read(units)
    reference.read(units)
    compare_outline(report, placed, reference)
    compare_pins(report, placed, reference)
    compare_macros(report, placed, reference)
    compare_grid(report, placed, reference)
    if args.reference_signoff:
        compare_sources(report, args.signoff, args.reference_signoff)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["hib_lane", "hib"])
    parser.add_argument("--outline", required=True, help="DEF of the floorplan before scan")
    parser.add_argument("--placed", required=True, help="DEF of the placed level")
    parser.add_argument("--lef", action="append", required=True, help="LEF files or patterns")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--signoff", help="the level's sign-off configuration, for the supply taps")
    parser.add_argument("--reference", help="routed DEF of a released level that this one must replace")
    parser.add_argument("--reference-signoff", help="the released level's sign-off configuration")
    args = parser.parse_args()
    if args.reference_signoff and not (args.reference and args.signoff):
        parser.error("--reference-signoff needs --reference and --signoff")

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

    if args.reference:
        try:
            check_reference(report, args)
        except (Unreadable, KeyError, IndexError, ValueError) as error:
            print(f"FAIL  could not compare with the reference: {error}")
            report.failed += 1
    print(f"targets: {report.lines} checked, {report.failed} missed or unreadable")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
