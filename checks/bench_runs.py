#!/usr/bin/env python3
"""Bench runs of the design descriptions against the locked testbench."""

import argparse
import json
import re
import sys


def dispatched_tests(bench_path):
    text = open(bench_path).read()
    match = re.search(r"case \(test_name\)(.*?)endcase", text, re.S)
    if not match:
        raise SystemExit(f"bench-runs: FAIL no test dispatch in {bench_path}")
    tests = re.findall(r'^\s*"(\w+)"\s*:', match.group(1), re.M)
    if not tests:
        raise SystemExit(f"bench-runs: FAIL no test names in the dispatch of {bench_path}")
    return set(tests)


def run_times(times_path):
    times = {}
    for line in open(times_path):
        match = re.match(r"^(\S+)\s+(pass|FAIL)\s+([0-9.]+) s", line)
        if match:
            times[match.group(1)] = float(match.group(3))
    return times


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--times", help="the bench table of the first description's runs")
    parser.add_argument("--budget", type=float, default=40.0)
    args = parser.parse_args()

    tests = dispatched_tests(args.bench)
    errors = []

    for index, path in enumerate(args.designs):
        try:
            plusargs = json.load(open(path))["bench"]["plusargs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            errors.append(f"{path}: no bench list ({error})")
            continue
        seen = set()
        for entry in plusargs:
            names = re.findall(r"\+test=(\w+)", entry)
            if len(names) != 1:
                errors.append(f"{path}: run '{entry}' names {len(names)} tests")
            elif names[0] not in tests:
                errors.append(f"{path}: run '{entry}' names {names[0]}, which the bench does not dispatch")
            if entry in seen:
                errors.append(f"{path}: run '{entry}' is listed twice")
            seen.add(entry)
        print(f"bench-runs: {path}: {len(plusargs)} runs")

        if index == 0 and args.times:
            times = run_times(args.times)
            total = 0.0
            for entry in plusargs:
                name = entry.lstrip("+").replace(" +", ",")
                if name not in times:
                    errors.append(f"{args.times}: no time for run {name}")
                else:
                    total += times[name]
            print(f"bench-runs: {path}: runs together {total:.2f} s (budget {args.budget:g} s)")
            if total > args.budget:
                errors.append(f"{path}: runs together take {total:.2f} s, over {args.budget:g} s")

    for error in errors:
        print(f"bench-runs: FAIL {error}")
    if errors:
        return 1
    print("bench-runs: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
