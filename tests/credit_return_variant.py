#!/usr/bin/env python3
"""Write a copy of the locked bench in which the random-address run's credit
return involves another set of stalled targets, for the credit-return probe.

    credit_return_variant.py VARIANT BENCH OUT

VARIANT is 'three' (targets 1, 2 and 3 stall together and the lines to
target 0 are judged) or 'one' (target 1 stalls alone and the lines to targets
0, 2 and 3 are judged). Each rewritten line must be found exactly once in the
bench, or the script stops with an error and writes nothing.
"""

import sys

STALL_2 = "    frozen_until[2] = edge_n + 48;\n"
GRANT_2 = "    grant_request_credits(2, 200);\n"
JUDGED = "    latency_targets = 4'b1001;\n"
ENOUGH = "    if (latency_lines < 400)\n"

VARIANTS = {
    "three": [
        (STALL_2, STALL_2 + "    frozen_until[3] = edge_n + 48;\n"),
        (GRANT_2, GRANT_2 + "    grant_request_credits(3, 200);\n"),
        (JUDGED, "    latency_targets = 4'b0001;\n"),
        (ENOUGH, "    if (latency_lines < 150)\n"),
    ],
    "one": [
        (STALL_2, ""),
        (GRANT_2, ""),
        (JUDGED, "    latency_targets = 4'b1101;\n"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in VARIANTS:
        sys.exit("usage: credit_return_variant.py {three|one} BENCH OUT")
    variant, bench, out = sys.argv[1:]
    text = open(bench).read()
    for old, new in VARIANTS[variant]:
        found = text.count(old)
        if found != 1:
            sys.exit(f"credit_return_variant: {old.strip()!r} found {found} times in {bench}, wanted once")
        text = text.replace(old, new)
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
