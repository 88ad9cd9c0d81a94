#!/usr/bin/env python3
"""Placed cell area and density by floorplan region, from a placed DEF."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import read_def, read_lef_sizes  # noqa: E402

HALO_UM = 1.08
CHANNEL_UM = 6.0
MOUTH_UM = 5.0


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x32.lef", "fakeregfile_128x64.lef")])
    design = read_def(args.def_file)
    units = design["units"]
    if not design["rows"] or not design["components"]:
        sys.exit(f"region-map: FAIL {args.def_file} has no rows or no components")

    core_x0 = min(row[0] for row in design["rows"]) / units
    core_x1 = max(row[0] + row[2] * row[3] for row in design["rows"]) / units
    core_y0 = min(row[1] for row in design["rows"]) / units
    core_y1 = max(row[1] for row in design["rows"]) / units + 0.27

    # Macros and their halos
    banks = []
    tracker = []
    for component in design["components"].values():
        master = component["master"]
        if master not in ("fakeram7_256x32", "fakeregfile_128x64"):
            continue
        width, height = sizes[master]
        box = (component["x"] / units, component["y"] / units,
               component["x"] / units + width, component["y"] / units + height)
        (banks if master == "fakeram7_256x32" else tracker).append(box)
    if len(banks) != 4 or len(tracker) != 10:
        sys.exit(f"region-map: FAIL expected 4 banks and 10 tracker macros, found {len(banks)} and {len(tracker)}")
    core_y0 = min([core_y0] + [box[1] for box in tracker])
    core_y1 = max([core_y1] + [box[3] for box in tracker + banks])

    # Regions
    # The tracker span reaches from the west halo of its first column to the
    # end of the east-most macro's pin channel. The bank strip runs from the
    # core's west edge to the tracker, from the banks' mouths to the top.
    tracker_x0 = min(box[0] for box in tracker) - HALO_UM
    tracker_x1 = max(box[2] for box in tracker) + CHANNEL_UM
    south_top = max(box[3] for box in tracker if box[1] < (core_y0 + core_y1) / 2) + HALO_UM
    north_bottom = min(box[1] for box in tracker if box[1] > (core_y0 + core_y1) / 2) - HALO_UM
    strip_bottom = min(box[1] for box in banks) - HALO_UM - MOUTH_UM
    regions = [
        ("west", (core_x0, core_y0, tracker_x0, strip_bottom)),
        ("bank strip", (core_x0, strip_bottom, tracker_x0, core_y1)),
        ("tracker rows and channels", (tracker_x0, north_bottom, tracker_x1, core_y1)),
        ("tracker rows and channels", (tracker_x0, core_y0, tracker_x1, south_top)),
        ("band", (tracker_x0, south_top, tracker_x1, north_bottom)),
        ("east", (tracker_x1, core_y0, core_x1, core_y1)),
    ]
    names = []
    for name, _ in regions:
        if name not in names:
            names.append(name)
    free = dict.fromkeys(names, 0.0)
    keep_out = [(b[0] - HALO_UM, b[1] - HALO_UM, b[2] + HALO_UM, b[3] + HALO_UM) for b in banks + tracker]
    for name, box in regions:
        area = (box[2] - box[0]) * (box[3] - box[1])
        if area <= 0:
            sys.exit(f"region-map: FAIL region {name} is empty: {box}")
        free[name] += area - sum(overlap(box, k) for k in keep_out)

    # Cells by the region of their centre
    cells = dict.fromkeys(names, 0.0)
    counts = dict.fromkeys(names, 0)
    flops = dict.fromkeys(names, 0)
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master.startswith("fake") or master.startswith("FILLER"):
            continue
        if master not in sizes or component["x"] is None:
            unknown.add(master)
            continue
        width, height = sizes[master]
        x = component["x"] / units + width / 2
        y = component["y"] / units + height / 2
        for name, box in regions:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                cells[name] += width * height
                counts[name] += 1
                flops[name] += master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))
                break
        else:
            sys.exit(f"region-map: FAIL a cell of {master} at ({x:.2f}, {y:.2f}) is in no region")
    if unknown:
        sys.exit(f"region-map: FAIL masters without a size or place: {sorted(unknown)}")

    print(f"region-map: {args.label or args.def_file}, core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um")
    print(f"{'region':<28}{'free um2':>10}{'cells':>8}{'flops':>7}{'cell um2':>10}{'density':>9}")
    for name in names:
        print(f"{name:<28}{free[name]:>10.0f}{counts[name]:>8}{flops[name]:>7}{cells[name]:>10.0f}"
              f"{100 * cells[name] / free[name]:>8.1f}%")
    total_free = sum(free.values())
    total_cells = sum(cells.values())
    print(f"{'all':<28}{total_free:>10.0f}{sum(counts.values()):>8}{sum(flops.values()):>7}{total_cells:>10.0f}"
          f"{100 * total_cells / total_free:>8.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
