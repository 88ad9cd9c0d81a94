#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed or routed DEF, against the 28% target."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, default=28.0)
args = parser.parse_args()

# Physical-only cells carry no logic and are left out of the count
physical = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)", re.IGNORECASE)
component = re.compile(r"^\s*-\s+\S+\s+(\S+)")

cells = 0
slvt = 0
in_components = False
for line in open(args.def_file):
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        in_components = False
        continue
    if not in_components:
        continue
    match = component.match(line)
    if not match:
        continue
    master = match.group(1)
    if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) or physical.match(master):
        continue
    cells += 1
    if master.endswith("_ASAP7_75t_SL"):
        slvt += 1

if cells == 0:
    sys.exit("slvt_share: FAIL, no standard cells read from %s" % args.def_file)
share = 100.0 * slvt / cells
verdict = "PASS" if share <= args.limit else "FAIL"
print("slvt_share: %s %.1f%% of %d cells (%d SLVT), limit %.0f%%" % (verdict, share, cells, slvt, args.limit))
sys.exit(0 if verdict == "PASS" else 1)
