#!/usr/bin/env python3
"""Spare cells of a placed or routed level, and ECO 1 carried by the top's spares.

Timing reach estimates the setup slack that each path class keeps when one
spare NAND2 is inserted in front of the class's worst endpoint. The model:

- The spare is the NAND2 of the complete group nearest to the endpoint, and
  the new wire runs from the endpoint's driver to the NAND2 and back to the
  endpoint, two legs of the Manhattan distance d each, with the kit's signal
  wire resistance and capacitance per um.
- The driver keeps its present load (its net's load pins plus the wire of
  the net's half perimeter) and gains the first leg and the NAND2's input.
  The endpoint's own pin stays counted, which overstates the new load
  slightly.
- Cell delays come from the slow Liberty's NLDM tables, worst arc and worst
  edge. The driver's input transition is NOMINAL_SLEW (an input port's is
  the one its driving cell is given). The NAND2's input transition is the
  driver's output transition at the new load, without the wire's own slew
  degradation; its load is the second leg and the endpoint pin.
- Each leg adds its Elmore delay, R (C / 2 + the pin at its end).
- The constraints' late derate (one figure for cells and nets) multiplies
  the whole added delay. Clock paths do not change.
"""

import argparse
import collections
import re
import sys
import types
from pathlib import Path

import numpy as np

import path_classes
import spares

SHARE_CEILING = 5.0
MODES = ("func", "mbist")
SLOW_CORNER = "slow_1p08V_125C"
# Port endpoints are timed as output setup, which the port classes need
SETUP_CHECKS = ("setup", "output setup")
NOMINAL_SLEW = 0.10
CLOCK_PORTS = ("clk", "apb_pclk")
SCAN_ENABLE = "scan_en"
SUPPLY_RAIL_LAYER = "TopMetal2"
LOW_SIGNAL_LAYERS = ("Metal2", "Metal3")
NOT_PLACED = re.compile(r"^sg13g2_(fill|decap)")
REPAIR_CELLS = re.compile(r"^sg13g2_(buf_|dlygate)")
FOLLOWED = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_([a-z]+)(\d+)$")
PLANTS = {"band": "hib_lane", "float": None, "regs": "hib"}

# Kind of the group's NAND2, from the group's own order
NAND_SPARE = next(f"{kind}{index}" for index, (kind, _) in enumerate(spares.GROUP) if kind == "nand")
NAND_MASTER = spares.KINDS["nand"]

# What an ECO 1 cell needs from the spares, by its master without the drive
# strength. Polarity is free for AND-OR logic: the change derives its logic
# again, and De Morgan moves an inversion into the next stage, so any
# AND-OR cell takes one a21oi or o21ai.
ECO_NEEDS = [
    (r"sdfrbpq", {"flop": 1}),
    (r"mux2", {"mux": 1}),
    (r"[ao]\d{2,3}(o|a|oi|ai)", {"and-or": 1}),
    (r"nor2", {"nor": 1}),
    (r"nor2b", {"nor": 1, "inv": 1}),
    (r"nor3", {"nor": 2}),
    (r"nor4", {"nor": 3}),
    (r"(nand|and)2", {"nand": 1}),
    (r"(nand|and)3", {"nand": 2}),
    (r"nand3b", {"nand": 2, "inv": 1}),
    (r"(nand|and)4", {"nand": 3}),
    (r"inv", {"inv": 1}),
    (r"x(n)?or2", {"xor": 1}),
]
# The spare kinds that serve each need
SERVES = {"flop": {"flop"}, "mux": {"mux"}, "and-or": {"aoi", "oai"}, "nor": {"nor"},
          "nand": {"nand"}, "inv": {"inv"}, "xor": {"xor"}}

TOP_REGISTER_BLOCK = r"^(u_regs|u_apb_slave|u_apb_reset|u_core_reset|u_tap|u_tap_reset|u_mbist)\."
LANE_EGRESS = r"^(u_egress|u_reset_sync)\."
BANK_MACRO = "u_bin.gen_bank[{}].u_bank.u_sram.u_macro"


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    if not text.strip():
        raise Unreadable(f"{path}: empty")
    return text


