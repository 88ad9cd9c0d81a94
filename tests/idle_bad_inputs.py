#!/usr/bin/env python3
"""Spoiled power tables and activities must each fail the grouping, and the unspoiled pair must pass."""

import argparse
import os
import re
import subprocess
import sys


def run_groups(args, table, activity):
    command = [sys.executable, os.path.join(os.path.dirname(__file__), "..", "checks", "power_groups.py"),
               "--netlist", args.netlist, "--lef", *args.lef, "--macro-lib", *args.macro_lib,
               "--run", "case", table, activity]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("power_groups:")]
    return result.returncode, lines[-1] if lines else result.stderr.strip()[-200:]


def write(path, lines):
    with open(path, "w") as stream:
        stream.writelines(lines)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-lib", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    with open(args.table) as stream:
        table = stream.readlines()
    with open(args.activity) as stream:
        activity = stream.readlines()

    clock_pin = re.compile(r"u_request_rf\.u_macro(\.|\t)rclk\b")
    activity_lines = [number for number, line in enumerate(activity) if clock_pin.search(line)]
    flop_rows = [number for number, line in enumerate(table) if "\tSDFH" in line]
    if len(activity_lines) != 1 or not flop_rows:
        print("idle_bad_inputs: FAIL the unspoiled inputs lack the request file's read clock or a flop")
        return 1
    pin_line = activity_lines[0]
    numbers = re.findall(r"[0-9.]+e[+-]?\d+|\d+\.\d+|\d+", activity[pin_line])
    faster = activity[pin_line].replace(numbers[-2], f"{float(numbers[-2]) * 10:g}", 1)

    cases = [
        ("flop row left out of the table", write(f"{args.work}/no_flop.tsv", table[:flop_rows[0]] + table[flop_rows[0] + 1:]),
         args.activity, "missing from the table"),
        ("table header of another kind", write(f"{args.work}/header.tsv", ["instance\tcell\tpower_w\n"] + table[1:]),
         args.activity, "is not an instance power table's"),
        ("read clock left out of the activity", args.table,
         write(f"{args.work}/no_clock.txt", activity[:pin_line] + activity[pin_line + 1:]), "no activity for macro clock pin"),
        ("read clock ten times faster than the table", args.table,
         write(f"{args.work}/fast_clock.txt", activity[:pin_line] + [faster] + activity[pin_line + 1:]),
         "more than its internal power"),
    ]

    failures = 0
    status, line = run_groups(args, args.table, args.activity)
    if status != 0:
        print(f"idle_bad_inputs: FAIL the unspoiled table and activity do not pass: {line}")
        failures += 1
    for name, table_path, activity_path, expected in cases:
        status, line = run_groups(args, table_path, activity_path)
        if status == 0:
            print(f"MISSED: {name}")
            failures += 1
        elif expected not in line:
            print(f"idle_bad_inputs: FAIL {name} failed for another reason: {line}")
            failures += 1
        else:
            print(f"caught: {name}: {line.replace('power_groups: FAIL ', '')}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
