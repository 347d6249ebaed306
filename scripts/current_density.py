#!/usr/bin/env python3
"""Supply current density of a routed level against the LEF's DC limits."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

BUCKET = 10.0


def read_limits(lef):
    """{layer: (kind, limit, least width)} from the technology LEF."""
    limits = {}
    layer = None
    kind = width = limit = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, kind, width, limit = words[1], None, None, None
        elif layer and words[0] == "TYPE":
            kind = words[1].rstrip(";")
        elif layer and words[0] == "WIDTH" and width is None:
            width = float(words[1])
        elif layer and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            limit = float(words[2])
        elif layer and words[0] == "END" and words[1] == layer:
            if limit is not None:
                limits[layer] = (kind, limit, width)
            layer = None
    return limits


def read_supplies(def_file, nets):
    """Wire rectangles by layer and vias by cut layer, for the given nets."""
    text = Path(def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Via definitions: cut layer and number of cuts
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for body in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", body)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        if name and layers:
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[name.group(1)] = (layers.group(2), cuts)

    rects = defaultdict(lambda: defaultdict(list))
    placed = defaultdict(lambda: defaultdict(list))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in nets:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", statement)[1:]:
            words = re.sub(r"\+ (SHAPE|STYLE|MASK) \S+", " ", part).replace("(", " ( ").replace(")", " ) ").split()
            layer, width = words[0], float(words[1]) / scale
            points = []
            index = 2
            while index < len(words):
                if words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    point = (last[0] if x == "*" else float(x) / scale, last[1] if y == "*" else float(y) / scale)
                    points.append(point)
                    index = words.index(")", index) + 1
                elif words[index] in vias and points:
                    cut_layer, cuts = vias[words[index]]
                    x, y = points[-1]
                    placed[cut_layer][(int(x // BUCKET), int(y // BUCKET))].append((x, y, cuts))
                    index += 1
                elif words[index] == "RECT":
                    layer = words[index + 1]
                    index += 2
                else:
                    index += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width / 2.0
                box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                    for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                        rects[layer][(bx, by)].append(box)
    return rects, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder, with ir/NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the technology LEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.7)
    arguments = parser.parse_args()

    limits = read_limits(arguments.lef)
    rects, placed = read_supplies(arguments.def_file, set(arguments.nets))
    cut_of = {}
    order = [name for name in limits]
    for lower, cut, upper in zip(order, order[1:], order[2:]):
        if limits[cut][0] == "CUT":
            cut_of[frozenset((lower, upper))] = cut

    failed = False
    for net in arguments.nets:
        worst = {}
        assumed = defaultdict(int)
        with open(Path(arguments.signoff) / "ir" / f"{net}.current.csv", newline="") as table:
            rows = csv.reader(table)
            next(rows)
            for layer0, x0, y0, layer1, x1, y1, current in rows:
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                amps = abs(float(current)) * 1e3 * arguments.scale
                if layer0 == layer1:
                    layer = layer0
                    if layer not in limits:
                        continue
                    mx, my = (x0 + x1) / 2.0, (y0 + y1) / 2.0
                    across = 0.0
                    for box in rects[layer].get((int(mx // BUCKET), int(my // BUCKET)), []):
                        if box[0] <= mx <= box[2] and box[1] <= my <= box[3]:
                            span = box[3] - box[1] if abs(y1 - y0) < abs(x1 - x0) else box[2] - box[0]
                            across = max(across, span)
                    if across == 0.0:
                        # Metal of a cell or a macro: the layer's least width
                        across = limits[layer][2] or 0.1
                        assumed[layer] += 1
                    ratio = amps / across / limits[layer][1]
                else:
                    layer = cut_of.get(frozenset((layer0, layer1)))
                    if layer is None:
                        continue
                    cuts = 0
                    for bx in range(int(min(x0, x1) // BUCKET) - 1, int(max(x0, x1) // BUCKET) + 2):
                        for by in range(int(min(y0, y1) // BUCKET) - 1, int(max(y0, y1) // BUCKET) + 2):
                            for vx, vy, count in placed[layer].get((bx, by), []):
                                if min(x0, x1) - 2.0 <= vx <= max(x0, x1) + 2.0 and min(y0, y1) - 2.0 <= vy <= max(y0, y1) + 2.0:
                                    cuts = max(cuts, count)
                    if cuts == 0:
                        cuts = 1
                        assumed[layer] += 1
                    ratio = amps / cuts / limits[layer][1]
                if ratio > worst.get(layer, (0.0,))[0]:
                    worst[layer] = (ratio, x0, y0, amps)

        for layer in sorted(worst, key=order.index):
            ratio, x, y, amps = worst[layer]
            verdict = "PASS" if ratio <= arguments.share else "FAIL"
            failed |= ratio > arguments.share
            note = f", {assumed[layer]} pieces at the least width or one cut" if assumed[layer] else ""
            print(f"{verdict}  {net} {layer}: {ratio * 100:.1f}% of the DC limit at ({x:.1f}, {y:.1f}) um, "
                  f"{amps:.3f} mA at {arguments.scale} times the power{note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
