#!/usr/bin/env python3
"""Spoil a copy of the abstract one way at a time; the pin order check must fail each and pass the good copies."""

import argparse
import os
import re
import subprocess
import sys

NUMBER = r"-?\d+(?:\.\d+)?"


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def outline(lines):
    for line in lines:
        match = re.match(rf"\s*SIZE ({NUMBER}) BY ({NUMBER}) ;", line)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise SystemExit("lef-pin-order bad inputs: no SIZE in the abstract")


def pin_spans(lines):
    """Each pin's first and last line index, and its port's, in file order."""
    spans = []
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if name is None and len(words) == 2 and words[0] == "PIN":
            name, start, port, use = words[1], index, None, "SIGNAL"
        elif name is not None:
            if words[:1] == ["USE"]:
                use = words[1]
            elif words == ["PORT"]:
                port = [index, None]
            elif words == ["END"] and port and port[1] is None:
                port[1] = index
            elif words == ["END", name]:
                spans.append({"name": name, "start": start, "end": index, "port": port, "use": use})
                name = None
    return spans


def signal_pins_by_edge(lines):
    """Single-rectangle signal pins on each edge, sorted along it."""
    width, height = outline(lines)
    edges = {"north": [], "south": [], "west": [], "east": []}
    for pin in pin_spans(lines):
        rects = [re.findall(NUMBER, lines[i]) for i in range(pin["port"][0], pin["port"][1])
                 if lines[i].split()[:1] == ["RECT"]]
        if pin["use"] != "SIGNAL" or len(rects) != 1:
            continue
        x0, y0, x1, y1 = (float(v) for v in rects[0])
        for edge, touches, along in (("west", x0 <= 0, y0), ("east", x1 >= width, y0),
                                     ("south", y0 <= 0, x0), ("north", y1 >= height, x0)):
            if touches:
                edges[edge].append((along, pin))
                break
    return {edge: [pin for _, pin in sorted(found, key=lambda item: item[0])] for edge, found in edges.items()}


def swap_neighbours(lines):
    for edge, pins in signal_pins_by_edge(lines).items():
        if len(pins) >= 2:
            first, second = pins[0], pins[1]
            spoiled = list(lines)
            first_port = lines[first["port"][0]:first["port"][1] + 1]
            second_port = lines[second["port"][0]:second["port"][1] + 1]
            # The later block first, so the earlier indices stay valid
            for pin, port in sorted(((first, second_port), (second, first_port)),
                                    key=lambda item: -item[0]["port"][0]):
                spoiled[pin["port"][0]:pin["port"][1] + 1] = port
            return spoiled, f"order {edge}"
    return lines, "order"


def move_to_opposite_edge(lines):
    width, height = outline(lines)
    for edge, pins in signal_pins_by_edge(lines).items():
        if pins:
            pin = pins[len(pins) // 2]
            spoiled = list(lines)
            for index in range(pin["port"][0], pin["port"][1]):
                match = re.match(rf"(\s*RECT\s+)({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})(.*)", lines[index], re.S)
                if match:
                    x0, y0, x1, y1 = (float(v) for v in match.group(2, 3, 4, 5))
                    if edge in ("west", "east"):
                        x0, x1 = width - x1, width - x0
                    else:
                        y0, y1 = height - y1, height - y0
                    spoiled[index] = f"{match.group(1)}{fmt(x0)} {fmt(y0)} {fmt(x1)} {fmt(y1)}{match.group(6)}"
            return spoiled, "edges"
    return lines, "edges"


def remove_pin(lines):
    pins = [pin for pin in pin_spans(lines) if pin["use"] == "SIGNAL"]
    pin = pins[len(pins) // 2]
    return lines[:pin["start"]] + lines[pin["end"] + 1:], "names"


def remove_size(lines):
    return [line for line in lines if not re.match(r"\s*SIZE ", line)], "read"


def remove_port(lines):
    pin = next(pin for pin in pin_spans(lines) if pin["use"] == "SIGNAL")
    return lines[:pin["port"][0]] + lines[pin["port"][1] + 1:], "read"


def empty(lines):
    return [], "read"


def scale(lines, width, height):
    old_width, old_height = outline(lines)
    x_scale, y_scale = width / old_width, height / old_height
    scaled = []
    for line in lines:
        size = re.match(rf"(\s*SIZE ){NUMBER} BY {NUMBER}(.*)", line, re.S)
        rect = re.match(rf"(\s*RECT\s+)({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})(.*)", line, re.S)
        if size:
            line = f"{size.group(1)}{fmt(width)} BY {fmt(height)}{size.group(2)}"
        elif rect:
            x0, y0, x1, y1 = (float(v) for v in rect.group(2, 3, 4, 5))
            line = (f"{rect.group(1)}{fmt(x0 * x_scale)} {fmt(y0 * y_scale)} "
                    f"{fmt(x1 * x_scale)} {fmt(y1 * y_scale)}{rect.group(6)}")
        scaled.append(line)
    return scaled


CASES = [
    ("two pins swapped", swap_neighbours),
    ("pin on the opposite edge", move_to_opposite_edge),
    ("pin removed", remove_pin),
    ("no SIZE", remove_size),
    ("pin without a port", remove_port),
    ("empty file", empty),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the abstract to match")
    parser.add_argument("--abstract", required=True, help="the abstract to spoil")
    parser.add_argument("--work", required=True)
    parser.add_argument("--scaled-size", nargs=2, type=float, default=(187.9, 110.4), metavar=("WIDTH", "HEIGHT"),
                        help="outline of the scaled good copy in um")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    with open(args.abstract) as stream:
        lines = stream.readlines()

    def run(candidate):
        return subprocess.run([sys.executable, "checks/lef_pin_order.py", args.reference, candidate],
                              capture_output=True, text=True)

    # Good copies
    failed = 0
    width, height = args.scaled_size
    controls = [("as it is", args.abstract)]
    scaled = os.path.join(args.work, "scaled.lef")
    with open(scaled, "w") as stream:
        stream.writelines(scale(lines, width, height))
    controls.append((f"scaled to {fmt(width)} x {fmt(height)} um", scaled))
    for name, candidate in controls:
        result = run(candidate)
        problems = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        passed = result.returncode == 0 and not problems
        print(f"{'passed' if passed else 'FAILED'} {name}: exit {result.returncode}"
              + (f", {'; '.join(problems[:3]) or result.stderr.strip()[-300:]}" if not passed else ""))
        failed += not passed

    # Bad copies
    for name, spoil in CASES:
        spoiled, expected = spoil(lines)
        if spoiled == lines:
            print(f"ERROR {name}: the abstract did not change")
            failed += 1
            continue
        candidate = os.path.join(args.work, name.replace(" ", "_") + ".lef")
        with open(candidate, "w") as stream:
            stream.writelines(spoiled)
        result = run(candidate)
        caught = result.returncode != 0 and f"FAIL {expected}" in result.stdout
        print(f"{'caught' if caught else 'MISSED'} {name}: exit {result.returncode}, "
              f"{'FAIL ' + expected if caught else 'no FAIL ' + expected}")
        failed += not caught
    print(f"bad inputs: {len(controls)} good copies, {len(CASES)} bad ones, {failed} wrong")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
