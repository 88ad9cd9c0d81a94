#!/usr/bin/env python3
"""Two abstracts of the block are the same, pin by pin.

The pins may stand in another order, since a layout read back from DEF
lists its supply pins first. Every other line must be equal.
"""

import argparse
import re
import sys


def blocks(path):
    """Lines outside the pins, and each pin's lines by name."""
    other = []
    pins = {}
    current = None
    with open(path) as stream:
        for line in stream:
            text = line.rstrip("\n")
            opened = re.match(r"\s*PIN\s+(\S+)\s*$", text)
            if current is None and opened:
                current = opened.group(1)
                if current in pins:
                    sys.exit(f"lef-same: FAIL {path}: pin {current} twice")
                pins[current] = [text]
                continue
            if current is not None:
                pins[current].append(text)
                if re.match(rf"\s*END\s+{re.escape(current)}\s*$", text):
                    current = None
                continue
            other.append(text)
    if current is not None:
        sys.exit(f"lef-same: FAIL {path}: pin {current} is not closed")
    if not pins or not any(line.startswith("MACRO") for line in other):
        sys.exit(f"lef-same: FAIL {path}: no MACRO with pins")
    return other, pins


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("reference")
parser.add_argument("candidate")
arguments = parser.parse_args()
reference_other, reference_pins = blocks(arguments.reference)
candidate_other, candidate_pins = blocks(arguments.candidate)
differences = []
if reference_other != candidate_other:
    differences.append("the lines outside the pins differ")
for name in sorted(set(reference_pins) | set(candidate_pins)):
    if reference_pins.get(name) != candidate_pins.get(name):
        differences.append(f"pin {name} differs" if name in reference_pins and name in candidate_pins
                           else f"pin {name} is in one abstract only")
if differences:
    print(f"lef-same: FAIL {len(differences)} differences: " + "; ".join(differences[:5]))
    sys.exit(1)
order = "in the same order" if list(reference_pins) == list(candidate_pins) else "in another order"
print(f"lef-same: PASS {len(candidate_pins)} pins and every other line equal, pins {order}")
