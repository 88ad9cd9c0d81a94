Run r22: release 1.4 from a clean clone
=======================================

A fresh clone of commit 4154ec5, made beside the checkout so that the
locked limits are found, with ``build/`` empty, then ``make signoff`` at the
Makefile's thread counts on a machine with 15 cores. Commit 4154ec5 holds
the power-recovered part's RTL patch, flow, checks and the record of run
r21. ``make signoff`` laid out and signed off the base, the kit-update ECO,
revision 1.2's metal change and the 1.2 GHz part as before, then
synthesized the power-recovered part and laid it out with its power
recovery stage, ran every own check of the five layouts with its bad
inputs, ran the sign-off command on each configuration, and wrote the
before-and-after power table. It took 7,919 seconds and ended::

    SIGNOFF PASS beamish_tph: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed on all five (17, 17, 19, 19 and 19 items), so the clean
clone gave the figures of runs r15, r17, r19 and r21. Every own check passed
and every bad input was caught. On the power-recovered part the idle run
found no macro clock pin toggling on its RTL or its layout and 4.914 mW at
idle, and revision 1.2's layout failed the same check with all 24 pins
toggling and 77.811 mW. The power table gave 62.763 mW in the workload run
against revision 1.2's 89.291 mW. The selected lines are in
``excerpts/r22_make_signoff.txt``.

``signoff run --release`` then ran in the same clone, the power-recovered
part first, each with its own output folder. They took 1,071 s (power-recovered part), 1,072 s (base), 1,094 s (ECO), 1,019 s (metal ECO), 1,411 s (1.2 GHz part), each ended in SIGNOFF PASS with ``"release": true`` in its
report and no check failed (``excerpts/r22_release_lp.txt`` and the others
beside it).

Layouts rebuilt unchanged
-------------------------

The power-recovered part's flow changed make files and flow scripts that
the released layouts share. In the same clone, ``make rebuilt-same
REFERENCE=<run r20's build>`` compared the base, the ECO, revision 1.2's
metal change and the 1.2 GHz part with release 1.3's clean-clone build (run
r20). It ran in 1,106 seconds, beside the first release run, and found the
DEF and the routed netlist equal and 0 of 46 GDS layers changed on all four
(``excerpts/r22_rebuilt_same.txt``). The power-recovered part's DEF and
routed netlist from the clone equal those of run r21's trial 3 in the
working checkout.

Time
----

``make signoff`` took 7,919 seconds for five configurations, against 7,438
for four in run r20 and the 10,000 that the plan allowed (review row P4).
The five release runs took 1,071 s (power-recovered part), 1,072 s (base), 1,094 s (ECO), 1,019 s (metal ECO), 1,411 s (1.2 GHz part). ``.ci/run`` passed on a clean clone of 8cddc98 with an empty
HOME in 1,192 seconds.
