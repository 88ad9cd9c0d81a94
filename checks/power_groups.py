#!/usr/bin/env python3
"""Power of a routed layout by group, from per-instance power tables."""

import argparse
import gzip
import math
import re
import sys
from collections import defaultdict

FILL_TAP = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Netlist

def tokens_of(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_netlist(path):
    """Instances as name -> (cell, {pin: [nets]}), and the module's input ports."""
    tokens = tokens_of(path)
    instances = {}
    inputs = set()
    aliases = {}
    position = 0

    def net_at(index):
        # One net name, with a bit select if one follows
        name = tokens[index].lstrip("\\")
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            name += "[" + "".join(tokens[index + 1:close]) + "]"
            index = close + 1
        return name, index

    def expression_at(index):
        nets = []
        if tokens[index] == "{":
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = expression_at(index)
                nets.extend(part)
            return nets, index + 1
        if tokens[index] == ")":
            return nets, index
        if tokens[index][0].isdigit():
            return [None], index + 1
        name, index = net_at(index)
        return [name], index

    while position < len(tokens):
        word = tokens[position]
        if word in ("module", "wire", "output", "inout", "input"):
            end = tokens.index(";", position)
            if word == "input":
                for index in range(position + 1, end):
                    if tokens[index] not in ("[", "]", ":", ",") and not tokens[index][0].isdigit():
                        inputs.add(tokens[index].lstrip("\\"))
            position = end + 1
        elif word == "endmodule":
            break
        elif word == "assign":
            left, index = net_at(position + 1)
            if tokens[index] != "=":
                raise CheckError(f"{path}: unparsed assign near {' '.join(tokens[position:position + 6])}")
            right, index = expression_at(index + 1)
            if right and right[0] is not None:
                aliases[left] = right[0]
            position = tokens.index(";", index) + 1
        else:
            cell = word
            name = tokens[position + 1].lstrip("\\")
            if tokens[position + 2] != "(":
                raise CheckError(f"{path}: unparsed statement near {' '.join(tokens[position:position + 6])}")
            index = position + 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise CheckError(f"{path}: unparsed connection of {name} near {tokens[index]}")
                pin = tokens[index + 1]
                if tokens[index + 2] != "(":
                    raise CheckError(f"{path}: unparsed pin {pin} of {name}")
                nets, index = expression_at(index + 3)
                if tokens[index] != ")":
                    raise CheckError(f"{path}: unparsed pin {pin} of {name}")
                pins[pin] = nets
                index += 1
            if tokens[index + 1] != ";":
                raise CheckError(f"{path}: no ';' after instance {name}")
            instances[name] = (cell, pins)
            position = index + 2

    def canonical(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        for cell, pins in instances.values():
            for pin, nets in pins.items():
                pins[pin] = [canonical(net) if net is not None else None for net in nets]
    return instances, inputs


def read_lef_outputs(paths):
    """Output pins of every LEF macro."""
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs, inputs


# Liberty of the macros

def liberty_groups(text):
    """Nested groups as (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise CheckError(f"Liberty text not understood near: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(6):
            stack.pop()
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip('"')
        elif match.group(3) == "{":
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        else:
            stack[-1][2][match.group(1)] = match.group(2).strip().strip('"')
    return root


def unit_value(text, units):
    match = re.match(r"\s*([\d.]+)\s*([a-zA-Z]+)", text)
    if not match:
        raise CheckError(f"unit '{text}' not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


def macro_clock_energies(paths):
    """Energy per toggle in joules of each clock pin of each macro cell."""
    energies = {}
    for path in paths:
        with open_text(path) as stream:
            root = liberty_groups(stream.read())
        for library in root[3]:
            attributes = library[2]
            voltage = unit_value(attributes.get("voltage_unit", ""), {"v": 1.0, "mv": 1e-3})
            load = attributes.get("capacitive_load_unit")
            match = re.match(r"\s*([\d.]+)\s*,\s*(\w+)", load or "")
            if not match:
                raise CheckError(f"{path}: no capacitive_load_unit")
            farad = float(match.group(1)) * {"pf": 1e-12, "ff": 1e-15}[match.group(2).lower()]
            joule = voltage * farad
            for cell in library[3]:
                if cell[0] != "cell":
                    continue
                for pin in cell[3]:
                    if pin[0] != "pin" or pin[2].get("clock") != "true":
                        continue
                    edges = {}
                    for power in pin[3]:
                        if power[0] != "internal_power":
                            continue
                        for table in power[3]:
                            if table[0] in ("rise_power", "fall_power"):
                                values = [float(value) for value in re.findall(r"[-\d.eE]+", table[2].get("values", ""))]
                                if values:
                                    edges[table[0]] = sum(values) / len(values)
                    if set(edges) != {"rise_power", "fall_power"}:
                        raise CheckError(f"{path}: clock pin {cell[1]}/{pin[1]} has no rise and fall energy")
                    energies.setdefault(cell[1], {})[pin[1]] = (edges["rise_power"] + edges["fall_power"]) / 2 * joule
    return energies


# Power tables and activities

def read_table(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{path}: header {header} is not an instance power table's")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed power values") from None
            if any(math.isnan(value) for value in values):
                raise CheckError(f"{path}:{number}: power is not a number")
            rows.append((fields[0], fields[1], values))
    if not rows:
        raise CheckError(f"{path}: no instances")
    return rows


def read_activity(path):
    """Toggles per second by 'instance.pin', from an activity script or a pin table."""
    activity = {}
    with open(path) as stream:
        first = stream.readline()
        if first.startswith("instance\tpin\t"):
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 4:
                    raise CheckError(f"{path}:{number}: unparsed pin line")
                activity[f"{fields[0]}.{fields[1]}"] = float(fields[2])
            return activity
        setter = re.compile(r'^set\s+"[^"(]*\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
        for line in [first] + stream.readlines():
            match = setter.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise CheckError(f"{path}: no pin activity found")
    return activity


# Groups

def classify(instances, inputs, outputs, lef_inputs, clock_ports):
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in outputs and cell not in lef_inputs:
            raise CheckError(f"cell {cell} of {name} is in no LEF")
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if pin in outputs[cell]:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    # Clock network, forward from the clock ports
    tree = set()
    gates = set()
    missing = [port for port in clock_ports if port not in inputs]
    if missing:
        raise CheckError(f"clock port(s) {', '.join(missing)} not among the netlist's inputs")
    pending = list(clock_ports)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if BUFFER.match(cell):
                tree.add(name)
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                gates.add(name)
            else:
                continue
            for out in outputs[cell]:
                for driven in pins.get(out, []):
                    if driven is not None and driven not in seen:
                        seen.add(driven)
                        pending.append(driven)

    def behind_gate(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return False
            cell, pins = instances[driver[0]]
            if CLOCK_GATE.match(cell):
                return True
            if not BUFFER.match(cell):
                return False
            sources = [value for pin, value in pins.items() if pin not in outputs[cell]]
            if len(sources) != 1 or not sources[0] or sources[0][0] is None:
                return False
            net = sources[0][0]
        return False

    def unit_of(name):
        parts = name.split(".")
        if len(parts) == 1:
            return "top level"
        unit = parts[0]
        if unit == "u_back_end" and len(parts) > 2:
            unit += "." + parts[1]
        return re.sub(r"\[\d+\]", "[*]", unit)

    # Spare clusters tie their own inputs from their own tie cells, so a spare
    # gate is in use once its output has a load, and a spare tie cell once it
    # drives a cell other than an unused spare.
    def loaded(cell, pins):
        return [load for pin in outputs[cell] for net in pins.get(pin, []) if net is not None
                for load, _ in loads.get(net, [])]

    used_spares = {name for name, (cell, pins) in instances.items()
                   if name.startswith("spare_") and not cell.startswith("TIE") and loaded(cell, pins)}
    used_spares |= {name for name, (cell, pins) in instances.items()
                    if name.startswith("spare_") and cell.startswith("TIE")
                    and any(not load.startswith("spare_") or load in used_spares for load in loaded(cell, pins))}

    groups = {}
    for name, (cell, pins) in instances.items():
        if MACRO.match(cell):
            group = ("macro", cell)
        elif name.startswith("spare_") and name not in used_spares:
            group = ("spare",)
        elif name in gates or CLOCK_GATE.match(cell):
            group = ("clock gate",)
        elif "CLK" in lef_inputs.get(cell, ()):
            clock = pins.get("CLK", [None])[0]
            group = ("flop gated",) if clock and behind_gate(clock) else ("flop", unit_of(name))
        elif name in tree:
            group = ("clock tree",)
        else:
            group = ("logic",)
        groups[name] = group
    return groups


def tally(rows, groups, activity, energies):
    """Internal, switching, leakage and total power in W and the count of each group, and the table's total."""
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = defaultdict(int)
    table_total = 0.0
    seen = set()
    for name, cell, values in rows:
        table_total += values[3]
        seen.add(name)
        if FILL_TAP.match(cell):
            key = ("fill",)
        else:
            if name not in groups:
                raise CheckError(f"instance {name} ({cell}) of the table is not in the netlist")
            key = groups[name]
        if key[0] == "macro":
            if cell not in energies:
                raise CheckError(f"no clock pin energy for macro {cell}")
            clock_power = 0.0
            for pin, energy in energies.get(cell, {}).items():
                rate = activity.get(f"{name}.{pin}")
                if rate is None:
                    raise CheckError(f"no activity for macro clock pin {name}.{pin}")
                pin_key = ("macro pin", cell, pin)
                sums[pin_key][0] += rate * energy
                sums[pin_key][3] += rate * energy
                counts[pin_key] += 1
                clock_power += rate * energy
            if clock_power > values[0] * (1 + 1e-6) + 1e-12:
                raise CheckError(f"{name}: clock pins take {clock_power:.6g} W, more than its internal power "
                                 f"{values[0]:.6g} W in the table; table and activity do not match")
            rest = [values[0] - clock_power, values[1], values[2], values[3] - clock_power]
            key = ("macro rest", cell)
            values = rest
        for column in range(4):
            sums[key][column] += values[column]
        counts[key] += 1
    absent = [name for name in groups if name not in seen]
    if absent:
        raise CheckError(f"{len(absent)} netlist instance(s) missing from the table, such as {absent[0]}")
    listed = sum(values[3] for values in sums.values())
    if abs(listed - table_total) > 1e-9 * max(1.0, abs(table_total)) + 1e-12:
        raise CheckError(f"groups sum to {listed:.9g} W, the table to {table_total:.9g} W")
    return sums, counts, table_total


MACRO_LABELS = {"fakeregfile_128x64": "register files", "fakeram7_256x32": "steering banks"}
PIN_LABELS = {"rclk": "read clock pins (rclk)", "wclk": "write clock pins (wclk)", "clk": "clock pins (clk)"}
GROUP_LABELS = {"flop gated": "flops behind clock gates", "clock gate": "clock gates",
                "clock tree": "clock tree buffers and inverters", "logic": "combinational logic",
                "spare": "unused spare cells", "fill": "fill and tap cells"}
RANKS = ["macro", "flop gated", "flop", "clock gate", "clock tree", "logic", "spare", "fill"]


def label_of(key):
    if key[0] == "macro pin":
        return f"{MACRO_LABELS.get(key[1], key[1])}, {PIN_LABELS.get(key[2], key[2] + ' pins')}"
    if key[0] == "macro rest":
        return f"{MACRO_LABELS.get(key[1], key[1])}, other pins and leakage"
    if key[0] == "flop":
        return f"ungated flops, {key[1]}"
    return GROUP_LABELS[key[0]]


# Macros by kind with the pins first, ungated flops by falling power in the first table
def order_of(key, first_sums):
    if key[0] in ("macro pin", "macro rest"):
        return (0, MACRO_LABELS.get(key[1], key[1]), key[0] == "macro rest", key[2:], 0.0)
    power = -first_sums.get(key, [0.0] * 4)[3] if key[0] == "flop" else 0.0
    return (RANKS.index(key[0]), "", False, (), power, key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-lib", nargs="+", required=True)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "TABLE", "ACTIVITY"))
    parser.add_argument("--clock-ports", nargs="+", default=["clk_core", "clk_apb"])
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        instances, inputs = read_netlist(args.netlist)
        if not instances:
            raise CheckError(f"{args.netlist}: no instances")
        outputs, lef_inputs = read_lef_outputs(args.lef)
        energies = macro_clock_energies(args.macro_lib)
        groups = classify(instances, inputs, outputs, lef_inputs, args.clock_ports)
        results = []
        for name, table, activity_path in args.run:
            sums, counts, table_total = tally(read_table(table), groups, read_activity(activity_path), energies)
            results.append((name, sums, counts, table_total))
    except (CheckError, OSError) as error:
        print(f"power_groups: FAIL {error}")
        return 1

    keys = sorted({key for _, sums, _, _ in results for key in sums},
                  key=lambda key: order_of(key, results[0][1]))
    header = ["Group", "Count"]
    for name, *_ in results:
        header += [f"{name} internal", f"{name} switching", f"{name} leakage", f"{name} total"]
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join(["---"] + ["---:"] * (len(header) - 1)) + "|"]
    for key in keys:
        counts = sorted({counts.get(key, 0) for _, _, counts, _ in results})
        cells = [label_of(key), " / ".join(f"{count:,}" for count in counts)]
        for _, sums, _, _ in results:
            cells += [f"{value * 1e3:.3f}" for value in sums.get(key, [0.0] * 4)]
        lines.append("| " + " | ".join(cells) + " |")
    instance_counts = [sum(count for key, count in counts.items() if key[0] != "macro pin") for _, _, counts, _ in results]
    totals = ["**total**", " / ".join(f"{count:,}" for count in sorted(set(instance_counts)))]
    for _, sums, _, _ in results:
        totals += [f"**{sum(values[column] for values in sums.values()) * 1e3:.3f}**" for column in range(4)]
    lines.append("| " + " | ".join(totals) + " |")
    text = "Power by group in mW, TT corner\n\n" + "\n".join(lines) + "\n"
    for name, sums, counts, table_total in results:
        leakage = sum(values[2] for values in sums.values())
        instances_counted = sum(count for key, count in counts.items() if key[0] != "macro pin")
        text += (f"\n{name}: {table_total * 1e3:.3f} mW over {instances_counted:,} instances, "
                 f"leakage {leakage * 1e3:.3f} mW, macro clock pins "
                 f"{sum(values[3] for key, values in sums.items() if key[0] == 'macro pin') * 1e3:.3f} mW")
    print(text)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text + "\n")
    print("power_groups: PASS groups sum to each table's total")
    return 0


if __name__ == "__main__":
    sys.exit(main())
