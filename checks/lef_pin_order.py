#!/usr/bin/env python3
"""Two abstracts of the block have the same pins, on the same edges, in the same order along each edge."""

import argparse
import re
import sys
from collections import Counter

EDGES = ("west", "east", "north", "south")
SUPPLY_USES = ("POWER", "GROUND")
# Half a database unit at 1000 per micron
TOUCH_UM = 0.0005
# Pin statements that carry nothing compared here
IGNORED_PIN_STATEMENTS = ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                          "MUSTJOIN", "PROPERTY")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def number(word, line_number):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"line {line_number}: '{word}' is not a number") from None


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    pin = None
    in_port = False
    in_obs = False
    layer = None
    seen_text = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            seen_text = True
            keyword = words[0]

            # Port geometry
            if in_port:
                if keyword == "END" and len(words) == 1:
                    in_port = False
                elif keyword == "LAYER" and len(words) >= 2:
                    layer = words[1]
                elif keyword == "RECT" and words[-1] == ";":
                    values = words[1:-1]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    if len(values) != 4:
                        raise Unreadable(f"line {line_number}: RECT of pin {pin['name']} without four coordinates")
                    if layer is None:
                        raise Unreadable(f"line {line_number}: RECT of pin {pin['name']} before any LAYER")
                    x0, y0, x1, y1 = (number(v, line_number) for v in values)
                    pin["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif keyword == "CLASS":
                    pass
                else:
                    raise Unreadable(f"line {line_number}: cannot read '{keyword}' in a port of pin {pin['name']}")
                continue

            # Pin statements
            if pin is not None:
                if keyword == "END":
                    if words[1:] != [pin["name"]]:
                        raise Unreadable(f"line {line_number}: pin {pin['name']} closed by '{line.strip()}'")
                    pin = None
                elif keyword == "PORT" and len(words) == 1:
                    in_port = True
                    layer = None
                    pin["ports"] += 1
                elif keyword in ("DIRECTION", "USE") and len(words) >= 3 and words[-1] == ";":
                    pin[keyword] = words[1]
                elif keyword in IGNORED_PIN_STATEMENTS or keyword.startswith("ANTENNA"):
                    pass
                else:
                    raise Unreadable(f"line {line_number}: cannot read '{keyword}' in pin {pin['name']}")
                continue

            # Blockages are not compared
            if in_obs:
                if keyword == "END" and len(words) == 1:
                    in_obs = False
                continue

            # Macro statements
            if macro:
                if keyword == "END" and words[1:] == [macro]:
                    macro = False
                elif keyword == "PIN" and len(words) == 2:
                    if words[1] in pins:
                        raise Unreadable(f"line {line_number}: pin {words[1]} twice")
                    pin = {"name": words[1], "DIRECTION": None, "USE": "SIGNAL", "ports": 0, "rects": []}
                    pins[words[1]] = pin
                elif keyword == "OBS":
                    in_obs = True
                elif keyword == "SIZE":
                    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                        raise Unreadable(f"line {line_number}: cannot read '{line.strip()}'")
                    size = (number(words[1], line_number), number(words[3], line_number))
                elif keyword == "ORIGIN":
                    if len(words) < 3 or number(words[1], line_number) != 0 or number(words[2], line_number) != 0:
                        raise Unreadable(f"line {line_number}: an ORIGIN other than 0 0 is not handled")
                continue

            if keyword == "MACRO" and len(words) == 2:
                if macro is False:
                    raise Unreadable(f"line {line_number}: a second MACRO ({words[1]})")
                macro = words[1]

    if not seen_text:
        raise Unreadable("the file is empty")
    if macro is None:
        raise Unreadable("no MACRO")
    if pin is not None or in_port:
        raise Unreadable(f"pin {pin['name']} is not closed")
    if macro:
        raise Unreadable(f"MACRO {macro} is not closed")
    if size is None:
        raise Unreadable("no SIZE in the MACRO")
    if size[0] <= 0 or size[1] <= 0:
        raise Unreadable(f"SIZE {size[0]} BY {size[1]} is empty")
    if not pins:
        raise Unreadable("no PIN in the MACRO")
    for name, pin in pins.items():
        if not pin["ports"]:
            raise Unreadable(f"pin {name} has no PORT")
        if not pin["rects"]:
            raise Unreadable(f"pin {name} has no RECT in its ports")
    return size, pins


def is_supply(pin):
    return pin["USE"] in SUPPLY_USES


def placement(pin, size):
    """The edge a signal pin stands on and its position along that edge, or a problem instead of the edge."""
    width, height = size
    touched = {}
    for _, x0, y0, x1, y1 in pin["rects"]:
        if x0 < -TOUCH_UM or y0 < -TOUCH_UM or x1 > width + TOUCH_UM or y1 > height + TOUCH_UM:
            return "outside the outline", None
        for edge, touches, low, high in (("west", x0 <= TOUCH_UM, y0, y1),
                                         ("east", x1 >= width - TOUCH_UM, y0, y1),
                                         ("south", y0 <= TOUCH_UM, x0, x1),
                                         ("north", y1 >= height - TOUCH_UM, x0, x1)):
            if touches:
                span = touched.setdefault(edge, [low, high])
                span[0] = min(span[0], low)
                span[1] = max(span[1], high)
    if not touched:
        return "on no edge", None
    if len(touched) > 1:
        return "on " + " and ".join(sorted(touched)), None
    edge, (low, high) = next(iter(touched.items()))
    return edge, (low + high) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the abstract to match, for example release 1.1's")
    parser.add_argument("candidate", help="the abstract under check")
    args = parser.parse_args()

    abstracts = []
    for path in (args.reference, args.candidate):
        try:
            abstracts.append(read_abstract(path))
        except (Unreadable, OSError, UnicodeDecodeError) as problem:
            print(f"FAIL read {path}: {problem}")
            print("lef pin order: cannot compare")
            return 1
    (reference_size, reference), (candidate_size, candidate) = abstracts
    report = Report()
    print(f"NOTE size: reference {reference_size[0]:g} x {reference_size[1]:g} um, "
          f"candidate {candidate_size[0]:g} x {candidate_size[1]:g} um")

    # Names
    common = sorted(set(reference) & set(candidate))
    only_reference = sorted(set(reference) - set(candidate))
    only_candidate = sorted(set(candidate) - set(reference))
    supply = [n for n in common if is_supply(reference[n]) or is_supply(candidate[n])]
    signal = [n for n in common if n not in supply]
    detail = f"{len(common)} pins in both ({len(signal)} signal, {len(supply)} supply)"
    if only_reference:
        detail += f"; {len(only_reference)} only in the reference: {', '.join(only_reference[:5])}"
    if only_candidate:
        detail += f"; {len(only_candidate)} only in the candidate: {', '.join(only_candidate[:5])}"
    report.check("names", not only_reference and not only_candidate, detail)

    # Direction and use
    kinds = Counter(reference[n]["DIRECTION"] or "no DIRECTION" for n in common)
    differing = [f"{n} {reference[n]['DIRECTION']} {reference[n]['USE']} against "
                 f"{candidate[n]['DIRECTION']} {candidate[n]['USE']}" for n in common
                 if (reference[n]["DIRECTION"], reference[n]["USE"]) != (candidate[n]["DIRECTION"], candidate[n]["USE"])]
    report.check("directions", not differing,
                 f"{len(common) - len(differing)} of {len(common)} pins with the same DIRECTION and USE ("
                 + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")"
                 + (f"; differ: {'; '.join(differing[:5])}" if differing else ""))

    # Supply pins by layer
    layers = {}
    differing = []
    for name in supply:
        reference_layers = sorted({rect[0] for rect in reference[name]["rects"]})
        candidate_layers = sorted({rect[0] for rect in candidate[name]["rects"]})
        layers[name] = f"{name} {reference[name]['USE']} on {' '.join(reference_layers)}"
        if reference_layers != candidate_layers:
            differing.append(f"{name} on {' '.join(reference_layers)} against {' '.join(candidate_layers)}")
    report.check("supply layers", not differing,
                 (", ".join(layers[n] for n in supply) if supply else "no supply pins")
                 + (f"; differ: {'; '.join(differing)}" if differing else ""))

    # Edges
    reference_place = {n: placement(reference[n], reference_size) for n in signal}
    candidate_place = {n: placement(candidate[n], candidate_size) for n in signal}
    unplaced = [f"{n} {where[n][0]} in the {side}" for side, where in (("reference", reference_place),
                                                                       ("candidate", candidate_place))
                for n in signal if where[n][0] not in EDGES]
    moved = [f"{n} {reference_place[n][0]} to {candidate_place[n][0]}" for n in signal
             if reference_place[n][0] in EDGES and candidate_place[n][0] in EDGES
             and reference_place[n][0] != candidate_place[n][0]]
    counts = Counter(reference_place[n][0] for n in signal)
    detail = (f"{len(signal) - len(moved) - len(unplaced)} of {len(signal)} signal pins on the same edge ("
              + ", ".join(f"{counts[e]} {e}" for e in EDGES) + ")")
    if moved:
        detail += f"; moved: {', '.join(moved[:5])}"
    if unplaced:
        detail += f"; {', '.join(unplaced[:5])}"
    report.check("edges", not moved and not unplaced, detail)

    # Order along each edge, west and east from south to north, north and south from west to east
    for edge in EDGES:
        names = [n for n in signal if reference_place[n][0] == edge and candidate_place[n][0] == edge]
        reference_order = sorted(names, key=lambda n: (reference_place[n][1], n))
        candidate_order = sorted(names, key=lambda n: (candidate_place[n][1], n))
        out_of_place = [i for i, (a, b) in enumerate(zip(reference_order, candidate_order)) if a != b]
        detail = f"{len(names)} pins"
        if out_of_place:
            first = out_of_place[0]
            detail += (f", {len(out_of_place)} out of place, first at position {first + 1}: "
                       f"{reference_order[first]} in the reference, {candidate_order[first]} in the candidate")
        else:
            detail += " in the same order"
        report.check(f"order {edge}", not out_of_place, detail)

    print(f"lef pin order: {report.failures} failure(s)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
