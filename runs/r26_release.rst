Run r26: release 1.6 from a clean clone
=======================================

A fresh clone of commit 2e3969d was made beside the checkout, so that the
locked limits are found, with ``build/`` empty. It was brought forward to
commit 57f8bf5 while its layouts were running. That commit changes only
``tb/pending`` and documents, none of which a layout stage reads. Then
``make signoff`` ran at the Makefile's thread counts on a machine with 15
cores. It laid out and signed off the five released configurations,
synthesized the compact part's mended RTL and laid it out, ran every own
check of the six layouts with its bad inputs, ran the sign-off command on
each configuration, and wrote the power-recovered part's power table. It
took 10,342 seconds, exited 0 and ended::

    SIGNOFF OPEN beamish_tph: 24 passed; open: design, bench, coverage, mutants, gatesim
    SIGNOFF OPEN beamish_tph-eco: 25 passed; open: design, bench, coverage, mutants, gatesim
    SIGNOFF OPEN beamish_tph-meco: 25 passed; open: design, bench, coverage, mutants, gatesim
    SIGNOFF OPEN beamish_tph_1g2: 25 passed; open: design, bench, coverage, mutants, gatesim
    SIGNOFF OPEN beamish_tph_lp: 25 passed; open: design, bench, coverage, mutants, gatesim
    SIGNOFF OPEN beamish_tph_compact: 29 passed; open: design

Every open item is one of the rows of ``tb/pending``. For the five
earlier configurations they are ``latency_transient`` in the bench and in
the gate-level runs, 55 cycles after the same-line pair, and the coverage
and mutants checks, which cannot be judged while that run fails. On all
six, the design check's count of bench runs is open under its ``tool:``
row. ``record`` passed on all six (17, 17, 19, 19, 19 and 19 items), so
the clean clone gave the figures of runs r15, r17, r19, r21 and r25. Every
own check passed and every bad input was caught, ``make bench-runs-check``
included (``excerpts/r26_make_signoff.txt``).

Release run
-----------

``signoff run --release`` then ran on ``beamish_tph_compact`` in the same
clone. It took 1,072 s and ended in SIGNOFF FAIL, with ``"release": true``
in its report. Its only failed check is the design check's count of bench
runs, which the ``tool:`` row keeps open outside a release but which a
release run counts as failed::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)
    SIGNOFF FAIL beamish_tph_compact (not signed off): 29 passed; failed: design

The other 29 checks passed, ``record`` among them. The mutants check
counts the locked bench alone, and the three tracker group compares
(mutants 90, 94 and 108) are its survivors, as in run r25
(``excerpts/r26_release_compact.txt``). Release 1.6 is therefore commit
57f8bf5 without a passing release run.

Layouts rebuilt unchanged
-------------------------

No build of release 1.5 was left on this machine. So a clone of its
commit, 9dc9479, laid out the five earlier configurations again the same
day (``make gds eco-gds meco-gds 1g2-gds lp-gds THREADS=8``). In the
release clone, ``make rebuilt-same`` against that build found the DEF and
the routed netlist equal, and 0 of 46 GDS layers changed, for the base,
the ECO, revision 1.2's metal change, the 1.2 GHz part and the
power-recovered part. Its negative case was caught on all three files
(``excerpts/r26_rebuilt_same.txt``). The compact part's DEF and routed
netlist from the clone equal those of run r25 in the working checkout.

CI and time
-----------

``.ci/run`` passed on a clean clone of commit 57f8bf5 with an empty HOME
in 1,493 seconds (release 1.5: 1,238 s). The increase comes from the
compact part's function sign-off and gate-activity run and from the timed
bench runs (``excerpts/r26_ci.txt``). The first CI attempt, on commit
ee146d7, stopped after 82 s. There the coverage and mutants checks of the
base configuration ended in an error on the failing ``latency_transient``
run, and commit 57f8bf5 added their pending rows. ``make signoff`` took
10,342 s for six configurations (run r24: 9,191 s).

Not done
--------

- Release runs of the five earlier configurations were not made. Each of
  them has open rows, so a run in which nothing may be open cannot pass.
