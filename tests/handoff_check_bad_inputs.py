#!/usr/bin/env python3
"""Spoil a copy of the hand-off views one way at a time; the hand-off check must fail each."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from decimal import Decimal

DESIGN = "beamish_tph"


def drop_lef_pin(text):
    return re.sub(r"\n  PIN tlp_sop\n.*?\n  END tlp_sop\n", "\n", text, count=1, flags=re.S)


def move_lef_pin(text):
    # apb_paddr[0] leaves the north edge for the same place on the south edge.
    def to_south(found):
        x1, y1, x2, y2 = (float(value) for value in found.group(2).split())
        return f"{found.group(1)}{x1:g} 0 {x2:g} {y2 - y1:g}"
    return re.sub(r"(  PIN apb_paddr\[0\]\n.*?RECT\s+)([\d. ]+?)(?= ;)", to_south, text, count=1, flags=re.S)


def group_end(text, start):
    """Index just past the group whose first brace follows start."""
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return end + 1
    return len(text)


def drop_liberty_pin(text):
    start = text.find('pin("tlp_sop")')
    if start < 0:
        return text
    start = text.rfind("\n", 0, start)
    return text[:start] + text[group_end(text, start):]


def narrow_liberty_bus(text):
    return re.sub(r'(type \("mesh_req_addr"\) \{.*?bit_to : )6;', r"\g<1>7;", text, count=1, flags=re.S)


def raise_scan_hold(text):
    # A nanosecond more hold at scan_in[0], more than a chain hand-over gives
    start = text.find('pin("scan_in[0]")')
    if start < 0:
        return text
    end = group_end(text, start)
    pin = text[start:end]
    position = 0
    while True:
        found = re.search(r"timing\(\)\s*\{\s*related_pin\s*:\s*\"\w+\"\s*;\s*timing_type\s*:\s*hold_rising", pin[position:])
        if not found:
            break
        group = position + found.start()
        close = group_end(pin, group)
        raised = re.sub(r"-?\d+(?:\.\d+)?(?=[,\"])", lambda number: f"{float(number.group()) + 1000:g}", pin[group:close])
        pin = pin[:group] + raised + pin[close:]
        position = group + len(raised)
    return text[:start] + pin + text[end:]


def drop_scan_output_arcs(text):
    start = text.find('pin("scan_out[5]")')
    if start < 0:
        return text
    end = group_end(text, start)
    pin = text[start:end]
    while True:
        found = re.search(r"\n\s*timing\(\)\s*\{", pin)
        if not found:
            break
        pin = pin[:found.start()] + pin[group_end(pin, found.start()):]
    return text[:start] + pin + text[end:]


def move_spare(text):
    # The first spare cell 0.216 um east, four placement sites
    def east(found):
        return f"{found.group(1)}{Decimal(found.group(2)) + Decimal('0.216')}{found.group(3)}"
    return re.sub(r"^(spare_\S+ \S+ )([\d.]+)( )", east, text, count=1, flags=re.M)


def empty_spare_map(text):
    return "".join(line for line in text.splitlines(keepends=True) if line.startswith("#"))


def unmark_used_spare(text):
    return re.sub(r" used$", "", text, count=1, flags=re.M)


def fast_from_slow(text):
    # Slow delays under the fast view's name, like a view written with both corners loaded
    return text.replace("library (beamish_tph_ss)", "library (beamish_tph_ff)", 1)


# (name, view spoiled, view it is made from, spoiling, check and words expected in its FAIL line)
CASES = [
    ("LEF pin dropped", ".lef", ".lef", drop_lef_pin, "lef pins", "missing from the LEF: tlp_sop"),
    ("LEF pin moved south", ".lef", ".lef", move_lef_pin, "lef pin places",
     "apb_paddr[0] is on the south edge on M5 in the LEF, on the north edge on M5 in the DEF"),
    ("Liberty port removed", "_ss.lib", "_ss.lib", drop_liberty_pin, "liberty ss ports", "missing from the view: tlp_sop"),
    ("Liberty bus narrowed", "_tt.lib", "_tt.lib", narrow_liberty_bus, "liberty tt buses",
     "mesh_req_addr is output [51:7]"),
    ("fast view with slow delays", "_ff.lib", "_ss.lib", fast_from_slow, "corner order", "fastest clk_core"),
    ("typical view missing", "_tt.lib", None, None, "views present", "missing or empty: beamish_tph_tt.lib"),
    ("shift hold raised", "_shift_ff.lib", "_shift_ff.lib", raise_scan_hold, "liberty shift_ff scan hand-over",
     "scan_in[0] hold -"),
    ("shift output arcs removed", "_shift_ss.lib", "_shift_ss.lib", drop_scan_output_arcs, "liberty shift_ss scan arcs",
     "scan_out[5] has no clock-to-output arc"),
    ("slow shift view missing", "_shift_ss.lib", None, None, "views present", "missing or empty: beamish_tph_shift_ss.lib"),
    ("spare cell moved", "_spares.txt", "_spares.txt", move_spare, "spares match", "in the map, "),
    ("spare map emptied", "_spares.txt", "_spares.txt", empty_spare_map, "spares present", "0 spare cells in the map"),
]

# With a metal revision's change list only
CHANGE_CASES = [
    ("used spare unmarked", "_spares.txt", "_spares.txt", unmark_used_spare, "spares marked used", "differing: spare_"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--changes")
    args = parser.parse_args()

    cases = CASES + (CHANGE_CASES if args.changes else [])
    extra = ["--changes", args.changes] if args.changes else []
    missed = 0
    for name, view, source, spoil, check, words in cases:
        folder = os.path.join(args.work, name.replace(" ", "_"))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        # Views left as they are go in as links, the spoiled one as a file.
        for entry in os.listdir(args.dir):
            if entry.startswith(DESIGN) and entry != DESIGN + view:
                os.symlink(os.path.abspath(os.path.join(args.dir, entry)), os.path.join(folder, entry))
        if spoil:
            with open(os.path.join(args.dir, DESIGN + source)) as stream:
                text = stream.read()
            spoiled = spoil(text)
            if spoiled == text:
                print(f"ERROR {name}: the view did not change")
                missed += 1
                continue
            with open(os.path.join(folder, DESIGN + view), "w") as stream:
                stream.write(spoiled)

        result = subprocess.run([sys.executable, "checks/handoff_check.py", "--dir", folder, "--def", args.def_file,
                                 "--timer", args.timer, "--tech-lef", args.tech_lef] + extra, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith(f"FAIL {check}:")]
        caught = result.returncode != 0 and any(words in line for line in lines)
        print(f"{'caught' if caught else 'MISSED'} {name}: exit {result.returncode}, "
              + (lines[0] if lines else f"no FAIL {check}"))
        missed += not caught
    print(f"bad inputs: {len(cases) - missed} of {len(cases)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
