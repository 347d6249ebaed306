"""Abstract of a hand-off level against its GDS."""

import argparse
import sys

import klayout.db as db


def parse_map(path):
    """Layer and datatype of each purpose of every layer, from the kit's stream map."""
    layers = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#") or len(fields) != 4:
            continue
        name, purposes, number, datatype = fields
        key = (int(number), int(datatype))
        if name == "NAME":
            layers.setdefault(purposes.split("/")[0], {})["label"] = key
            continue
        entry = layers.setdefault(name, {})
        if purposes.startswith("NET"):
            entry["drawing"] = key
        elif purposes == "PIN,LEFPIN":
            entry["pin"] = key
        elif purposes == "FILL":
            entry["fill"] = key
    return layers


def routing_layers(path):
    names = []
    layer = None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) == 2:
            layer = fields[1]
        elif fields[:2] == ["TYPE", "ROUTING"]:
            names.append(layer)
    return names


def parse_lef(path, cell):
    """SIZE, pins and obstructions of one macro. A line inside a pin's
    port or the obstructions that is not a layer, a rectangle or a polygon
    stops the check, since its geometry would go unchecked."""
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    inside = False
    pin = None
    shapes = None
    layer = None
    pending = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if pending:
            words = pending + words
            pending = []
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == cell
            continue
        if not inside:
            continue
        if shapes is not None and words[0] in ("RECT", "POLYGON"):
            if words[-1] != ";":
                pending = words
                continue
            values = [float(word) for word in words[1:-1] if word != "MASK"]
            if words[0] == "RECT":
                x0, y0, x1, y1 = values[-4:]
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            else:
                points = list(zip(values[0::2], values[1::2]))
            shapes.append((layer, points))
        elif shapes is not None and words[0] == "LAYER":
            layer = words[1]
        elif shapes is not None and words == ["END"]:
            shapes = None
        elif shapes is not None:
            raise ValueError(f"{path}:{number}: unparsed geometry: {line.strip()}")
        elif words[0] == "END" and len(words) == 2 and words[1] == cell:
            inside = False
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = []
        elif words[0] == "PORT" and pin is not None:
            shapes = macro["pins"][pin]
        elif words[0] == "OBS":
            shapes = macro["obstructions"]
    if macro["size"] is None:
        raise ValueError(f"{path}: no macro {cell} with a SIZE")
    return macro


def polygon(points, origin, dbu):
    return db.Polygon([db.Point(round((x + origin[0]) / dbu), round((y + origin[1]) / dbu)) for x, y in points])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the kit's stream layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layers = parse_map(args.map)
    routing = routing_layers(args.tech_lef)
    if not routing or any(name not in layers or len(layers[name]) < 4 for name in routing):
        sys.exit(f"layout: no complete stream map for the routing layers {routing}")
    macro = parse_lef(args.lef, args.cell)

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"layout: no cell {args.cell} in {args.gds}")
    dbu = layout.dbu
    store = db.DeepShapeStore()
    store.threads = args.threads
    failures = []

    def index(key):
        found = layout.find_layer(*key)
        return found if found is not None else layout.layer(*key)

    # Outline
    width, height = macro["size"]
    outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
    extent = cell.bbox()
    print(f"{args.cell}: LEF SIZE {width} by {height}, GDS extent {cell.dbbox()}")
    if extent != outline:
        failures.append(f"GDS extent {cell.dbbox()} differs from the LEF outline {outline.to_dtype(dbu)}")

    # Pins, their labels and their metal
    lef_pins = {}
    for name, shapes in macro["pins"].items():
        if not shapes:
            failures.append(f"pin {name} has no shape")
        for layer, points in shapes:
            if layer not in layers:
                failures.append(f"pin {name} on layer {layer}, which the stream map lacks")
                continue
            lef_pins.setdefault(layer, db.Region()).insert(polygon(points, macro["origin"], dbu))
    checked = 0
    pin_regions = {}
    for name, shapes in macro["pins"].items():
        for layer, points in shapes:
            if layer not in layers:
                continue
            shape = db.Region(polygon(points, macro["origin"], dbu))
            if layer not in pin_regions:
                pin_regions[layer] = db.Region(cell.shapes(index(layers[layer]["pin"])))
            box = shape.bbox()
            metal = db.Region(cell.begin_shapes_rec_touching(index(layers[layer]["drawing"]), box))
            checked += 1
            if not (shape - outline).is_empty():
                failures.append(f"pin {name} on {layer} reaches outside the outline at {(shape - outline).bbox().to_dtype(dbu)}")
            if not (shape - pin_regions[layer]).is_empty():
                failures.append(f"pin {name} on {layer} at {box.to_dtype(dbu)} has no pin shape in the GDS")
            if not (shape - metal).is_empty():
                failures.append(f"pin {name} on {layer} at {box.to_dtype(dbu)} has no metal in the GDS")
    labels = {}
    for layer in layers:
        if "label" not in layers[layer] or layout.find_layer(*layers[layer]["label"]) is None:
            continue
        for shape in cell.shapes(layout.find_layer(*layers[layer]["label"])).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, shape.text_pos))
    for name, shapes in macro["pins"].items():
        found = False
        for layer, position in labels.get(name, []):
            for pin_layer, points in shapes:
                if pin_layer == layer and polygon(points, macro["origin"], dbu).inside(position):
                    found = True
        if not found:
            failures.append(f"pin {name} has no label on one of its shapes")
    for name in sorted(set(labels) - set(macro["pins"])):
        failures.append(f"GDS label {name} names no LEF pin")
    print(f"{args.cell}: {len(macro['pins'])} pins, {checked} shapes, {sum(len(value) for value in labels.values())} labels")

    # Pin shapes of the GDS that the LEF lacks
    for layer in routing:
        gds_pins = db.Region(cell.shapes(index(layers[layer]["pin"])))
        extra = gds_pins - lef_pins.get(layer, db.Region())
        if not extra.is_empty():
            failures.append(f"{layer}: {extra.count()} GDS pin shapes outside the LEF pins, at {extra.bbox().to_dtype(dbu)}")

    # Obstructions over all other metal
    obstructions = {}
    for layer, points in macro["obstructions"]:
        obstructions.setdefault(layer, db.Region()).insert(polygon(points, macro["origin"], dbu))
    print(f"{'layer':10} {'metal um2':>14} {'uncovered um2':>14}")
    for layer in routing:
        metal = db.Region(cell.begin_shapes_rec(index(layers[layer]["drawing"])), store)
        for purpose in ("pin", "fill"):
            metal += db.Region(cell.begin_shapes_rec(index(layers[layer][purpose])), store)
        if metal.is_empty():
            continue
        uncovered = metal - lef_pins.get(layer, db.Region()) - obstructions.get(layer, db.Region())
        area = uncovered.area() * dbu * dbu
        print(f"{layer:10} {metal.area() * dbu * dbu:14.1f} {area:14.3f}")
        if not uncovered.is_empty():
            failures.append(f"{layer}: {area:.3f} um2 of metal outside the pins and obstructions, within {uncovered.bbox().to_dtype(dbu)}")

    for failure in failures:
        print(f"{args.cell}: {failure}")
    print(f"HANDOFF-LAYOUT {'FAIL' if failures else 'PASS'} {args.cell}: {len(failures)} faults")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
