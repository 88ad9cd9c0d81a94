Run r11: the scan-mode reset test, make signoff only
====================================================

Run r10 left one control mutant alive that a test could reach: the APB
side's port reset stuck in scan mode (``rtl/tph_reset_sync.v:24``,
``'~reset_n_in' stuck at 1``). Commit a37062f ends the ``both_reset`` run
with both resets in scan mode, where they bypass the synchronizers, and
checks that no port accepts anything while the pins are low and that the
block works from the first edge after release. The bench keeps twelve runs,
the most that the sign-off command takes. A partial run (``--only
design,bench,gatesim,mutants,coverage``) showed the mutant killed and the
gate-level simulation of the phase passing, and control mutants rose from
17 to 18 of 20.

Then a fresh clone of a37062f beside the checkout ran ``make signoff``
(3,353 seconds), which ended::

    SIGNOFF PASS beamish_tph: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two ``signoff run --release`` runs that followed were cut off when the
machine was shut down, and the build folder and its logs were lost with it.
No release verdict and no excerpt come from r11; the two lines above are
all that was kept. Run r12 repeats the whole sequence on commit 9235d74,
which differs from a37062f only in documents.
