#!/usr/bin/env python3
"""Heat maps of the static IR drop of both levels, as PNG, from the sign-off runs."""

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

SUPPLY = 1.2
ROW_MICRONS = 3.78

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


class Unreadable(Exception):
    pass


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


def draw(path, title, die, points, boxes, taps, strap_lines, micron_per_pixel, bin_microns, comment):
    """One map: the worst drop in each bin, boxes and taps over it, and a scale."""
    width = int(round((die[2] - die[0]) / micron_per_pixel))
    height = int(round((die[3] - die[1]) / micron_per_pixel))
    margin, top_band, bottom_band = 20, 60, 70
    picture = Picture(width + 2 * margin, height + top_band + bottom_band)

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
        raise Unreadable(f"{title}: no drop anywhere")

    picture.fill(margin, top_band, margin + width, top_band + height, EMPTY)
    for (column, row), drop in bins.items():
        left, bottom = to_pixel(origin[0] + column * bin_microns, origin[1] + row * bin_microns)
        right, top = to_pixel(origin[0] + (column + 1) * bin_microns, origin[1] + (row + 1) * bin_microns)
        picture.fill(left, top + 1, right, bottom + 1, colour_of(drop / worst))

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
    picture.text(margin, 34, f"worst {worst * 1e3:.2f} mV at ({worst_x:.0f}, {worst_y:.0f}) um", BLACK)

    bar_top = top_band + height + 16
    bar_width = min(width, 400)
    for x in range(bar_width):
        picture.fill(margin + x, bar_top, margin + x + 1, bar_top + 14, colour_of(x / (bar_width - 1)))
    picture.frame(margin - 1, bar_top - 1, margin + bar_width, bar_top + 14, BLACK, 1)
    picture.text(margin, bar_top + 22, "0 mV", BLACK)
    label = f"{worst * 1e3:.2f} mV"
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
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
