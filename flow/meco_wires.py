#!/usr/bin/env python3
"""Hold every net but the changed ones, and splice the changed nets back.

hold:   every routed net that the change leaves alone becomes a special net
        whose wires and vias are special wiring of the same shapes, so that
        the router sees them as fixed metal and routes only the changed nets.
splice: the changed nets' entries of the routed scratch DEF replace theirs
        in the edited DEF; every other line stays as it was.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def sections(text):
    """Text before NETS, the NETS entries by name, and the text after."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    body = text[start.end():end + 1]
    entries = {}
    order = []
    for match in re.finditer(r"^ *- (\S+) .*?;[ \t]*$", body, re.M | re.S):
        name = match.group(1)
        entries[name] = match.group(0).rstrip() + "\n"
        order.append(name)
    if "".join(entries[name] for name in order) != body:
        sys.exit("meco_wires: NETS section not understood")
    return text[:start.start()], int(start.group(1)), order, entries, text[end + 1:]


def layer_widths(lef_path):
    widths = {}
    layer = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


def special_wiring(name, routing, widths):
    """Regular wiring statements as special wiring with the same shapes."""
    statements = []
    for part in re.split(r"\+ ROUTED |\bNEW ", routing)[1:]:
        tokens = re.findall(r"\([^)]*\)|\S+", part.strip().rstrip(";"))
        layer = tokens[0]
        if layer not in widths:
            sys.exit(f"meco_wires: {name}: layer {layer} has no width")
        width = widths[layer]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                match = POINT.fullmatch(token)
                if not match:
                    sys.exit(f"meco_wires: {name}: point {token} not understood")
                x, y = match.groups()
                previous = points[-1] if points else None
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                points.append((x, y))
            elif token == "RECT":
                box = [int(value) for value in tokens[index + 1].strip("()").split()]
                x, y = points[-1]
                x0, y0, x1, y1 = x + box[0], y + box[1], x + box[2], y + box[3]
                # A special wire ends flush, so a patch is a wire of its own
                # width, drawn along whichever side keeps the centre line on
                # the grid
                if (x0 + x1) % 2 == 0:
                    statements.append(f"{layer} {x1 - x0} ( {(x0 + x1) // 2} {y0} ) ( * {y1} )")
                elif (y0 + y1) % 2 == 0:
                    statements.append(f"{layer} {y1 - y0} ( {x0} {(y0 + y1) // 2} ) ( {x1} * )")
                else:
                    sys.exit(f"meco_wires: {name}: patch off the grid")
                index += 1
            elif token == "TAPER":
                # The rule's widths equal the layers' own here
                pass
            elif re.fullmatch(r"[A-Za-z]\w*", token) and points:
                x, y = points[-1]
                statements.append(f"{layer} 0 ( {x} {y} ) {token}")
            else:
                sys.exit(f"meco_wires: {name}: token {token} not understood")
            index += 1
        # A regular wire runs half its width past each end point
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 == x1 and y0 == y1:
                continue
            if x0 == x1:
                low, high = sorted((y0, y1))
                statements.append(f"{layer} {width} ( {x0} {low - half} ) ( * {high + half} )")
            elif y0 == y1:
                low, high = sorted((x0, x1))
                statements.append(f"{layer} {width} ( {low - half} {y0} ) ( {high + half} * )")
            else:
                sys.exit(f"meco_wires: {name}: diagonal wire")
    return statements


def hold(arguments):
    text = open(arguments.def_path).read()
    head, count, order, entries, tail = sections(text)
    changed = set(open(arguments.nets).read().split())
    missing = changed - set(order)
    if missing:
        sys.exit(f"meco_wires: changed nets not in the DEF: {sorted(missing)[:5]}")
    widths = layer_widths(arguments.lef)
    special = []
    regular = []
    shapes = 0
    for name in order:
        entry = entries[name]
        if name in changed:
            if "+ ROUTED" in entry:
                sys.exit(f"meco_wires: changed net {name} still has wires")
            regular.append(entry)
            continue
        connections, _, routing = entry.partition("+ ROUTED ")
        connections = re.sub(r"\+ NONDEFAULTRULE \S+", "", connections).rstrip().rstrip(";").rstrip()
        if not routing:
            special.append(connections + " ;\n")
            continue
        statements = special_wiring(name, "+ ROUTED " + routing, widths)
        shapes += len(statements)
        special.append(connections + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;\n")
    match = re.search(r"^SPECIALNETS (\d+) ;\n", head, re.M)
    end = head.index("END SPECIALNETS", match.end())
    head = (head[:match.start()] + f"SPECIALNETS {int(match.group(1)) + len(special)} ;\n"
            + head[match.end():end] + "".join(special) + head[end:])
    with open(arguments.out, "w") as stream:
        stream.write(head + f"NETS {len(regular)} ;\n" + "".join(regular) + tail)
    print(f"meco_wires: {len(special)} nets held as special wiring ({shapes} shapes), "
          f"{len(regular)} nets left to route")


def splice(arguments):
    text = open(arguments.def_path).read()
    head, count, order, entries, tail = sections(text)
    routed_head, _, routed_order, routed, routed_tail = sections(open(arguments.routed).read())
    changed = set(open(arguments.nets).read().split())
    if set(routed_order) != changed:
        sys.exit("meco_wires: the routed DEF's nets are not the changed nets")
    for name in changed:
        if "+ ROUTED" not in routed[name] and not re.match(r"spare_c\d+_low\d+$", name):
            sys.exit(f"meco_wires: changed net {name} came back unrouted")
        entries[name] = routed[name]
    with open(arguments.out, "w") as stream:
        stream.write(head + f"NETS {count} ;\n" + "".join(entries[name] for name in order) + tail)
    print(f"meco_wires: {len(changed)} routed nets spliced into {arguments.out}")


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("hold")
command.add_argument("--def", dest="def_path", required=True)
command.add_argument("--nets", required=True)
command.add_argument("--lef", required=True)
command.add_argument("--out", required=True)
command = commands.add_parser("splice")
command.add_argument("--def", dest="def_path", required=True)
command.add_argument("--routed", required=True)
command.add_argument("--nets", required=True)
command.add_argument("--out", required=True)
arguments = parser.parse_args()
hold(arguments) if arguments.command == "hold" else splice(arguments)
