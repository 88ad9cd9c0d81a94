#!/usr/bin/env python3
"""Spoil the placed DEF and the chain list one way at a time; the floorplan check must fail each."""

import argparse
import os
import re
import subprocess
import sys


def rotate_macro(text):
    return re.sub(r"(fakeregfile_128x64 \+ FIXED \( -?\d+ -?\d+ \)) (FN|N)", r"\1 S", text, count=1)


def drop_halo(text):
    return re.sub(r"(fakeram7_256x32 \+ FIXED \( -?\d+ -?\d+ \) \S+) \+ HALO [\d ]+", r"\1", text, count=1)


def move_pin(text):
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pattern = r"(- tlp_data\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)"
    return re.sub(pattern, lambda m: f"{m.group(1)}{die[2] - 100} {m.group(3)}{m.group(4)}FE", text, count=1, flags=re.S)


def widen_flops(text):
    return re.sub(r" SDFHx1_ASAP7_75t_R ", " SDFHx4_ASAP7_75t_R ", text)


def chain_synchronizer(lines, text):
    name = re.search(r"- (\S*u_\w*reset_sync\S*) DFF", text) or re.search(r"- (\S*_sync\S*) DFF", text)
    flop = name.group(1).replace("\\", "")
    last = [l for l in lines if l.startswith("0 ")][-1].split()
    return lines + [f"0 {int(last[1]) + 1} {last[2]} {flop}\n"]


def unbalance(lines, text):
    moved = 0
    spoiled = []
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == "1" and moved < 10:
            spoiled.append(f"2 {100000 + moved} {words[2]} {words[3]}\n")
            moved += 1
        else:
            spoiled.append(line)
    return spoiled


CASES = [
    ("macro rotated", rotate_macro, None, "macro orientation"),
    ("halo removed", drop_halo, None, "macro halos"),
    ("pin moved east", move_pin, None, "pin sides"),
    ("flops widened", widen_flops, None, "utilization"),
    ("synchronizer in a chain", None, chain_synchronizer, "no synchronizer in a chain"),
    ("chains unbalanced", None, unbalance, "balanced chains"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    with open(args.def_file) as stream:
        text = stream.read()
    with open(args.chains) as stream:
        lines = stream.readlines()

    missed = 0
    for name, spoil_def, spoil_chains, expected in CASES:
        stem = os.path.join(args.work, name.replace(" ", "_"))
        def_file = args.def_file
        chains = args.chains
        if spoil_def:
            def_file = stem + ".def"
            spoiled = spoil_def(text)
            if spoiled == text:
                print(f"ERROR {name}: the DEF did not change")
                missed += 1
                continue
            with open(def_file, "w") as stream:
                stream.write(spoiled)
        if spoil_chains:
            chains = stem + ".txt"
            with open(chains, "w") as stream:
                stream.writelines(spoil_chains(lines, text))
        result = subprocess.run([sys.executable, "checks/floorplan_check.py", "--def", def_file, "--chains", chains],
                                capture_output=True, text=True)
        caught = result.returncode != 0 and f"FAIL {expected}:" in result.stdout
        print(f"{'caught' if caught else 'MISSED'} {name}: exit {result.returncode}, "
              f"{'FAIL ' + expected if caught else 'no FAIL ' + expected}")
        missed += not caught
    print(f"bad inputs: {len(CASES) - missed} of {len(CASES)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
