#!/usr/bin/env python3
"""Spoil a spare-bearing DEF one way at a time; the spare check must fail each."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import spare_check  # noqa: E402

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks", "spare_check.py")


def spare_pins(design, masters, direction):
    pins = []
    for name in sorted(design["components"]):
        if not spare_check.SPARE_NAME.match(name):
            continue
        master = masters[design["components"][name][0]]
        signal = [p for p in master["pins"].values() if p["use"] not in ("POWER", "GROUND")]
        if direction == "OUTPUT" and all(p["direction"] == "OUTPUT" for p in signal):
            continue
        pins += [(name, p["name"]) for p in signal if p["direction"] == direction]
    return pins


def move_spare(text, design, masters):
    name = next(n for n in sorted(design["components"]) if spare_check.SPARE_NAME.match(n))
    pattern = re.compile(rf"^(\s*- {re.escape(name)} \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+)", re.M)
    return pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + design['units']}", text, count=1)


def float_input(text, design, masters):
    instance, pin = spare_pins(design, masters, "INPUT")[0]
    net = next(n for n, members in design["nets"].items() if (instance, pin) in members)
    start = text.index(f"- {net} ", text.index("\nNETS "))
    at = text.index(f"( {instance} {pin} )", start)
    return text[:at] + text[at + len(f"( {instance} {pin} ) "):]


def drop_cluster(text, design, masters):
    clusters = sorted({int(spare_check.SPARE_NAME.match(n).group(1))
                       for n in design["components"] if spare_check.SPARE_NAME.match(n)})
    prefix = f"spare_c{clusters[len(clusters) // 2]:02d}_"
    emptied = {net for net, members in design["nets"].items()
               if members and all(instance.startswith(prefix) for instance, _ in members)}
    lines = text.splitlines(keepends=True)
    kept = []
    section = None
    components_dropped = nets_dropped = 0
    net_lines = []
    member = re.compile(rf"\( {re.escape(prefix)}\S+ \S+ \) ?")
    for line in lines:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
                section = stripped.split()[0]
            kept.append(line)
            continue
        if stripped.startswith("END " + section):
            section = None
            kept.append(line)
            continue
        if section == "COMPONENTS":
            if stripped.startswith(f"- {prefix}"):
                components_dropped += 1
            else:
                kept.append(line)
            continue
        net_lines.append(line)
        if not stripped.endswith(";"):
            continue
        if spare_check.plain(net_lines[0].split()[1]) in emptied:
            nets_dropped += 1
        else:
            kept.extend(member.sub("", line) for line in net_lines)
        net_lines = []
    spoiled = "".join(kept)
    spoiled = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - components_dropped} ;",
                     spoiled, count=1, flags=re.M)
    return re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) - nets_dropped} ;",
                  spoiled, count=1, flags=re.M)


def load_output(text, design, masters):
    connected = {pin for members in design["nets"].values() for pin in members}
    instance, pin = next(p for p in spare_pins(design, masters, "OUTPUT") if p not in connected)
    for net, members in design["nets"].items():
        if "\\" in net or len(members) < 2 or any(i == "PIN" or spare_check.SPARE_NAME.match(i) for i, _ in members):
            continue
        if any(masters[design["components"][i][0]]["pins"][p]["direction"] == "INPUT" for i, p in members):
            start = text.index("\nNETS ")
            at = text.index(f"- {net} ", start) + len(f"- {net} ")
            return text[:at] + f"( {instance} {pin} ) " + text[at:]
    raise ValueError("no net to load")


CASES = [
    ("spare moved 1 um", move_spare, True, "base spares"),
    ("spare input floating", float_input, False, "spare inputs"),
    ("cluster removed", drop_cluster, False, "spare counts"),
    ("spare output on a logic net", load_output, False, "spare outputs"),
]


def run_check(def_file, args, base=None):
    command = [sys.executable, CHECK, "--def", def_file, "--plan", args.plan, "--chains", args.chains,
               "--lef", *args.lef]
    if base:
        command += ["--base", base]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Unspoiled
    result = run_check(args.def_file, args, base=args.def_file)
    clean = result.returncode == 0 and "spare-check: PASS" in result.stdout
    print(f"{'passed' if clean else 'FAILED'} unspoiled: exit {result.returncode}")
    if not clean:
        print("\n".join(line for line in result.stdout.splitlines() if line.startswith(("FAIL", "spare-check"))))

    masters = spare_check.read_lef(args.lef)
    design = spare_check.read_def(args.def_file)
    with open(args.def_file) as stream:
        text = stream.read()
    missed = 0
    for name, spoil, with_base, expected in CASES:
        def_file = os.path.join(args.work, name.replace(" ", "_") + ".def")
        try:
            spoiled = spoil(text, design, masters)
        except (ValueError, StopIteration, KeyError) as error:
            print(f"MISSED {name}: the DEF could not be spoiled ({error})")
            missed += 1
            continue
        if spoiled == text:
            print(f"MISSED {name}: the DEF did not change")
            missed += 1
            continue
        with open(def_file, "w") as stream:
            stream.write(spoiled)
        result = run_check(def_file, args, base=args.def_file if with_base else None)
        found = [line for line in result.stdout.splitlines() if line.startswith(f"FAIL {expected}:")]
        caught = result.returncode == 1 and bool(found)
        print(f"{'caught' if caught else 'MISSED'} {name}: exit {result.returncode}, "
              + (found[0][:150] if caught else f"no FAIL {expected}"))
        missed += not caught
    print(f"bad inputs: {len(CASES) - missed} of {len(CASES)} caught, unspoiled {'passes' if clean else 'FAILS'}")
    return 1 if missed or not clean else 0


if __name__ == "__main__":
    sys.exit(main())
