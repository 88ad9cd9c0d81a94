#!/usr/bin/env python3
"""Hold the placed design and the layout settings to the floorplan and scan plan."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

UTILIZATION_PCT = 53.0
# The outline is sized for 53% on the scan-inserted netlist. Placement-stage
# repair and the scan_en tree add cells, so the placed design may read up to
# 5 points above that and 2 below. A part in another outline gives its own
# target and margins on the command line.
UTILIZATION_BELOW = 2.0
UTILIZATION_ABOVE = 5.0
ASPECT = 1.7
ASPECT_TOLERANCE = 0.02
CHANNEL_UM = (5.5, 7.0)
CHAIN_COUNT = 16
TOP_SIGNAL_LAYER = "M7"

# DEF orientation names for R0 and MY
ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY"}

PIN_EDGES = [
    (r"tlp_", "west"),
    (r"mesh_", "east"),
    (r"apb_|clk_apb$|rst_apb_n$", "north"),
    (r"clk_core$|rst_core_n$|scan_", "south"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def plain(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {
        "components": {},
        "pins": {},
        "blockages": [],
        "rows": [],
        "nets": {},
        "special_wires": [],
    }
    section = None
    record = ""
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(v) for v in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                else:
                    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                        if stripped.startswith(name + " "):
                            section = name
                            record = ""
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            record += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_record(design, section, record.strip())
            record = ""
    return design


def parse_record(design, section, record):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+)(.*);", record)
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][plain(name)] = {
            "master": master,
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) for v in halo.groups()] if halo else None,
        }
    elif section == "PINS":
        name = record.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", record)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", record)
        use = re.search(r"\+ USE (\S+)", record)
        design["pins"][plain(name)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "BLOCKAGES":
        if record.startswith("- PLACEMENT"):
            soft = "+ SOFT" in record
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record):
                design["blockages"].append((soft, [int(v) for v in rect]))
    elif section == "NETS":
        name = record.split()[1]
        members = re.findall(r"\( (\S+) (\S+) \)", record.split("+")[0])
        design["nets"][plain(name)] = [(plain(inst), pin) for inst, pin in members]
    elif section == "SPECIALNETS":
        for layer, width, shape, points in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) ((?:\( [-\d* ]+ \) ?)+)", record):
            coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+) \)", points)
            if len(coordinates) == 2:
                design["special_wires"].append((layer, int(width), shape, coordinates))


def synchronizer_instances(design_json):
    with open(design_json) as stream:
        files = json.load(stream)["files"]
    names = set()
    pattern = re.compile(r"\b(tph_sync|tph_reset_sync)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(")
    for path in files:
        with open(path) as stream:
            for _, instance in pattern.findall(stream.read()):
                names.add(instance)
    return sorted(names)


def is_synchronizer(name, sync_names):
    return any(re.search(rf"(^|[./]){re.escape(sync)}[./]", name) for sync in sync_names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="a routed, filled layout: fill is not counted and utilization is only reported")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT,
                        help=f"placement utilization target in percent (default {UTILIZATION_PCT})")
    parser.add_argument("--utilization-below", type=float, default=UTILIZATION_BELOW,
                        help=f"points allowed under the target (default {UTILIZATION_BELOW})")
    parser.add_argument("--utilization-above", type=float, default=UTILIZATION_ABOVE,
                        help=f"points allowed over the target (default {UTILIZATION_ABOVE})")
    args = parser.parse_args()
    if not 0 < args.utilization < 100 or args.utilization_below < 0 or args.utilization_above < 0:
        parser.error("the utilization target must lie between 0 and 100 and its margins must not be negative")
    target, below, above = args.utilization, args.utilization_below, args.utilization_above

    report = Report()
    lef_dir = os.path.join(args.platform, "lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x32.lef", "fakeregfile_128x64.lef")])
    design = read_def(args.def_file)
    units = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width = (die_x1 - die_x0) / units
    die_height = (die_y1 - die_y0) / units
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + round(0.27 * units)
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith("fake")}

    # The core spans the rows, which are cut under the macros, so its extent
    # is widened to the macros that stand flush with its edges.
    for macro in macros.values():
        width, height = sizes[macro["master"]]
        core_y0 = min(core_y0, macro["y"])
        core_y1 = max(core_y1, macro["y"] + round(height * units))
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units / units

    # Outline
    aspect = die_width / die_height
    report.check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE and die_width > die_height,
                 f"die {die_width:.3f} x {die_height:.3f} um, {aspect:.3f} (target {ASPECT} +- {ASPECT_TOLERANCE}, wide)")
    used = 0.0
    unknown = set()
    for component in design["components"].values():
        if args.routed and component["master"].startswith("FILLER"):
            continue
        if component["master"] not in sizes:
            unknown.add(component["master"])
            continue
        width, height = sizes[component["master"]]
        used += width * height
    utilization = 100.0 * used / core_area
    if args.routed and not unknown:
        print(f"NOTE utilization: {utilization:.1f}% of {core_area:.0f} um2 without fill, "
              f"not judged (the target of {target}% is the placement's)")
    else:
        report.check("utilization",
                     not unknown and target - below <= utilization <= target + above,
                     f"{utilization:.1f}% of {core_area:.0f} um2 (target {target} -{below} +{above})"
                     + (f", masters without a size: {sorted(unknown)}" if unknown else ""))

    # Macros
    banks = {n: m for n, m in macros.items() if m["master"] == "fakeram7_256x32"}
    tracker = {n: m for n, m in macros.items() if m["master"] == "fakeregfile_128x64"}
    report.check("macro count", len(banks) == 4 and len(tracker) == 10,
                 f"{len(banks)} steering banks, {len(tracker)} tracker macros")
    turned = [f"{n} {m['orient']}" for n, m in macros.items() if m["orient"] not in ALLOWED_ORIENTATIONS]
    report.check("macro orientation", not turned, "every macro R0 or MY" if not turned else f"turned: {turned}")
    unfixed = [n for n, m in macros.items() if m["status"] not in ("FIXED", "FIRM")]
    report.check("macros fixed", not unfixed, "every macro fixed" if not unfixed else f"not fixed: {unfixed}")

    def box(macro):
        width, height = sizes[macro["master"]]
        return (macro["x"] / units, macro["y"] / units,
                macro["x"] / units + width, macro["y"] / units + height)

    flush = 0.05
    north = sorted((box(m) for m in tracker.values() if abs(box(m)[3] - core_y1 / units) <= flush), key=lambda b: b[0])
    south = sorted((box(m) for m in tracker.values() if abs(box(m)[1] - core_y0 / units) <= flush), key=lambda b: b[0])
    report.check("tracker rows", len(north) == 5 and len(south) == 5,
                 f"{len(north)} flush with the north core edge, {len(south)} with the south (5 each)")
    channels = [b[0] - a[2] for row in (north, south) for a, b in zip(row, row[1:])]
    report.check("tracker channels", bool(channels) and all(CHANNEL_UM[0] <= c <= CHANNEL_UM[1] for c in channels),
                 "between macros " + ", ".join(f"{c:.2f}" for c in channels) + f" um (want {CHANNEL_UM[0]} to {CHANNEL_UM[1]})")
    if north and south:
        middle = (min(b[0] for b in north + south) + max(b[2] for b in north + south)) / 2
        centre = (die_x0 + die_x1) / 2 / units
        report.check("tracker in the middle", abs(middle - centre) <= 0.1 * die_width,
                     f"rows centred at x {middle:.1f} um, die centre {centre:.1f} um")
    bank_boxes = [box(m) for m in banks.values()]
    tracker_west = min((b[0] for b in north), default=0)
    bank_row = bool(bank_boxes) and all(abs(b[3] - core_y1 / units) <= flush and b[2] <= tracker_west for b in bank_boxes)
    report.check("steering banks", bank_row, "in a row flush with the north edge, west of the tracker"
                 if bank_row else "not all flush north and west of the tracker")

    # Keep-outs
    no_halo = [n for n, m in macros.items() if not m["halo"] or min(m["halo"]) <= 0]
    report.check("macro halos", not no_halo, "every macro has a halo" if not no_halo else f"no halo: {no_halo}")
    soft = [[v / units for v in rect] for is_soft, rect in design["blockages"] if is_soft]
    mouthless = []
    for name, macro in macros.items():
        x0, y0, x1, y1 = box(macro)
        pin_x = x0 if macro["orient"] == "N" else x1
        if not any(abs(b[0] - pin_x) <= 0.1 or abs(b[2] - pin_x) <= 0.1 for b in soft
                   if b[1] < y1 and b[3] > y0):
            mouthless.append(name)
    report.check("channel blockages", not mouthless,
                 f"{len(soft)} soft blockages, one beside every macro's pin edge" if not mouthless
                 else f"no soft blockage on the pin edge of {mouthless}")

    # Pins
    misplaced = []
    missing = []
    edge_of = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            missing.append(name)
            continue
        distances = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"],
                     "south": pin["y"] - die_y0, "north": die_y1 - pin["y"]}
        edge = min(distances, key=distances.get)
        edge_of[name] = edge
        for pattern, wanted in PIN_EDGES:
            if re.match(pattern, name):
                if edge != wanted:
                    misplaced.append(f"{name} on {edge}, not {wanted}")
                break
    counts = defaultdict(int)
    for edge in edge_of.values():
        counts[edge] += 1
    report.check("pin sides", not misplaced and not missing,
                 ", ".join(f"{counts[e]} {e}" for e in ("west", "east", "north", "south"))
                 + (f"; misplaced {misplaced[:5]}{' ...' if len(misplaced) > 5 else ''}" if misplaced else "")
                 + (f"; unplaced {missing[:5]}" if missing else ""))
    clock = design["pins"].get("clk_core")
    if clock and clock["x"] is not None:
        offset = abs(clock["x"] - (die_x0 + die_x1) / 2) / units
        report.check("clk_core centre", offset <= 0.1 * die_width, f"{offset:.1f} um from the centre of the south edge")
    else:
        report.check("clk_core centre", False, "clk_core has no pin")

    # Routing layers
    settings = open(os.path.join(args.flow, "floorplan.tcl")).read()
    layers = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", settings)
    report.check("signal layers", bool(layers) and layers.group(2) == TOP_SIGNAL_LAYER and int(layers.group(1)[1:]) >= 1,
                 f"set_routing_layers -signal {layers.group(1)}-{layers.group(2)}" if layers else "no set_routing_layers -signal")
    high_pins = [n for n, p in design["pins"].items() if p["use"] == "SIGNAL" and p["layer"] and int(p["layer"][1:]) > 7]
    report.check("signal pin layers", not high_pins, "every signal pin on M7 or below" if not high_pins else f"above M7: {high_pins[:5]}")
    straps = defaultdict(int)
    for layer, width, shape, coordinates in design["special_wires"]:
        if shape == "STRIPE" and width > 0:
            (xa, ya), (xb, yb) = coordinates
            length = max(abs(int(xa) - int(xb)) if "*" not in (xa + xb) else 0,
                         abs(int(ya) - int(yb)) if "*" not in (ya + yb) else 0) / units
            if length > 2.0:
                straps[layer] += 1
    report.check("grid layers", straps["M6"] == 0 and straps["M7"] == 0 and all(straps[l] for l in ("M5", "M8", "M9")),
                 "straps " + ", ".join(f"{l} {straps[l]}" for l in sorted(straps)) + " (none on M6 and M7)")

    # Scan chains
    chains = defaultdict(list)
    clocks = defaultdict(set)
    with open(args.chains) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, port, instance = line.split()
            chains[int(chain)].append((int(position), instance))
            clocks[int(chain)].add(port)
    report.check("chain count", sorted(chains) == list(range(CHAIN_COUNT)), f"{len(chains)} chains (want {CHAIN_COUNT})")
    mixed = [c for c in chains if len(clocks[c]) != 1]
    report.check("one clock a chain", not mixed, "every chain on one clock" if not mixed else f"mixed clocks in chains {mixed}")
    lengths = defaultdict(list)
    for chain, members in chains.items():
        lengths[next(iter(clocks[chain]))].append(len(members))
    longest = max((max(v) for v in lengths.values()), default=0)
    uneven = [p for p, v in lengths.items() if max(v) - min(v) > 1]
    # No move of one chain between clocks may shorten the longest chain.
    totals = {p: sum(v) for p, v in lengths.items()}
    better = False
    for giver in lengths:
        for taker in lengths:
            if giver != taker and len(lengths[giver]) > 1:
                best = max(math.ceil(totals[giver] / (len(lengths[giver]) - 1)),
                           math.ceil(totals[taker] / (len(lengths[taker]) + 1)),
                           *(max(lengths[p]) for p in lengths if p not in (giver, taker)))
                better = better or best < longest
    report.check("balanced chains", not uneven and not better,
                 "; ".join(f"{p}: {len(v)} chains of {min(v)} to {max(v)}" for p, v in sorted(lengths.items())))
    sync_names = synchronizer_instances(args.design)
    chained = [inst for members in chains.values() for _, inst in members]
    synchronizers = [inst for inst in chained if is_synchronizer(inst, sync_names)]
    report.check("no synchronizer in a chain", not synchronizers and bool(sync_names),
                 f"none of {', '.join(sync_names)} chained" if not synchronizers else f"chained: {synchronizers[:5]}")

    # Chains as wired in the DEF
    driver_net = {}
    loads = defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            loads[net].append((inst, pin))
            driver_net[(inst, pin)] = net
    components = design["components"]

    def reaches(net, target, depth=12, inverted=False):
        # Follows the buffers and inverter pairs that repair may have put on a
        # scan path, clock inverters included, which repair also takes for a
        # wide data net. An odd count of inverters would break the listed
        # polarity.
        # Hold repair put six delay cells and the port buffer between the last
        # flop of one chain and its scan_out pin, so the search goes 12 deep.
        # A flop of a metal fix has no scan input: its scan multiplexer is an
        # AOI22 whose A1 is a scan enable, and the scan data enter at A2.
        for inst, pin in loads.get(net, []):
            if (inst, pin) == target:
                return not inverted
            if not depth or inst not in components:
                continue
            master = components[inst]["master"]
            if pin == "A" and re.match(r"BUF|HB|INV|CKINV", master):
                output = driver_net.get((inst, "Y"))
                if reaches(output, target, depth - 1, inverted ^ bool(re.match(r"(CK)?INV", master))):
                    return True
            if pin == "A2" and master.startswith("AOI22") \
                    and str(driver_net.get((inst, "A1"), "")).startswith("scan_en"):
                if reaches(driver_net.get((inst, "Y")), target, depth - 1, not inverted):
                    return True
        return False

    def scan_input(inst):
        master = components.get(inst, {}).get("master", "")
        return (inst, "D") if master.startswith("DFFHQN") else (inst, "SI")

    broken = []
    for chain, members in sorted(chains.items()):
        order = [inst for _, inst in sorted(members)]
        net = driver_net.get(("PIN", f"scan_in[{chain}]"))
        for inst in order:
            if net is None or not reaches(net, scan_input(inst)):
                broken.append(f"chain {chain} at {inst}")
                break
            net = driver_net.get((inst, "QN"))
        else:
            if net is None or not reaches(net, ("PIN", f"scan_out[{chain}]")):
                broken.append(f"chain {chain} at scan_out[{chain}]")
    report.check("chains wired", not broken, "every chain wired from scan_in to scan_out as listed"
                 if not broken else f"broken: {broken[:5]}")

    print(f"floorplan check: {report.failures} failure(s)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
