#!/usr/bin/env python3
"""Masks that a metal-only ECO changes, from its GDS against the release's."""

import argparse
import concurrent.futures
import multiprocessing
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PLANT_LAYERS = {"base": "Activ.drawing", "held": "Metal4.drawing", "changeable": "Metal2.drawing"}
TEXT_PROPERTY = "text"


class CompareError(Exception):
    pass


def read_layer_names(path):
    """Name of every layer and purpose in the kit's layer properties."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            raise CompareError(f"{path}: layer {name} has a source that is not a layer and datatype ({source})")
        names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not names:
        raise CompareError(f"{path}: no named layers")
    return names


def mask_of(name):
    return name.split(".")[0]


def group_of(mask, changeable, held):
    return "changeable" if mask in changeable else "held" if mask in held else "base"


def read_layout(path, cell_name):
    if not os.path.isfile(path):
        raise CompareError(f"{path}: no such file")
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        raise CompareError(f"{path}: no cell {cell_name}")
    return layout, cell


def plant(after_path, cell_name, kind, layer_names, work):
    """Copy of the AFTER layout with one 2 um box on the plant's layer."""
    target = PLANT_LAYERS[kind]
    numbers = [key for key, name in layer_names.items() if name == target]
    if not numbers:
        raise CompareError(f"the layer names have no {target} to plant on")
    layout, cell = read_layout(after_path, cell_name)

    # The box sits just off the outline, so it never falls inside a shape
    # already drawn on that layer and always shows as a difference.
    outline = cell.bbox()
    size = round(2.0 / layout.dbu)
    box = db.Box(outline.right + size, outline.top + size, outline.right + 2 * size, outline.top + 2 * size)
    cell.shapes(layout.layer(*numbers[0])).insert(box)

    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, f"{cell_name}_plant_{kind}.gds")
    layout.write(path)
    print(f"planted a box on {target} {numbers[0][0]}/{numbers[0][1]} at {box.to_dtype(layout.dbu)} um in {path}")
    return path


def layer_label(key, layer_names):
    number = f"{key[0]}/{key[1]}"
    return f"{layer_names[key]} {number}" if key in layer_names else number


# Both layouts, read once before the workers fork
loaded = {}


def compare_layer(key):
    """XOR of the shapes on one layer and datatype, and of its text labels."""
    before, before_cell, after, after_cell = loaded["layouts"]
    store = loaded.setdefault("store", db.DeepShapeStore())
    dbu = before.dbu
    before_iterator = before_cell.begin_shapes_rec(before.layer(*key))
    after_iterator = after_cell.begin_shapes_rec(after.layer(*key))

    # Shapes
    shapes = None
    before_shapes = db.Region(before_iterator, store)
    after_shapes = db.Region(after_iterator, store)
    difference = before_shapes ^ after_shapes
    if not difference.is_empty():
        shapes = {"area": difference.area() * dbu * dbu, "extent": str(difference.bbox().to_dtype(dbu)),
                  "before": before_shapes.count(), "after": after_shapes.count()}

    # Text labels, matched by string and position
    texts = None
    before_texts = db.Texts(before_iterator, store)
    after_texts = db.Texts(after_iterator, store)
    if not (before_texts.is_empty() and after_texts.is_empty()):
        before_marks = before_texts.polygons(1, TEXT_PROPERTY)
        after_marks = after_texts.polygons(1, TEXT_PROPERTY)
        same = db.PropertyConstraint.SamePropertiesConstraint
        removed = before_marks.not_(after_marks, same).count()
        added = after_marks.not_(before_marks, same).count()
        if removed or added:
            texts = {"removed": removed, "added": added,
                     "before": before_texts.count(), "after": after_texts.count()}
    return key, shapes, texts


