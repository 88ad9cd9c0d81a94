Run r28: release 1.7 from a clean clone
=======================================

A fresh clone of commit 0972336 was made beside the checkout, so that the
locked limits are found, with ``build/`` empty. ``make signoff`` ran at the
Makefile's thread counts on a machine with 15 cores, while ``.ci/run`` ran
in a second clone for its first 24 minutes. It laid out and signed off the
five released configurations, synthesized the compact part's mended RTL
and laid it out, ran every own check of the six layouts with its bad
inputs, ran the sign-off command on each configuration, and wrote the
power-recovered part's power table. It took 9,552 seconds, exited 0 and
ended::

    SIGNOFF OPEN beamish_tph: 25 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN beamish_tph-eco: 26 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN beamish_tph-meco: 26 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN beamish_tph_1g2: 26 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN beamish_tph_lp: 26 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF PASS beamish_tph_compact: 30 passed

Every open item is one of the rows of ``tb/pending``: ``random_addr`` in
the bench and in the gate-level runs, 55 cycles after the same-line pair,
and the coverage and mutants checks, which cannot be judged while that
run fails. ``record`` passed on all six (17, 17, 19, 19, 19 and 19 items),
so the clean clone gave the figures of runs r15, r17, r19, r21 and r27.
Every own check passed and every bad input was caught
(``excerpts/r28_make_signoff.txt``).

Release run
-----------

``signoff run --release`` then ran on ``beamish_tph_compact`` in the same
clone, after ``make signoff`` had ended. It took 1,424 s and ended in
SIGNOFF PASS with 30 checks passed and ``"release": true`` in its report
(``excerpts/r28_release_compact.txt``). The mutants check counts the
locked bench alone at a release: 30 of 30 in all logic and 16 of 20 in
control logic (at least 70%). Its survivors are the three tracker group
compares (90, 94 and 109), which the gate-activity run catches, and the
round-robin mask moving in every cycle (101), which the extra bench
``tests/round_robin_tb.sv`` catches outside a release. Release 1.7 is
commit 0972336.

Layouts rebuilt unchanged
-------------------------

In the release clone, ``make rebuilt-same`` against run r26's clean-clone
build of release 1.6 found the DEF and the routed netlist equal, and 0 of
46 GDS layers changed, for the base, the ECO, revision 1.2's metal change,
the 1.2 GHz part and the power-recovered part, although every design
description's bench list changed and so every part was synthesized again.
Its negative case was caught on all three files
(``excerpts/r28_rebuilt_same.txt``). The compact part's DEF and routed
netlist from the clone equal those of run r27 in the working checkout, and
its GDS has 0 of 46 layers changed.

CI and time
-----------

``.ci/run`` passed on a clean clone of commit 0972336 with an empty HOME in
1,449 seconds (release 1.6: 1,493 s), with the credit-return probe and the
round-robin bench and their negatives in it (``excerpts/r28_ci.txt``).
``make signoff`` took 9,552 s for six configurations (run r26: 10,342 s).

Not done
--------

- Release runs of the five earlier configurations were not made. Each of
  them has open rows, so a run in which nothing may be open cannot pass.
