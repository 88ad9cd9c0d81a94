Run r05: slew on the scan-enable tree and on repair's inverters
===============================================================

Two full sign-off runs after r04, each failing ``electrical`` alone, each on
the slew limit of 0.32 ns.

r05a (commit 6d2f50b, working tree, recorded in ``signoff.csv``). The port
buffer on ``scan_in[4]`` passed, but::

    fail slew/func/SS: 62 pins over; worst scan_en_l3_693/A 0.64 ns (at most 0.32)

The scan-enable tree's top buffers sat in the middle of their loads, so the
port's weak driver (the specification's ``BUFx2``) reached them over half the
die. Placement had landed them nearer the pin in r04, which passed by chance.
Commit b76939b adds a strong root buffer beside the pin.

r05b (clean checkout of b76939b, ``make signoff``). Every own check passed
and the scan-enable top was clean, but::

    fail slew/func/SS: 19 pins over; worst rebuffer3080/A 0.7313 ns (at most 0.32)

The placement stage had treated the root buffer as logic and put a port
buffer in front of it, and timing repair then strung three ``INVxp33``
inverters on that net. Repair does not time ``scan_en``, which case analysis
holds in both modes, so it could not see what it had broken. Commit 5747cb5
gives no port buffer to a port that meets only buffers and keeps the
scan-enable nets from repair. Run r06 checks it.

============================ ============ ============ ============
Figure                       r04          r05a         r05b
============================ ============ ============ ============
Setup, func SS (ps)          +39.2        +26.7        +56.4
Hold, FF (ps)                +11.8        +7.8         +5.1
Pins over the slew limit, SS 0            62           19
Ports with no buffer         1            0            0
Other checks                 all pass     all pass     all pass
============================ ============ ============ ============

Note that the flow repairs slew on global-route estimates, so a net that
repair leaves weak is found only by sign-off's extraction. A slew report on
the extracted routed design, inside the flow, is still missing.