def compare(before_path, after_path, cell_name, layer_names, changeable, held, threads):
    """Differences per layer and datatype, and the masks they change."""
    before, before_cell = read_layout(before_path, cell_name)
    after, after_cell = read_layout(after_path, cell_name)
    if abs(before.dbu - after.dbu) > 1e-9:
        raise CompareError(f"database units differ ({before.dbu} and {after.dbu} um)")
    loaded["layouts"] = (before, before_cell, after, after_cell)

    # Every layer of either file
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)

    # The hierarchy builder runs on one core, so whole layers go to
    # separate processes. A worker that dies breaks the pool and fails the run.
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max_workers=threads, mp_context=context) as pool:
        results = list(pool.map(compare_layer, keys))

    changed = {"changeable": [], "held": [], "base": []}
    offending = []
    for key, shapes, texts in results:
        name = layer_names.get(key)
        mask = mask_of(name) if name else f"{key[0]}/{key[1]}"
        group = group_of(mask, changeable, held)
        label = layer_label(key, layer_names)
        if shapes:
            print(f"{label}: {shapes['area']:.3f} um2 changed within {shapes['extent']}, "
                  f"{shapes['before']} shapes before, {shapes['after']} after ({group})")
            if mask not in changed[group]:
                changed[group].append(mask)
            if group != "changeable":
                offending.append(label)
        if texts:
            print(f"texts {label}: {texts['removed']} removed, {texts['added']} added, "
                  f"{texts['before']} before, {texts['after']} after ({group})")
            if group != "changeable":
                offending.append(f"{label} texts")

    # Mask list, in the order given and base masks by layer number
    order = {mask: index for index, mask in enumerate(changeable + held)}
    for group in ("changeable", "held", "base"):
        changed[group].sort(key=lambda mask: order.get(mask, len(order)))
        print(f"masks changed, {group}: {' '.join(changed[group]) or 'none'}")
    print(f"{len(keys)} layers compared")

    if offending:
        print(f"MASK-COMPARE FAIL {cell_name}: held or base layers changed: {', '.join(offending)}")
        return 1
    print(f"MASK-COMPARE PASS {cell_name}: masks changed {' '.join(changed['changeable']) or 'none'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the release")
    parser.add_argument("--after", required=True, help="GDS of the ECO")
    parser.add_argument("--cell", required=True, help="top cell, compared with everything under it")
    parser.add_argument("--layer-names", required=True,
                        help="the kit's layer properties (.lyp), which name every layer and purpose")
    parser.add_argument("--changeable", required=True, help="masks that may change, comma-separated")
    parser.add_argument("--held", required=True, help="wiring masks that must not change, comma-separated")
    parser.add_argument("--threads", type=int, default=1, help="layers compared at once, one process each")
    parser.add_argument("--plant", choices=sorted(PLANT_LAYERS),
                        help="compare BEFORE with a copy of AFTER that has one box added on that kind of layer")
    parser.add_argument("--work", help="folder for the planted copy")
    args = parser.parse_args()

    start = time.time()
    try:
        layer_names = read_layer_names(args.layer_names)
        masks = {mask_of(name) for name in layer_names.values()}
        changeable = [mask for mask in args.changeable.split(",") if mask]
        held = [mask for mask in args.held.split(",") if mask]
        unknown = [mask for mask in changeable + held if mask not in masks]
        if unknown:
            raise CompareError(f"no layer named {', '.join(unknown)}")
        if set(changeable) & set(held):
            raise CompareError(f"both changeable and held: {', '.join(sorted(set(changeable) & set(held)))}")

        after = args.after
        if args.plant:
            if not args.work:
                raise CompareError("--plant needs --work")
            target = mask_of(PLANT_LAYERS[args.plant])
            group = group_of(target, changeable, held)
            if group != args.plant:
                raise CompareError(f"{target} is a {group} layer here, not a {args.plant} one")
            after = plant(args.after, args.cell, args.plant, layer_names, args.work)

        status = compare(args.before, after, args.cell, layer_names, changeable, held, args.threads)
    except Exception as error:
        print(f"MASK-COMPARE FAIL {args.cell}: {type(error).__name__}: {error}")
        status = 1

    main_peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    worker_peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"{time.time() - start:.0f} s, peak memory {main_peak:.2f} GB in the main process "
          f"and {worker_peak:.2f} GB in the largest of {args.threads} workers")
    return status


if __name__ == "__main__":
    sys.exit(main())
