Run r16: release 1.1 from a clean clone
=======================================

A fresh clone of commit 605bdac, made beside the checkout so that the
locked limits are found, with ``build/`` empty, then ``make signoff`` at the
Makefile's thread counts. Commit 605bdac holds the port hold repair of
0f5cd24 and the record of run r15. ``make signoff`` synthesized the RTL,
laid out and signed off the base, built the updated kit and the ECO, ran
every own check of both with its bad inputs, and ran the sign-off command on
each variant. It took 3,981 seconds and ended::

    SIGNOFF PASS beamish_tph: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed on both (17 of 17 items each), so the clean clone gave run r15's
figures. The selected lines are in ``excerpts/r16_make_signoff.txt``.

``signoff run --release`` then ran in the same clone, on the base and then
on the ECO, one after the other (the two together outgrow the machine's
memory). They took 1,241 and 1,282 seconds and ended::

    SIGNOFF PASS beamish_tph: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``"release": true`` in each report, so the release bars passed and no
check was left unrun. Their summaries are in
``excerpts/r16_release_base.txt`` and ``excerpts/r16_release_eco.txt``.

The figures are run r15's (``r15_port_hold.rst``): setup +65.3 ps and
+51.0 ps at SS, hold +13.7 ps and +13.3 ps at FF, 88.0 and 88.5 mW,
9,213 and 9,352 um2 of cells, 0.41% static IR drop, 1,200 spare cells
(1.6% of the base's cell area), 30 of 30 mutants caught and 18 of 20 in
control logic. The hand-off views built in the clone read the same port
hold as r15's: +5.6 ps at SS, +7.2 ps at TT and +10.4 ps at FF, ports
undriven.

``.ci/run`` passed on a clean clone of 605bdac with an empty HOME in
707 seconds.
