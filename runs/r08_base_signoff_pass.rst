Run r08: SIGNOFF PASS of the base from a clean checkout
=======================================================

A fresh clone of commit 898441f, made beside the checkout so that the locked
limits are found and ``lock`` is judged, then ``make signoff`` at the
Makefile's thread counts (8 for synthesis and routing, 6 for placement).
This commit adds the post-route stage, which extracts the routed design,
times it at both corners in both modes with the slew, load and fanout
limits, repairs only what fails and stops the flow on anything left. The
finish stage then checks the filled design the same way. The whole run took
28.6 minutes.

The post-route stage found nothing to repair, and the finish stage's own
report on extracted parasitics was clean::

    post-route: 0 failing items on the extracted design
    slow setup worst 51.3 ps, total 0.0 ps
    fast hold worst 12.3 ps, total 0.0 ps
    pins over the slew limit: 0
    pins over the capacitance limit: 0
    pins over the fanout limit: 0

Every own check passed with its bad input caught, the new
``post-route-negative`` among them. It runs the post-route stage under a
5 ps slew limit on the ``scan_en`` port, whose nets repair may not touch,
and the stage stopped on it (``caught: pins over the slew limit: 1``). The
layout is the same as r06's, so every figure agreed with the record. The
sign-off command ended::

    SIGNOFF PASS beamish_tph: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that had nothing to judge, in the command's words: ``antenna``
"the kit has no antenna rules", ``frozen`` "the configuration freezes
nothing", ``rebuilt`` "no [[rebuilt]] view is listed", ``levels`` "no macro
is a hardened block with a gds and no netlist", and ``faults`` "no [[fault]]
is listed for this run". The base is not an ECO, so nothing is frozen, and
its views are built, not committed. The block is one level, and our faults
are own make targets rather than ``[[fault]]`` entries. The summary of the
command's output is in ``excerpts/r08_signoff_base.txt``.

A note on robustness, from a probe in the same session: a copy of the flow
with the scan-enable root buffer taken out laid out differently and left 2
router violations (``Lef58EolKeepOut`` at a flop's M2 pin) after 9 rounds.
The base layout routes clean, but another placement may not.

===================================== ===================
Figure                                r08
===================================== ===================
Setup slack, func SS                  +53.9 ps
Setup slack, shift SS                 +304.7 ps
Hold slack, worst (FF)                +12.1 ps
Router violations, DRC violations     0, 0
Utilization after routing             57.5%
Power at the workload's activity      88.0 mW (67.0 mW macros, estimate)
Static IR drop                        0.38%
SLVT share                            0.7% (447 of 60,428 cells)
Mutants caught (all, control)         29 of 30, 17 of 20
Line coverage                         100%
Line rate, request latency            99.98%, 9 cycles
===================================== ===================
