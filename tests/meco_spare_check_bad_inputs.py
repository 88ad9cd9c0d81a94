#!/usr/bin/env python3
"""Spoil a metal ECO's change list one way at a time; the spare check must fail each."""

import argparse
import os
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks", "spare_check.py")

# Lines that judge the change list itself, as opposed to reach or ties
CHANGE_CHECKS = ("change list", "change connections", "spare changes")


def use_lines(lines):
    return [index for index, line in enumerate(lines) if line.split("#")[0].split()[:1] == ["use"]]


def drop_use(lines):
    index = use_lines(lines)[0]
    spare = lines[index].split()[1]
    return lines[:index] + lines[index + 1:], spare


def use_idle(lines):
    used = {lines[index].split()[1] for index in use_lines(lines)}
    cluster = sorted(used)[0].split("_")[1]
    spare = next(f"spare_{cluster}_{kind}" for kind in ("oai0", "oai1", "xor0", "buf0", "buf1")
                 if f"spare_{cluster}_{kind}" not in used)
    return lines + [f"use {spare} listed but never connected\n"], spare


def garble(lines):
    return lines + ["move spare_c00_inv0 10 10\n"], "line"


CASES = [
    ("use line removed", drop_use, "spare changes", "changed without a use line"),
    ("unused spare listed", use_idle, "spare changes", "used but unchanged"),
    ("line not understood", garble, "change list", "not understood"),
]


def run_check(changes, args):
    command = [sys.executable, CHECK, "--def", args.def_file, "--base", args.base, "--changes", changes,
               "--plan", args.plan, "--chains", args.chains, "--lef", *args.lef]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    with open(args.changes) as stream:
        lines = stream.readlines()
    if not use_lines(lines):
        print(f"FAILED: {args.changes} has no use line to spoil")
        return 1

    # Unspoiled: the change list's own lines must pass, whatever reach says
    result = run_check(args.changes, args)
    verdicts = {name: [line for line in result.stdout.splitlines() if line.startswith(("PASS " + name + ":",
                                                                                         "FAIL " + name + ":"))]
                for name in CHANGE_CHECKS}
    clean = all(len(found) == 1 and found[0].startswith("PASS") for found in verdicts.values())
    print(f"{'passed' if clean else 'FAILED'} unspoiled: exit {result.returncode}, "
          + ", ".join(f"{name} {found[0][:4] if found else 'absent'}" for name, found in verdicts.items()))
    if not clean:
        print("\n".join(line for line in result.stdout.splitlines() if line.startswith(("FAIL", "spare-check"))))

    missed = 0
    for name, spoil, expected, reason in CASES:
        spoiled, spare = spoil(lines)
        changes = os.path.join(args.work, name.replace(" ", "_") + ".eco")
        with open(changes, "w") as stream:
            stream.writelines(spoiled)
        result = run_check(changes, args)
        found = [line for line in result.stdout.splitlines()
                 if line.startswith(f"FAIL {expected}:") and reason in line and spare in line]
        caught = result.returncode == 1 and bool(found)
        print(f"{'caught' if caught else 'MISSED'} {name} ({spare}): exit {result.returncode}, "
              + (found[0][:160] if caught else f"no FAIL {expected} naming {spare}"))
        missed += not caught
    print(f"bad change lists: {len(CASES) - missed} of {len(CASES)} caught, unspoiled {'passes' if clean else 'FAILS'}")
    return 1 if missed or not clean else 0


if __name__ == "__main__":
    sys.exit(main())
