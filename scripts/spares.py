#!/usr/bin/env python3
"""Spare cells of a level: where they go, and what each is.

Reads a level's DEF after global placement and writes the spare cells as a
Tcl plan, which flow/spares.tcl carries out: each instance with its master
and place, the tie cell of every spare input, and for each spare flop the
register nearest to it, whose clock it takes.

A group is one fixed set of cells (GROUP below). Groups stand on a grid over
the standard-cell rows, with a row of groups at mid-height in each band of
rows between macros, and more where a register would otherwise lie beyond
the level's reach; clusters of extra capacity stand at the places named in
CLUSTERS. The plan is drawn from the DEF alone, so one placement always gives
the same spares.
"""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

# One group: the kinds that the control logic uses most, one long-net
# buffer and one scan flop. The kit's fan-out limit of 8 holds on tie
# cells too, and a group has 24 inputs to tie (one reset, one D and 22 gate
# inputs), so a group takes one tie-high and two tie-low cells: 15 cells.
GROUP = [
    ("inv", "sg13g2_inv_1"), ("inv", "sg13g2_inv_1"),
    ("nand", "sg13g2_nand2_1"), ("nand", "sg13g2_nand2_1"),
    ("nor", "sg13g2_nor2_1"), ("nor", "sg13g2_nor2_1"),
    ("aoi", "sg13g2_a21oi_1"), ("oai", "sg13g2_o21ai_1"),
    ("mux", "sg13g2_mux2_1"), ("xor", "sg13g2_xor2_1"),
    ("buf", "sg13g2_buf_8"), ("flop", "sg13g2_sdfrbpq_1"),
]
KINDS = {kind: master for kind, master in GROUP}

# Inputs of each master that a tie holds. The flop's reset is tied high
# (inactive) and its D low; gate inputs are spread over both ties so that
# no tie drives more than 8 pins. The flop's clock, scan enable and scan
# input are wired by the flow.
INPUTS = {
    "sg13g2_inv_1": ["A"],
    "sg13g2_nand2_1": ["A", "B"],
    "sg13g2_nor2_1": ["A", "B"],
    "sg13g2_a21oi_1": ["A1", "A2", "B1"],
    "sg13g2_o21ai_1": ["A1", "A2", "B1"],
    "sg13g2_mux2_1": ["A0", "A1", "S"],
    "sg13g2_xor2_1": ["A", "B"],
    "sg13g2_buf_8": ["A"],
    "sg13g2_sdfrbpq_1": ["D", "RESET_B"],
}
# Pins that must be tied high, pins that must be tied low; the rest may
# take either tie, high first for these masters (a NAND with its inputs
# high, an XOR and a buffer), so that a group needs only one tie-high
PIN_HIGH = {("sg13g2_sdfrbpq_1", "RESET_B")}
PIN_LOW = {("sg13g2_sdfrbpq_1", "D")}
PREFER_HIGH = {"sg13g2_nand2_1", "sg13g2_xor2_1", "sg13g2_buf_8"}
TIE_FANOUT = 8

# Sizes of the capacity clusters. The top's are sized against ECO 1 (design
# review S1): at the register block 16 flops, 16 multiplexers and 40
# AND-OR-capable gates, with NANDs, NORs and inverters for an address decode
# beside the APB slave's request address; at each bank's add stage, for
# each of its two views, a flop, an AND-OR-invert, three NORs and an
# inverter (2 flops and 10 gates a bank), each beside that view's clip flag.
# A lane gets the same kind at its configuration registers, half the size,
# and a small one at its request clock gate.
REGISTER_CLUSTER = {"flop": 16, "mux": 16, "aoi": 20, "oai": 20, "nand": 4, "nor": 4, "inv": 4}
DECODE_CLUSTER = {"nand": 4, "nor": 4, "inv": 2}
VIEW_CLUSTER = {"flop": 1, "aoi": 1, "nor": 3, "inv": 1}
LANE_CONFIG_CLUSTER = {"flop": 8, "mux": 8, "aoi": 10, "oai": 10, "nand": 4, "nor": 4, "inv": 4}
LANE_REQUEST_CLUSTER = {"flop": 2, "aoi": 2, "oai": 1, "nor": 2, "nand": 2, "inv": 2}
CLUSTER_MASTERS = {"flop": "sg13g2_sdfrbpq_1", "mux": "sg13g2_mux2_1", "aoi": "sg13g2_a21oi_1",
                   "oai": "sg13g2_o21ai_1", "nand": "sg13g2_nand2_1", "nor": "sg13g2_nor2_1",
                   "inv": "sg13g2_inv_1", "buf": "sg13g2_buf_8", "xor": "sg13g2_xor2_1"}

