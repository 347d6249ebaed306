#!/usr/bin/env python3
"""Picture of a routed top with the memory test enable's net marked: the
register that drives it, the buffers of its tree, and its loads (the lanes'
mbist_en pins, the banks' SRAMs and the top's own flops)."""

import argparse
import re
import sys
from pathlib import Path

from ir_maps import Unreadable, layout_picture, place, read_def, read_sizes

REGISTER = (220, 30, 30)
TREE = (240, 140, 0)
LANE_PIN = (30, 60, 220)
SRAM = (30, 150, 60)
FLOP = (150, 40, 170)
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


def read_nets(path):
    """Connections of every net of a DEF, as (instance, pin) pairs; PIN for ports."""
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no NETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not head:
            continue
        body = head.group(2).split("+")[0]
        pairs = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[head.group(1).replace("\\", "")] = pairs
    if not nets:
        raise Unreadable(f"{path}: no nets read")
    return nets


def read_signal_pin(path, macro, pin):
    """Centre of a signal pin's first rectangle in a macro's own frame."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path}: no macro {macro}")
    block = re.search(rf"^\s*PIN {re.escape(pin)}\s*$(.*?)^\s*END {re.escape(pin)}\s*$", body.group(1), re.M | re.S)
    rect = block and re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", block.group(1))
    if not rect:
        raise Unreadable(f"{path}: no rectangle of pin {pin} in {macro}")
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    return (x0 + x1) / 2, (y0 + y1) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed top")
    parser.add_argument("--lef", action="append", required=True, help="abstracts of the cells, SRAMs and lane")
    parser.add_argument("--lane-lef", required=True, help="the lane's abstract")
    parser.add_argument("--register", required=True, help="instance of the enable register")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        die, cells, _ = read_def(args.def_file)
        nets = read_nets(args.def_file)
        sizes = read_sizes(args.lef)
        lane_pin = read_signal_pin(args.lane_lef, "hib_lane", "mbist_en")
    except (Unreadable, OSError) as error:
        sys.exit(f"enable picture: {error}")
    if args.register not in cells:
        sys.exit(f"enable picture: no instance {args.register} in {args.def_file}")

    # Walk the enable's net through its buffer tree
    by_pin = {}
    for name, pairs in nets.items():
        for pair in pairs:
            by_pin.setdefault(pair, []).append(name)
    start = by_pin.get((args.register, "Q"))
    if not start:
        sys.exit(f"enable picture: {args.register}/Q is on no net")
    tree, loads, seen = [], [], set()
    queue = list(start)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            if inst == args.register or inst == "PIN":
                continue
            master = cells[inst][0] if inst in cells else None
            if master is None:
                sys.exit(f"enable picture: {inst} on net {net} is not placed")
            if master.startswith(BUFFERS) and pin == "A":
                tree.append(inst)
                for out in ("X", "Y"):
                    queue.extend(by_pin.get((inst, out), []))
            elif not master.startswith("sg13g2_antenna"):
                loads.append((inst, pin, master))
    lanes = [(inst, pin) for inst, pin, master in loads if master == "hib_lane"]
    if len(lanes) != 4 or any(pin != "mbist_en" for _, pin in lanes):
        sys.exit(f"enable picture: expected the four lanes' mbist_en among the loads, found {lanes}")

    picture, pixel, _ = layout_picture(die, cells, sizes, args.width)
    for inst, pin, master in loads:
        _, x, y, orient = cells[inst]
        if master == "hib_lane":
            px, py = pixel(*place(lane_pin, (x, y), orient, sizes[master]))
            picture.fill(px - 5, py - 5, px + 6, py + 6, LANE_PIN)
        elif master.startswith("RM_IHPSG13"):
            width, height = sizes[master]
            left, top = pixel(x, y + height)
            right, bottom = pixel(x + width, y)
            picture.frame(left, top, right, bottom, SRAM, 3)
        else:
            px, py = pixel(x, y)
            picture.fill(px - 3, py - 3, px + 4, py + 4, FLOP)
    for inst in tree:
        px, py = pixel(*cells[inst][1:3])
        picture.fill(px - 3, py - 3, px + 4, py + 4, TREE)
    px, py = pixel(*cells[args.register][1:3])
    picture.fill(px - 6, py - 6, px + 7, py + 7, REGISTER)
    picture.text(40, 10, args.title)
    comment = (f"{args.title}: register {args.register} (red), {len(tree)} tree buffers (orange), "
               f"the lanes' mbist_en pins (blue), {sum(1 for l in loads if l[2].startswith('RM_IHPSG13'))} "
               f"SRAM loads (green), {sum(1 for l in loads if not l[2].startswith(('RM_IHPSG13', 'hib_lane')))} other loads (purple)")
    picture.save(args.out, comment)
    print(f"enable picture: {comment}")


if __name__ == "__main__":
    main()
