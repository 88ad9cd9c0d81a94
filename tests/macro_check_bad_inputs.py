#!/usr/bin/env python3
"""Move one macro of a layout by one site; the macro check must fail it."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks", "macro_check.py")


def run_check(base, def_file, lefs, arrangement=False):
    command = [sys.executable, CHECK, "--base", base, "--def", def_file]
    if lefs:
        command += ["--lef", *lefs]
    if arrangement:
        command.append("--arrangement")
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--work", required=True)
    parser.add_argument("--arrangement", action="store_true", help="passed on to the check")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Unspoiled
    result = run_check(args.base, args.def_file, args.lef, args.arrangement)
    clean = result.returncode == 0 and "macro-check: PASS" in result.stdout
    print(f"{'passed' if clean else 'FAILED'} unspoiled: exit {result.returncode}")
    if not clean:
        print("\n".join(line for line in result.stdout.splitlines() if line.startswith(("FAIL", "macro-check"))))

    # One site east, the site width taken from the first row
    with open(args.def_file) as stream:
        text = stream.read()
    site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M).group(1))
    pattern = re.compile(r"^(\s*- \S+ (?:fakeram|fakeregfile)\S* .*?\+ (?:FIXED|PLACED|COVER) \( )(-?\d+)", re.M)
    spoiled = pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + site}", text, count=1)
    caught = False
    if spoiled == text:
        print("MISSED macro moved one site: no macro found to move")
    else:
        def_file = os.path.join(args.work, "macro_moved.def")
        with open(def_file, "w") as stream:
            stream.write(spoiled)
        result = run_check(args.base, def_file, args.lef, args.arrangement)
        found = [line for line in result.stdout.splitlines() if line.startswith("FAIL macro placement:")]
        caught = result.returncode == 1 and bool(found)
        print(f"{'caught' if caught else 'MISSED'} macro moved one site ({site} units): exit {result.returncode}, "
              + (found[0][:160] if caught else "no FAIL macro placement"))
    print(f"bad inputs: {int(caught)} of 1 caught, unspoiled {'passes' if clean else 'FAILS'}")
    return 0 if caught and clean else 1


if __name__ == "__main__":
    sys.exit(main())
