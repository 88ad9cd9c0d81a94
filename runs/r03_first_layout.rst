Run r03: first layout at depth 128
==================================

Commits ebf7134 to 3aacbc4, netlist of depth 128, scan inserted, die 207.36 x
122.04 um.

Placement met timing with ideal clocks: worst setup slack -1,644 ps before
repair and +151.8 ps after, with no failing endpoint, 54.4% utilization,
52,918 cells and 0.4% SLVT. The worst paths ran from the hazard key to itself
and from ``tlp_ready`` to its pin.

The first detailed route stopped with 641 violations, all at x 93.47 to 93.53
um, at one tracker column. The macro pitch (14.364 um) put each column at a
different offset on the M5 track grid, and at that column the router could
not reach the M4 pins past the ends of the macro's own M4 supply rails. With
the pitch rounded to a whole number of 0.432 um steps, every column meets the
grid the same way, and detailed routing finished with no violation in about
10 s.

====================================== =========== ===========
Figure                                  Before fix  After fix
====================================== =========== ===========
Router violations                       641         0
Global route overflow                   0           0
Setup slack, func SS (ps)               not timed   +57.3
Hold slack, func FF (ps)                not timed   +10.7
M6 use over the tracker rows            not read    41%
====================================== =========== ===========

Sign-off on the routed design then failed only ``electrical`` (32 ports meet
logic with no buffer between), which the placement stage now mends by giving
such ports a buffer. DRC, LVS, power and IR drop were not run on this layout.
