#!/usr/bin/env python3
"""Map of a level's spare cells over its placed or routed layout.

Standing cells are shaded and macros outlined; the spares of a complete
group are red, those of a capacity cluster blue and the crossbar band's
long-net buffers green. Each complete group's centre gets the outline of
its reach, the square of Manhattan distance rotated by 45 degrees.
"""

import argparse
import re
import sys

from ir_maps import BLACK, Unreadable, layout_picture, read_def, read_sizes

GROUP = (220, 30, 30)
CLUSTER = (30, 60, 220)
BUFFER = (20, 150, 40)
REACH = (240, 150, 150)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="abstracts of the macros and cells")
    parser.add_argument("--reach", type=float, required=True, help="the level's reach in um")
    parser.add_argument("--width", type=int, default=1000, help="pixels across the die")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        die, cells, _ = read_def(args.def_file)
        sizes = read_sizes(args.lef)
    except Unreadable as error:
        sys.exit(f"spare map: {error}")

    spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}
    if not spares:
        sys.exit(f"spare map: {args.def_file} has no spare cells")
    picture, pixel, height = layout_picture(die, cells, sizes, args.width, below=30)
    margin = 40

    # Sets by name: spare_gNN_* are complete groups
    sets = {}
    for name, (master, x, y, _) in spares.items():
        key = re.match(r"spare_([^_]+)_", name).group(1)
        sets.setdefault(key, []).append((x, y))
    groups = {key: points for key, points in sets.items() if re.fullmatch(r"g\d+", key)}
    for key, points in groups.items():
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        steps = 200
        for k in range(steps):
            angle = k / steps
            # walk the diamond |dx| + |dy| = reach
            t = 4 * angle
            side, f = int(t), t - int(t)
            dx, dy = [(1 - f, f), (-f, 1 - f), (f - 1, -f), (f, f - 1)][side]
            px, py = pixel(cx + dx * args.reach, cy + dy * args.reach)
            if margin <= px < margin + args.width and margin <= py < margin + height:
                picture.dot(px, py, REACH)
    for key, points in sets.items():
        colour = GROUP if key in groups else BUFFER if key.startswith("xbar") else CLUSTER
        for x, y in points:
            px, py = pixel(x, y)
            picture.fill(px - 2, py - 2, px + 3, py + 3, colour)

    clusters = len(sets) - len(groups)
    picture.text(margin, 10, args.title)
    picture.text(margin, height + margin + 10,
                 f"red: {len(groups)} complete groups, each with its {args.reach:.0f} um reach", BLACK)
    picture.text(margin, height + margin + 30,
                 f"blue: clusters, green: long-net buffers ({clusters}); {len(spares)} spare cells", BLACK)
    picture.save(args.out, args.title)
    print(f"{args.out}: {len(groups)} groups, {clusters} clusters and buffers, {len(spares)} spare cells")


if __name__ == "__main__":
    main()
