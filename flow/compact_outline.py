#!/usr/bin/env python3
"""Die outline of the compact part, from the power-recovered part's placement."""

import argparse
import math
import os
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from floorplan_check import read_def, read_lef_sizes  # noqa: E402

MARGIN = 2.16
ROW = 0.27
STEP = 0.432


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def")
    parser.add_argument("outline")
    parser.add_argument("--utilization", type=float, default=0.65)
    parser.add_argument("--aspect", type=float, default=1.7)
    parser.add_argument("--limits", required=True, help="the part's limits, whose die-area goal the outline must meet")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    with open(args.limits, "rb") as stream:
        goals = [g for g in tomllib.load(stream).get("goal", []) if g.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        sys.exit(f"compact-outline: FAIL no single die_area_um2 goal with a max in {args.limits}")
    max_area = float(goals[0]["max"])

    lef_dir = os.path.join(args.platform, "lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x32.lef", "fakeregfile_128x64.lef")])
    design = read_def(args.placed_def)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    if unknown or not design["components"]:
        sys.exit(f"compact-outline: FAIL {args.placed_def}: masters without a size {unknown}")
    if any(c["master"].startswith("FILLER") for c in design["components"].values()):
        sys.exit(f"compact-outline: FAIL {args.placed_def} holds fill, so it is not a placement")
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values())

    # Core area for the utilization, then the die at the aspect, solved for
    # its height h from (aspect h - 2m)(h - 2m) = core
    core_area = used / args.utilization
    margin2 = 2 * MARGIN
    a = args.aspect
    b = -(a * margin2 + margin2)
    c = margin2 * margin2 - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    width = a * height

    # Snapped down to whole rows and 0.432 um steps, so that the goal holds
    core_height = ROW * math.floor((height - margin2) / ROW + 1e-9)
    core_width = STEP * math.floor((width - margin2) / STEP + 1e-9)
    die_width = core_width + margin2
    die_height = core_height + margin2
    die_area = die_width * die_height
    utilization = used / (core_width * core_height)
    print(f"compact-outline: {used:.0f} um2 of cells, taps and macros placed in {args.placed_def}")
    print(f"compact-outline: exact die {width:.3f} x {height:.3f} um for {100 * args.utilization:.0f}%")
    print(f"compact-outline: snapped die {die_width:.3f} x {die_height:.3f} um, {die_area:.0f} um2, "
          f"core {core_width:.3f} x {core_height:.3f} um, {100 * utilization:.1f}%, aspect {die_width / die_height:.3f}")
    if die_area > max_area:
        sys.exit(f"compact-outline: FAIL die {die_area:.0f} um2 over the goal of {max_area:.0f} um2")

    with open(args.outline, "w") as stream:
        stream.write("# Die outline in um, written by flow/compact_outline.py\n")
        stream.write(f"set die_width {die_width:.3f}\n")
        stream.write(f"set die_height {die_height:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
