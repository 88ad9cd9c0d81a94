#!/usr/bin/env python3
"""Spare-cell map of the routed block, from its DEF."""

import argparse
import os
import re
import sys
from decimal import Decimal

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    sys.exit(f"handoff-spares: FAIL {message}")


def spare_cells(path):
    """Die origin, DEF units and (instance, master, x, y, orientation) of every spare_* component."""
    units = origin = None
    spares = []
    section = ended = False
    record = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    origin = (min(numbers[0::2]), min(numbers[1::2]))
                elif words[:1] == ["COMPONENTS"]:
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            for word in words:
                if word != ";":
                    record.append(word)
                    continue
                if len(record) < 3 or record[0] != "-":
                    fail(f"{path}: component record {' '.join(record[:6])}")
                if record[1].startswith("spare_"):
                    spares.append(placement(record, path))
                record = []
    if units is None or origin is None or not ended or record:
        fail(f"{path}: UNITS, DIEAREA or a whole COMPONENTS section is missing")
    return origin, units, spares


def placement(record, path):
    name, master = record[1], record[2]
    for index in range(3, len(record) - 6):
        if record[index] == "+" and record[index + 1] in ("PLACED", "FIXED", "COVER"):
            opening, x, y, closing, orientation = record[index + 2:index + 7]
            if opening != "(" or closing != ")" or orientation not in ORIENTATIONS:
                fail(f"{path}: placement of {name} not understood")
            return name, master, int(x), int(y), orientation
    fail(f"{path}: spare cell {name} is not placed")


def microns(value, units):
    """Exact, with at least three decimals."""
    places = 3
    while 10 ** places % units and places < 9:
        places += 1
    return f"{Decimal(value) / Decimal(units):.{places}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="map to write")
    parser.add_argument("--changes", help="change list of a metal revision, whose used spares are marked")
    args = parser.parse_args()

    used = {}
    if args.changes:
        with open(args.changes) as stream:
            for line in stream:
                words = line.split("#")[0].split()
                if words[:1] == ["use"]:
                    used[words[1]] = " ".join(words[2:])
        if not used:
            fail(f"{args.changes}: no use line")

    (x0, y0), units, spares = spare_cells(args.def_file)
    lines = [f"# Spare cells of beamish_tph, from {os.path.basename(args.def_file)}",
             "# Places in um from the die's lower-left corner, as in the LEF; orientation as in the DEF",
             "# instance master x y orientation"]
    if used:
        lines.insert(2, f"# A sixth word 'used' marks the {len(used)} spare cells that the metal change of "
                        f"{os.path.basename(args.changes)} puts to work")
    for name, master, x, y, orientation in sorted(spares):
        mark = " used" if name in used else ""
        lines.append(f"{name} {master} {microns(x - x0, units)} {microns(y - y0, units)} {orientation}{mark}")
    unknown = set(used) - {spare[0] for spare in spares}
    if unknown:
        fail(f"used spares not in the DEF: {sorted(unknown)}")
    with open(args.out + ".new", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"handoff: {os.path.basename(args.out)} written, {len(spares)} spare cells")


if __name__ == "__main__":
    main()
