Run r10: release 1.0 from a clean checkout
==========================================

A fresh clone of commit 98eacbb, made beside the checkout so that the locked
limits are found, then ``make signoff`` at the Makefile's thread counts. It
synthesized the RTL, laid out and signed off the base, built the updated kit
and the ECO, ran every own check of both, and ran the sign-off command on
each variant. It took 55 minutes and ended::

    SIGNOFF PASS beamish_tph: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run --release`` then ran on each variant in the same clone, side
by side (36 minutes), and gave the same verdicts, with the release bars
passed (``"release": true`` in each report). Every figure agreed with the
record, since the layouts are those of r08 and r09.

Every own check passed, and each negative case was caught. On the base:
the four-state reset check, scan shift, clock trees at SS, TT and FF in both
modes, the post-route stage, SLVT share and floorplan. On the ECO: the kit
check, the withdrawn cells, the ECO's equivalence to the base's synthesized
netlist, the four-state reset check, scan shift, clock trees, SLVT share,
the floorplan check on the routed DEF, and the hand-off views with their
read-back check. The lines are in ``excerpts/r10_make_signoff.txt``, and the
release runs' summaries in ``excerpts/r10_release_base.txt`` and
``excerpts/r10_release_eco.txt``.

===================================== =================== ===================
Figure                                Base                ECO
===================================== =================== ===================
Setup slack, func SS                  +53.9 ps            +51.2 ps
Hold slack, worst (FF)                +12.1 ps            +14.8 ps
Cell area, utilization                9,071 um2, 57.5%    9,168 um2, 58.0%
Power (macros 67 mW, estimate)        88.0 mW             88.5 mW
Static IR drop                        0.38%               0.38%
Withdrawn cells                       1,699               0
===================================== =================== ===================
