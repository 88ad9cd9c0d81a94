#!/usr/bin/env python3
"""Chain lengths of a stitch list as plusargs for the scan shift bench."""
import sys
from collections import Counter

lengths = Counter()
for line in open(sys.argv[1]):
    if line.startswith("#") or not line.strip():
        continue
    chain, _position, _clock, _instance = line.split(maxsplit=3)
    lengths[int(chain)] += 1
if sorted(lengths) != list(range(16)):
    sys.exit("scan_lengths: expected chains 0 to 15, found %s" % sorted(lengths))
if "--lengthen-first" in sys.argv[2:]:
    lengths[0] += 1
print(" ".join("+length%d=%d" % (chain, lengths[chain]) for chain in range(16)))
