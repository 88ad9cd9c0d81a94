#!/usr/bin/env python3
"""Read the hand-off views back against the routed layout and netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile
from decimal import Decimal, InvalidOperation

DESIGN = "beamish_tph"
CORNERS = ("ss", "tt", "ff")
SHIFT_CORNERS = ("ss", "ff")
VIEWS = ([".gds", ".lef", ".v", ".spef", "_func.sdc", "_shift.sdc", "_spares.txt"]
         + [f"_{corner}.lib" for corner in CORNERS] + [f"_shift_{corner}.lib" for corner in SHIFT_CORNERS])
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY_SCRIPT = os.path.join(ROOT, "checks", "handoff_liberty.tcl")
SCAN_PAIR_SCRIPT = os.path.join(ROOT, "flow", "handoff_scan_pair.tcl")
TIMER_SECONDS = 600

# Spare masters by the kind in the instance name
SPARE_MASTERS = {"dff": "DFFHQNx1", "nand": "NAND2x1", "nor": "NOR2x1", "inv": "INVx1", "aoi": "AOI22x1",
                 "oai": "OAI22x1", "xor": "XOR2x2", "buf": "BUFx2", "tiehi": "TIEHIx1", "tielo": "TIELOx1"}

# DEF orientations as (x, y) maps, after OpenDB's R0, R180, R90, R270, MY, MX, MYR90, MXR90
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
    "FW": lambda x, y: (y, x),
}


class Unparsed(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def listed(names, limit=8):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# Routed DEF

def place_shapes(name, port):
    if port["at"] is None:
        raise Unparsed(f"DEF pin {name} has a port without a placement")
    x, y, orientation = port["at"]
    turn = ORIENTATIONS[orientation]
    shapes = set()
    for layer, x1, y1, x2, y2 in port["shapes"]:
        (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
        shapes.add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return shapes


def parse_def_pin(words):
    if len(words) < 2 or words[0] != "-":
        raise Unparsed(f"DEF pin record {' '.join(words[:6])}")
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    port = {"shapes": [], "at": None}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Unparsed(f"DEF pin {name} at '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key == "NET":
            index += 1
        elif key == "SPECIAL":
            pass
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[index]
            index += 1
        elif key == "PORT":
            if port["shapes"]:
                pin["shapes"] |= place_shapes(name, port)
            port = {"shapes": [], "at": None}
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if words[index] != "(" or words[index + 3:index + 5] != [")", "("] or words[index + 7] != ")":
                raise Unparsed(f"DEF pin {name}, shape on {layer}")
            x1, y1, x2, y2 = (int(words[i]) for i in (index + 1, index + 2, index + 5, index + 6))
            port["shapes"].append((layer, x1, y1, x2, y2))
            index += 8
        elif key in ("FIXED", "PLACED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")" or words[index + 4] not in ORIENTATIONS:
                raise Unparsed(f"DEF pin {name}, placement")
            port["at"] = (int(words[index + 1]), int(words[index + 2]), words[index + 4])
            index += 5
        else:
            raise Unparsed(f"DEF pin {name}, '+ {key}'")
    if port["shapes"]:
        pin["shapes"] |= place_shapes(name, port)
    if not pin["shapes"] or pin["direction"] is None:
        raise Unparsed(f"DEF pin {name} has no shape or no direction")
    return name, pin


def parse_def_component(words):
    name, master = words[1], words[2]
    for index in range(3, len(words) - 6):
        if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            opening, x, y, closing, orientation = words[index + 2:index + 7]
            if opening != "(" or closing != ")" or orientation not in ORIENTATIONS:
                raise Unparsed(f"DEF component {name}, placement")
            return {"master": master, "x": int(x), "y": int(y), "orientation": orientation}
    return {"master": master, "x": None, "y": None, "orientation": "unplaced"}


def read_def(path):
    units = die = None
    pins = {}
    spares = {}
    section = ended = components = components_read = False
    record = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if components:
                if words[:2] == ["END", "COMPONENTS"]:
                    components, components_read = False, True
                    continue
                for word in words:
                    if word != ";":
                        record.append(word)
                        continue
                    if len(record) < 3 or record[0] != "-":
                        raise Unparsed(f"DEF component record {' '.join(record[:6])}")
                    if record[1].startswith("spare_"):
                        spares[record[1]] = parse_def_component(record)
                    record = []
                continue
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["COMPONENTS"]:
                    components = True
                elif words[:1] == ["PINS"]:
                    section = True
                continue
            if words[:2] == ["END", "PINS"]:
                ended = True
                break
            for word in words:
                if word == ";":
                    name, pin = parse_def_pin(record)
                    pins[name] = pin
                    record = []
                else:
                    record.append(word)
    if units is None or die is None or not ended or not components_read or record:
        raise Unparsed(f"{path}: UNITS, DIEAREA or a whole COMPONENTS or PINS section is missing")
    # Shapes and places from the die's lower-left corner, as the abstract gives them
    for pin in pins.values():
        pin["shapes"] = {(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                         for layer, x1, y1, x2, y2 in pin["shapes"]}
    for spare in spares.values():
        if spare["x"] is not None:
            spare["x"] = Decimal(spare["x"] - die[0]) / units
            spare["y"] = Decimal(spare["y"] - die[1]) / units
    return units, (die[2] - die[0], die[3] - die[1]), pins, spares


# LEF abstract

def read_lef(path, units):
    macros = {}
    macro = pin = None
    in_obs = False
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            where = f"{path} line {number}: {line.strip()}"
            if macro is None:
                if key == "MACRO":
                    macro = {"name": words[1], "size": None, "pins": {}}
                continue
            if in_obs:
                in_obs = words != ["END"]
                continue
            if pin is None:
                if key == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif key == "ORIGIN" and [float(word) for word in words[1:3]] != [0.0, 0.0]:
                    raise Unparsed(f"{where} (an origin away from 0 0)")
                elif key in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                    pass
                elif key == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
                elif key == "OBS":
                    in_obs = True
                elif key == "END" and words[1:] == [macro["name"]]:
                    macros[macro["name"]] = macro
                    macro = None
                else:
                    raise Unparsed(where)
                continue
            if key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[1]
            elif key == "PORT" or key == "END" and len(words) == 1:
                layer = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer:
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                x1, y1, x2, y2 = (round(float(word) * units) for word in numbers[:4])
                pin["shapes"].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key == "SHAPE" or key.startswith("ANTENNA"):
                pass
            elif key == "END" and words[1:] == [pin["name"]]:
                macro["pins"][pin["name"]] = pin
                pin = None
            else:
                raise Unparsed(where)
    if macro is not None or pin is not None:
        raise Unparsed(f"{path}: the file ends inside MACRO or PIN")
    return macros


def edges(shapes, size):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 == 0:
            found.add("west")
        if x2 == size[0]:
            found.add("east")
        if y1 == 0:
            found.add("south")
        if y2 == size[1]:
            found.add("north")
    return "+".join(sorted(found)) or "no"


def layers(shapes):
    return "+".join(sorted({shape[0] for shape in shapes}))


def check_lef(report, path, units, size, def_pins):
    macros = read_lef(path, units)
    report.check("lef macro", list(macros) == [DESIGN], f"macros {listed(macros) or 'none'}")
    macro = macros.get(DESIGN)
    if macro is None:
        return
    report.check("lef size", macro["size"] == size,
                 f"SIZE {macro['size'] and [v / units for v in macro['size']]} against the DEF's die {[v / units for v in size]}")

    lef_pins = macro["pins"]
    missing = set(def_pins) - set(lef_pins)
    extra = set(lef_pins) - set(def_pins)
    report.check("lef pins", not missing and not extra,
                 f"{len(lef_pins)} pins against the DEF's {len(def_pins)}"
                 + (f"; missing from the LEF: {listed(missing)}" if missing else "")
                 + (f"; not in the DEF: {listed(extra)}" if extra else ""))

    common = sorted(set(def_pins) & set(lef_pins))
    turned = [f"{name} is {lef_pins[name]['direction']} in the LEF, {def_pins[name]['direction']} in the DEF"
              for name in common if lef_pins[name]["direction"] != def_pins[name]["direction"]]
    report.check("lef pin directions", not turned, "; ".join(turned[:8]) or f"{len(common)} pins agree")

    moved = []
    for name in common:
        lef, ref = lef_pins[name]["shapes"], def_pins[name]["shapes"]
        if lef == ref:
            continue
        if def_pins[name]["use"] in ("POWER", "GROUND"):
            moved.append(f"{name} has {len(lef)} shapes on {layers(lef)} in the LEF, {len(ref)} on {layers(ref)} in the DEF")
        elif (edges(lef, size), layers(lef)) == (edges(ref, size), layers(ref)):
            moved.append(f"{name} lies elsewhere on the {edges(ref, size)} edge in the LEF than in the DEF")
        else:
            moved.append(f"{name} is on the {edges(lef, size)} edge on {layers(lef)} in the LEF, "
                         f"on the {edges(ref, size)} edge on {layers(ref)} in the DEF")
    off_edge = [name for name in common
                if def_pins[name]["use"] not in ("POWER", "GROUND") and edges(lef_pins[name]["shapes"], size) == "no"]
    report.check("lef pin places", not moved and not off_edge,
                 "; ".join(moved[:8]) + (f"; off the die edge: {listed(off_edge)}" if off_edge else "")
                 or f"{len(common)} pins with the DEF's shapes, layers and edges")


# Spare-cell map

def read_spare_map(path, used=None):
    used = set() if used is None else used
    spares = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) not in (5, 6) or not words[0].startswith("spare_") or words[4] not in ORIENTATIONS \
                    or words[5:] not in ([], ["used"]):
                raise Unparsed(f"{path} line {number}: {line.strip()}")
            try:
                x, y = Decimal(words[2]), Decimal(words[3])
            except InvalidOperation:
                raise Unparsed(f"{path} line {number}: {line.strip()}")
            if words[0] in spares:
                raise Unparsed(f"{path} line {number}: {words[0]} listed twice")
            spares[words[0]] = {"master": words[1], "x": x, "y": y, "orientation": words[4]}
            if words[5:]:
                used.add(words[0])
    return spares


def place_of(spare):
    if spare["x"] is None:
        return f"{spare['master']} unplaced"
    return f"{spare['master']} at ({spare['x']:f}, {spare['y']:f}) {spare['orientation']}"


def check_spares(report, path, def_spares, changes=None):
    marked = set()
    mapped = read_spare_map(path, marked)
    listed_used = set()
    if changes:
        with open(changes) as stream:
            for line in stream:
                words = line.split("#")[0].split()
                if words[:1] == ["use"]:
                    listed_used.add(words[1])
        if not listed_used:
            raise Unparsed(f"{changes}: no use line")
    report.check("spares marked used", marked == listed_used,
                 f"{len(marked)} spare cells marked used, {len(listed_used)} used by the change list"
                 + ("" if marked == listed_used else f"; differing: {listed(marked ^ listed_used)}"))
    report.check("spares present", bool(mapped) and bool(def_spares),
                 f"{len(mapped)} spare cells in the map, {len(def_spares)} spare_* components in the DEF"
                 + ("" if mapped and def_spares else "; a layout without spare cells is not the hand-off layout"))

    missing = set(def_spares) - set(mapped)
    extra = set(mapped) - set(def_spares)
    moved = [f"{name} is {place_of(mapped[name])} in the map, {place_of(def_spares[name])} in the DEF"
             for name in sorted(set(mapped) & set(def_spares)) if mapped[name] != def_spares[name]]
    report.check("spares match", not missing and not extra and not moved,
                 "; ".join(([f"missing from the map: {listed(missing)}"] if missing else [])
                           + ([f"not in the DEF: {listed(extra)}"] if extra else []) + moved[:8])
                 or f"{len(mapped)} spare cells with the DEF's masters, places and orientations")

    wrong = []
    for name, spare in sorted(def_spares.items()):
        kind = re.fullmatch(r"spare_c\d+_([a-z]+)\d+", name)
        wanted = SPARE_MASTERS.get(kind.group(1)) if kind else None
        if wanted is None:
            wrong.append(f"{name} has no known kind")
        elif not spare["master"].startswith(wanted + "_ASAP7_75t_"):
            wrong.append(f"{name} is {spare['master']}, not {wanted}")
        elif spare["x"] is None:
            wrong.append(f"{name} is not placed")
    report.check("spare masters", not wrong, "; ".join(wrong[:8]) or f"{len(def_spares)} spare cells of their kind's master")


# Netlist ports

def read_netlist_ports(path):
    ports = {}
    inside = False
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"\s*module\s+{DESIGN}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            found = declaration.match(line)
            if found:
                direction, msb, lsb, names = found.groups()
                for name in names.split(","):
                    bits = None if msb is None else (int(msb), int(lsb))
                    ports[name.strip().lstrip("\\")] = (direction, bits)
    if not ports:
        raise Unparsed(f"{path}: no port of module {DESIGN}")
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, span) in ports.items():
        if span is None:
            bits[name] = direction
        else:
            step = 1 if span[1] >= span[0] else -1
            for index in range(span[0], span[1] + step, step):
                bits[f"{name}[{index}]"] = direction
    return bits


# Liberty views

def read_in_timer(timer, path):
    try:
        result = subprocess.run(shlex.split(timer) + [LIBERTY_SCRIPT], env=dict(os.environ, LIBERTY=path),
                                capture_output=True, text=True, timeout=TIMER_SECONDS)
    except subprocess.TimeoutExpired:
        return None, None, f"the timer took over {TIMER_SECONDS} s"
    except OSError as error:
        return None, None, f"the timer did not start: {error}"
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "liberty: end" not in lines:
        failed = [line for line in lines if "FAIL" in line or "ERROR" in line] or (lines + result.stderr.splitlines())[-3:]
        return None, None, f"exit {result.returncode}: {' | '.join(failed)}"
    cell = None
    ports = {}
    for line in lines:
        words = line.split()
        if words[:2] == ["liberty:", "cell"]:
            cell = words[2]
        elif words[:2] == ["liberty:", "port"] and len(words) == 4:
            ports[words[2]] = words[3]
    return cell, ports, None


def read_buses(text):
    types = {}
    for name, body in re.findall(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        fields = dict(re.findall(r"(bit_width|bit_from|bit_to)\s*:\s*(\d+)\s*;", body))
        if len(fields) != 3:
            raise Unparsed(f"Liberty type {name} lacks bit_width, bit_from or bit_to")
        types[name] = (int(fields["bit_width"]), int(fields["bit_from"]), int(fields["bit_to"]))
    buses = {}
    for name, head in re.findall(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{]*)', text):
        bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?\s*;', head)
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", head)
        if not bus_type or not direction or bus_type.group(1) not in types:
            raise Unparsed(f"Liberty bus {name} has no known bus_type or no direction")
        buses[name] = (direction.group(1), types[bus_type.group(1)])
    return buses


def fastest_scan_output(text, scan_outputs):
    values = []
    for pin in scan_outputs:
        start = text.find(f'pin("{pin}")')
        if start >= 0:
            end = text.find("pin(", start + 4)
            values += [float(value) for value in re.findall(
                r'timing_type\s*:\s*rising_edge\s*;.*?cell_rise\s*\(\w+\)\s*\{\s*values\s*\(\s*"([-\d.eE+]+)',
                text[start:end if end > 0 else len(text)], flags=re.S)]
    return min(values) if values else None


def fastest_clock_to_output(text):
    pattern = r'related_pin\s*:\s*"clk_core"\s*;\s*timing_type\s*:\s*rising_edge\s*;.*?cell_rise\s*\(\w+\)\s*\{\s*values\s*\(\s*"([-\d.eE+]+)'
    values = [float(value) for value in re.findall(pattern, text, flags=re.S)]
    return min(values) if values else None


def run_timer(timer, script, environment):
    """Standard output of a timer session, or None and the reason it gave none."""
    try:
        result = subprocess.run(shlex.split(timer) + [script], env=dict(os.environ, **environment),
                                capture_output=True, text=True, timeout=TIMER_SECONDS)
    except subprocess.TimeoutExpired:
        return None, f"the timer took over {TIMER_SECONDS} s"
    except OSError as error:
        return None, f"the timer did not start: {error}"
    lines = result.stdout.splitlines()
    if result.returncode != 0 or not any(line.endswith(": end") for line in lines):
        failed = [line for line in lines if "FAIL" in line or "ERROR" in line] or (lines + result.stderr.splitlines())[-3:]
        return None, f"exit {result.returncode}: {' | '.join(failed)}"
    return lines, None


def pin_timing(text, pin):
    """(related pin, timing type) of every timing group of one pin of the view."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return None
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start:end]
    return set(re.findall(r'timing\s*\(\s*\)\s*\{\s*related_pin\s*:\s*"(\w+)"\s*;\s*timing_type\s*:\s*(\w+)\s*;', body))


