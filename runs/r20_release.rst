Run r20: release 1.3 from a clean clone
=======================================

A fresh clone of commit 3128724, made beside the checkout so that the
locked limits are found, with ``build/`` empty, then ``make signoff`` at the
Makefile's thread counts (8 for the 1.2 GHz part, as in run r19) on a
machine with 15 cores. Commit 3128724 holds the 1.2 GHz part's flow and
constraints and the record of run r19. ``make signoff`` synthesized the RTL,
laid out and signed off the base, built the updated kit and the kit-update
ECO, made revision 1.2's patched copy and applied its metal change,
synthesized revision 1.2 at 0.833 ns and laid out the 1.2 GHz part, ran
every own check of the four layouts with its bad inputs, and ran the
sign-off command on each configuration. It took 7,438 seconds and ended::

    SIGNOFF PASS beamish_tph: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed on all four (17, 17, 19 and 19 items), so the clean
clone gave the figures of runs r15, r17 and r19. Every own check passed
and every bad input was caught. The selected lines are in
``excerpts/r20_make_signoff.txt``.

``signoff run --release`` then ran in the same clone on the base, the ECO,
revision 1.2 and the 1.2 GHz part, one after the other, each with its own
output folder. They took 1,145, 1,092, 1,349 and 1,740 seconds, each
ended in SIGNOFF PASS with ``"release": true`` in its report and no check
failed, and their summaries are in ``excerpts/r20_release_base.txt``,
``excerpts/r20_release_eco.txt``, ``excerpts/r20_release_meco.txt`` and
``excerpts/r20_release_1g2.txt``. The whole run, from the clone to the
last release run, took 3 hours 33 minutes.

================ =========== =========== =========== ===========
Figure           Base        ECO, 1.1    Metal, 1.2  1.2 GHz
================ =========== =========== =========== ===========
Clock period     1.0 ns      1.0 ns      1.0 ns      0.833 ns
Setup at SS      +65.3 ps    +51.0 ps    +51.3 ps    +12.0 ps
Hold at FF       +13.7 ps    +13.3 ps    +13.3 ps    +7.9 ps
Power            88.0 mW     88.5 mW     89.3 mW     106.9 mW
Cell area        9,213 um2   9,352 um2   9,352 um2   9,142 um2
================ =========== =========== =========== ===========

Layouts rebuilt unchanged
-------------------------

The 1.2 GHz part's flow changed make files and flow scripts that the
released layouts share. In the same clone, ``make rebuilt-same
REFERENCE=<run r18's build>`` compared the base, the ECO and revision
1.2's metal change with release 1.2's clean-clone build (run r18). It ran
in 910 seconds, beside the first release run::

    rebuilt-same: route/beamish_tph.def equal
    rebuilt-same: route/beamish_tph.v equal
    rebuilt-same: route/beamish_tph.gds 0 of 46 layers changed
    rebuilt-same: eco/route/beamish_tph.def equal
    rebuilt-same: eco/route/beamish_tph.v equal
    rebuilt-same: eco/route/beamish_tph.gds 0 of 46 layers changed
    rebuilt-same: meco/route/beamish_tph.def equal
    rebuilt-same: meco/route/beamish_tph.v equal
    rebuilt-same: meco/route/beamish_tph.gds 0 of 46 layers changed

The DEF and the routed netlist compare equal with ``cmp``, and the GDS
layer by layer with ``checks/mask_diff.py``, since a GDS file carries the
time it was written. The same comparison of the 1.2 GHz part against the
working checkout's trial 16 of run r19 (``cmp`` on its DEF and netlist,
``checks/mask_diff.py`` on its GDS, run by hand) also found them equal and
0 of 46 layers changed, so the part's flow repeats at its pinned thread
count.

Own checks of the 1.2 GHz part
------------------------------

The figures are those of run r19: SLVT 7.6% of 61,775 cells, utilization
55.6%, 16 scan chains (16,043 bits compared), macros unchanged from the
ECO, the spare check's 23 checks, an abstract equal to release 1.1's pin
for pin and in order, and the views' undriven port hold of +24.9, +15.9 and
+5.6 ps at SS, TT and FF. The hand-off check caught 11 of 11 bad inputs.

Time
----

``make signoff`` took 7,438 seconds for four configurations, against 6,089
for three in run r18. The four release runs took 5,326 seconds more.
``.ci/run`` passed on a clean clone of 5d4970d with an empty HOME in 924
seconds, and CI passed on 3128724 when it landed (917 seconds).