# Each level: the grid's pitch (x, y) and reach (a register within this
# Manhattan distance of a complete group), the pitch of the groups along a
# band of rows between macros, the keep-out around macros and
# hardened blocks, beyond their halo, the narrowest free span that is not a
# channel, and the clusters, each at the mean place of the registers whose
# names match
LEVELS = {
    "hib_lane": {
        "pitch": (156.0, 132.0), "reach": 150.0, "band_pitch": 156.0, "keepout": {"macro": 14.0}, "channel": 40.0,
        "clusters": [
            ("cfg", r"^u_regs\.(g_axis\.)?u_\w+\.value", LANE_CONFIG_CLUSTER, "registers"),
            ("req", r"^u_regs\.(request_|csr_ack|valid_seen|state)", LANE_REQUEST_CLUSTER, "registers"),
        ],
        # a complete group beside the endpoints of the thinnest classes at
        # 130 MHz: each table's read registers, the ingress's handshake
        # registers behind evt_valid, and the MBIST engine behind mbist_*
        # (design review S2)
        "anchors": [r"^u_table_a\.read_data", r"^u_table_b\.read_data",
                    r"^u_ingress\.(skid_valid|head_valid|hold|evt_ready)", r"^u_mbist\."],
        "buffers": None,
    },
    "hib": {
        "pitch": (225.0, 240.0), "reach": 250.0, "band_pitch": 395.0, "keepout": {"macro": 12.0, "block": 24.0}, "channel": 40.0,
        # at the places where ECO 1 added its cells, which release 2.0 must
        # be able to make again in metal alone: its SATURATED flops, its
        # read decode and each bank's clip flag of each view
        "clusters": [("regs", r"^u_regs\.saturated\[", REGISTER_CLUSTER, "eco"),
                     ("decode", r"^u_regs\.saturated_(word|select|local|upper|read_hit|error)$", DECODE_CLUSTER, "eco")]
        + [(f"bank{bank}v{view}", rf"^u_bin\.gen_bank\[{bank}\]\.u_bank\.clip_flags\[{view}\]", VIEW_CLUSTER, "eco")
           for bank in range(8) for view in range(2)],
        # a complete group beside the read registers of each bank pair,
        # the endpoints of the bank read class (design review S2)
        "anchors": [rf"^u_bin\.gen_bank\[[{2 * pair}{2 * pair + 1}]\]\.u_bank\.read_data" for pair in range(4)],
        # long-net buffers every 400 um along the crossbar band, the free
        # span between the lanes and the banks
        "buffers": 400.0,
    },
}

