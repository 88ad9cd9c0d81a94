#!/usr/bin/env python3
"""Bad inputs of checks/bench_runs.py: each must fail with its own message."""

import json
import os
import subprocess
import sys

work = sys.argv[1]
design = sys.argv[2]
bench = sys.argv[3]
times = sys.argv[4]
os.makedirs(work, exist_ok=True)
base = json.load(open(design))


def described(name, plusargs):
    path = os.path.join(work, name + ".json")
    copy = json.loads(json.dumps(base))
    copy["bench"]["plusargs"] = plusargs
    json.dump(copy, open(path, "w"), indent=2)
    return path


def time_table(name, scale):
    path = os.path.join(work, name + ".txt")
    with open(path, "w") as out:
        for line in open(times):
            parts = line.split()
            if len(parts) >= 3 and parts[1] in ("pass", "FAIL"):
                parts[2] = f"{float(parts[2]) * scale:.2f}"
            out.write(" ".join(parts) + "\n")
    return path


runs = base["bench"]["plusargs"]
cases = [
    ("unknown test", [described("unknown", runs + ["+test=no_such_run"])], times, "which the bench does not dispatch"),
    ("run twice", [described("twice", runs + [runs[0]])], times, "is listed twice"),
    ("two tests in a run", [described("two_tests", runs[:-1] + [runs[-1] + " +test=workload"])], times, "names 2 tests"),
    ("run without a time", [described("untimed", runs)], time_table("untimed", 1.0), None),
    ("over the budget", [described("slow", runs)], time_table("slow", 100.0), "over 40 s"),
]

failed = 0
for label, designs, table, expected in cases:
    if label == "run without a time":
        with open(table, "w") as out:
            out.writelines(line for line in open(times) if not line.startswith("test=workload "))
        expected = "no time for run test=workload"
    result = subprocess.run([sys.executable, "checks/bench_runs.py", "--bench", bench, "--times", table] + designs,
                            capture_output=True, text=True)
    if result.returncode != 0 and expected in result.stdout:
        print(f"caught: {label}")
    else:
        print(f"MISSED: {label} (exit {result.returncode})")
        print(result.stdout)
        failed += 1

sys.exit(1 if failed else 0)