def unescape(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def centre(box):
    return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def family(master):
    """A master without its drive strength."""
    return re.sub(r"_\d+$", "", master)


# LEF

class Library:
    """Masters of the LEFs: size, class, pins with direction, use and shape;
    and the fixed vias of the technology LEF."""

    def __init__(self, paths, tech):
        self.sizes, self.classes, self.pins = {}, {}, {}
        for path in paths:
            text = read_text(path)
            found = 0
            for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1(?=\s)", text, re.M | re.S):
                name, body = macro.groups()
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                if not size:
                    raise Unreadable(f"{path}: {name} has no SIZE")
                kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
                self.sizes[name] = (float(size.group(1)), float(size.group(2)))
                self.classes[name] = kind.group(1) if kind else ""
                self.pins[name] = {}
                for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1(?=\s)", body, re.M | re.S):
                    direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                    use = re.search(r"USE (\w+)", pin.group(2))
                    rects = [tuple(float(v) for v in r.groups()) for r in
                             re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                    self.pins[name][pin.group(1)] = {
                        "direction": direction.group(1) if direction else "",
                        "use": use.group(1) if use else "SIGNAL",
                        "box": (min(r[0] for r in rects), min(r[1] for r in rects),
                                max(r[2] for r in rects), max(r[3] for r in rects)) if rects else None,
                    }
                found += 1
            if not found:
                raise Unreadable(f"{path}: no MACRO")
        self.vias = {}
        text = read_text(tech)
        for via in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S | re.I):
            shapes = []
            layer = None
            for line in via.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    x0, y0, x1, y1 = (float(v) for v in words[1:5])
                    shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            self.vias[via.group(1)] = shapes
        if not self.vias:
            raise Unreadable(f"{tech}: no VIA definitions")

    def direction(self, master, pin):
        if master not in self.pins:
            raise Unreadable(f"no LEF for {master}")
        if pin not in self.pins[master]:
            raise Unreadable(f"no pin {pin} on {master} in the LEF")
        return self.pins[master][pin]["direction"]

    def signal_pins(self, master):
        return [pin for pin, data in self.pins[master].items() if data["use"] not in ("POWER", "GROUND")]

    def signal_inputs(self, master):
        return [pin for pin in self.signal_pins(master) if self.pins[master][pin]["direction"] == "INPUT"]


# DEF

def section(text, name, path, required=True):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        if required:
            raise Unreadable(f"{path}: no {name} section")
        return 0, ""
    return int(start.group(1)), text[start.end():end.start()]


def statements(text, name, path, required=True):
    count, body = section(text, name, path, required)
    found = [s.strip() for s in body.split(";") if s.strip()]
    if len(found) != count:
        raise Unreadable(f"{path}: {name} declares {count} statements and holds {len(found)}")
    return found


def orient_box(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def transform(point, size, orient):
    """A point of a master in the frame of its placed, oriented box."""
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
    }[orient]


class Layout:
    """The parts of a DEF that the check reads. Names are unescaped."""

    def __init__(self, path, library, components_only=False):
        text = read_text(path)
        self.path = path
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise Unreadable(f"{path}: no UNITS or DIEAREA")
        self.dbu = float(units.group(1))
        self.die = [int(v) / self.dbu for v in die.groups()]
        self.library = library
        self.components = {}
        for entry in statements(text, "COMPONENTS", path):
            words = entry.split()
            if words[0] != "-" or len(words) < 3:
                raise Unreadable(f"{path}: unread component: {entry[:80]}")
            name, master = unescape(words[1]), words[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if not place:
                raise Unreadable(f"{path}: {name} is not placed")
            if master not in library.sizes:
                raise Unreadable(f"no LEF for {master} ({name})")
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
            self.components[name] = {
                "master": master, "x": int(place.group(2)) / self.dbu, "y": int(place.group(3)) / self.dbu,
                "orient": place.group(4), "halo": max(int(v) for v in halo.groups()) / self.dbu if halo else None,
            }
        if not self.components:
            raise Unreadable(f"{path}: no components")
        if components_only:
            return
        self.rows = []
        for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            x, y, count, step = (int(v) for v in m.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        if not self.rows:
            raise Unreadable(f"{path}: no rows")
        self.vias = dict(library.vias)
        for entry in statements(text, "VIAS", path, required=False):
            self.read_via(entry)
        self.pins = {}
        for entry in statements(text, "PINS", path):
            name = re.match(r"- (\S+) ", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
            direction = re.search(r"\+ DIRECTION (\w+)", entry)
            if not name:
                raise Unreadable(f"{path}: unread pin: {entry[:80]}")
            self.pins[unescape(name.group(1))] = {
                "at": (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                "direction": direction.group(1) if direction else "",
            }
        self.nets = {}
        for entry in statements(text, "NETS", path):
            name = re.match(r"- (\S+)", entry)
            if not name:
                raise Unreadable(f"{path}: unread net: {entry[:80]}")
            head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            self.nets[unescape(name.group(1))] = [(unescape(i), p) for i, p in
                                                  re.findall(r"\( (\S+) (\S+) \)", head)]
        self.read_special(statements(text, "SPECIALNETS", path))
        self.index_pins()

    def read_via(self, entry):
        words = entry.replace("(", " ").replace(")", " ").split()
        name = words[1]
        if "VIARULE" in words:
            value = {}
            for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4),
                               ("ROWCOL", 2), ("ORIGIN", 2), ("OFFSET", 4)):
                if key in words:
                    at = words.index(key)
                    value[key] = words[at + 1:at + 1 + count]
            if any(key not in value for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")):
                raise Unreadable(f"{self.path}: unread via {name}")
            cut_x, cut_y = (int(v) for v in value["CUTSIZE"])
            space_x, space_y = (int(v) for v in value["CUTSPACING"])
            rows, columns = (int(v) for v in value.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(v) for v in value.get("ORIGIN", ["0", "0"]))
            offsets = [int(v) for v in value.get("OFFSET", ["0"] * 4)]
            enclosure = [int(v) for v in value["ENCLOSURE"]]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2.0
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2.0
            bottom, _, top = value["LAYERS"]
            shapes = []
            for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offsets[0:2]),
                                              (top, enclosure[2:4], offsets[2:4])):
                cx, cy = origin_x + ox, origin_y + oy
                shapes.append((layer, tuple(v / self.dbu for v in
                                            (cx - half_x - ex, cy - half_y - ey, cx + half_x + ex, cy + half_y + ey))))
            self.vias[name] = shapes
            return
        shapes = []
        for m in re.finditer(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x0, y0, x1, y1 = (int(v) / self.dbu for v in m.groups()[1:])
            shapes.append((m.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        if not shapes:
            raise Unreadable(f"{self.path}: unread via {name}")
        self.vias[name] = shapes

    def read_special(self, entries):
        """Supply shapes (layer, box, wire or via), and every instance pin on a
        supply net."""
        self.special = []
        self.on_supply = {}
        for entry in entries:
            net = re.match(r"- (\S+)", entry).group(1)
            head, _, wiring = entry.partition(" + ")
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                if instance not in ("*", "PIN"):
                    self.on_supply[(unescape(instance), pin)] = net
            words = (" + " + wiring).replace("(", " ( ").replace(")", " ) ").split()
            i = 0
            layer = width = None
            last = None
            while i < len(words):
                word = words[i]
                if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                    i += 1
                    if word == "SHIELD":
                        i += 1
                    layer, width = words[i], int(words[i + 1]) / self.dbu
                    last = None
                    i += 2
                elif word == "+":
                    i += 1
                    keyword = words[i]
                    if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                        continue
                    if keyword == "RECT":
                        x0, y0, x1, y1 = (int(words[i + k]) / self.dbu for k in (3, 4, 7, 8))
                        self.special.append((words[i + 1], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "wire"))
                        i += 10
                    elif keyword in ("SHAPE", "USE", "STYLE", "MASK", "VOLTAGE", "WEIGHT", "SOURCE",
                                     "ORIGINAL", "PATTERN", "ESTCAP"):
                        i += 2
                    else:
                        raise Unreadable(f"{self.path}: unread supply wiring '+ {keyword}' on {net}")
                elif word == "(":
                    point = []
                    for k in (1, 2):
                        point.append(last[k - 1] if words[i + k] == "*" else int(words[i + k]) / self.dbu)
                    i += 3
                    if words[i] != ")":
                        i += 1
                    i += 1
                    if last is not None:
                        half = width / 2.0
                        self.special.append((layer, (min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                                     max(last[0], point[0]) + half, max(last[1], point[1]) + half), "wire"))
                    last = point
                elif word in self.vias:
                    for via_layer, box in self.vias[word]:
                        self.special.append((via_layer, (box[0] + last[0], box[1] + last[1],
                                                         box[2] + last[0], box[3] + last[1]), "via"))
                    i += 1
                    if i < len(words) and words[i] == "DO":
                        raise Unreadable(f"{self.path}: via arrays in supply wiring are not read")
                else:
                    raise Unreadable(f"{self.path}: unread supply wiring '{word}' on {net}")

    def index_pins(self):
        self.net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    # Geometry

    def box(self, name):
        component = self.components[name]
        width, height = orient_box(self.library.sizes[component["master"]], component["orient"])
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def place(self, name):
        return centre(self.box(name))

    def pin_box(self, instance, pin):
        """The box around a pin's LEF shapes, as placed, or None."""
        component = self.components[instance]
        master = component["master"]
        shape = self.library.pins[master].get(pin, {}).get("box")
        if shape is None:
            return None
        size = self.library.sizes[master]
        (ax, ay), (bx, by) = (transform(p, size, component["orient"]) for p in (shape[:2], shape[2:]))
        return (component["x"] + min(ax, bx), component["y"] + min(ay, by),
                component["x"] + max(ax, bx), component["y"] + max(ay, by))

    def pin_place(self, instance, pin):
        """A port's place, a macro or block pin's shape, or a cell's centre."""
        if instance == "PIN":
            at = self.pins[pin]["at"]
            if at is None:
                raise Unreadable(f"{self.path}: port {pin} is not placed")
            return at
        box = self.pin_box(instance, pin) if self.library.classes[self.components[instance]["master"]] == "BLOCK" else None
        return centre(box) if box else self.place(instance)

    def core(self):
        """The rows' extent, the top row counted at the row pitch."""
        ys = sorted({r[1] for r in self.rows})
        pitch = ys[1] - ys[0] if len(ys) > 1 else 0.0
        return min(r[0] for r in self.rows), ys[0], max(r[2] for r in self.rows), ys[-1] + pitch

    def as_planned(self):
        """Die, rows and components in the form that the spare planner reads."""
        components = [(name, c["master"], c["x"], c["y"], c["orient"]) for name, c in self.components.items()]
        return types.SimpleNamespace(die=self.die, rows=self.rows, components=components)

    # Connectivity

    def is_driver(self, instance, pin):
        if instance == "PIN":
            return self.pins[pin]["direction"] == "INPUT"
        return self.library.direction(self.components[instance]["master"], pin) == "OUTPUT"

    def drivers(self, net):
        return [c for c in self.nets.get(net, []) if self.is_driver(*c)]

    def loads(self, net):
        return [c for c in self.nets.get(net, []) if not self.is_driver(*c)]

    def remove(self, names):
        names = set(names)
        for name in names:
            del self.components[name]
        for net in self.nets:
            self.nets[net] = [c for c in self.nets[net] if c[0] not in names]
        self.index_pins()


# Liberty

class LibertyGroup:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    root = LibertyGroup("file", [])
    stack = [root]
    pending = []
    while True:
        m = token.match(text, position)
        if not m or m.end() == position:
            if text[position:].strip():
                raise Unreadable(f"{path}: unread text near: {text[position:position + 60]!r}")
            break
        position = m.end()
        word = m.group(1) or m.group(2) or m.group(3)
        if word == "(":
            close = text.find(")", position)
            if close < 0 or not pending:
                raise Unreadable(f"{path}: unread text near: {text[position - 40:position + 20]!r}")
            args = [a.strip().strip('"') for a in re.findall(r'\s*("[^"]*"|[^,]+)', text[position:close]) if a.strip()]
            position = close + 1
            after = token.match(text, position)
            if after and after.group(2) == "{":
                group = LibertyGroup(pending[-1], args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = after.end()
            else:
                stack[-1].attributes.setdefault(pending[-1], []).append(args)
                if after and after.group(2) == ";":
                    position = after.end()
            pending = []
        elif word == ":":
            end = re.compile(r"[;\n]").search(text, position)
            if not end or not pending:
                raise Unreadable(f"{path}: unread text near: {text[position - 40:position + 20]!r}")
            stack[-1].attributes.setdefault(pending[-1], []).append(text[position:end.start()].strip().strip('"'))
            position = end.end()
            pending = []
        elif word == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
        elif word in (";", ","):
            pass
        else:
            pending.append(word.strip('"'))
    if len(stack) != 1:
        raise Unreadable(f"{path}: a group is not closed")
    return root


class Table:
    SLEW = ("input_net_transition", "input_transition_time", "related_pin_transition")
    LOAD = ("total_output_net_capacitance",)

    def __init__(self, group, templates, path):
        template = group.args[0] if group.args else "scalar"
        if template not in templates or "values" not in group.attributes:
            raise Unreadable(f"{path}: table {group.kind}({template}) is not read")
        variables, indices = templates[template]
        indices = list(indices)
        for k in (1, 2):
            if f"index_{k}" in group.attributes:
                while len(indices) < k:
                    indices.append(None)
                indices[k - 1] = numbers(" ".join(group.attributes[f"index_{k}"][0]))
        values = [numbers(row) for row in group.attributes["values"][0]]
        self.values = np.array(values, dtype=float)
        self.axes = []
        for variable, index in zip(variables, indices):
            if variable in self.SLEW:
                self.axes.append(("slew", np.array(index)))
            elif variable in self.LOAD:
                self.axes.append(("load", np.array(index)))
            else:
                raise Unreadable(f"{path}: table on {variable} is not read")
        if self.values.size != np.prod([len(a[1]) for a in self.axes] or [1]):
            raise Unreadable(f"{path}: table size does not match its index")
        self.values = self.values.reshape([len(a[1]) for a in self.axes] or [1])

    def __call__(self, slew, load):
        """Linear inside the table and beyond its edges, as timers do."""
        result = self.values
        for name, index in self.axes:
            x = slew if name == "slew" else load
            if len(index) == 1:
                result = result[0]
                continue
            k = int(np.clip(np.searchsorted(index, x) - 1, 0, len(index) - 2))
            t = (x - index[k]) / (index[k + 1] - index[k])
            result = result[k] * (1 - t) + result[k + 1] * t
        return float(np.ravel(result)[0])


def numbers(text):
    return [float(v) for v in text.replace(",", " ").split()]


class Liberty:
    """Pin capacitance and delay tables of every cell in the given Liberty
    files; a bus pin answers for its bits."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            root = parse_liberty(path)
            libraries = [g for g in root.groups if g.kind == "library"]
            if not libraries:
                raise Unreadable(f"{path}: no library group")
            library = libraries[0]
            templates = {"scalar": ([], [])}
            for group in library.groups:
                if group.kind == "lu_table_template":
                    variables = [group.attributes[f"variable_{k}"][0] for k in (1, 2, 3)
                                 if f"variable_{k}" in group.attributes]
                    indices = [numbers(" ".join(group.attributes[f"index_{k}"][0])) for k in (1, 2, 3)
                               if f"index_{k}" in group.attributes]
                    templates[group.args[0]] = (variables, indices)
            for cell in library.groups:
                if cell.kind != "cell":
                    continue
                pins = {}
                for group in cell.groups:
                    if group.kind in ("pin", "bus"):
                        self.read_pin(group, pins, templates, path)
                self.cells[cell.args[0]] = pins
            if not any(g.kind == "cell" for g in library.groups):
                raise Unreadable(f"{path}: no cells")

    def read_pin(self, group, pins, templates, path):
        arcs = []
        for timing in group.groups:
            if timing.kind == "timing":
                tables = {t.kind: Table(t, templates, path) for t in timing.groups
                          if t.kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
                if "cell_rise" in tables or "cell_fall" in tables:
                    arcs.append(tables)
            elif timing.kind == "pin":
                self.read_pin(timing, pins, templates, path)
        for name in group.args:
            pin = pins.setdefault(re.sub(r"\[.*\]$", "", name), {"capacitance": 0.0, "arcs": []})
            for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
                for value in group.attributes.get(key, []):
                    pin["capacitance"] = max(pin["capacitance"], float(value))
            pin["arcs"] += arcs

    def pin(self, cell, pin):
        name = re.sub(r"\[\d+\]$", "", pin)
        if cell not in self.cells:
            raise Unreadable(f"no Liberty cell {cell}")
        if name not in self.cells[cell]:
            raise Unreadable(f"no Liberty pin {cell}/{pin}")
        return self.cells[cell][name]

    def capacitance(self, cell, pin):
        return self.pin(cell, pin)["capacitance"]

    def arcs(self, cell, pin):
        arcs = self.pin(cell, pin)["arcs"]
        if not arcs:
            raise Unreadable(f"no delay arc to {cell}/{pin} in the Liberty")
        return arcs

    def slowdown(self, cell, pin, slew, before, after):
        """Worst growth of an arc's delay, and the worst output transition
        at the new load."""
        growth = transition = 0.0
        for arc in self.arcs(cell, pin):
            for edge in ("rise", "fall"):
                table = arc.get(f"cell_{edge}")
                if table:
                    growth = max(growth, table(slew, after) - table(slew, before))
                table = arc.get(f"{edge}_transition")
                if table:
                    transition = max(transition, table(slew, after))
        return growth, transition

    def delay(self, cell, pin, slew, load):
        return max(arc[key](slew, load) for arc in self.arcs(cell, pin)
                   for key in ("cell_rise", "cell_fall") if key in arc)


# Report

class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def __call__(self, line=""):
        print(line)
        self.lines.append(line)

    def heading(self, title):
        self("")
        self(title)
        self("-" * len(title))

    def fail(self, reason):
        self.failures.append(reason)
        self(f"FAIL {reason}")

    def table(self, header, rows):
        widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
        for row in [header] + rows:
            self("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


# Spares

class Spares:
    """The spare cells of a level by set and kind."""

    def __init__(self, layout, report):
        self.layout = layout
        self.cells = {}
        for name, component in layout.components.items():
            if not name.startswith("spare_"):
                continue
            m = SPARE_NAME.match(name)
            if not m:
                report.fail(f"spare {name} is not named spare_<set>_<kind><index>")
                continue
            self.cells[name] = {"set": m.group(1), "kind": m.group(2), "master": component["master"]}
        self.sets = collections.defaultdict(list)
        for name, cell in self.cells.items():
            self.sets[cell["set"]].append(name)

    def ties(self):
        return [n for n, c in self.cells.items() if c["kind"] in ("tiehi", "tielo")]

    def place_of_set(self, name):
        places = [self.layout.place(cell) for cell in self.sets[name]]
        return sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places)

    def complete_groups(self, used):
        wanted = collections.Counter(kind for kind, _ in spares.GROUP)
        groups = []
        for name, cells in self.sets.items():
            if not re.fullmatch(r"g\d+", name):
                continue
            present = collections.Counter(self.cells[c]["kind"] for c in cells if c not in used and
                                          family(self.cells[c]["master"]) == family(spares.KINDS.get(self.cells[c]["kind"], "")))
            if all(present[kind] >= count for kind, count in wanted.items()):
                groups.append(name)
        return sorted(groups)


def check_plan(report, layout, found, plan):
    report.heading("Plan")
    planned = {name: master for name, master, _ in plan}
    missing = [n for n, m in planned.items()
               if n not in layout.components or family(layout.components[n]["master"]) != family(m)]
    resized = [f"{n} ({layout.components[n]['master']})" for n, m in planned.items()
               if n in layout.components and layout.components[n]["master"] != m and n not in missing]
    extra = [n for n in found.cells if n not in planned]
    report(f"{len(planned)} cells planned, {len(found.cells)} spares in the layout")
    if resized:
        report(f"resized by repair: {', '.join(resized)}")
    if missing:
        report.fail(f"plan: {counted(len(missing), 'planned spare')} missing or changed, first {missing[0]}")
    if extra:
        report.fail(f"plan: {counted(len(extra), 'spare')} outside the plan, first {extra[0]}")


def read_plan(path):
    """Cells of the plan with the origin of their set."""
    cells, origins = [], {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "spare_cell" and len(words) == 5:
            cells.append((words[1], words[2]))
        elif words[0] == "spare_set" and len(words) == 7 and words[2] in ("group", "cluster"):
            origins[words[1]] = words[6]
        elif words[0] not in ("spare_tie", "spare_flop"):
            raise Unreadable(f"{path}:{number}: unread line: {line[:80]}")
    if not cells or not origins:
        raise Unreadable(f"{path}: no spare cells or sets")
    plan = []
    for name, master in cells:
        m = SPARE_NAME.match(name)
        if not m or f"spare_{m.group(1)}" not in origins:
            raise Unreadable(f"{path}: {name} belongs to no set")
        plan.append((name, master, origins[f"spare_{m.group(1)}"]))
    return plan


# Inventory

def regions(kind, layout, halos):
    """The region of a place in the level, as a function of x and y."""
    macros = {n: layout.box(n) for n, c in layout.components.items()
              if layout.library.classes[c["master"]] == "BLOCK" and c["master"] != "hib_lane"}
    if kind == "hib_lane":
        if not macros:
            raise Unreadable(f"{layout.path}: no tables")
        east = max(b[2] for b in macros.values()) + max(halos[n] for n in macros)

        def place_region(x, y):
            return "tables' band" if x < east else "east of the tables"
        return place_region
    banks = []
    for index in range(8):
        name = BANK_MACRO.format(index)
        if name not in layout.components:
            raise Unreadable(f"{layout.path}: no bank {name}")
        banks.append(layout.box(name))
    west = min(b[0] for b in banks) - max(halos[BANK_MACRO.format(k)] for k in range(8))
    east = max(b[2] for b in banks)

    # Between two banks of the column, within its width
    def place_region(x, y):
        if west <= x <= east:
            for pair in range(4):
                if banks[2 * pair + 1][3] <= y <= banks[2 * pair][1]:
                    return f"pair band {pair}"
            if banks[4][3] <= y <= banks[3][1]:
                return "readout gap"
        return "crossbar band"
    return place_region


def register_region(kind, name, place, place_region):
    if kind == "hib_lane":
        region = place_region(*place)
        if region == "tables' band":
            return region
        return "egress" if re.match(LANE_EGRESS, name) else "arithmetic"
    if re.match(TOP_REGISTER_BLOCK, name):
        return "register block"
    return place_region(*place)


def check_inventory(report, layout, found, place_region):
    report.heading("Inventory")
    library = layout.library
    placed = [n for n, c in layout.components.items()
              if not NOT_PLACED.match(c["master"]) and library.classes[c["master"]] != "BLOCK"]
    area = lambda names: sum(library.sizes[layout.components[n]["master"]][0] *
                             library.sizes[layout.components[n]["master"]][1] for n in names)
    by_master = collections.Counter(c["master"] for c in found.cells.values())
    report.table(["master", "cells", "area um2"],
                 [[m, n, f"{n * library.sizes[m][0] * library.sizes[m][1]:.1f}"] for m, n in sorted(by_master.items())])
    report("")
    by_region = collections.defaultdict(list)
    for name in found.sets:
        by_region[place_region(*found.place_of_set(name))].append(name)
    rows = []
    for region, sets in sorted(by_region.items()):
        cells = [c for s in sets for c in found.sets[s]]
        groups = [s for s in sets if re.fullmatch(r"g\d+", s)]
        others = sorted(s for s in sets if s not in groups)
        rows.append([region, len(groups), " ".join(others) or "-", len(cells), f"{area(cells):.1f}"])
    report.table(["region", "groups", "clusters and buffers", "cells", "area um2"], rows)

    spare_area = area(found.cells)
    placed_area = area(placed)
    share = 100.0 * len(found.cells) / len(placed)
    report("")
    report(f"spares: {len(found.cells)} of {len(placed)} placed cells ({share:.2f}%, ceiling {SHARE_CEILING:g}%), "
           f"{spare_area:.0f} of {placed_area:.0f} um2 of placed cell area ({100.0 * spare_area / placed_area:.2f}%)")

    # Utilization over the core less the lanes, as the floorplan counts it
    x0, y0, x1, y1 = layout.core()
    blocks = sum(library.sizes[c["master"]][0] * library.sizes[c["master"]][1]
                 for c in layout.components.values() if c["master"] == "hib_lane")
    macros = sum(library.sizes[c["master"]][0] * library.sizes[c["master"]][1]
                 for c in layout.components.values()
                 if library.classes[c["master"]] == "BLOCK" and c["master"] != "hib_lane")
    core = (x1 - x0) * (y1 - y0) - blocks
    report(f"placed utilization {100.0 * (placed_area + macros) / core:.1f}% "
           f"({100.0 * (placed_area - spare_area + macros) / core:.1f}% without spares; "
           f"spares {spare_area:.0f} um2, {100.0 * spare_area / core:.2f} points)")
    if share > SHARE_CEILING:
        report.fail(f"inventory: spares are {share:.2f}% of placed cells, above {SHARE_CEILING:g}%")


# Ties

def trace_back(layout, net, wanted):
    """Follows a net back through buffers and inverters to a port. Returns
    the port's name, or None."""
    for _ in range(64):
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if instance == "PIN":
            return pin if pin in wanted else None
        master = layout.components[instance]["master"]
        inputs = layout.library.signal_inputs(master)
        if not FOLLOWED.match(master) or len(inputs) != 1:
            return None
        net = layout.net_of.get((instance, inputs[0]))
        if net is None:
            return None
    return None


def scan_only(layout, net, depth=0):
    """True when a net reaches only scan inputs and scan outputs, through
    buffers and inverters."""
    for instance, pin in layout.loads(net):
        if instance == "PIN":
            if not pin.startswith("scan_out"):
                return False
            continue
        master = layout.components[instance]["master"]
        if pin == "SCD" and spares.is_register(master):
            continue
        outputs = [p for p, d in layout.library.pins[master].items() if d["direction"] == "OUTPUT"]
        following = layout.net_of.get((instance, outputs[0])) if len(outputs) == 1 else None
        if not FOLLOWED.match(master) or following is None or depth > 32 or not scan_only(layout, following, depth + 1):
            return False
    return True


def check_ties(report, layout, found):
    report.heading("Ties")
    library = layout.library
    gates = sorted(n for n, c in found.cells.items() if c["kind"] not in ("tiehi", "tielo"))

    # In use: an output with loads, besides a spare flop's scan path
    used = []
    for name in gates:
        master = found.cells[name]["master"]
        for pin in library.signal_pins(master):
            net = layout.net_of.get((name, pin))
            if library.pins[master][pin]["direction"] == "OUTPUT" and net and layout.loads(net) and \
                    not (found.cells[name]["kind"] == "flop" and scan_only(layout, net)):
                used.append(f"{name}/{pin}")
    in_use = {u.split("/")[0] for u in used}

    # A used spare's inputs are the change's to wire
    floating, wrong = [], []
    clocks = collections.defaultdict(set)
    flops = collections.Counter()
    for name in gates:
        cell = found.cells[name]
        for pin in library.signal_inputs(cell["master"]):
            if (name, pin) in layout.on_supply:
                wrong.append(f"{name}/{pin} on supply net {layout.on_supply[(name, pin)]}")
                continue
            net = layout.net_of.get((name, pin))
            drivers = layout.drivers(net) if net else []
            if not drivers:
                floating.append(f"{name}/{pin}")
                continue
            if cell["kind"] == "flop" and pin in ("CLK", "SCE", "SCD"):
                if pin == "CLK":
                    port = trace_back(layout, net, CLOCK_PORTS)
                    if port is None:
                        wrong.append(f"{name}/CLK on {net}, not an ungated clock")
                    else:
                        flops[port] += 1
                        clocks[port].add(port if ("PIN", port) in layout.nets[net] else net)
                elif pin == "SCE" and trace_back(layout, net, (SCAN_ENABLE,)) is None:
                    wrong.append(f"{name}/SCE on {net}, not {SCAN_ENABLE}")
                continue
            if name in in_use:
                continue
            driver, driver_pin = drivers[0]
            tie = found.cells.get(driver)
            planned = spares.KINDS.get(cell["kind"])
            if len(drivers) > 1 or tie is None or tie["kind"] not in ("tiehi", "tielo") or tie["set"] != cell["set"]:
                wrong.append(f"{name}/{pin} driven by {driver}/{driver_pin}, not a tie of spare_{cell['set']}")
            elif (planned, pin) in spares.PIN_HIGH and tie["kind"] != "tiehi":
                wrong.append(f"{name}/{pin} tied low")
            elif (planned, pin) in spares.PIN_LOW and tie["kind"] != "tielo":
                wrong.append(f"{name}/{pin} tied high")

    fanouts = {}
    for tie in found.ties():
        output = [p for p, d in library.pins[layout.components[tie]["master"]].items() if d["direction"] == "OUTPUT"][0]
        net = layout.net_of.get((tie, output))
        fanouts[tie] = len(layout.loads(net)) if net else 0
    inputs = sum(len(library.signal_inputs(found.cells[n]["master"])) for n in gates)
    report(f"{inputs} spare inputs, {len(fanouts)} ties, largest tie fan-out {max(fanouts.values(), default=0)} "
           f"(limit {spares.TIE_FANOUT})")
    for port, nets in sorted(clocks.items()):
        shown = "the port's own net" if nets == {port} else f"{len(nets)} nets of its tree ({', '.join(sorted(nets)[:4])})"
        report(f"spare flops on {port}: {flops[port]}, on {shown}")
    report(f"spares in use (output with loads): {len(used)}" + (f", {' '.join(used[:10])}" if used else ""))
    for line in floating[:10]:
        report(f"  floating {line}")
    for line in wrong[:10]:
        report(f"  wrong {line}")
    over = [t for t, n in fanouts.items() if n > spares.TIE_FANOUT]
    if over:
        report.fail(f"ties: {counted(len(over), 'tie')} over {spares.TIE_FANOUT} pins, first {over[0]} with {fanouts[over[0]]}")
    if floating:
        report.fail(f"ties: {counted(len(floating), 'floating spare input')}, first {floating[0]}")
    if wrong:
        report.fail(f"ties: {counted(len(wrong), 'wrongly tied or wired spare input')}, first {wrong[0]}")
    return in_use


# Place

def check_place(report, layout, found, kind, halos):
    report.heading("Place")
    library = layout.library
    keepout = {}
    for name, component in layout.components.items():
        if library.classes[component["master"]] == "BLOCK":
            key = "block" if component["master"] == "hib_lane" else "macro"
            keepout[key] = max(keepout.get(key, 0.0), halos[name])
    keepout.setdefault("macro", keepout.get("block", 0.0))
    channel = spares.LEVELS[kind]["channel"]
    report(f"halos from the layout: {', '.join(f'{k} {v:g} um' for k, v in sorted(keepout.items()))}; "
           f"free rows narrower than {channel:g} um are a channel")
    free = spares.Free(layout.as_planned(), library.sizes, library.classes, keepout, channel)
    keepouts = [(n, (b[0] - halos[n], b[1] - halos[n], b[2] + halos[n], b[3] + halos[n]))
                for n, b in ((n, layout.box(n)) for n, c in layout.components.items()
                             if library.classes[c["master"]] == "BLOCK")]
    rails = [box for layer, box, shape in layout.special
             if layer == SUPPLY_RAIL_LAYER and shape == "wire" and box[2] - box[0] > box[3] - box[1]]
    shapes = np.array([box for layer, box, _ in layout.special if layer in LOW_SIGNAL_LAYERS] or np.zeros((0, 4)))
    report(f"{len(shapes)} supply shapes on {' and '.join(LOW_SIGNAL_LAYERS)}, {len(rails)} tap rails on {SUPPLY_RAIL_LAYER}")
    x0, y0, x1, y1 = layout.core()

    faults = collections.defaultdict(list)
    beside = []
    pin_fault = f"with a supply shape on {'/'.join(LOW_SIGNAL_LAYERS)} over a signal pin"
    for name in sorted(found.cells):
        box = layout.box(name)
        x, y = centre(box)
        inside = [n for n, k in keepouts if overlaps(box, k)]
        if inside:
            faults["in a macro's halo"].append(f"{name} ({inside[0]})")
        elif not free.in_keepout(x, y) and not free.rows[min(free.index_y(y), free.ny - 1), min(free.index_x(x), free.nx - 1)]:
            faults["in a channel"].append(name)
        if box[0] < x0 - 1e-6 or box[2] > x1 + 1e-6 or box[1] < y0 - 1e-6 or box[3] > y1 + 1e-6:
            faults["outside the core"].append(name)
        if any(overlaps(box, rail) for rail in rails):
            faults["under a tap rail"].append(name)
        if len(shapes):
            hit = ((np.minimum(shapes[:, 2], box[2]) - np.maximum(shapes[:, 0], box[0]) > 1e-6) &
                   (np.minimum(shapes[:, 3], box[3]) - np.maximum(shapes[:, 1], box[1]) > 1e-6))
            if hit.any():
                # The grid's via stacks stand on the cell rows' edges, beside
                # many cells; only a shape over a signal pin takes that pin's
                # access from the lowest signal layers
                beside.append(name)
                pins = [layout.pin_box(name, p) for p in library.signal_pins(layout.components[name]["master"])]
                if any(p and overlaps(p, tuple(shape)) for p in pins for shape in shapes[hit]):
                    faults[pin_fault].append(name)
    report(f"{len(found.cells)} spares checked; {len(beside)} beside a supply shape on "
           f"{'/'.join(LOW_SIGNAL_LAYERS)}, {len(faults[pin_fault])} with one over a signal pin")
    for reason, names in sorted((r, n) for r, n in faults.items() if n):
        report(f"  {reason}: {len(names)}, {' '.join(names[:8])}")
        report.fail(f"place: {counted(len(names), 'spare')} {reason}, first {names[0]}")


# Reach

def check_free(report, layout, found, used, place_region):
    """After a metal-only ECO: the spares left free, by region and kind."""
    report.heading("Free after the ECO")
    by_region = collections.defaultdict(collections.Counter)
    for name, cell in found.cells.items():
        set_name = next(s for s, cells in found.sets.items() if name in cells)
        region = place_region(*found.place_of_set(set_name))
        by_region[region]["used" if name in used else cell["kind"]] += 1
    kinds = sorted({kind for counts in by_region.values() for kind in counts if kind != "used"})
    report.table(["region", "used"] + [f"free {kind}" for kind in kinds],
                 [[region, counts["used"]] + [counts[kind] for kind in kinds] for region, counts in sorted(by_region.items())])


def check_reach(report, layout, found, groups, kind, place_region, after_eco=False):
    report.heading("Reach")
    reach = spares.LEVELS[kind]["reach"]
    points = {g: found.place_of_set(g) for g in groups}
    report(f"{len(groups)} complete groups; reach {reach:g} um (Manhattan, register centre to group centre)")
    if not points:
        report.fail("reach: no complete group")
        return
    names = sorted(points)
    xy = np.array([points[g] for g in names])
    worst = {}
    for name, component in layout.components.items():
        if name.startswith("spare_") or not spares.is_register(component["master"]):
            continue
        place = layout.place(name)
        d = np.abs(xy[:, 0] - place[0]) + np.abs(xy[:, 1] - place[1])
        k = int(np.argmin(d))
        region = register_region(kind, name, place, place_region)
        count, far = worst.get(region, (0, None))
        if far is None or d[k] > far[0]:
            far = (float(d[k]), name, names[k])
        worst[region] = (count + 1, far)
    if not worst:
        raise Unreadable(f"{layout.path}: no registers")
    rows = [[region, count, f"{far[0]:.1f}", far[1], f"spare_{far[2]}"] for region, (count, far) in sorted(worst.items())]
    report.table(["region", "registers", "worst um", "register", "nearest group"], rows)
    for region, (count, far) in sorted(worst.items()):
        if far[0] > reach:
            message = f"{region} register {far[1]} is {far[0]:.0f} um from a complete group (reach {reach:g} um)"
            # An ECO uses up groups, so the reach that the release held is reported, not held
            if after_eco:
                report(f"after the ECO: {message}")
            else:
                report.fail(f"reach: {message}")


# Timing reach

def read_timing(run, kind):
    """Worst setup slack of each class over the modes at the slow corner,
    and the constraints' figures that the estimate needs."""
    worst = {}
    facts = {"derate": None, "loads": {}, "driving": {}, "clocks": {}}
    for mode in MODES:
        path = Path(run) / "timing" / mode / SLOW_CORNER / "sta.tsv"
        paths = 0
        for line in read_text(path).splitlines():
            fields = line.split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise Unreadable(f"{path}: unread line: {line[:80]}")
                _, limit, check, _, value, endpoint, startpoint = fields
                if limit != "max" or check not in SETUP_CHECKS:
                    continue
                paths += 1
                name = path_classes.classify(kind, endpoint, startpoint)
                slack = float(value)
                if name not in worst or slack < worst[name]["slack"]:
                    worst[name] = {"slack": slack, "endpoint": endpoint, "startpoint": startpoint, "mode": mode}
            elif fields[0] == "sdc" and len(fields) > 1:
                if fields[1] == "set_timing_derate" and fields[2] == "-late":
                    facts["derate"] = float(fields[3])
                elif fields[1] == "set_load" and fields[2] == "-pin_load":
                    # The timing facts give capacitance in fF
                    facts["loads"][fields[-1].removeprefix("ports:")] = float(fields[3]) / 1000.0
                elif fields[1] == "set_driving_cell":
                    words = fields[2:-1]
                    facts["driving"][fields[-1].removeprefix("ports:")] = (
                        words[words.index("-lib_cell") + 1], words[words.index("-pin") + 1],
                        float(words[words.index("-input_transition_rise") + 1]))
            elif fields[0] == "clock" and len(fields) > 2:
                facts["clocks"][fields[1]] = float(fields[2])
        if not paths:
            raise Unreadable(f"{path}: no setup paths")
    if facts["derate"] is None:
        raise Unreadable(f"{run}: no late derate in the timing facts")
    return worst, facts


def wire_rc(path):
    m = re.search(r"^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", read_text(path), re.M)
    if not m:
        raise Unreadable(f"{path}: no signal wire RC")
    return float(m.group(1)), float(m.group(2))


def split_pin(name):
    instance, slash, pin = name.rpartition("/")
    return (instance, pin) if slash else ("PIN", name)


def pin_capacitance(layout, liberty, facts, connection):
    instance, pin = connection
    if instance == "PIN":
        return facts["loads"].get(pin, 0.0)
    return liberty.capacitance(layout.components[instance]["master"], pin)


def estimate(layout, liberty, facts, rc, endpoint, nand):
    """Distance, added delay and driver master for one spare NAND2 in front
    of an endpoint."""
    resistance, capacitance = rc
    connection = split_pin(endpoint)
    if connection[0] != "PIN" and connection[0] not in layout.components:
        raise Unreadable(f"endpoint {endpoint} is not in {layout.path}")
    net = layout.net_of.get(connection)
    drivers = layout.drivers(net) if net else []
    if len(drivers) != 1:
        raise Unreadable(f"endpoint {endpoint} has {len(drivers)} drivers in {layout.path}")
    driver = drivers[0]
    if driver[0] == "PIN":
        if driver[1] not in facts["driving"]:
            raise Unreadable(f"no driving cell for port {driver[1]}")
        cell, output, slew = facts["driving"][driver[1]]
    else:
        cell, output, slew = layout.components[driver[0]]["master"], driver[1], NOMINAL_SLEW

    # The driver's present load
    places = [layout.pin_place(*c) for c in layout.nets[net]]
    half_perimeter = (max(p[0] for p in places) - min(p[0] for p in places) +
                      max(p[1] for p in places) - min(p[1] for p in places))
    before = capacitance * half_perimeter + sum(pin_capacitance(layout, liberty, facts, c)
                                                for c in layout.loads(net))

    at = layout.pin_place(*connection)
    d = manhattan(at, layout.place(nand))
    leg = capacitance * d
    nand_in = max(liberty.capacitance(NAND_MASTER, p) for p in ("A", "B"))
    end = pin_capacitance(layout, liberty, facts, connection)
    growth, transition = liberty.slowdown(cell, output, slew, before, before + leg + nand_in)
    gate = liberty.delay(NAND_MASTER, "Y", transition, leg + end)
    wire = resistance * d * (leg / 2.0 + nand_in) + resistance * d * (leg / 2.0 + end)
    return d, facts["derate"] * (growth + gate + wire), cell


def check_timing(report, layout, liberty, found, groups, kind, run, rc):
    report.heading("Timing reach")
    worst, facts = read_timing(run, kind)
    period = ", ".join(f"{clock} {value:g} ns" for clock, value in sorted(facts["clocks"].items()))
    report(f"run {run}, modes {' and '.join(MODES)} at {SLOW_CORNER}; clocks {period}")
    report(f"wire {rc[0] * 1000:.3f} ohm/um and {rc[1] * 1000:.4f} fF/um; driver input slew {NOMINAL_SLEW} ns; "
           f"late derate {facts['derate']:g}")
    nands = {g: f"spare_{g}_{NAND_SPARE}" for g in groups}
    if not nands:
        report.fail("timing: no complete group")
        return
    reach = spares.LEVELS[kind]["reach"]
    names = [c[0] for c in path_classes.CLASSES[kind]] + ["other"]
    missing = [n for n in names if n != "other" and n not in worst]
    rows = []
    for name in names:
        if name not in worst:
            continue
        path = worst[name]
        at = layout.pin_place(*split_pin(path["endpoint"]))
        group = min(nands, key=lambda g: manhattan(at, layout.place(nands[g])))
        d, added, driver = estimate(layout, liberty, facts, rc, path["endpoint"], nands[group])
        after = path["slack"] - added
        rows.append([name, path["mode"], f"{path['slack']:+.3f}", path["endpoint"], driver, nands[group],
                     f"{d:.0f}" + ("*" if d > reach else ""), f"{added:.3f}", f"{after:+.3f}", "yes" if after >= 0 else "no"])
    report.table(["class", "mode", "slack", "endpoint", "driver", "spare", "d um", "added", "with gate", "closes"], rows)
    report.timing = rows
    if any(row[6].endswith("*") for row in rows):
        report(f"* beyond the reach of {reach:g} um: no group of this level serves the endpoint")
    if missing:
        report.fail(f"timing: no setup path in class {', '.join(missing)}")


# ECO 1

def needs_of(master):
    base = re.sub(r"^sg13g2_|_\d+$", "", master)
    for pattern, needs in ECO_NEEDS:
        if re.fullmatch(pattern, base):
            return needs
    return None


def eco_region(name):
    m = re.match(r"^u_bin\.gen_bank\[(\d)\]\.", name)
    if m:
        return f"bank {m.group(1)}"
    return "register block" if name.startswith("u_regs.") else "elsewhere"


def match(needs, supply, reach):
    """Maximum bipartite matching of needs onto spares within reach, by
    augmenting paths. Returns the spare of each need, or None."""
    near = [[k for k, s in enumerate(supply) if manhattan(n[1], s[1]) <= reach] for n in needs]
    owner = [None] * len(supply)

    def augment(index, seen):
        for k in near[index]:
            if k in seen:
                continue
            seen.add(k)
            if owner[k] is None or augment(owner[k], seen):
                owner[k] = index
                return True
        return False

    for index in range(len(needs)):
        augment(index, set())
    assigned = [None] * len(needs)
    for k, index in enumerate(owner):
        if index is not None:
            assigned[index] = supply[k][0]
    return assigned


def check_eco(report, layout, found, used, base_path, eco_path, library):
    report.heading("ECO 1 on the spares")
    base = Layout(base_path, library, components_only=True)
    eco = Layout(eco_path, library, components_only=True)
    if eco.die != layout.die or base.die != layout.die:
        raise Unreadable("the ECO's layouts and the level under check differ in die")
    added = sorted(n for n, c in eco.components.items() if n not in base.components
                   and not NOT_PLACED.match(c["master"]) and not REPAIR_CELLS.match(c["master"]))
    if not added:
        raise Unreadable(f"{eco_path}: no cells added over {base_path}")
    reach = spares.LEVELS["hib"]["reach"]
    unmapped = [f"{n} ({eco.components[n]['master']})" for n in added if needs_of(eco.components[n]["master"]) is None]
    report(f"{len(added)} cells added by ECO 1 (fill, decap, repair buffers and delay cells left out); "
           f"reach {reach:g} um")
    for line in unmapped:
        report(f"  unmapped {line}")

    units = collections.defaultdict(list)
    for name in added:
        for need, count in (needs_of(eco.components[name]["master"]) or {}).items():
            units[need] += [(name, eco.place(name))] * count
    free = {}
    table = collections.defaultdict(lambda: [0, 0])
    left = collections.Counter()
    stranded = []
    for need in sorted(SERVES):
        supply = [(n, layout.place(n)) for n, c in sorted(found.cells.items())
                  if c["kind"] in SERVES[need] and n not in used]
        wanted = units.get(need, [])
        assigned = match(wanted, supply, reach)
        free[need] = len(supply) - sum(1 for a in assigned if a)
        taken = set(assigned)
        for (name, place), spare in zip(wanted, assigned):
            key = (eco_region(name), need)
            table[key][0] += 1
            table[key][1] += spare is not None
            if spare is None:
                left[key] += 1
                spare_left = [manhattan(place, p) for n, p in supply if n not in taken]
                stranded.append(f"{name} ({need}) at ({place[0]:.0f}, {place[1]:.0f}), nearest unused {need} spare "
                                + (f"{min(spare_left):.0f} um" if spare_left else "none"))
    rows = [[region, need, wanted, mapped, wanted - mapped] for (region, need), (wanted, mapped) in sorted(table.items())]
    report.table(["region", "function", "needed", "mapped", "left"], rows)
    totals = collections.Counter()
    for (_, need), (wanted, mapped) in table.items():
        totals[need] += wanted
    report(f"needed: {', '.join(f'{k} {n}' for k, n in sorted(totals.items()))}")
    report(f"free after mapping: {', '.join(f'{k} {n}' for k, n in sorted(free.items()))}")
    for line in stranded:
        report(f"  left {line}")
    if unmapped:
        report.fail(f"ECO 1: {counted(len(unmapped), 'cell')} of no mapped function, first {unmapped[0]}")
    if left:
        summary = ", ".join(f"{n} {need} at {region}" for (region, need), n in sorted(left.items()))
        report.fail(f"ECO 1: {counted(sum(left.values()), 'need')} left over ({summary})")


# Planted faults

def plant(report, name, layout, plan):
    if name == "band":
        # every complete group whose centre lies in the rows between the
        # tables, west of their east edge and halo
        tables = [n for n, c in layout.components.items() if layout.library.classes[c["master"]] == "BLOCK"]
        if not tables:
            raise Unreadable("cannot plant band: no tables")
        east = max(layout.box(n)[2] + (layout.components[n]["halo"] or 0.0) for n in tables)
        members = collections.defaultdict(list)
        for n in layout.components:
            m = SPARE_NAME.match(n)
            if m and re.fullmatch(r"g\d+", m.group(1)):
                members[m.group(1)].append(n)
        sets = sorted(g for g, names in members.items()
                      if sum(layout.place(n)[0] for n in names) / len(names) < east)
        cells = [n for g in sets for n in members[g]]
        report(f"planted: the groups of the tables' band removed ({', '.join(sets)})")
    elif name == "float":
        cells = []
        target = (f"spare_g00_{NAND_SPARE}", "A")
        net = layout.net_of.get(target)
        if net is None:
            raise Unreadable(f"cannot plant float: {target[0]}/A is not connected")
        layout.nets[net].remove(target)
        layout.index_pins()
        report(f"planted: {target[0]}/A taken off {net}")
    else:
        cells = [n for n in layout.components if n.startswith("spare_regs_")]
        if not cells:
            raise Unreadable("cannot plant regs: no spare_regs_ cells")
        report(f"planted: register-block cluster removed ({len(cells)} cells)")
    if name != "float":
        if not cells:
            raise Unreadable(f"cannot plant {name}: nothing to remove")
        layout.remove(cells)
        plan[:] = [p for p in plan if p[0] not in set(cells)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kind", choices=sorted(spares.LEVELS), help="level kind")
    parser.add_argument("--level", required=True, help="level name for the report")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed or routed level")
    parser.add_argument("--plan", required=True, help="the spare plan that the flow wrote")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and block LEFs")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="slow-corner Liberty of every master")
    parser.add_argument("--rc", required=True, help="the kit's wire RC settings")
    parser.add_argument("--run", required=True, help="a sign-off run folder with timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--eco-base", help="the top that ECO 1 was made on (top only)")
    parser.add_argument("--eco", help="the top after ECO 1 (top only)")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="a fault planted in memory, which must fail")
    parser.add_argument("--after-eco", action="store_true",
                        help="a level after a metal-only ECO: free spares by region, and the reach reported, not held")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()
    if args.kind == "hib" and not (args.eco_base and args.eco):
        parser.error("the top needs --eco-base and --eco")
    if args.plant and PLANTS[args.plant] not in (None, args.kind):
        parser.error(f"--plant {args.plant} applies to {PLANTS[args.plant]} only")

    report = Report()
    report(f"Spare cells of {args.level} ({args.kind}) in {args.def_file}")
    try:
        library = Library(args.lef, args.tech_lef)
        liberty = Liberty(args.liberty)
        rc = wire_rc(args.rc)
        layout = Layout(args.def_file, library)
        plan = read_plan(args.plan)
        if args.plant:
            plant(report, args.plant, layout, plan)
        found = Spares(layout, report)
        if not found.cells:
            raise Unreadable(f"{args.def_file}: no spare cells")
        halos = {}
        for name, component in layout.components.items():
            if library.classes[component["master"]] == "BLOCK":
                if component["halo"] is None:
                    raise Unreadable(f"{args.def_file}: {name} has no halo")
                halos[name] = component["halo"]
        place_region = regions(args.kind, layout, halos)

        check_plan(report, layout, found, plan)
        check_inventory(report, layout, found, place_region)
        used = check_ties(report, layout, found)
        check_place(report, layout, found, args.kind, halos)
        groups = found.complete_groups(used)
        if args.after_eco:
            check_free(report, layout, found, used, place_region)
        # The planted band fault tests the reach rule itself, so it holds there
        check_reach(report, layout, found, groups, args.kind, place_region, args.after_eco and args.plant != "band")
        check_timing(report, layout, liberty, found, groups, args.kind, args.run, rc)
        if args.kind == "hib":
            check_eco(report, layout, found, used, args.eco_base, args.eco, library)
    except Unreadable as error:
        report("")
        report.fail(f"input: {error}")

    report("")
    if report.failures:
        report(f"SPARE-CHECK FAIL {args.level}: {'; '.join(report.failures)}")
    else:
        report(f"SPARE-CHECK PASS {args.level}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(report.lines) + "\n")
    # The class table as tab-separated values, for the trial of one spare
    if getattr(report, "timing", None):
        args.report.with_suffix(".timing.tsv").write_text(
            "".join("\t".join(str(field) for field in row) + "\n" for row in report.timing))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
