#!/usr/bin/env python3
"""Heat maps of the static IR drop of both levels, as PNG, from the sign-off runs."""

import argparse
import bisect
import csv
import heapq
import math
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

from tap_currents import Unreadable, database_units, read_resistors, read_sources

SUPPLY = 1.2
ROW_MICRONS = 3.78
SCALE = 1.25
LIMIT = 0.024

# 5 x 7 glyphs, one hex byte a row from the top, bit 4 leftmost
GLYPHS = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "A": "0e1111111f1111", "B": "1e11111e11111e",
    "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f", "F": "1f10101e101010",
    "G": "0e11101711110f", "H": "1111111f111111", "I": "0e04040404040e", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404", "U": "1111111111110e",
    "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111", "Y": "1111110a040404",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "k": "10101214181412", "l": "0c04040404040e", "m": "00001a15151111",
    "n": "00001619111111", "o": "00000e1111110e", "p": "00001e111e1010", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "000011110f010e", "z": "00001f0204081f",
    " ": "00000000000000", ".": "00000000000c0c", ",": "000000000c0408", "(": "02040808080402",
    ")": "08040202020408", "-": "0000001f000000", "_": "0000000000001f", ":": "000c0c000c0c00",
    "/": "00010204081000", "%": "18190204081303"
}

# Colour ramp from no drop to the map's worst drop
RAMP = [(48, 18, 59), (70, 107, 227), (41, 187, 236), (49, 241, 152), (164, 252, 60),
        (237, 208, 58), (251, 128, 34), (210, 49, 5), (122, 4, 3)]
EMPTY = (205, 205, 205)
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)


def glyph_rows(character):
    code = GLYPHS.get(character, GLYPHS[" "])
    return [int(code[index:index + 2], 16) for index in range(0, 14, 2)]


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(WHITE * width) for _ in range(height)]

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(colour)

    def fill(self, left, top, right, bottom, colour):
        for y in range(max(0, top), min(self.height, bottom)):
            for x in range(max(0, left), min(self.width, right)):
                self.pixels[y][3 * x:3 * x + 3] = bytes(colour)

    def frame(self, left, top, right, bottom, colour, thickness=1):
        for step in range(thickness):
            for x in range(left - step, right + step + 1):
                self.dot(x, top - step, colour)
                self.dot(x, bottom + step, colour)
            for y in range(top - step, bottom + step + 1):
                self.dot(left - step, y, colour)
                self.dot(right + step, y, colour)

    def text(self, x, y, words, colour=BLACK, scale=2):
        for character in words:
            for row, bits in enumerate(glyph_rows(character)):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def save(self, path, comment):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as output:
            output.write(b"\x89PNG\r\n\x1a\n")
            output.write(chunk(b"IHDR", header))
            output.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
            output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            output.write(chunk(b"IEND", b""))


def layout_picture(die, cells, sizes, width, below=0):
    """A picture of a placed level: standing cells as a grey shade, macros
    outlined, filler left out, the die framed. Returns the picture, the function from um to
    pixels and the die's height in pixels; below adds room under the die."""
    x0, y0, x1, y1 = die
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale)
    margin = 40
    picture = Picture(width + 2 * margin, height + 2 * margin + below)

    def pixel(x, y):
        return margin + int((x - x0) * scale), margin + height - int((y - y0) * scale)

    for name, (master, x, y, _) in cells.items():
        if name.startswith("FILLER") or master not in sizes:
            continue
        cell_width, tall = sizes[master]
        if cell_width > 50:
            left, top = pixel(x, y + tall)
            right, bottom = pixel(x + cell_width, y)
            picture.frame(left, top, right, bottom, (150, 150, 150), 2)
        else:
            picture.dot(*pixel(x, y), (215, 215, 215))
    left, top = pixel(x0, y1)
    right, bottom = pixel(x1, y0)
    picture.frame(left, top, right, bottom, BLACK, 2)
    return picture, pixel, height


def colour_of(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(fraction), len(RAMP) - 2)
    part = fraction - index
    return tuple(round(low + (high - low) * part) for low, high in zip(RAMP[index], RAMP[index + 1]))


