#!/usr/bin/env python3
"""Picture of the top's TopMetal2 supply lines in a window: a layout's shapes
filled, another layout's TopMetal2 outlined over them, and the TopVia2 cuts."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

TOPMETAL1, TOPVIA2, TOPMETAL2 = (126, 0), (133, 0), (134, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the layout drawn filled")
    parser.add_argument("--outline", required=True, help="the layout whose TopMetal2 is outlined")
    parser.add_argument("--cell", default="hib")
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    x0, y0, x1, y1 = (float(value) for value in args.window.split(","))
    height = round(args.width * (y1 - y0) / (x1 - x0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    for path in (args.gds, args.outline):
        index = view.load_layout(path, True)
        if view.cellview(index).layout().cell(args.cell) is None:
            sys.exit(f"supply picture: {path} has no cell {args.cell}")
        view.cellview(index).cell_name = args.cell
    view.clear_layers()
    for index, layer, fill, frame, dither in ((0, TOPMETAL1, 0xd8c090, 0xa08040, 0), (0, TOPMETAL2, 0x6a8fd0, 0x2a4f90, 0),
                                               (0, TOPVIA2, 0x202020, 0x202020, 0), (1, TOPMETAL2, 0xd02020, 0xd02020, 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer[0]}/{layer[1]}@{index + 1}"
        properties.fill_color, properties.frame_color = fill, frame
        properties.dither_pattern = dither
        properties.width = 2 if index == 1 else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(args.out, args.width, height)
    print(f"supply picture: {args.out}, {args.width} x {height} pixels over ({x0}, {y0}) to ({x1}, {y1}) um")


if __name__ == "__main__":
    sys.exit(main())
