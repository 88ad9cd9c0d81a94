#!/usr/bin/env python3
"""Spare cells of a routed layout against the spare plan."""

import argparse
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r"spare_c(\d+)_([a-z]+)(\d+)$")
ROTATED = ("E", "W", "FE", "FW")


class Report:
    def __init__(self):
        self.failed = []
        self.missed = []
        self.count = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.count += 1
        if not passed:
            self.failed.append(name)

    def measure(self, name, met, detail):
        """A figure that is reported, met or missed, and fails nothing."""
        print(f"{'PASS' if met else 'MISS'} {name}: {detail}")
        if not met:
            self.missed.append(name)


def few(items, limit=3):
    items = list(items)
    text = ", ".join(str(item) for item in items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def read_plan(path):
    kinds = {}
    settings = {}
    errors = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) == 3 and words[2].isdigit():
                kinds[words[0]] = (words[1], int(words[2]))
            elif len(words) == 2 and re.fullmatch(r"\d+(\.\d+)?", words[1]):
                settings[words[0]] = float(words[1])
            else:
                errors.append(f"line {number} not understood")
    for key in ("pitch_um", "reach_um", "clusters"):
        if key not in settings:
            errors.append(f"no {key}")
    if not kinds:
        errors.append("no cell kinds")
    return kinds, settings, errors


def read_lef(paths):
    masters = {}
    for path in paths:
        found = 0
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) >= 2:
                    master = {"name": words[1], "class": None, "size": None, "pins": {}}
                    masters[words[1]] = master
                    pin = None
                    found += 1
                elif master is None:
                    continue
                elif key == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin["name"]:
                        pin = None
                    elif words[1] == master["name"]:
                        master = None
                elif key == "PIN" and len(words) >= 2:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif key == "CLASS" and pin is None and master["class"] is None:
                    master["class"] = words[1]
                elif key == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1].rstrip(";")
        if not found:
            raise ValueError(f"no MACRO in {path}")
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path, wanted=("COMPONENTS", "PINS", "NETS")):
    design = {"units": None, "components": {}, "pins": {}, "nets": {}, "clock_nets": set(),
              "declared": {}, "errors": []}
    components = design["components"]
    nets = design["nets"]
    section = None
    record = ""
    net = None
    members_open = False
    member = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    placement = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in wanted and len(words) >= 2:
                    section = words[0]
                    design["declared"][section] = int(words[1])
                    record = ""
                elif words[0] == "UNITS" and len(words) >= 4:
                    design["units"] = int(words[3])
                continue
            stripped = line.strip()
            if stripped.startswith("END " + section):
                section = None
                if all(name in design["declared"] for name in wanted):
                    break
                continue

            # Nets: members only, wiring skipped
            if section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = plain(words[1])
                    if net in nets:
                        design["errors"].append(f"net {net} twice")
                    nets[net] = []
                    members_open = True
                    text = words[2] if len(words) > 2 else ""
                elif members_open:
                    text = stripped
                else:
                    text = None
                if text is not None:
                    cut = len(text)
                    for mark in ("+", ";"):
                        at = text.find(mark)
                        if at >= 0:
                            cut = min(cut, at)
                            members_open = False
                    for instance, pin in member.findall(text[:cut]):
                        nets[net].append((plain(instance), plain(pin)))
                if not stripped.startswith("NEW") and "+ USE CLOCK" in stripped and net is not None:
                    design["clock_nets"].add(net)
                continue

            record += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = record.split()
            if section == "COMPONENTS":
                place = placement.search(record)
                if len(words) < 3 or words[0] != "-":
                    design["errors"].append(f"component record not understood: {record.strip()[:60]}")
                else:
                    components[plain(words[1])] = (
                        words[2], place.group(1) if place else "UNPLACED",
                        int(place.group(2)) if place else None, int(place.group(3)) if place else None,
                        place.group(4) if place else None)
            elif section == "PINS":
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", record)
                if len(words) < 2 or words[0] != "-":
                    design["errors"].append(f"pin record not understood: {record.strip()[:60]}")
                else:
                    design["pins"][plain(words[1])] = direction.group(1) if direction else None
            record = ""

    for section, store in (("COMPONENTS", components), ("PINS", design["pins"]), ("NETS", nets)):
        if section not in wanted:
            continue
        if section not in design["declared"]:
            design["errors"].append(f"no {section} section")
        elif design["declared"][section] != len(store):
            design["errors"].append(f"{section} declares {design['declared'][section]}, read {len(store)}")
    if design["units"] is None:
        design["errors"].append("no UNITS DISTANCE MICRONS")
    return design