def check_scan_arcs(report, view, text, scan_inputs, scan_outputs, clocks):
    wrong = []
    for pin in scan_inputs:
        arcs = pin_timing(text, pin)
        for kind in ("setup_rising", "hold_rising"):
            if arcs is None or not any(related in clocks and found == kind for related, found in arcs):
                wrong.append(f"{pin} has no {kind.split('_')[0]} arc to a clock")
    for pin in scan_outputs:
        arcs = pin_timing(text, pin)
        if arcs is None or not any(related in clocks and found == "rising_edge" for related, found in arcs):
            wrong.append(f"{pin} has no clock-to-output arc")
    report.check(f"liberty {view} scan arcs", scan_inputs and scan_outputs and not wrong,
                 "; ".join(wrong[:8]) or f"setup and hold at {len(scan_inputs)} scan inputs, "
                 f"clock to output at {len(scan_outputs)} scan outputs")


def check_scan_pair(report, view, path, lefs, timer, scan_inputs, scan_outputs, clocks):
    """Hand a chain from one copy of the view to another, and time the hand-over."""
    width = len(scan_inputs)
    if width == 0 or len(scan_outputs) != width:
        report.check(f"liberty {view} scan hand-over", False, f"{width} scan inputs, {len(scan_outputs)} scan outputs")
        return
    periods = " and ".join(f"{clock} at {float(period):g} ps" for clock, period in sorted(clocks.items()))
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "scan_pair.v")
        with open(netlist, "w") as stream:
            stream.write(f"module scan_pair ({', '.join(sorted(clocks))}, scan_in, scan_out);\n"
                         + "".join(f"  input {clock};\n" for clock in sorted(clocks))
                         + f"  input [{width - 1}:0] scan_in;\n  output [{width - 1}:0] scan_out;\n"
                         f"  wire [{width - 1}:0] link;\n")
            for name, into, out in (("first", "scan_in", "link"), ("second", "link", "scan_out")):
                pins = "".join(f".{clock}({clock}), " for clock in sorted(clocks))
                stream.write(f"  {DESIGN} {name} ({pins}.scan_in({into}), .scan_out({out}));\n")
            stream.write("endmodule\n")
        lines, problem = run_timer(timer, SCAN_PAIR_SCRIPT, {
            "LIBERTY": path, "NETLIST": netlist, "TECH_LEF": lefs[0], "ABSTRACT": lefs[1],
            "CLOCKS": " ".join(f"{clock} {period}" for clock, period in sorted(clocks.items()))})
    if problem:
        report.check(f"liberty {view} scan hand-over", False, problem)
        return
    slacks = {}
    for line in lines:
        found = re.fullmatch(r"scan-pair: second/(\S+) setup (\S+) hold (\S+)", line)
        if found:
            slacks[found.group(1)] = tuple(float(value) if re.fullmatch(r"-?[\d.]+(e[-+]?\d+)?", value) else None
                                          for value in found.group(2, 3))
    wrong = []
    for pin in sorted(set(scan_inputs) | set(slacks)):
        setup, hold = slacks.get(pin, (None, None))
        for side, slack in (("setup", setup), ("hold", hold)):
            if slack is None or abs(slack) > 1e6:
                wrong.append(f"{pin} {side} unchecked")
            elif slack < 0:
                wrong.append(f"{pin} {side} {slack:.1f} ps")
    if not wrong and len(slacks) != width:
        wrong.append(f"{len(slacks)} scan inputs timed of {width}")
    report.check(f"liberty {view} scan hand-over", not wrong,
                 "; ".join(wrong[:8]) or f"{width} chains handed from one copy to the next, {periods}, "
                 f"worst setup {min(setup for setup, _ in slacks.values()):.1f} ps, "
                 f"worst hold {min(hold for _, hold in slacks.values()):.1f} ps")


