Run r24: release 1.5 from a clean clone
=======================================

A fresh clone of commit 9dc9479, made beside the checkout so that the
locked limits are found, with ``build/`` empty, then ``make signoff`` at the
Makefile's thread counts on a machine with 15 cores. Commit 9dc9479 holds
the compact part's flow, configuration, own checks and the record of run
r23, and the tests for the power-recovered part's mutants. ``make signoff``
laid out and signed off the five released configurations as before, laid
out the compact part from the power-recovered part's netlist, ran every own
check of the six layouts with its bad inputs, ran the sign-off command on
each configuration, and wrote the power-recovered part's power table. It
took 9,191 seconds and ended::

    SIGNOFF PASS beamish_tph: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed on all six (17, 17, 19, 19, 19 and 19 items), so the clean clone gave
the figures of runs r15, r17, r19, r21 and r23. Every own check passed and
every bad input was caught. On the compact part the floorplan check read
65.0% at placement and caught the power-recovered placement at 54.3%, the
abstract matched release 1.1's by pin names, edges and order and the copy
with two pins swapped was caught, and the idle run found no macro clock pin
toggling and 4.955 mW at idle. The gate-activity run passed on the
power-recovered RTL and failed with each of the three group-compare faults.
The selected lines are in ``excerpts/r24_make_signoff.txt``.

``signoff run --release`` then ran on ``beamish_tph_compact`` in the same
clone. It took 965 s and ended in SIGNOFF PASS with ``"release": true``
in its report and no check failed (``excerpts/r24_release_compact.txt``).
Its mutants check counts the locked bench alone, 16 of 20 in control logic.
The release runs of the other five configurations were not made on this
commit. Their layouts, DEF, netlist and GDS, are equal to release 1.4's, as
below.

Layouts rebuilt unchanged
-------------------------

In the same clone, ``make rebuilt-same REFERENCE=<run r22's build>``
compared the base, the ECO, revision 1.2's metal change, the 1.2 GHz part
and the power-recovered part with release 1.4's clean-clone build (run
r22). It ran in 1,337 seconds, beside the release run, and found the
DEF and the routed netlist equal and 0 of 46 GDS layers changed on all five
(``excerpts/r24_rebuilt_same.txt``). The compact part's DEF and routed netlist from the
clone equal those of run r23's trial 6 in the working checkout.

Time
----

``make signoff`` took 9,191 seconds for six configurations, against
7,919 for five in run r22 and the 9,500 that the plan allowed (review row
C5). The compact part's release run took 965 s (plan 1,100 s).
``.ci/run`` passed on a clean clone of commit 9dc9479 with an empty HOME in
1,238 seconds, against 1,192 in release 1.4.
