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


def swap_chain_order(lines, text):
    spoiled = list(lines)
    members = [i for i, line in enumerate(spoiled) if line.startswith("3 ")]
    first, second = members[10], members[11]
    a, b = spoiled[first].split(), spoiled[second].split()
    spoiled[first] = f"{a[0]} {a[1]} {a[2]} {b[3]}\n"
    spoiled[second] = f"{b[0]} {b[1]} {b[2]} {a[3]}\n"
    return spoiled


CASES = [
    ("macro rotated", rotate_macro, None, "macro orientation"),
    ("halo removed", drop_halo, None, "macro halos"),
    ("pin moved east", move_pin, None, "pin sides"),
    ("flops widened", widen_flops, None, "utilization"),
    ("synchronizer in a chain", None, chain_synchronizer, "no synchronizer in a chain"),
    ("chains unbalanced", None, unbalance, "balanced chains"),
    ("two flops of a chain swapped in the list", None, swap_chain_order, "chains wired"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--utilization", help="the check's target, passed on to every run")
    parser.add_argument("--utilization-below", help="the check's margin under the target, passed on")
    parser.add_argument("--utilization-above", help="the check's margin over the target, passed on")
    parser.add_argument("--sparse-def",
                        help="a placement of the same netlist in a larger outline, which must fail utilization")
    parser.add_argument("--sparse-chains", help="its chain list (default: --chains)")
    args = parser.parse_args()
    target = []
    for option in ("utilization", "utilization_below", "utilization_above"):
        if getattr(args, option) is not None:
            target += ["--" + option.replace("_", "-"), getattr(args, option)]
    os.makedirs(args.work, exist_ok=True)
    with open(args.def_file) as stream:
        text = stream.read()
    with open(args.chains) as stream:
        lines = stream.readlines()

    def check(def_file, chains):
        return subprocess.run([sys.executable, "checks/floorplan_check.py", "--def", def_file, "--chains", chains]
                              + target, capture_output=True, text=True)

    # A spoiled copy only shows something if the placement as it is passes.
    clean = check(args.def_file, args.chains)
    if clean.returncode != 0:
        failed = [line for line in clean.stdout.splitlines() if line.startswith("FAIL")]
        print(f"ERROR the placement as it is fails the check (exit {clean.returncode}): "
              + ("; ".join(failed) if failed else clean.stderr.strip()[-300:]))
        return 1

    def judge(name, def_file, chains, expected):
        result = check(def_file, chains)
        caught = result.returncode != 0 and f"FAIL {expected}:" in result.stdout
        print(f"{'caught' if caught else 'MISSED'} {name}: exit {result.returncode}, "
              f"{'FAIL ' + expected if caught else 'no FAIL ' + expected}")
        return not caught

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
        missed += judge(name, def_file, chains, expected)
    count = len(CASES)

    # The outline sized for another target, taken as it is
    if args.sparse_def:
        missed += judge("placement in a larger outline", args.sparse_def, args.sparse_chains or args.chains, "utilization")
        count += 1
    print(f"bad inputs: {count - missed} of {count} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
