#!/usr/bin/env python3
"""Shapes of a GDS off the manufacturing grid, outside the kit's macros."""

import argparse
import collections
import sys

import klayout.db as db

GRID_NM = 5


def off_grid_shapes(layout, cell):
    """Polygons, boxes and paths of a cell itself with a vertex off the grid,
    counted by layer."""
    step = round(GRID_NM / (layout.dbu * 1000))
    counts = collections.Counter()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each():
            if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
                continue
            hull = shape.polygon.each_point_hull()
            if any(point.x % step or point.y % step for point in hull):
                info = layout.get_info(layer)
                counts[f"{info.layer}/{info.datatype}"] += 1
    return counts


def placement_faults(layout, cell):
    """Instances whose placement could move a shape off the grid."""
    step = round(GRID_NM / (layout.dbu * 1000))
    faults = []
    for instance in cell.each_inst():
        trans = instance.cplx_trans
        displacement = trans.disp
        if (displacement.x % step or displacement.y % step or trans.mag != 1
                or trans.angle % 90):
            name = layout.cell(instance.cell_index).name
            faults.append(f"{name} placed at {trans} in {cell.name}")
    return faults


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the layout to check")
    parser.add_argument("--kit", action="append", default=[],
                        help="GDS of a kit macro whose own shapes are taken as drawn")
    parser.add_argument("--plant", action="store_true",
                        help="add one box 1 nm off the grid to the top cell first, to see the check fail")
    args = parser.parse_args()

    # Off-grid shapes that the kit draws, cell by cell
    kit = {}
    for path in args.kit:
        kit_layout = read(path)
        for cell in kit_layout.each_cell():
            kit[cell.name] = off_grid_shapes(kit_layout, cell)

    layout = read(args.gds)
    top = layout.top_cell()
    if args.plant:
        unit = round(1 / (layout.dbu * 1000))
        top.shapes(layout.layer(8, 0)).insert(db.Box(unit, 0, 1000 * unit + unit, 1000 * unit))

    faults = []
    from_kit = collections.Counter()
    cells = 0
    for cell in layout.each_cell():
        cells += 1
        faults += placement_faults(layout, cell)
        counts = off_grid_shapes(layout, cell)
        if not counts:
            continue
        if cell.name in kit and counts == kit[cell.name]:
            for layer, count in counts.items():
                from_kit[(cell.name, layer)] += count
            continue
        faults.append(f"{cell.name}: {dict(counts)} shapes off the {GRID_NM} nm grid"
                      + (f", the kit's cell has {dict(kit[cell.name])}" if cell.name in kit else ""))

    for (name, layer), count in sorted(from_kit.items()):
        print(f"kit cell {name}: {count} shapes on {layer} off the grid, as the kit draws them")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"OFFGRID FAIL {top.name}: {len(faults)} faults in {cells} cells")
        return 1
    print(f"OFFGRID PASS {top.name}: {cells} cells, every shape and placement on the {GRID_NM} nm grid "
          f"but the kit's own shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
