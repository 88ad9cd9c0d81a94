#!/usr/bin/env python3
"""Macros of a layout against those of its base: same set, same placement."""

import argparse
import re
import sys
from collections import Counter

from spare_check import Report, few, read_def, read_lef

MACRO_NAME = re.compile(r"fakeram|fakeregfile")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", help="every LEF of the layout; macros are then the CLASS BLOCK masters")
    parser.add_argument("--arrangement", action="store_true",
                        help="a layout in another outline: each macro keeps its row, its offset from the first "
                             "macro of its master along the row, its orientation and status")
    args = parser.parse_args()
    report = Report()

    # Layouts
    layouts = {}
    for label, path in (("base", args.base), ("layout", args.def_file)):
        design = read_def(path, ("COMPONENTS",))
        layouts[label] = design
        report.check(f"{label} def", not design["errors"],
                     few(design["errors"]) if design["errors"] else f"{len(design['components'])} components")
    if any(d["units"] is None for d in layouts.values()):
        print("macro-check: FAIL a DEF could not be read")
        return 1
    units = layouts["base"]["units"]

    # Macro masters
    used = {c[0] for d in layouts.values() for c in d["components"].values()}
    if args.lef:
        masters = read_lef(args.lef)
        unknown = sorted(used - set(masters))
        report.check("masters", not unknown, f"unknown {few(unknown)}" if unknown else
                     f"{len(used)} masters, each in the LEF")
        blocks = {m for m in used if m in masters and masters[m]["class"] == "BLOCK"}
        rule = "LEF CLASS BLOCK"
    else:
        blocks = {m for m in used if MACRO_NAME.match(m)}
        rule = "fakeram or fakeregfile master"
    macros = {label: {n: c for n, c in d["components"].items() if c[0] in blocks} for label, d in layouts.items()}
    kinds = Counter(c[0] for c in macros["base"].values())
    report.check("macros", bool(macros["base"]) and bool(macros["layout"]),
                 f"{len(macros['base'])} in the base ({', '.join(f'{m} {n}' for m, n in sorted(kinds.items()))}), "
                 f"{len(macros['layout'])} in the layout, by {rule}")

    # Same set
    lost = sorted(set(macros["base"]) - set(macros["layout"]))
    gained = sorted(set(macros["layout"]) - set(macros["base"]))
    swapped = sorted(n for n in set(macros["base"]) & set(macros["layout"])
                     if macros["base"][n][0] != macros["layout"][n][0])
    problems = [f"missing {few(lost)}" if lost else "", f"added {few(gained)}" if gained else "",
                f"other master {few(swapped)}" if swapped else ""]
    problems = [p for p in problems if p]
    report.check("macro set", not problems,
                 "; ".join(problems) if problems else f"the same {len(macros['base'])} names and masters in both")

    # Same placement
    def where(component):
        master, status, x, y, orient = component
        if x is None:
            return status
        return f"({x / units:.3f}, {y / units:.3f}) {orient} {status}"

    # In another outline a macro's place is its row among the rows of its
    # master, counted from the south, and its offset from the west-most macro
    # of that master
    def arranged(components):
        placed = {n: c for n, c in components.items() if c[2] is not None}
        result = {}
        for master in {c[0] for c in placed.values()}:
            group = {n: c for n, c in placed.items() if c[0] == master}
            rows = sorted({c[3] for c in group.values()})
            west = min(c[2] for c in group.values())
            for name, (master, status, x, y, orient) in group.items():
                result[name] = (master, status, x - west, rows.index(y), orient)
        return result

    if args.arrangement:
        seen = {label: arranged(m) for label, m in macros.items()}

        def where(component):
            master, status, offset, row, orient = component
            return f"row {row}, {offset / units:.3f} um from the first, {orient} {status}"
    else:
        seen = macros
    moved = [f"{n} {where(seen['base'][n])} to {where(seen['layout'][n])}"
             for n in sorted(set(seen["base"]) & set(seen["layout"]))
             if seen["base"][n][1:] != seen["layout"][n][1:]]
    unplaced = [n for n, c in macros["base"].items() if c[2] is None]
    statuses = sorted({c[1] for c in macros["base"].values()})
    report.check("macro placement", not moved and not unplaced,
                 f"moved {few(moved, 2)}" if moved else f"unplaced in the base {few(unplaced)}" if unplaced else
                 f"{len(macros['base'])} at the same "
                 f"{'row, offset' if args.arrangement else 'location'}, orientation and status ({', '.join(statuses)})")

    if report.failed:
        print(f"macro-check: FAIL {len(report.failed)} of {report.count} checks ({few(report.failed, 4)})")
        return 1
    print(f"macro-check: PASS {len(macros['base'])} macros unchanged")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"macro-check: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