def read_chains(path):
    instances = []
    errors = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
                errors.append(f"line {number} not understood")
                continue
            instances.append(words[3])
    return instances, errors


def read_changes(path):
    used = {}
    connects = []
    errors = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "use" and len(words) >= 3:
                if words[1] in used:
                    errors.append(f"line {number} uses {words[1]} again")
                used[words[1]] = " ".join(words[2:])
            elif words[0] == "connect" and len(words) == 4:
                connects.append(tuple(words[1:]))
            else:
                errors.append(f"line {number} not understood")
    return used, connects, errors


def pin_nets(design, names, masters):
    # A spare's connections are the nets on its signal pins, by name. What
    # those nets hold besides is judged by the tie and isolation checks.
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            if member[0] in names:
                net_of[member] = net
    result = {}
    for name in names:
        master = masters[design["components"][name][0]]
        result[name] = tuple((pin, net_of.get((name, pin))) for pin in sorted(master["pins"])
                             if master["pins"][pin]["use"] not in ("POWER", "GROUND"))
    return result


def family(master):
    match = re.match(r"(.+?)x(?:p?\d)", master)
    return match.group(1) if match else master.split("_ASAP7")[0]


def centre(component, masters, units):
    master, status, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return x + width * units / 2, y + height * units / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--base")
    parser.add_argument("--changes", help="change list of a metal-only ECO, with --base")
    args = parser.parse_args()
    if args.changes and not args.base:
        parser.error("--changes needs --base")
    report = Report()

    # Inputs
    kinds, settings, plan_errors = read_plan(args.plan)
    clusters = int(settings.get("clusters", 0))
    if not plan_errors and clusters <= 0:
        plan_errors.append("clusters is 0, not yet fixed")
    report.check("plan", not plan_errors, few(plan_errors) if plan_errors else
                 f"{len(kinds)} kinds, {sum(c for _, c in kinds.values())} cells a cluster, "
                 f"{clusters} clusters, pitch {settings['pitch_um']:g} um, reach {settings['reach_um']:g} um")
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    report.check("def", not design["errors"], few(design["errors"]) if design["errors"] else
                 f"{len(components)} components, {len(design['pins'])} pins, {len(design['nets'])} nets")
    if design["units"] is None or not components:
        print("spare-check: FAIL the DEF could not be read")
        return 1
    units = design["units"]
    used = {c[0] for c in components.values()} | {master for master, _ in kinds.values()}
    unknown = sorted(master for master in used if master not in masters or not masters[master]["size"])
    report.check("masters", not unknown, f"unknown {few(unknown)}" if unknown else
                 f"{len(used)} masters of the DEF and the plan, each with a size in the LEF")

    # Names and counts
    spares = {}
    misnamed = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in kinds:
            misnamed.append(name)
            continue
        spares[name] = (int(match.group(1)), match.group(2), int(match.group(3)))
    report.check("spare names", not misnamed and bool(spares),
                 f"not spare_cNN_<kind><k> of a planned kind: {few(misnamed)}" if misnamed else
                 f"{len(spares)} spares, each named spare_cNN_<kind><k>" if spares else "no spares")
    by_kind = defaultdict(int)
    wrong_master = []
    for name, (cluster, kind, index) in spares.items():
        by_kind[kind] += 1
        if components[name][0] != kinds[kind][0]:
            wrong_master.append(f"{name} {components[name][0]}")
    counts_good = all(by_kind[kind] == clusters * count for kind, (_, count) in kinds.items())
    report.check("spare counts", counts_good and clusters > 0 and not wrong_master,
                 ", ".join(f"{kind} {by_kind[kind]}/{clusters * count}" for kind, (_, count) in kinds.items())
                 + (f"; wrong master {few(wrong_master)}" if wrong_master else ""))
    members = defaultdict(set)
    for name, (cluster, kind, index) in spares.items():
        members[cluster].add((kind, index))
    full_set = {(kind, index) for kind, (_, count) in kinds.items() for index in range(count)}
    incomplete = [f"c{cluster:02d}" for cluster in sorted(members) if members[cluster] != full_set]
    absent = [f"c{cluster:02d}" for cluster in range(clusters) if cluster not in members]
    extra = [f"c{cluster:02d}" for cluster in sorted(members) if cluster >= clusters]
    found = f"c{min(members):02d} to c{max(members):02d}" if members else "none"
    problems = [f"incomplete {few(incomplete)}" if incomplete else "",
                f"missing {few(absent)}" if absent else "", f"beyond the plan {few(extra)}" if extra else ""]
    problems = [p for p in problems if p]
    report.check("clusters", not problems and clusters > 0,
                 f"{len(members)} found ({found}), {clusters} planned, "
                 + (", ".join(problems) if problems else "each complete"))

    # Change list
    # With a change list, the spares it uses are logic now, so reach, ties and
    # isolation are judged over the unused spares only.
    used = {}
    connects = []
    if args.changes:
        used, connects, change_errors = read_changes(args.changes)
        strangers = sorted(name for name in used if name not in spares)
        problems = change_errors + ([f"not a spare of the DEF: {few(strangers)}"] if strangers else []) \
            + (["no use line"] if not used else [])
        report.check("change list", not problems,
                     "; ".join(problems) if problems else
                     f"{len(used)} spares used, {len(connects)} connections, {len(spares) - len(used)} spares unused")
        absent = []
        for instance, pin, net in connects:
            if (instance, pin) not in design["nets"].get(net, ()):
                absent.append(f"{instance}/{pin} on {net}")
        report.check("change connections", not absent and bool(connects),
                     "no connect line" if not connects else
                     f"{len(connects)} of {len(connects)} in the DEF" if not absent else
                     f"{len(absent)} not in the DEF: {few(absent)}")
    active = {name: value for name, value in spares.items() if name not in used}
    scope = " of the unused spares" if args.changes else ""

    # Registers and reach
    registers = {}
    families = defaultdict(int)
    for name, component in components.items():
        master = masters.get(component[0])
        if name in spares or master is None or master["class"] == "BLOCK":
            continue
        if any(p["use"] == "CLOCK" and p["direction"] == "INPUT" for p in master["pins"].values()):
            registers[name] = component
            families[family(component[0])] += 1
    unplaced = [name for name, c in registers.items() if c[2] is None]
    report.check("registers", bool(registers) and not unplaced,
                 (f"{len(registers)} with a clock pin in the LEF: "
                  + ", ".join(f"{f} {n}" for f, n in sorted(families.items())))
                 + (f"; unplaced {few(unplaced)}" if unplaced else ""))
    reach = settings.get("reach_um", 0) * units
    bucket = max(reach, units)

    def distances(kind, pool):
        grid = defaultdict(list)
        sites = []
        for name, (_, spare_kind, _) in pool.items():
            if spare_kind == kind and components[name][2] is not None and components[name][0] in masters:
                point = centre(components[name], masters, units)
                sites.append(point)
                grid[(int(point[0] // bucket), int(point[1] // bucket))].append(point)
        found = {}
        for name, component in registers.items():
            if component[2] is None or not sites:
                continue
            x, y = centre(component, masters, units)
            column, row = int(x // bucket), int(y // bucket)
            nearest = min((abs(x - sx) + abs(y - sy)
                           for dc in (-1, 0, 1) for dr in (-1, 0, 1) for sx, sy in grid.get((column + dc, row + dr), ())),
                          default=None)
            if nearest is None or nearest > reach:
                nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in sites)
            found[name] = nearest
        return sites, found

    def worst_of(found):
        worst = -1.0
        worst_register = None
        for name, nearest in found.items():
            if nearest > worst:
                worst, worst_register = nearest, name
        return worst, worst_register

    for kind in kinds:
        sites, found = distances(kind, active)
        worst, worst_register = worst_of(found)
        beyond = sorted((name for name, nearest in found.items() if nearest > reach),
                        key=lambda name: (-found[name], name))
        if not sites:
            report.check(f"reach {kind}", False, f"no placed spare of this kind{scope}")
            continue
        detail = (f"worst {worst / units:.1f} um (limit {reach / units:g}) at {worst_register}"
                  + (f", {len(beyond)} registers beyond" if beyond else ""))
        if args.changes:
            before, _ = worst_of(distances(kind, spares)[1])
            detail = f"over the unused spares {detail} (every spare: {before / units:.1f} um)"
        # After a fix, the reach of the spares left over is the next fix's,
        # which the specification asks to be reported rather than met
        if args.changes:
            report.measure(f"reach {kind}", worst <= reach, detail)
        else:
            report.check(f"reach {kind}", worst <= reach, detail)
        if args.changes:
            for name in beyond:
                print(f"    out of reach: {name} {found[name] / units:.1f} um from the nearest unused {kind}")

    # Connections
    spare_pins = {}
    for name in active:
        master = masters.get(components[name][0])
        if master is None:
            continue
        for pin in master["pins"].values():
            if pin["use"] not in ("POWER", "GROUND"):
                spare_pins[(name, pin["name"])] = pin["direction"]
    pin_net = {}
    twice = []
    for net, connections in design["nets"].items():
        for connection in connections:
            if connection in spare_pins:
                if connection in pin_net:
                    twice.append(f"{connection[0]}/{connection[1]}")
                pin_net[connection] = net
    spare_nets = {net for net in pin_net.values()}

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        component = components.get(instance)
        master = masters.get(component[0]) if component else None
        if not master or pin not in master["pins"]:
            return "UNKNOWN"
        return master["pins"][pin]["direction"]

    def is_tie(name):
        master = masters[components[name][0]]
        signal = [p for p in master["pins"].values() if p["use"] not in ("POWER", "GROUND")]
        return bool(signal) and all(p["direction"] == "OUTPUT" for p in signal)

    ties = {name for name in active if components[name][0] in masters and is_tie(name)}
    floating = []
    badly_driven = []
    inputs = 0
    for (name, pin), pin_direction in sorted(spare_pins.items()):
        if pin_direction != "INPUT":
            continue
        inputs += 1
        net = pin_net.get((name, pin))
        if net is None:
            floating.append(f"{name}/{pin}")
            continue
        drivers = [(i, p) for i, p in design["nets"][net] if direction(i, p) not in ("INPUT",)]
        good = (len(drivers) == 1 and drivers[0][0] in ties
                and spares[drivers[0][0]][0] == spares[name][0])
        if not good:
            badly_driven.append(f"{name}/{pin} on {net}")
    report.check("spare inputs", not floating and not badly_driven and not twice and inputs > 0,
                 "no spare inputs" if not inputs else
                 f"{inputs} inputs{scope}, each on one tie output of its cluster" if not (floating or badly_driven or twice)
                 else "; ".join(part for part in (
                     f"floating {few(floating)}" if floating else "",
                     f"not driven by one tie of its cluster {few(badly_driven)}" if badly_driven else "",
                     f"on two nets {few(twice)}" if twice else "") if part))

    tie_nets = {pin_net[(name, pin)] for (name, pin), d in spare_pins.items()
                if name in ties and d == "OUTPUT" and (name, pin) in pin_net}
    foreign = [net for net in sorted(tie_nets) if any(i not in spares for i, _ in design["nets"][net])]
    report.check("tie nets", not foreign and bool(tie_nets),
                 "no tie nets" if not tie_nets else
                 f"{len(tie_nets)} nets{scope}, only spare pins" if not foreign else f"reach other pins: {few(foreign)}")

    busy = []
    outputs = 0
    for (name, pin), pin_direction in sorted(spare_pins.items()):
        if pin_direction == "INPUT":
            continue
        if name in ties and not components[name][0].startswith("TIEHI"):
            continue
        outputs += 1
        net = pin_net.get((name, pin))
        if net is not None and len(design["nets"][net]) > 1:
            busy.append(f"{name}/{pin} on {net}")
    report.check("spare outputs", not busy and outputs > 0,
                 "no spare outputs" if not outputs else
                 f"{outputs} outputs{scope}, each open or alone on its net" if not busy else f"connected: {few(busy)}")

    leaks = []
    for net in sorted(spare_nets):
        others = [f"{i}/{p}" for i, p in design["nets"][net] if i not in spares]
        if others:
            leaks.append(f"{net} to {others[0]}")
        elif net in design["clock_nets"]:
            leaks.append(f"{net} is a clock net")
    report.check("spare isolation", not leaks,
                 f"{len(spare_nets)} spare nets{scope}, no port, no other cell, no clock net" if not leaks
                 else f"{few(leaks)}")

    chained, chain_errors = read_chains(args.chains)
    in_chain = [name for name in chained if name in active]
    missing = [name for name in chained if name not in components]
    report.check("scan chains", not in_chain and not missing and not chain_errors and bool(chained),
                 f"{len(chained)} flops, no {'unused ' if args.changes else ''}spare" if not (in_chain or missing or chain_errors or not chained)
                 else "; ".join(part for part in (
                     f"spares chained {few(in_chain)}" if in_chain else "",
                     f"not in the DEF {few(missing)}" if missing else "",
                     few(chain_errors) if chain_errors else "",
                     "empty" if not chained else "") if part))

    # Placement
    loose = [f"{name} {components[name][1]}" for name in sorted(spares) if components[name][1] != "FIXED"]
    report.check("spare placement", not loose and bool(spares),
                 "no spares" if not spares else f"{len(spares)} FIXED" if not loose else f"not fixed: {few(loose)}")

    if args.base:
        base = read_def(args.base, ("COMPONENTS", "NETS") if args.changes else ("COMPONENTS",))
        base_spares = {name: c for name, c in base["components"].items() if name.startswith("spare_")}
        changed = [name for name, c in sorted(base_spares.items()) if components.get(name) != c]
        added = sorted(set(n for n in components if n.startswith("spare_")) - set(base_spares))
        problems = base["errors"] + [f"changed or missing {few(changed)}" if changed else "",
                                     f"added {few(added)}" if added else "",
                                     "no spares in the base" if not base_spares else ""]
        problems = [p for p in problems if p]
        report.check("base spares", not problems,
                     f"{len(base_spares)} of {len(base_spares)} unchanged, none added" if not problems
                     else "; ".join(problems))

        # Spares whose connections moved must be exactly the used ones
        if args.changes:
            common = sorted(name for name in base_spares if name in spares
                            and base_spares[name][0] == components[name][0] and components[name][0] in masters)
            now = pin_nets(design, set(common), masters)
            then = pin_nets(base, set(common), masters)
            moved = {name for name in common if now[name] != then[name]}
            unlisted = sorted(moved - set(used))
            idle = sorted(name for name in used if name in common and name not in moved)
            problems = [f"changed without a use line: {few(unlisted)}" if unlisted else "",
                        f"used but unchanged: {few(idle)}" if idle else ""]
            problems = [p for p in problems if p]
            report.check("spare changes", not problems and bool(common),
                         "; ".join(problems) if problems else
                         f"{len(moved)} spares with new connections, each with a use line, "
                         f"{len(common) - len(moved)} as in the base")

    if report.failed:
        print(f"spare-check: FAIL {len(report.failed)} of {report.count} checks ({few(report.failed, 4)})")
        return 1
    print(f"spare-check: PASS {report.count} checks, {len(spares)} spares in {clusters} clusters")
    if report.missed:
        print(f"spare-check: reach of the unused spares missed for {', '.join(report.missed)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"spare-check: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