def read_drops(folder, net):
    """Drop in volts at every pin of one net, with the pin's instance."""
    path = Path(folder) / "ir" / f"{net}.voltage.csv"
    points = []
    try:
        with open(path, newline="") as table:
            for row in csv.DictReader(table):
                voltage = float(row["Voltage"])
                if not math.isfinite(voltage):
                    raise ValueError(f"voltage {row['Voltage']}")
                drop = SUPPLY - voltage if net == "VDD" else voltage
                points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    except (OSError, KeyError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if not points:
        raise Unreadable(f"{path}: no pins")
    return points


def read_def(path):
    """Die, placed components and supply pin shapes of a DEF, in microns."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and components and pins):
        raise Unreadable(f"{path}: no units, die area, components or pins")
    scale = int(units.group(1))
    placed = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            components.group(1), re.M):
        placed[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    supplies = {}
    for entry in pins.group(1).split(";"):
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        if not net or not re.search(r"USE (POWER|GROUND)", entry):
            continue
        shapes = supplies.setdefault(net.group(1), [])
        for port in re.split(r"\+ PORT", entry)[1:]:
            origin = re.search(r"(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not origin:
                continue
            ox, oy = (int(value) / scale for value in origin.groups())
            for box in re.findall(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x0, y0, x1, y1 = (int(value) / scale for value in box)
                shapes.append((ox + x0, oy + y0, ox + x1, oy + y1))
    return [int(value) / scale for value in die.groups()], placed, supplies


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(str(error))
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def place(point, origin, orient, size):
    """A point of a macro's own frame in its parent's frame."""
    x, y = point
    width, height = size
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    if orient not in ("N", "S", "FN", "FS"):
        raise Unreadable(f"orientation {orient} is not drawn")
    return origin[0] + x, origin[1] + y


# Solved grid of a level

def read_solver_pairs(folder, net, variable, what):
    """Name and value pairs of one list in the solver's script."""
    path = Path(folder) / "ir" / f"{net}.tcl"
    try:
        line = re.search(rf"^set ::so::{variable} \[list (.*)\]$", path.read_text(), re.M)
    except OSError as error:
        raise Unreadable(str(error))
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', line.group(1)) if line else []
    if not words or len(words) % 2:
        raise Unreadable(f"{path}: no {what}")
    return list(zip(words[::2], words[1::2]))


def read_ohms(folder, net):
    """Resistance per square or per cut of each layer, as the solver was given it."""
    return {layer: float(value) for layer, value in read_solver_pairs(folder, net, "ohms", "resistances")}


def read_layers(tech_lef):
    """Routing and cut layers from the substrate up, and the least width of each."""
    order = []
    widths = {}
    layer = None
    try:
        lines = Path(tech_lef).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:1] == ["TYPE"] and words[1].rstrip(";") in ("ROUTING", "CUT"):
            order.append((layer, words[1].rstrip(";")))
        elif layer and re.match(r"\s*WIDTH\s+[\d.]+\s*;", line) and layer not in widths:
            widths[layer] = float(words[1])
        elif layer and words[:2] == ["END", layer]:
            layer = None
    if not order:
        raise Unreadable(f"{tech_lef}: no routing layers")
    return order, widths


