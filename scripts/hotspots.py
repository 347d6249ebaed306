#!/usr/bin/env python3
"""Supply drop and current density in the known hot spots of both levels."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from current_density import read_limits, read_supplies
from ir_maps import (LIMIT, ROW_MICRONS, SCALE, check_drops, contains, draw, lane_instance_drops, node_drops, place,
                     read_def, read_drops, read_lef_pins, read_sizes, read_solver_pairs)
from tap_currents import Unreadable, database_units, read_resistors, read_sources

SHARE = 0.7
BUCKET = 10.0


def read_watts(folder, net):
    """Power of every instance in watts, as the solver was given it."""
    return {name.replace("\\", ""): float(value)
            for name, value in read_solver_pairs(folder, net, "watts", "instance power")}


def read_core(def_file):
    """West edge, bottom and top of the rows."""
    rows = []
    try:
        with open(def_file) as text:
            for line in text:
                row = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) ", line)
                if row:
                    rows.append((int(row.group(1)), int(row.group(2))))
                elif line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        raise Unreadable(str(error))
    heights = sorted({y for _, y in rows})
    if len(heights) < 2:
        raise Unreadable(f"{def_file}: no rows")
    scale = database_units(def_file)
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return min(x for x, _ in rows) / scale, heights[0] / scale, (heights[-1] + pitch) / scale


def current_ratios(folder, net, def_file, limits, scale):
    """Each resistor's current over its DC limit at the scaled power, with its layer.

    Widths and cuts are found as the project's current-density check finds
    them, so the figures agree with its report.
    """
    try:
        rects, placed = read_supplies(def_file, {net})
    except (OSError, AttributeError, ValueError, IndexError) as error:
        raise Unreadable(f"{def_file}: special wiring of {net} ({error})")
    order = list(limits)
    cut_of = {frozenset((lower, upper)): cut for lower, cut, upper in zip(order, order[1:], order[2:])
              if limits[cut][0] == "CUT"}
    ratios = []
    for layer0, x0, y0, layer1, x1, y1, current in read_resistors(folder, net):
        amps = abs(current) * 1e3 * scale
        if layer0 == layer1:
            layer = layer0
            if layer not in limits:
                continue
            middle_x, middle_y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
            across = 0.0
            for box in rects[layer].get((int(middle_x // BUCKET), int(middle_y // BUCKET)), []):
                if box[0] <= middle_x <= box[2] and box[1] <= middle_y <= box[3]:
                    across = max(across, box[3] - box[1] if abs(y1 - y0) < abs(x1 - x0) else box[2] - box[0])
            ratio = amps / (across or limits[layer][2] or 0.1) / limits[layer][1]
        else:
            layer = cut_of.get(frozenset((layer0, layer1)))
            if layer is None:
                continue
            cuts = 0
            for column in range(int(min(x0, x1) // BUCKET) - 1, int(max(x0, x1) // BUCKET) + 2):
                for row in range(int(min(y0, y1) // BUCKET) - 1, int(max(y0, y1) // BUCKET) + 2):
                    for via_x, via_y, count in placed[layer].get((column, row), []):
                        if (min(x0, x1) - 2.0 <= via_x <= max(x0, x1) + 2.0
                                and min(y0, y1) - 2.0 <= via_y <= max(y0, y1) + 2.0):
                            cuts = max(cuts, count)
            ratio = amps / (cuts or 1) / limits[layer][1]
        ratios.append((ratio, layer, x0, y0, x1, y1))
    return ratios


def footprint(part, sizes):
    if part[0] not in sizes:
        raise Unreadable(f"no abstract of {part[0]}")
    width, height = sizes[part[0]]
    if part[3] not in ("N", "S", "FN", "FS"):
        raise Unreadable(f"orientation {part[3]} of {part[0]} is not handled")
    return (part[1], part[2], part[1] + width, part[2] + height)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--lane", required=True, help="the lane's sign-off folder")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstracts of the cells, macros and the lane")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--bank", default="RM_IHPSG13_2P_512x32_c2_bm_bist", help="the banks' macro")
    parser.add_argument("--lane-macro", default="hib_lane")
    parser.add_argument("--arithmetic", nargs="+", default=["u_geometry", "u_recip", "u_tof", "u_quantizer"],
                        help="instance-name prefixes of the lane's arithmetic units")
    parser.add_argument("--piece-margin", type=float, default=40.0,
                        help="half size of the window around bank 0's worst piece, um")
    parser.add_argument("--out", required=True, help="folder of the maps")
    parser.add_argument("--rst", help="reStructuredText table to write")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        limits = read_limits(arguments.tech_lef)
        if not limits:
            raise Unreadable(f"{arguments.tech_lef}: no DC current limits")
        top_die, top_parts, _ = read_def(arguments.top_def)
        lane_die, lane_parts, _ = read_def(arguments.lane_def)
        lane_size = (lane_die[2] - lane_die[0], lane_die[3] - lane_die[1])
        core_west, core_bottom, core_top = read_core(arguments.top_def)

        # Macros by query
        lanes = {name: part for name, part in top_parts.items() if part[0] == arguments.lane_macro}
        banks = {}
        for name, part in top_parts.items():
            number = re.search(r"gen_bank\[(\d+)\]", name)
            if part[0] == arguments.bank and number:
                banks[int(number.group(1))] = footprint(part, sizes)
        if not lanes or len(banks) < 2:
            raise Unreadable(f"found {len(lanes)} lanes and {len(banks)} banks in {arguments.top_def}")
        lane_boxes = {name: (part[1], part[2], part[1] + lane_size[0], part[2] + lane_size[1])
                      for name, part in lanes.items()}
        lane_pins = None
        for path in arguments.lef:
            if re.search(rf"^MACRO {re.escape(arguments.lane_macro)}\s*$", Path(path).read_text(), re.M):
                lane_pins = read_lef_pins(path, arguments.lane_macro)
        if not lane_pins:
            raise Unreadable(f"no abstract of {arguments.lane_macro} among the LEFs")

        # Windows, each with its level or the lane instance under it
        windows = []
        for pair in range(len(banks) // 2):
            upper, lower = banks.get(2 * pair), banks.get(2 * pair + 1)
            if upper is None or lower is None:
                raise Unreadable(f"bank {2 * pair} or {2 * pair + 1} is missing")
            bottom, top = sorted((upper, lower), key=lambda box: box[1])
            if top[1] <= bottom[3]:
                raise Unreadable(f"banks {2 * pair} and {2 * pair + 1} leave no band between them")
            windows.append((f"bank pair {2 * pair}/{2 * pair + 1} band", "hib",
                            (min(upper[0], lower[0]), bottom[3], max(upper[2], lower[2]), top[1])))
        lanes_west = min(box[0] for box in lane_boxes.values())
        if lanes_west <= core_west:
            raise Unreadable("the lanes leave no strip at the west edge of the core")
        windows.append(("west strip", "hib", (core_west, core_bottom, lanes_west, core_top)))

        arithmetic = []
        for name, part in lane_parts.items():
            if re.match(rf"({'|'.join(map(re.escape, arguments.arithmetic))})[./]", name):
                arithmetic.append(footprint(part, sizes))
        if not arithmetic:
            raise Unreadable(f"no cells of {', '.join(arguments.arithmetic)} in {arguments.lane_def}")
        lane_window = (min(box[0] for box in arithmetic), min(box[1] for box in arithmetic),
                       max(box[2] for box in arithmetic), max(box[3] for box in arithmetic))
        windows.append(("lane arithmetic", "hib_lane", lane_window))
        for name, part in sorted(lanes.items()):
            corners = [place((x - lane_die[0], y - lane_die[1]), part[1:3], part[3], lane_size)
                       for x, y in (lane_window[:2], lane_window[2:])]
            windows.append((f"{name} arithmetic", name, (min(c[0] for c in corners), min(c[1] for c in corners),
                                                         max(c[0] for c in corners), max(c[1] for c in corners))))

        # Solved results of both levels
        results = {}
        for net in ("VDD", "VSS"):
            top_points = read_drops(arguments.top, net)
            lane_points = read_drops(arguments.lane, net)
            rects = defaultdict(list)
            for name, part in lanes.items():
                for layer, x0, y0, x1, y1 in lane_pins.get(net, []):
                    corners = [place((x, y), part[1:3], part[3], lane_size) for x, y in ((x0, y0), (x1, y1))]
                    rects[layer].append((min(c[0] for c in corners), min(c[1] for c in corners),
                                         max(c[0] for c in corners), max(c[1] for c in corners)))
            drops = node_drops(arguments.top, net, arguments.top_def, arguments.tech_lef, rects)
            check_drops(drops, top_points, net)
            if not lane_pins.get(net):
                raise Unreadable(f"no {net} pins in the abstract of {arguments.lane_macro}")
            instances = lane_instance_drops(lanes, lane_points, lane_die, lane_pins[net], top_points, drops, net)
            combined = [point[:4] for _, points, *_ in instances.values() for point in points]
            top_scale = database_units(arguments.top_def)
            results[net] = {
                "hib": ([point for point in top_points if point[3] not in lanes],
                        current_ratios(arguments.top, net, arguments.top_def, limits, SCALE),
                        read_watts(arguments.top, net)),
                "hib_lane": (lane_points, current_ratios(arguments.lane, net, arguments.lane_def, limits, SCALE),
                             read_watts(arguments.lane, net)),
                "combined": combined,
                "taps": [(layer, [value / top_scale for value in box])
                         for layer, box in read_sources(arguments.top, net)],
            }

        # Bank 0's worst piece on Metal4 or Metal5, over both rails
        pieces = [(ratio, net, layer, x0, y0, x1, y1) for net in results
                  for ratio, layer, x0, y0, x1, y1 in results[net]["hib"][1]
                  if layer in ("Metal4", "Metal5") and contains(banks[0], x0, y0) and contains(banks[0], x1, y1)]
        if not pieces:
            raise Unreadable("no Metal4 or Metal5 resistor inside bank 0")
        ratio, net, layer, x0, y0, x1, y1 = max(pieces)
        margin = arguments.piece_margin
        # The window takes the whole bank, since the solver reports a macro's drop at one point of it
        windows.insert(len(banks) // 2, (f"bank 0 worst piece ({net} {layer})", "hib",
                                         (min(x0, x1, banks[0][0]) - margin, min(y0, y1, banks[0][1]) - margin,
                                          max(x0, x1, banks[0][2]) + margin, max(y0, y1, banks[0][3]) + margin)))

        # Figures and maps of each window
        Path(arguments.out).mkdir(parents=True, exist_ok=True)
        rows = []
        for title, level, box in windows:
            for net in ("VDD", "VSS"):
                if level == "hib_lane":
                    points, ratios, watts = results[net]["hib_lane"]
                    prefix = ""
                elif level == "hib":
                    points, ratios, watts = results[net]["hib"]
                    points = points + results[net]["combined"]
                    prefix = ""
                else:
                    _, ratios, _ = results[net]["hib"]
                    points = results[net]["combined"]
                    watts = results[net]["hib_lane"][2]
                    prefix = f"{level}/"
                inside = [point for point in points if contains(box, point[0], point[1])]
                if not inside:
                    raise Unreadable(f"{title}: no {net} pins")
                worst = max(inside, key=lambda point: point[2])
                names = {point[3][len(prefix):] if point[3].startswith(prefix) else point[3] for point in inside}
                drawing = [name for name in names if watts.get(name.replace("\\", ""), 0.0) > 0.0]
                power = sum(watts[name.replace("\\", "")] for name in drawing)
                pieces = [entry for entry in ratios
                          if contains(box, (entry[2] + entry[4]) / 2, (entry[3] + entry[5]) / 2)]
                density = max(pieces) if pieces else (0.0, "-", box[0], box[1], box[0], box[1])
                rows.append((title, level, net, worst, density, len(drawing), power))

                # Cropped maps of the drop and of the current density
                longest = max(box[2] - box[0], box[3] - box[1])
                micron_per_pixel = max(0.25, longest / 800.0)
                bins = ROW_MICRONS * max(1, min(4, round(micron_per_pixel * 4 / ROW_MICRONS)))
                outlines = []
                for name, part in list(top_parts.items()) if level != "hib_lane" else list(lane_parts.items()):
                    if part[0] in sizes and (part[0] == arguments.lane_macro or part[0].startswith("RM_")):
                        outlines.append(footprint(part, sizes))
                if level in lanes:
                    for name, part in lane_parts.items():
                        if part[0] in sizes and part[0].startswith("RM_"):
                            x0, y0, x1, y1 = footprint(part, sizes)
                            corners = [place((x - lane_die[0], y - lane_die[1]), lanes[level][1:3], lanes[level][3],
                                             lane_size) for x, y in ((x0, y0), (x1, y1))]
                            outlines.append((min(c[0] for c in corners), min(c[1] for c in corners),
                                             max(c[0] for c in corners), max(c[1] for c in corners)))
                frames = [(None, max(outline[0], box[0]), max(outline[1], box[1]),
                           min(outline[2], box[2]), min(outline[3], box[3]))
                          for outline in outlines if overlaps(outline, box)]
                taps = [tap for layer, tap in results[net]["taps"] if overlaps(tap, box)] if level == "hib" else []
                stem = re.sub(r"[^A-Za-z0-9]+", "_", title.split(" (")[0]).strip("_")
                name = title.split(" (")[0]
                draw(Path(arguments.out) / f"hotspot_{stem}_{net}_drop.png", f"{name} {net}: static IR drop", box,
                     inside, frames, taps, [], micron_per_pixel, bins,
                     f"Drawn by scripts/hotspots.py from the sign-off runs' ir/{net}.voltage.csv",
                     least_width=800, low=min(point[2] for point in inside))
                if pieces:
                    draw(Path(arguments.out) / f"hotspot_{stem}_{net}_density.png",
                         f"{name} {net}: current density at {SCALE} times the power", box,
                         [((x0 + x1) / 2, (y0 + y1) / 2, ratio, layer) for ratio, layer, x0, y0, x1, y1 in pieces],
                         frames, taps, [], micron_per_pixel, bins / 2,
                         f"Drawn by scripts/hotspots.py from the sign-off run's ir/{net}.current.csv",
                         least_width=800, unit=("% of the DC limit", 100.0, 1))
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1

    # Table
    print(f"Drops at the simulated power and at {SCALE} times it (limit {LIMIT * 1e3:.0f} mV for both levels "
          f"added), current density at {SCALE} times it (limit {SHARE * 100:.0f}% of the DC limit)")
    header = (f"{'hot spot':<36} {'level':<8} {'rail':<4} {'mV':>6} {'x1.25':>6} {'at (um)':>18} "
              f"{'density':>8} {'layer':<9} {'at (um)':>18} {'instances':>9} {'mW':>7}")
    print(header)
    for title, level, net, worst, density, count, power in rows:
        level_name = "hib" if level.startswith("u_lane") else level
        print(f"{title:<36} {level_name:<8} {net:<4} {worst[2] * 1e3:6.2f} {worst[2] * SCALE * 1e3:6.2f} "
              f"{f'({worst[0]:.1f}, {worst[1]:.1f})':>18} {density[0] * 100:7.1f}% {density[1]:<9} "
              f"{f'({density[2]:.1f}, {density[3]:.1f})':>18} {count:9d} {power * 1e3:7.2f}")
    if arguments.rst:
        lines = [".. list-table:: Hot spots. Over a lane instance the drops of both levels are added, and the "
                 "current density is that of the top's grid.",
                 "   :header-rows: 1", "",
                 "   * - Hot spot", "     - Rail", "     - Worst drop (mV)", f"     - At {SCALE} times (mV)",
                 f"     - Current density at {SCALE} times (% of DC limit)", "     - Layer", "     - Instances",
                 "     - Power (mW)"]
        for title, level, net, worst, density, count, power in rows:
            lines += [f"   * - {title}", f"     - {net}", f"     - {worst[2] * 1e3:.2f}",
                      f"     - {worst[2] * SCALE * 1e3:.2f}", f"     - {density[0] * 100:.1f}",
                      f"     - {density[1]}", f"     - {count}", f"     - {power * 1e3:.2f}"]
        Path(arguments.rst).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