def check_liberty(report, view, path, timer, netlist_ports, power_pins):
    cell, ports, problem = read_in_timer(timer, path)
    expected_cell = f"{DESIGN}_{view}/{DESIGN}"
    report.check(f"liberty {view} load", problem is None and cell == expected_cell,
                 problem or f"cell {cell}" + ("" if cell == expected_cell else f", not {expected_cell}"))
    if problem is not None:
        return None

    expected = port_bits(netlist_ports)
    expected.update(power_pins)
    missing = set(expected) - set(ports)
    extra = set(ports) - set(expected)
    turned = [f"{name} {ports[name]} against {expected[name]}" for name in sorted(set(expected) & set(ports))
              if ports[name] != expected[name]]
    report.check(f"liberty {view} ports", not missing and not extra and not turned,
                 f"{len(ports)} ports against the netlist's {len(expected)} with supplies"
                 + (f"; missing from the view: {listed(missing)}" if missing else "")
                 + (f"; not in the netlist: {listed(extra)}" if extra else "")
                 + (f"; directions: {'; '.join(turned[:8])}" if turned else ""))

    with open(path) as stream:
        text = stream.read()
    buses = read_buses(text)
    wrong = []
    for name, (direction, span) in sorted(netlist_ports.items()):
        if span is None:
            continue
        width = abs(span[0] - span[1]) + 1
        if name not in buses:
            wrong.append(f"{name} is no bus")
        elif buses[name] != (direction, (width, span[0], span[1])):
            got_direction, (got_width, got_from, got_to) = buses[name]
            wrong.append(f"{name} is {got_direction} [{got_from}:{got_to}] of {got_width} bits, "
                         f"not {direction} [{span[0]}:{span[1]}]")
    wrong += [f"{name} is a bus in the view only" for name in sorted(set(buses) - set(netlist_ports))]
    count = sum(span is not None for _, span in netlist_ports.values())
    report.check(f"liberty {view} buses", not wrong, "; ".join(wrong[:8]) or f"{count} buses with the netlist's ranges")
    return text


