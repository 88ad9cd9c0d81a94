Run r14: a clean clone of the spare-cell layout against r13's record
=====================================================================

A fresh clone of commit 75d8498 (the r13 record), made beside the checkout
so that the locked limits are found, with ``build/`` empty, then ``make
signoff`` at the Makefile's thread counts. It synthesized the RTL, laid out
and signed off the base, built the updated kit and the ECO, ran every own
check of both with its bad inputs, and ran the sign-off command on each
variant. It took 3,514 seconds and ended::

    SIGNOFF PASS beamish_tph: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed on both (17 of 17 items), and the figures equal r13's to
the last digit: setup +79.8 ps and +76.4 ps, hold +9.8 ps and +14.6 ps,
88.0 and 88.5 mW, 9,189 and 9,320 um2. So the flow rebuilds the spare-cell
layout exactly from the committed files. The selected lines are in
``excerpts/r14_make_signoff.txt``.

Not run: ``signoff run --release``. The script that was to run it after
``make signoff`` left out the configuration argument, so both calls stopped
at the command line (exit 2) without checking anything. They were not
repeated, because the next commit (run r15) changes the layout: release 1.1
is made from that commit instead (run r16).