def read_lef_pins(path, macro):
    """Supply pin rectangles of one macro in its own frame, by net."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(str(error))
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path}: no macro {macro}")
    pins = {}
    for net, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        if not re.search(r"USE (POWER|GROUND)", pin):
            continue
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                pins.setdefault(net, []).append((layer, *(float(value) for value in words[1:5])))
    return pins


def read_special_wiring(def_file, net):
    """Wire rectangles by layer and the cut centres of every via, of one net."""
    try:
        text = Path(def_file).read_text()
    except OSError as error:
        raise Unreadable(str(error))
    scale = database_units(def_file)
    definitions = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for body in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", body)
        if not name:
            continue
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        size = re.search(r"\+ CUTSIZE (\d+) (\d+)", body)
        if not (layers and size):
            raise Unreadable(f"{def_file}: via {name.group(1)} is not a generated array")
        rows, columns = map(int, re.search(r"\+ ROWCOL (\d+) (\d+)", body).groups()) if "ROWCOL" in body else (1, 1)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", body)
        step_x = (int(size.group(1)) + int(spacing.group(1))) / scale if spacing else 0.0
        step_y = (int(size.group(2)) + int(spacing.group(2))) / scale if spacing else 0.0
        origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", body)
        shift = (int(origin.group(1)) / scale, int(origin.group(2)) / scale) if origin else (0.0, 0.0)
        cuts = [(shift[0] + (column - (columns - 1) / 2) * step_x, shift[1] + (row - (rows - 1) / 2) * step_y)
                for row in range(rows) for column in range(columns)]
        definitions[name.group(1)] = (layers.group(2), cuts)

    rects = defaultdict(list)
    vias = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    statements = [statement for statement in (section.group(1).split(";") if section else [])
                  if re.match(rf"\s*-\s+{re.escape(net)}\s", statement)]
    if not statements:
        raise Unreadable(f"{def_file}: no special wiring of {net}")
    for statement in statements:
        for part in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", statement)[1:]:
            words = re.sub(r"\+ (SHAPE|STYLE|MASK) \S+", " ", part).replace("(", " ( ").replace(")", " ) ").split()
            if words[0] == "+" and words[1] == "RECT":
                x0, y0, x1, y1 = (int(words[index]) / scale for index in (4, 5, 8, 9))
                rects[words[2]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                continue
            layer, half = words[0], float(words[1]) / scale / 2.0
            points = []
            index = 2
            while index < len(words):
                if words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
                    index = words.index(")", index) + 1
                elif words[index] in definitions and points:
                    cut_layer, cuts = definitions[words[index]]
                    x, y = points[-1]
                    vias.append((cut_layer, [(x + dx, y + dy) for dx, dy in cuts]))
                    index += 1
                elif words[index].startswith("via") or words[index] == "RECT":
                    raise Unreadable(f"{def_file}: unparsed wiring of {net}: {' '.join(words[:12])}")
                else:
                    index += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                rects[layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return rects, vias


class BoxIndex:
    """Boxes bucketed on a square grid, for lookups by point."""

    def __init__(self, boxes, bucket=10.0):
        self.bucket = bucket
        self.cells = defaultdict(list)
        for box in boxes:
            for column in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
                for row in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
                    self.cells[(column, row)].append(box)

    def at(self, x, y):
        return self.cells.get((int(x // self.bucket), int(y // self.bucket)), [])


def contains(box, x, y, margin=1e-3):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def share_cuts(cuts, resistors):
    """Number of cuts of one via array behind each of its resistors.

    The solver splits a long array among several nodes on each layer. A cut
    goes to the nearest node of each layer, but a node that sits on a cut
    takes only the cuts from itself onwards along the array, since the
    solver made it from the first cut of its group. Over the lanes, this
    rule closes the loops of current times resistance to within a microvolt
    at about 95% of the vias.
    """
    along = 1 if (max(y for _, y in cuts) - min(y for _, y in cuts)
                  >= max(x for x, _ in cuts) - min(x for x, _ in cuts)) else 0
    on_cut = {(round(x, 3), round(y, 3)) for x, y in cuts}
    pairs = {(low, high): index for index, (low, high) in resistors.items()}
    sides = []
    for side in (0, 1):
        nodes = {pair[side] for pair in pairs}
        waiting = sorted((node for node in nodes if (round(node[1], 3), round(node[2], 3)) in on_cut),
                         key=lambda node: (node[2], node[1]), reverse=True)
        ready = sorted(((node[1 + along], node) for node in nodes
                        if (round(node[1], 3), round(node[2], 3)) not in on_cut))
        sides.append((waiting, ready))
    counts = defaultdict(int)
    for x, y in sorted(cuts, key=lambda cut: (cut[1], cut[0])):
        ends = []
        for waiting, ready in sides:
            while waiting and (waiting[-1][2], waiting[-1][1]) <= (y + 1e-3, x + 1e-3):
                node = waiting.pop()
                bisect.insort(ready, (node[1 + along], node))
            if not ready:
                ready.extend((node[1 + along], node) for node in waiting)
                ready.sort()
                waiting.clear()
            position = bisect.bisect_left(ready, ((x, y)[along],))
            nearby = ready[max(0, position - 3):position + 3]
            ends.append(min(nearby, key=lambda item: (item[1][1] - x) ** 2 + (item[1][2] - y) ** 2)[1])
        if tuple(ends) in pairs:
            counts[pairs[tuple(ends)]] += 1
    return counts


def node_drops(folder, net, def_file, tech_lef, pin_rects):
    """Drop at every node of the solved grid of one rail.

    The solver writes the current of every resistor but the voltage of pins
    only. Every load draws from the rail, so no node lies above all of its
    neighbours, and the drop at a node is the least sum of current times
    resistance over any path from a tap. The resistances are rebuilt from the
    solver's sheet and cut resistances, the DEF's wire widths and via arrays,
    and the macros' pin shapes (pin_rects, by layer).
    """
    ohms = read_ohms(folder, net)
    order, least = read_layers(tech_lef)
    cut_between = {frozenset((order[index - 1][0], order[index + 1][0])): order[index][0]
                   for index in range(1, len(order) - 1) if order[index][1] == "CUT"}
    height = {name: index for index, (name, _) in enumerate(order)}
    rects, vias = read_special_wiring(def_file, net)
    for layer, boxes in pin_rects.items():
        rects[layer].extend(boxes)
    wires = {layer: BoxIndex(boxes) for layer, boxes in rects.items()}

    # Via arrays by cut layer, indexed by their cut extent
    reach = 12.0
    arrays = defaultdict(list)
    for cut_layer, cuts in vias:
        box = (min(x for x, _ in cuts), min(y for _, y in cuts), max(x for x, _ in cuts), max(y for _, y in cuts))
        arrays[cut_layer].append((box, cuts))
    array_index = {cut_layer: BoxIndex([(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach, number)
                                        for number, (box, _) in enumerate(found)], 20.0)
                   for cut_layer, found in arrays.items()}

    def gap(box, node):
        return max(box[0] - node[1], 0.0, node[1] - box[2]) + max(box[1] - node[2], 0.0, node[2] - box[3])

    resistors = read_resistors(folder, net)
    ohms_of = []
    members = defaultdict(dict)
    for number, (layer0, x0, y0, layer1, x1, y1, _) in enumerate(resistors):
        first, second = (layer0, x0, y0), (layer1, x1, y1)
        if layer0 == layer1:
            if layer0 not in ohms:
                raise Unreadable(f"{net}: no resistance for {layer0}")
            # A wire's width across the resistor, but never more than the
            # wire's own width: the solver's chain along a wide rail also
            # runs across it, through the nodes of its via arrays, and such a
            # link is not as wide as the rail is long
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            across = 1 if abs(x1 - x0) >= abs(y1 - y0) else 0
            width = 0.0
            for box in wires[layer0].at(*middle) if layer0 in wires else []:
                if contains(box, *middle):
                    width = max(width, min(box[2 + across] - box[across], box[2] - box[0], box[3] - box[1]))
            width = width or least.get(layer0)
            if not width:
                raise Unreadable(f"{net}: no width for {layer0}")
            ohms_of.append(ohms[layer0] * math.hypot(x1 - x0, y1 - y0) / width)
            continue
        cut_layer = cut_between.get(frozenset((layer0, layer1)))
        if cut_layer is None:
            raise Unreadable(f"{net}: no cut layer between {layer0} and {layer1}")
        ohms_of.append(ohms[cut_layer])
        best = None
        for *_, array in array_index[cut_layer].at(x0, y0) if cut_layer in array_index else []:
            box = arrays[cut_layer][array][0]
            distance = gap(box, first) + gap(box, second)
            if distance <= reach and (best is None or distance < best[0]):
                best = (distance, array)
        if best:
            low, high = (first, second) if height[layer0] < height[layer1] else (second, first)
            members[(cut_layer, best[1])][number] = (low, high)

    # Cuts of each array shared among its resistors; a resistor found in no
    # array (inside a macro) counts as one cut
    for (cut_layer, array), found in members.items():
        cuts = arrays[cut_layer][array][1]
        counts = share_cuts(cuts, found) if len(found) > 1 else {next(iter(found)): len(cuts)}
        for number in found:
            if counts.get(number):
                ohms_of[number] = ohms[cut_layer] / counts[number]

    # Drops outward from the taps
    neighbours = defaultdict(list)
    for (layer0, x0, y0, layer1, x1, y1, current), resistance in zip(resistors, ohms_of):
        step = abs(current) * resistance
        neighbours[(layer0, x0, y0)].append(((layer1, x1, y1), step))
        neighbours[(layer1, x1, y1)].append(((layer0, x0, y0), step))
    scale = database_units(def_file)
    taps = [(layer, [value / scale for value in box]) for layer, box in read_sources(folder, net)]
    frontier = [(0.0, node) for node in neighbours
                if any(node[0] == layer and contains(box, node[1], node[2], 1e-4) for layer, box in taps)]
    if not frontier:
        raise Unreadable(f"{net}: no grid node in a tap")
    heapq.heapify(frontier)
    drops = {}
    while frontier:
        drop, node = heapq.heappop(frontier)
        if node in drops:
            continue
        drops[node] = drop
        for other, step in neighbours[node]:
            if other not in drops:
                heapq.heappush(frontier, (drop + step, other))
    return drops


def check_drops(drops, pins, net):
    """The rebuilt drops against the solver's own at the pins that sit on nodes."""
    errors = sorted(drops[("Metal1", round(x, 4), round(y, 4))] - drop for x, y, drop, _ in pins
                    if ("Metal1", round(x, 4), round(y, 4)) in drops)
    worst = max(drop for _, _, drop, _ in pins)
    if len(errors) < len(pins) // 10:
        raise Unreadable(f"{net}: only {len(errors)} of {len(pins)} pins lie on grid nodes")
    low, high = errors[len(errors) // 100], errors[-1 - len(errors) // 100]
    print(f"{net}: grid drops rebuilt at {len(drops)} nodes, against the solver at {len(errors)} pins: "
          f"median {errors[len(errors) // 2] * 1e3:+.3f} mV, 98% within {low * 1e3:+.3f} to {high * 1e3:+.3f} mV")
    if max(-low, high) > 0.1 * worst:
        raise Unreadable(f"{net}: rebuilt drops differ from the solver's by more than 10% of {worst * 1e3:.2f} mV")


def lane_instance_drops(lanes, lane_points, lane_die, lane_pins, top_points, drops, net):
    """Lane pins of every lane instance in the top's frame, with both drops added.

    Each pin of the lane's own run takes the top's drop at the nearest top
    node on the lane's supply straps under that instance. Those nodes are
    then shifted together so that the node nearest the point where the
    solver reports the instance's supply pin gets the solver's drop there,
    which leaves the rebuilt grid only the variation across the lane.
    """
    lane_size = (lane_die[2] - lane_die[0], lane_die[3] - lane_die[1])
    layers = {layer for layer, *_ in lane_pins}
    result = {}
    for name, part in sorted(lanes.items()):
        corners = [place((x, y), part[1:3], part[3], lane_size) for x, y in ((0, 0), lane_size)]
        box = (min(c[0] for c in corners), min(c[1] for c in corners),
               max(c[0] for c in corners), max(c[1] for c in corners))
        nodes = [(node[1], node[2], drop) for node, drop in drops.items()
                 if node[0] in layers and contains(box, node[1], node[2], -1e-3)]
        reported = [(x, y, drop) for x, y, drop, instance in top_points if instance == name]
        if not nodes or not reported:
            raise Unreadable(f"{net}: no grid nodes or no reported pin of {name}")
        x, y, drop = reported[0]
        anchor = min(nodes, key=lambda node: (node[0] - x) ** 2 + (node[1] - y) ** 2)
        shift = drop - anchor[2]
        index = defaultdict(list)
        for node in nodes:
            index[(int(node[0] // 20), int(node[1] // 20))].append(node)

        def nearest(px, py):
            column, row = int(px // 20), int(py // 20)
            for ring in range(0, 60):
                found = [node for dx in range(-ring, ring + 1) for dy in range(-ring, ring + 1)
                         if max(abs(dx), abs(dy)) == ring for node in index.get((column + dx, row + dy), [])]
                if found:
                    return min(found, key=lambda node: (node[0] - px) ** 2 + (node[1] - py) ** 2)
            raise Unreadable(f"{net}: no grid node near ({px:.1f}, {py:.1f}) in {name}")

        points = []
        for lx, ly, lane_drop, instance in lane_points:
            px, py = place((lx - lane_die[0], ly - lane_die[1]), part[1:3], part[3], lane_size)
            top_drop = nearest(px, py)[2] + shift
            points.append((px, py, lane_drop + top_drop, f"{name}/{instance}", lane_drop, top_drop))
        spread = (min(node[2] for node in nodes) + shift, max(node[2] for node in nodes) + shift)
        result[name] = (box, points, spread, shift, drop)
    return result


def draw(path, title, die, points, boxes, taps, strap_lines, micron_per_pixel, bin_microns, comment,
         least_width=0, low=0.0, unit=("mV", 1e3, 2)):
    """One map: the worst value in each bin, boxes and taps over it, and a scale from low.

    Values are drops in volts unless unit gives another name, factor and
    number of decimals.
    """
    width = int(round((die[2] - die[0]) / micron_per_pixel))
    height = int(round((die[3] - die[1]) / micron_per_pixel))
    margin, top_band, bottom_band = 20, 60, 70
    picture = Picture(max(width + 2 * margin, least_width), height + top_band + bottom_band)

    def to_pixel(x, y):
        return (margin + int((x - die[0]) / micron_per_pixel),
                top_band + height - 1 - int((y - die[1]) / micron_per_pixel))

    # Bins are whole pairs of rows, centred on the rails, so that every bin
    # over the cells holds one rail of each net
    origin = (die[0] - ROW_MICRONS / 2, die[1] - ROW_MICRONS / 2)
    bins = {}
    for x, y, drop, _ in points:
        key = (int((x - origin[0]) // bin_microns), int((y - origin[1]) // bin_microns))
        bins[key] = max(bins.get(key, 0.0), drop)
    worst_x, worst_y, worst, worst_instance = max(points, key=lambda point: point[2])
    if worst <= 0.0:
        raise Unreadable(f"{title}: nothing above zero")

    picture.fill(margin, top_band, margin + width, top_band + height, EMPTY)
    for (column, row), drop in bins.items():
        left, bottom = to_pixel(origin[0] + column * bin_microns, origin[1] + row * bin_microns)
        right, top = to_pixel(origin[0] + (column + 1) * bin_microns, origin[1] + (row + 1) * bin_microns)
        picture.fill(left, top + 1, right, bottom + 1, colour_of((drop - low) / max(worst - low, 1e-12)))

    for x0, y0, x1, y1 in strap_lines:
        left, bottom = to_pixel(x0, y0)
        right, top = to_pixel(x1, y1)
        for y in range(top, bottom + 1, 3):
            picture.fill(left, y, max(right, left + 1), y + 1, BLACK)
    for label, x0, y0, x1, y1 in boxes:
        left, bottom = to_pixel(x0, y0)
        right, top = to_pixel(x1, y1)
        picture.frame(left, top, right, bottom, BLACK, 2)
        if label:
            picture.text(left + 6, top + 6, label, BLACK, 1)
    for x0, y0, x1, y1 in taps:
        left, bottom = to_pixel(x0, y0)
        right, top = to_pixel(x1, y1)
        centre_x, centre_y = (left + right) // 2, (top + bottom) // 2
        picture.fill(centre_x - 6, centre_y - 6, centre_x + 7, centre_y + 7, WHITE)
        picture.fill(centre_x - 4, centre_y - 4, centre_x + 5, centre_y + 5, BLACK)
    picture.frame(margin - 1, top_band - 1, margin + width, top_band + height, BLACK, 1)

    # Worst point: a ring with a gap
    centre_x, centre_y = to_pixel(worst_x, worst_y)
    for radius, colour in ((9, WHITE), (8, BLACK), (7, BLACK), (6, WHITE)):
        for step in range(360):
            angle = math.radians(step)
            picture.dot(centre_x + round(radius * math.cos(angle)), centre_y + round(radius * math.sin(angle)), colour)

    picture.text(margin, 10, title)
    name, factor, digits = unit
    picture.text(margin, 34, f"worst {worst * factor:.{digits}f} {name} at ({worst_x:.0f}, {worst_y:.0f}) um", BLACK)

    bar_top = top_band + height + 16
    bar_width = min(picture.width - 2 * margin, 400)
    for x in range(bar_width):
        picture.fill(margin + x, bar_top, margin + x + 1, bar_top + 14, colour_of(x / (bar_width - 1)))
    picture.frame(margin - 1, bar_top - 1, margin + bar_width, bar_top + 14, BLACK, 1)
    short = name.split()[0]
    picture.text(margin, bar_top + 22, f"{low * factor:.{digits}f} {short}" if low else f"0 {short}", BLACK)
    label = f"{worst * factor:.{digits}f} {short}"
    picture.text(margin + bar_width - 12 * len(label), bar_top + 22, label, BLACK)
    picture.save(path, comment)
    return worst, worst_x, worst_y, worst_instance


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--lane", required=True, help="the lane's sign-off folder")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstracts of the macros and the lane")
    parser.add_argument("--tech-lef", required=True, help="the technology LEF, for layer order and widths")
    parser.add_argument("--out", required=True, help="folder of the pictures")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        lane_die, lane_parts, lane_supplies = read_def(arguments.lane_def)
        top_die, top_parts, top_supplies = read_def(arguments.top_def)
        lane_size = (lane_die[2] - lane_die[0], lane_die[3] - lane_die[1])
        lanes = {name: part for name, part in top_parts.items() if part[0] == "hib_lane"}
        macros = {name: part for name, part in list(lane_parts.items()) + list(top_parts.items())
                  if part[0] in sizes and part[0] != "hib_lane"}
        missing = {part[0] for part in list(lane_parts.values()) + list(top_parts.values())
                   if part[0].startswith("RM_") and part[0] not in sizes}
        if missing or not lanes:
            raise Unreadable(f"no abstract of {', '.join(sorted(missing)) or 'hib_lane instances'}")

        def box(name, part, size, label=None):
            x0, y0 = part[1], part[2]
            return (label, x0, y0, x0 + size[0], y0 + size[1])

        lane_boxes = [box(name, part, sizes[part[0]]) for name, part in lane_parts.items() if name in macros]
        top_boxes = [box(name, part, sizes[part[0]]) for name, part in top_parts.items() if name in macros]
        top_boxes += [box(name, part, lane_size, name) for name, part in sorted(lanes.items())]
        for name, part in sorted(lanes.items()):
            for _, x0, y0, x1, y1 in lane_boxes:
                corners = [place((x - lane_die[0], y - lane_die[1]), part[1:3], part[3], lane_size)
                           for x, y in ((x0, y0), (x1, y1))]
                top_boxes.append((None, min(c[0] for c in corners), min(c[1] for c in corners),
                                  max(c[0] for c in corners), max(c[1] for c in corners)))
        Path(arguments.out).mkdir(parents=True, exist_ok=True)

        # Supply pins of the lane, in its own frame and over each instance
        lane_pins = {}
        for path in arguments.lef:
            if re.search(r"^MACRO hib_lane\s*$", Path(path).read_text(), re.M):
                lane_pins = read_lef_pins(path, "hib_lane")
        lane_rects = {}
        for net in ("VDD", "VSS"):
            if not lane_pins.get(net):
                raise Unreadable(f"no {net} pins in the lane's abstract")
            lane_rects[net] = defaultdict(list)
            for name, part in lanes.items():
                for layer, x0, y0, x1, y1 in lane_pins[net]:
                    corners = [place((x, y), part[1:3], part[3], lane_size) for x, y in ((x0, y0), (x1, y1))]
                    lane_rects[net][layer].append((min(c[0] for c in corners), min(c[1] for c in corners),
                                                   max(c[0] for c in corners), max(c[1] for c in corners)))

        failed = False
        for net in ("VDD", "VSS"):
            if net not in lane_supplies or net not in top_supplies:
                raise Unreadable(f"no {net} pins in the DEFs")
            source = f"{net}.voltage.csv"

            # Lane alone, its supply straps dotted
            lane_points = read_drops(arguments.lane, net)
            worst = draw(Path(arguments.out) / f"ir_hib_lane_{net}.png",
                         f"hib_lane {net}: static IR drop inside the lane", lane_die, lane_points, lane_boxes,
                         [], lane_supplies[net], 2.0, 2 * ROW_MICRONS,
                         f"Drawn by scripts/ir_maps.py from the lane's sign-off ir/{source}")
            print(f"hib_lane {net}: worst {worst[0] * 1e3:.2f} mV at ({worst[1]:.1f}, {worst[2]:.1f}) um, "
                  f"{worst[3]}")

            # Top with each lane's own map raised by the top's drop at that
            # lane's pins, since the two drops add
            top_points = read_drops(arguments.top, net)
            combined = []
            for x, y, drop, instance in top_points:
                if instance not in lanes:
                    combined.append((x, y, drop, instance))
            for name, part in sorted(lanes.items()):
                at_pins = [drop for _, _, drop, instance in top_points if instance == name]
                if not at_pins:
                    raise Unreadable(f"the top's {source} has no pins of {name}")
                for x, y, drop, instance in lane_points:
                    px, py = place((x - lane_die[0], y - lane_die[1]), part[1:3], part[3], lane_size)
                    combined.append((px, py, drop + max(at_pins), f"{name}/{instance}"))
                print(f"hib {net}: {name} pins {max(at_pins) * 1e3:.2f} mV")
            worst = draw(Path(arguments.out) / f"ir_hib_{net}.png",
                         f"hib {net}: static IR drop, top and lanes added", top_die, combined, top_boxes,
                         top_supplies[net], [], 3.0, 4 * ROW_MICRONS,
                         f"Drawn by scripts/ir_maps.py from the sign-off runs' ir/{source} of both levels")
            own = max(point[2] for point in top_points)
            print(f"hib {net}: worst {worst[0] * 1e3:.2f} mV at ({worst[1]:.1f}, {worst[2]:.1f}) um, {worst[3]}; "
                  f"top's own cells {own * 1e3:.2f} mV")

            # Each lane instance on its own, its pins raised by the top's
            # drop at the nearest node of the lane's straps under them
            drops = node_drops(arguments.top, net, arguments.top_def, arguments.tech_lef, lane_rects[net])
            check_drops(drops, top_points, net)
            instances = lane_instance_drops(lanes, lane_points, lane_die, lane_pins[net], top_points, drops, net)
            for name, (area, points, spread, shift, reported) in instances.items():
                part = lanes[name]
                boxes = []
                for _, x0, y0, x1, y1 in lane_boxes:
                    corners = [place((x - lane_die[0], y - lane_die[1]), part[1:3], part[3], lane_size)
                               for x, y in ((x0, y0), (x1, y1))]
                    boxes.append((None, min(c[0] for c in corners), min(c[1] for c in corners),
                                  max(c[0] for c in corners), max(c[1] for c in corners)))
                straps = []
                for x0, y0, x1, y1 in lane_supplies[net]:
                    corners = [place((x - lane_die[0], y - lane_die[1]), part[1:3], part[3], lane_size)
                               for x, y in ((x0, y0), (x1, y1))]
                    straps.append((min(c[0] for c in corners), min(c[1] for c in corners),
                                   max(c[0] for c in corners), max(c[1] for c in corners)))
                worst = draw(Path(arguments.out) / f"ir_{name}_{net}.png",
                             f"{name} {net}: static IR drop, the lane and the top under it added", area,
                             [point[:4] for point in points], boxes, [], straps, 2.0, 2 * ROW_MICRONS,
                             f"Drawn by scripts/ir_maps.py from the sign-off runs' ir/{source} of both levels and "
                             f"the top's ir/{net}.current.csv", low=min(point[2] for point in points))
                parts = next(point for point in points if point[:4] == (worst[1], worst[2], worst[0], worst[3]))
                scaled = worst[0] * SCALE
                verdict = "PASS" if scaled <= LIMIT else "FAIL"
                failed |= scaled > LIMIT
                print(f"{name} {net}: top's grid over the lane {spread[0] * 1e3:.2f} to {spread[1] * 1e3:.2f} mV, "
                      f"shifted by {shift * 1e3:+.3f} mV to the solver's {reported * 1e3:.2f} mV at the instance's pin")
                print(f"{verdict}  {name} {net}: worst {worst[0] * 1e3:.2f} mV at ({worst[1]:.1f}, {worst[2]:.1f}) um "
                      f"(lane {parts[4] * 1e3:.2f} + top {parts[5] * 1e3:.2f}), {scaled * 1e3:.2f} mV at "
                      f"{SCALE} times the power, limit {LIMIT * 1e3:.0f} mV")
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
