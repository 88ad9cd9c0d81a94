Run r18: release 1.2 from a clean clone
=======================================

A fresh clone of commit 1b8cc41, made beside the checkout so that the
locked limits are found, with ``build/`` empty, then ``make signoff`` at the
Makefile's thread counts. Commit 1b8cc41 holds revision 1.2 and the record
of run r17. ``make signoff`` synthesized the RTL, laid out and signed off
the base, built the updated kit and the ECO, made revision 1.2's patched
copy, synthesized it and applied the metal change, ran every own check of
the three layouts with its bad inputs, and ran the sign-off command on each
variant. It took 6,089 seconds and ended::

    SIGNOFF PASS beamish_tph: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed on all three (17, 17 and 19 items), so the clean clone
gave the figures of runs r15 and r17. The selected lines are in
``excerpts/r18_make_signoff.txt``.

``signoff run --release`` then ran in the same clone on the base, the ECO
and revision 1.2, one after the other. They took 1,340, 1,126 and 1,255
seconds, each ended in SIGNOFF PASS with ``"release": true`` in its
report, and their summaries are in ``excerpts/r18_release_base.txt``,
``excerpts/r18_release_eco.txt`` and ``excerpts/r18_release_meco.txt``.

================ =========== =========== ===========
Figure           Base        ECO, 1.1    Metal, 1.2
================ =========== =========== ===========
Setup at SS      +65.3 ps    +51.0 ps    +51.3 ps
Hold at FF       +13.7 ps    +13.3 ps    +13.3 ps
Power            88.0 mW     88.5 mW     89.3 mW
Cell area        9,213 um2   9,352 um2   9,352 um2
================ =========== =========== ===========

The own checks of revision 1.2 gave the same results as in run r17,
including the reach that the spares left after the change miss beside
clusters 28 and 29 (NOR2 30.6 um, AOI22 30.1 um, tie-high 31.3 um), which
is reported and fails nothing. ``.ci/run`` passed on a clean clone of the
same commit with an empty HOME in 976 seconds.
