#!/usr/bin/env python3
"""Picture of an ECO's routed level with the cells that it added, or the spares
that it used and the standing cells whose pins it moved, marked."""

import argparse
import json
import sys

from ir_maps import BLACK, Unreadable, layout_picture, read_def, read_sizes

NEW = (220, 30, 30)
CLOCK = (30, 60, 220)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--lef", action="append", required=True, help="abstracts of the macros and cells")
    parser.add_argument("--clock", default="clkbuf_", help="name prefix of new clock buffers")
    parser.add_argument("--width", type=int, default=1000, help="pixels across the die")
    parser.add_argument("--record", help="a metal-only ECO's mapping record: its spares and moved pins are marked")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        _, before, _ = read_def(args.before)
        die, after, _ = read_def(args.after)
        sizes = read_sizes(args.lef)
    except Unreadable as error:
        sys.exit(f"eco picture: {error}")

    # Standing cells as a shade, macros as outlines
    picture, pixel, height = layout_picture(die, after, sizes, args.width)
    margin = 40
    added = [name for name in after if name not in before and not name.startswith("FILLER")]

    # Spares put to use and standing cells with a moved pin
    if args.record:
        record = json.load(open(args.record))
        used = [entry["instance"] for entry in record["spares"]]
        moved = sorted({move["instance"] for move in record["moves"]})
        for names, colour, size in ((moved, CLOCK, 5), (used, NEW, 3)):
            for name in names:
                if name not in after:
                    sys.exit(f"eco picture: {name} is not in {args.after}")
                px, py = pixel(*after[name][1:3])
                picture.fill(px - size, py - size, px + size + 1, py + size + 1, colour)
        picture.text(margin, 10, args.title)
        picture.text(margin, height + margin + 10,
                     f"red: {len(used)} spares used, blue: {len(moved)} standing cells with a moved pin, "
                     f"added: {len(added)}", NEW)
        picture.save(args.out, args.title)
        print(f"{args.out}: {len(used)} spares used, {len(moved)} cells with a moved pin, {len(added)} added")
        return

    # New cells, clock buffers apart
    clocks = [name for name in added if name.startswith(args.clock)]
    for name in added:
        if name not in clocks:
            px, py = pixel(*after[name][1:3])
            picture.fill(px - 3, py - 3, px + 4, py + 4, NEW)
    for name in clocks:
        px, py = pixel(*after[name][1:3])
        picture.fill(px - 5, py - 5, px + 6, py + 6, CLOCK)
    clock = len(clocks)

    removed = [name for name in before if name not in after and not name.startswith("FILLER")]
    picture.text(margin, 10, args.title)
    picture.text(margin, height + margin + 10,
                 f"red: {len(added) - clock} new cells, blue: {clock} new clock buffers, removed: {len(removed)}", NEW)
    picture.save(args.out, args.title)
    print(f"{args.out}: {len(added)} cells added ({clock} clock buffers), {len(removed)} removed")


if __name__ == "__main__":
    main()