# Placement slack: a register must lie this far inside the reach at global
# placement, since legalization still moves cells
REACH_MARGIN = 5.0
# The raster of the free rows, in um
STEP = 2.0
# Half the footprint that a group's cells take around its point
GROUP_HALF = (12.0, 6.0)


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not die:
            sys.exit(f"{path}: no DIEAREA")
        self.die = [int(v) / self.dbu for v in die.groups()]
        self.rows = []
        for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            x, y, count, step = (int(v) for v in m.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        if not self.rows:
            sys.exit(f"{path}: no rows")
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS")
        if start < 0 or end < 0:
            sys.exit(f"{path}: no COMPONENTS section")
        self.components = []
        for entry in text[start:end].split(";")[1:]:
            m = re.search(r"- (\S+) (\S+)", entry)
            if not m:
                continue
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not place:
                sys.exit(f"{path}: unplaced component {m.group(1)}")
            # names as the DEF writes them, escapes included, so that
            # the flow finds them again
            name = m.group(1)
            self.components.append((name, m.group(2), int(place.group(2)) / self.dbu,
                                    int(place.group(3)) / self.dbu, place.group(4)))


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = Path(path).read_text()
        for m in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", m.group(2))
            kind = re.search(r"CLASS (\w+)", m.group(2))
            if size:
                sizes[m.group(1)] = (float(size.group(1)), float(size.group(2)))
                classes[m.group(1)] = kind.group(1) if kind else ""
    return sizes, classes


def is_register(master):
    return re.match(r"sg13g2_s?df", master) is not None


def footprint(component, sizes):
    name, master, x, y, orient = component
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return x, y, x + w, y + h


class Free:
    """The rows' free area on a raster, less keep-outs and channels."""

    def __init__(self, design, sizes, classes, keepout, channel):
        x0, y0, x1, y1 = design.die
        self.x0, self.y0 = x0, y0
        self.nx = int(math.ceil((x1 - x0) / STEP))
        self.ny = int(math.ceil((y1 - y0) / STEP))
        grid = np.zeros((self.ny, self.nx), dtype=bool)
        height = 3.78
        for rx0, ry, rx1 in design.rows:
            grid[self.index_y(ry):self.index_y(ry + height, up=True), self.index_x(rx0):self.index_x(rx1, up=True)] = True
        self.macros = []
        self.blocked = np.zeros((self.ny, self.nx), dtype=bool)
        for component in design.components:
            master = component[1]
            if classes.get(master) != "BLOCK":
                continue
            kind = "block" if master == "hib_lane" else "macro"
            margin = keepout.get(kind, keepout["macro"])
            bx0, by0, bx1, by1 = footprint(component, sizes)
            self.macros.append((component[0], kind, (bx0, by0, bx1, by1)))
            box = (slice(max(0, self.index_y(by0 - margin)), self.index_y(by1 + margin, up=True)),
                   slice(max(0, self.index_x(bx0 - margin)), self.index_x(bx1 + margin, up=True)))
            grid[box] = False
            self.blocked[box] = True
        # A channel: free rows whose run across is narrower than the limit,
        # in either direction
        span = int(channel / STEP)
        grid &= runs(grid, axis=0) >= span
        grid &= runs(grid, axis=1) >= span
        self.rows = grid.copy()
        # A group's point keeps half its footprint clear
        hx, hy = int(GROUP_HALF[0] / STEP), int(GROUP_HALF[1] / STEP)
        inner = grid.copy()
        for dx in range(-hx, hx + 1):
            inner &= np.roll(grid, dx, axis=1)
        for dy in range(-hy, hy + 1):
            inner &= np.roll(grid, dy, axis=0)
        self.grid = inner
        if not self.grid.any():
            sys.exit("no free rows for spare cells")
        ys, xs = np.nonzero(self.grid)
        self.points = np.stack([self.x0 + (xs + 0.5) * STEP, self.y0 + (ys + 0.5) * STEP], axis=1)

    def index_x(self, x, up=False):
        value = (x - self.x0) / STEP
        return min(self.nx, int(math.ceil(value) if up else math.floor(value)))

    def index_y(self, y, up=False):
        value = (y - self.y0) / STEP
        return min(self.ny, int(math.ceil(value) if up else math.floor(value)))

    def in_keepout(self, x, y):
        i, j = self.index_y(y), self.index_x(x)
        return 0 <= i < self.ny and 0 <= j < self.nx and self.blocked[i, j]

    def free(self, x, y):
        i, j = self.index_y(y), self.index_x(x)
        return 0 <= i < self.ny and 0 <= j < self.nx and self.grid[i, j]

    def nearest(self, x, y):
        d = np.abs(self.points[:, 0] - x) + np.abs(self.points[:, 1] - y)
        k = int(np.argmin(d))
        return float(self.points[k, 0]), float(self.points[k, 1])

    def bbox(self):
        ys, xs = np.nonzero(self.grid)
        return (self.x0 + xs.min() * STEP, self.y0 + ys.min() * STEP,
                self.x0 + (xs.max() + 1) * STEP, self.y0 + (ys.max() + 1) * STEP)

    def bands(self, least, most):
        """Horizontal bands of rows with a macro's keep-out both above and
        below: (x0, x1, y) of each band's mid-height, for bands from least
        to most um high."""
        found = []
        free = self.grid
        for j in range(self.nx):
            column = free[:, j]
            i = 0
            while i < self.ny:
                if not column[i]:
                    i += 1
                    continue
                k = i
                while k < self.ny and column[k]:
                    k += 1
                height = (k - i) * STEP
                # bounded by a macro's keep-out on both sides, within the
                # footprint margin that the free raster took off
                below = self.blocked[max(0, i - 10):i, j].any()
                above = self.blocked[k:k + 10, j].any()
                if least <= height <= most and below and above:
                    found.append((j, (i + k) / 2.0))
                i = k
        # join the columns into bands by their mid-height
        bands = []
        for j, mid in found:
            for band in bands:
                if abs(band["mid"] - mid) <= 2 and band["j1"] >= j - 1:
                    band["j1"] = j
                    break
            else:
                bands.append({"j0": j, "j1": j, "mid": mid})
        return [(self.x0 + b["j0"] * STEP, self.x0 + (b["j1"] + 1) * STEP, self.y0 + b["mid"] * STEP)
                for b in bands if (b["j1"] - b["j0"] + 1) * STEP >= 2 * GROUP_HALF[0] * 2]


def runs(grid, axis):
    """Length of the run of True that each cell lies in, along an axis."""
    g = grid if axis == 1 else grid.T
    out = np.zeros(g.shape, dtype=np.int32)
    for r in range(g.shape[0]):
        row = g[r]
        padded = np.concatenate([[False], row, [False]])
        edges = np.flatnonzero(padded[1:] != padded[:-1])
        for a, b in zip(edges[::2], edges[1::2]):
            out[r, a:b] = b - a
    return out if axis == 1 else out.T


def centred(low, high, pitch):
    """Grid lines at a pitch, centred on a span."""
    count = int(math.ceil((high - low) / pitch))
    first = (low + high) / 2.0 - (count - 1) * pitch / 2.0
    return [first + k * pitch for k in range(count)]


def plan_points(design, free, settings, registers):
    px, py = settings["pitch"]
    reach = settings["reach"]
    bx0, by0, bx1, by1 = free.bbox()
    points = []
    moved = []

    def taken(x, y, least):
        return any(abs(x - a) + abs(y - b) < least for a, b, _ in points)

    # A group beside the endpoints of each of the thinnest path classes
    for pattern in settings["anchors"]:
        point, _ = cluster_point(free, registers, pattern)
        points.append((*point, "class"))
    # A row of groups at mid-height in each band between macros, evenly
    # at the band's pitch (design review S3)
    columns = centred(bx0, bx1, px)
    bands = free.bands(2 * GROUP_HALF[1] + 8.0, 2.5 * py)
    for x0, x1, y in bands:
        count = max(1, int(math.ceil((x1 - x0) / settings["band_pitch"])))
        for x in [x0 + (k + 0.5) * (x1 - x0) / count for k in range(count)]:
            point = free.nearest(x, y)
            if not taken(*point, min(px, py) / 2.0):
                points.append((*point, "band"))
    # The grid: a point on free rows stays, one on a macro, its halo or a
    # channel moves to the nearest free rows, unless a group already
    # stands within half a pitch
    rows = centred(by0, by1, py)
    for y in rows:
        for x in columns:
            if any(x0 <= x <= x1 and abs(y - yb) <= py / 2.0 and free.free(x, yb) for x0, x1, yb in bands):
                # the band's own row serves it
                continue
            if free.free(x, y):
                if not taken(x, y, min(px, py) / 2.0):
                    points.append((x, y, "grid"))
            else:
                moved.append((x, y))
    for x, y in moved:
        point = free.nearest(x, y)
        if not taken(*point, min(px, py) / 2.0):
            points.append((*point, "moved"))
    # A moved point stays only where a register would otherwise be out of
    # reach
    limit = reach - REACH_MARGIN

    def covered(candidates):
        return all(min(abs(x - a) + abs(y - b) for a, b, _ in candidates) <= limit for _, x, y in registers)

    for point in [p for p in points if p[2] == "moved"]:
        rest = [p for p in points if p is not point]
        if covered(rest):
            points = rest
    # Then a group beside any register still out of reach
    while True:
        far = None
        for name, x, y in registers:
            d = min(abs(x - a) + abs(y - b) for a, b, _ in points)
            if d > limit and (far is None or d > far[0]):
                far = (d, x, y)
        if far is None:
            break
        points.append((*free.nearest(far[1], far[2]), "reach"))
    return points


def cluster_point(free, registers, pattern):
    chosen = [(x, y) for name, x, y in registers if re.search(pattern, name.replace("\\", ""))]
    if not chosen:
        sys.exit(f"no cell matches {pattern}")
    x = sum(p[0] for p in chosen) / len(chosen)
    y = sum(p[1] for p in chosen) / len(chosen)
    return free.nearest(x, y), len(chosen)


def buffer_points(free, design, step):
    """Along the crossbar band: the free span between the lanes' east edge
    and the banks' west edge, every step um from its south end."""
    lanes = [box for name, kind, box in free.macros if kind == "block"]
    banks = [box for name, kind, box in free.macros if kind == "macro"]
    if not lanes or not banks:
        sys.exit("no lanes or banks for the crossbar band")
    x = (max(b[2] for b in lanes) + min(b[0] for b in banks)) / 2.0
    _, y0, _, y1 = free.bbox()
    count = int(math.floor((y1 - y0) / step))
    first = y0 + ((y1 - y0) - (count - 1) * step) / 2.0
    return [free.nearest(x, first + k * step) for k in range(count)]


def ties_for(cells):
    """Splits the tied inputs of a set's cells over tie-high and tie-low
    cells of at most TIE_FANOUT pins each. Returns ([high pin lists], [low
    pin lists]) of (instance, pin)."""
    high, low, either = [], [], []
    for name, master in cells:
        for pin in INPUTS[master]:
            if (master, pin) in PIN_HIGH:
                high.append((name, pin))
            elif (master, pin) in PIN_LOW:
                low.append((name, pin))
            else:
                either.append((name, pin, master in PREFER_HIGH))
    total = len(high) + len(low) + len(either)
    ties = int(math.ceil(total / TIE_FANOUT))
    n_high = max(1 if high else 0, int(math.ceil(len(high) / TIE_FANOUT)))
    n_low = max(int(math.ceil(len(low) / TIE_FANOUT)), ties - n_high)
    if n_low == 0 and low:
        n_low = 1
    room_high = n_high * TIE_FANOUT - len(high)
    for name, pin, prefer in sorted(either, key=lambda e: not e[2]):
        if room_high > 0 and (prefer or len(low) >= n_low * TIE_FANOUT):
            high.append((name, pin))
            room_high -= 1
        else:
            low.append((name, pin))
    if len(low) > n_low * TIE_FANOUT:
        n_low = int(math.ceil(len(low) / TIE_FANOUT))
    split = lambda pins, n: [pins[k::n] for k in range(n)] if n else []
    return split(high, n_high), split(low, n_low)


def nearest_register(registers, x, y):
    return min(registers, key=lambda r: abs(r[1] - x) + abs(r[2] - y))[0]


def layout(cells, x, y, width):
    """Places a set's cells in rows of about width um from its point."""
    places = []
    cx, row = 0.0, 0
    for name, master, w in cells:
        if cx + w > width and cx > 0:
            cx, row = 0.0, row + 1
        places.append((name, master, x - width / 2.0 + cx, y + row * 3.78))
        cx += w
    return places


def emit_set(out, prefix, kinds, x, y, sizes, registers, complete):
    cells = [(f"{prefix}_{kind}{index}", master) for index, (kind, master) in enumerate(kinds)]
    high, low = ties_for(cells)
    ties = [(f"{prefix}_tiehi{k}", "sg13g2_tiehi", pins) for k, pins in enumerate(high)]
    ties += [(f"{prefix}_tielo{k}", "sg13g2_tielo", pins) for k, pins in enumerate(low)]
    everything = [(n, m, sizes[m][0]) for n, m in cells] + [(n, m, sizes[m][0]) for n, m, _ in ties]
    width = max(20.0, math.sqrt(sum(w * 3.78 for _, _, w in everything)) * 1.2)
    for name, master, cx, cy in layout(everything, x, y, width):
        out.append(f"spare_cell {name} {master} {cx:.3f} {cy:.3f}")
    for tie, master, pins in ties:
        out.append(f"spare_tie {tie} {{{' '.join(f'{n}/{p}' for n, p in pins)}}}")
    for name, master in cells:
        if master == "sg13g2_sdfrbpq_1":
            out.append(f"spare_flop {name} {{{nearest_register(registers, x, y)}}}")
    out.append(f"spare_set {prefix} {'group' if complete else 'cluster'} {x:.3f} {y:.3f} {len(cells) + len(ties)}")
    return len(cells) + len(ties)


def eco_cells(args):
    """ECO 1's added cells, by name with their centres: the components of
    its layout that release 1.0's routed top lacks."""
    if not args.eco or not args.eco_base:
        sys.exit("the clusters at ECO 1's places need --eco and --eco-base")
    before = {c[0] for c in Def(args.eco_base).components}
    return [(name, x, y) for name, master, x, y, _ in Def(args.eco).components
            if name not in before and not re.match(r"sg13g2_(fill|decap)", master)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="the level after global placement")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--eco-base", help="release 1.0's routed top, before ECO 1")
    parser.add_argument("--eco", help="release 1.1's routed top, ECO 1 on release 1.0's")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    settings = LEVELS[args.level]
    design = Def(args.def_file)
    sizes, classes = lef_sizes(args.lef)
    missing = {c[1] for c in design.components} - set(sizes)
    if missing:
        sys.exit(f"no LEF size for {sorted(missing)[:5]}")
    if any(c[0].startswith("spare_") for c in design.components):
        sys.exit(f"{args.def_file}: already holds spare cells")
    registers = [(c[0], *(lambda b: ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2))(footprint(c, sizes)))
                 for c in design.components if is_register(c[1])]
    free = Free(design, sizes, classes, settings["keepout"], settings["channel"])
    # A register that global placement left over a macro's keep-out is
    # counted at the free rows nearest to it, where legalization takes it
    registers = [(name, x, y) if not free.in_keepout(x, y) else (name, *free.nearest(x, y))
                 for name, x, y in registers]

    out = [f"# Spare cells of {args.level}, written by scripts/spares.py from {Path(args.def_file).name}"]
    points = plan_points(design, free, settings, registers)
    total = 0
    for index, (x, y, origin) in enumerate(points):
        total += emit_set(out, f"spare_g{index:02d}", GROUP, x, y, sizes, registers, True)
        out[-1] += f" {origin}"
    for name, pattern, counts, source in settings["clusters"]:
        (x, y), count = cluster_point(free, registers if source == "registers" else eco_cells(args), pattern)
        kinds = [(kind, CLUSTER_MASTERS[kind]) for kind, n in counts.items() for _ in range(n)]
        total += emit_set(out, f"spare_{name}", kinds, x, y, sizes, registers, False)
        out[-1] += f" {count}_{'registers' if source == 'registers' else 'eco_cells'}"
    if settings["buffers"]:
        for index, (x, y) in enumerate(buffer_points(free, design, settings["buffers"])):
            total += emit_set(out, f"spare_xbar{index}", [("buf", "sg13g2_buf_8")], x, y, sizes, registers, False)
            out[-1] += " crossbar"
    args.out.write_text("\n".join(out) + "\n")
    groups = sum(1 for line in out if line.startswith("spare_set") and " group " in line)
    print(f"spares: {args.level}: {groups} groups, {total} cells, "
          f"{sum(1 for line in out if line.startswith('spare_set') and ' cluster ' in line)} clusters and buffers")


if __name__ == "__main__":
    main()
