Run r06: make signoff from a clean checkout
===========================================

A fresh clone of commit 5747cb5, ``make signoff`` with 8 threads: synthesis,
the whole layout flow to GDS, the project's own checks, and every check of the
sign-off command in both modes. The flow took about 9 minutes and the
sign-off run about 21.

Every own check passed, each with its bad input caught: the four-state reset
check on the RTL and the routed netlist, the scan shift through all 16
chains, the clock-tree check at SS, TT and FF in both modes, the SLVT share
and the floorplan check. Of the sign-off command's checks, 27 passed and
``lock`` was not applicable in a clone with no locked folder beside it. One
failed::

    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.053926, recorded as 0.026737 (within 0.02)

The recorded figures were those of r05a, whose layout the scan-enable and
port-buffer fixes have since changed. A full run of the same commit in the
working tree, whose layout is the same (setup +53.9 ps, hold +12.1 ps),
renewed the record with ``--record``. That run ended::

    SIGNOFF PASS beamish_tph: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A clean-checkout run against the renewed record has not been made.

===================================== ===================
Figure                                r06
===================================== ===================
Setup slack, func SS                  +53.9 ps
Setup slack, shift SS                 +304.7 ps
Hold slack, worst (FF)                +12.1 ps
Clock skew / port-register skew       26.2 ps / 17.6 ps
Clock-pin slew at TT                  45.7 ps
Router violations, DRC violations     0, 0
Utilization after routing             57.5%
Power at the workload's activity      88.0 mW (67 mW macros, estimate)
Static IR drop                        0.38%
Mutants caught (all, control)         29 of 30, 17 of 20
Line coverage                         100%
Line rate, request latency            99.98%, 9 cycles
===================================== ===================

Not run here: the kit-update ECO, which has no script yet.