def read_shift_clocks(path):
    clocks = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s+\[get_ports\s+\{?(\w+)\}?\]", line)
            if found:
                if found.group(1) != found.group(3):
                    raise Unparsed(f"{path}: clock {found.group(1)} is on port {found.group(3)}")
                clocks[found.group(1)] = found.group(2)
    if not clocks:
        raise Unparsed(f"{path}: no create_clock on a port")
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, under the abstract in timer read-backs")
    parser.add_argument("--changes", help="change list of a metal revision, whose used spares the map must mark")
    args = parser.parse_args()
    report = Report()

    paths = {view: os.path.join(args.dir, DESIGN + view) for view in VIEWS}
    absent = [os.path.basename(path) for path in paths.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    report.check("views present", not absent, f"missing or empty: {listed(absent)}" if absent else f"{len(VIEWS)} files")

    try:
        units, size, def_pins, def_spares = read_def(args.def_file)
        if os.path.isfile(paths[".lef"]):
            check_lef(report, paths[".lef"], units, size, def_pins)
        if os.path.isfile(paths["_spares.txt"]):
            check_spares(report, paths["_spares.txt"], def_spares, args.changes)

        netlist_ports = read_netlist_ports(paths[".v"])
        signal_pins = {name: pin["direction"].lower() for name, pin in def_pins.items()
                       if pin["use"] not in ("POWER", "GROUND")}
        bits = port_bits(netlist_ports)
        report.check("netlist ports", bits == signal_pins,
                     f"{len(bits)} port bits in the netlist, {len(signal_pins)} signal pins in the DEF"
                     + ("" if bits == signal_pins else
                        f"; differing: {listed(f'{name} {way}' for name, way in set(bits.items()) ^ set(signal_pins.items()))}"))

        power_pins = {name: pin["use"].lower() for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
        fastest = {}
        for corner in CORNERS:
            if os.path.isfile(paths[f"_{corner}.lib"]):
                text = check_liberty(report, corner, paths[f"_{corner}.lib"], args.timer, netlist_ports, power_pins)
                fastest[corner] = text and fastest_clock_to_output(text)

        # Shift views
        scan_inputs = sorted(name for name, way in bits.items() if name.startswith("scan_in") and way == "input")
        scan_outputs = sorted(name for name, way in bits.items() if name.startswith("scan_out") and way == "output")
        clocks = read_shift_clocks(paths["_shift.sdc"]) if os.path.isfile(paths["_shift.sdc"]) else {}
        fastest_shift = {}
        for corner in SHIFT_CORNERS:
            view, path = f"shift_{corner}", paths[f"_shift_{corner}.lib"]
            if not os.path.isfile(path):
                continue
            text = check_liberty(report, view, path, args.timer, netlist_ports, power_pins)
            if text is None:
                continue
            fastest_shift[corner] = fastest_scan_output(text, scan_outputs)
            check_scan_arcs(report, view, text, scan_inputs, scan_outputs, clocks)
            check_scan_pair(report, view, path, (args.tech_lef, paths[".lef"]), args.timer,
                            scan_inputs, scan_outputs, clocks)
    except (Unparsed, ValueError, IndexError) as error:
        report.check("views parsed", False, f"unparsed {error}")
        return 1
    except OSError as error:
        report.check("views parsed", False, f"unread {error.filename}: {error.strerror}")
        return 1

    # A view made beside another corner's libraries takes that corner's delays.
    order = [fastest.get(corner) for corner in CORNERS]
    shown = ", ".join(f"{corner} {value} ps" for corner, value in zip(CORNERS, order))
    report.check("corner order", None not in order and order[0] > order[1] > order[2],
                 f"fastest clk_core clock-to-output: {shown}")
    order = [fastest_shift.get(corner) for corner in SHIFT_CORNERS]
    shown = ", ".join(f"{corner} {value} ps" for corner, value in zip(SHIFT_CORNERS, order))
    report.check("shift corner order", None not in order and order[0] > order[1],
                 f"fastest scan_out clock-to-output: {shown}")

    print(f"handoff-check: {'FAIL' if report.failures else 'PASS'}, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
