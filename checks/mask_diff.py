#!/usr/bin/env python3
"""Layer-by-layer difference of two GDS files, the mask count of a metal ECO."""

import argparse
import os
import sys

import klayout.db as db

KIT_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "cdslib", "asap7_TechLib_10",
                       "asap7_TechLib.layermap")


class CannotCompare(Exception):
    pass


def read_map(path):
    names = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise CannotCompare(f"layer map {path} line {number} not understood")
            names.setdefault((int(words[2]), int(words[3])), f"{words[0]} {words[1]}")
    if not names:
        raise CannotCompare(f"layer map {path} names no layer")
    return names


def load(path):
    if not os.path.isfile(path):
        raise CannotCompare(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotCompare(f"{path} could not be read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotCompare(f"{path} has {len(tops)} top cells, not one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    if not layers:
        raise CannotCompare(f"{path} has no layers")
    return layout, tops[0], layers


def flat(top, layers, key):
    # A layer missing from one file compares as empty there.
    if key not in layers:
        return db.Region(), []
    shapes = top.begin_shapes_rec(layers[key])
    region = db.Region(shapes)
    texts = sorted((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(layers[key])).each())
    return region, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS before the change")
    parser.add_argument("after", help="GDS after the change")
    parser.add_argument("--layer-map", help=f"layer map to name layers by (default {KIT_MAP} if present)")
    args = parser.parse_args()

    # Layer names
    if args.layer_map:
        names = read_map(args.layer_map)
        source = args.layer_map
    elif os.path.isfile(KIT_MAP):
        names = read_map(KIT_MAP)
        source = KIT_MAP
    else:
        names = {}
        source = "none found, layers by number"

    # Both files, one top cell of one name
    before, before_top, before_layers = load(args.before)
    after, after_top, after_layers = load(args.after)
    if before_top.name != after_top.name:
        raise CannotCompare(f"top cells differ: {before_top.name} and {after_top.name}")
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CannotCompare(f"database units differ: {before.dbu:g} and {after.dbu:g} um")
    print(f"mask-diff: before {args.before}")
    print(f"mask-diff: after {args.after}")
    print(f"mask-diff: top cell {before_top.name}, flattened, database unit {before.dbu:g} um, layer names: {source}")

    # XOR of each layer
    area_unit = before.dbu * before.dbu
    changed = []
    keys = sorted(set(before_layers) | set(after_layers))
    print(f"{'layer':<8} {'name':<16} {'shapes before':>14} {'shapes after':>13} {'xor um2':>12} {'texts':>6}  result")
    for key in keys:
        region_before, texts_before = flat(before_top, before_layers, key)
        region_after, texts_after = flat(after_top, after_layers, key)
        xor = region_before ^ region_after
        area = xor.area() * area_unit
        text_changes = len(set(texts_before) ^ set(texts_after)) + abs(
            (len(texts_before) - len(set(texts_before))) - (len(texts_after) - len(set(texts_after))))
        differs = not xor.is_empty() or text_changes > 0
        number = f"{key[0]}/{key[1]}"
        name = names.get(key, "-")
        if differs:
            changed.append(f"{name} ({number})" if key in names else number)
        print(f"{number:<8} {name:<16} {region_before.count():>14} {region_after.count():>13} {area:>12.4f} "
              f"{text_changes:>6}  {'differs' if differs else 'same'}")

    print(f"mask-diff: {len(changed)} of {len(keys)} layers changed"
          + (f": {', '.join(changed)}" if changed else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotCompare, OSError, RuntimeError) as error:
        print(f"mask-diff: FAIL {error}")
        sys.exit(1)
