Run r13: release 1.1 layout with spare cells, in the working checkout
=====================================================================

Release 1.1 adds 50 clusters of spare cells to the base layout (1,200 cells,
144 um2) and the fixes of the review of release 1.0. Run r13 built the base
and the ECO from commit 01347b7 in the working checkout, on top of earlier
build results, so stages whose inputs had not changed were kept. It ran
every own check of both variants and then ``signoff run --record`` on each,
which renewed ``signoff.csv``. The ECO's own checks stopped at the hand-off
views, whose sessions did not load the RVT logic libraries that the spare
cells come from. Commit a717b32 loads them, and the ECO's own checks then
passed; it changes nothing else, so the sign-off runs stand for it. The
ECO's first sign-off run failed ``corners``: its FF corner took every
``*_RVT_FF_*`` file of the kit copy, which holds two SIMPLE RVT FF libraries
(211120 and 250407) that both define NAND2x1, NOR2x1, XOR2x2 and the tie
cells, first used by the spares. The ECO's FF corner now names the 211120
library, as the base's corner does, and the second run passed
(``excerpts/r13_signoff.txt``). Both runs ended::

    SIGNOFF PASS beamish_tph: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS beamish_tph-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` has nothing to judge in a ``--record`` run, which writes the
figures instead of comparing them. This is not a clean-clone run, and no
``--release`` run has been made on this commit.

The first spare layout (commit 0c1c4df) failed the spare check: three
input-buffer registers at the closed end of the steering banks' channels
were 47 um from the nearest spare, since spares may not stand in a channel
or its mouth and such a channel is 47 um deep. The placement stage now moves
every register that legalization puts into a channel just outside it (33 in
r13) and legalizes again. The worst register is then 21.8 um from a spare of
each kind.

The routing probe of release 1.0 was reproduced by ``make route-probe``
(2 ``Lef58EolKeepOut`` violations after 9 rounds at an SDFHx1's M2
obstruction, 16 nm inside its left edge, 29 nm from an abutting cell's pin
via where 31 nm are needed). With one site of padding left of SDFHx1 the
probe routes with 0 violations, and so do the base and the ECO.

============================= ================= ================= =================
Figure                        r12 (1.0)         r13 base          r13 ECO
============================= ================= ================= =================
Setup slack, func SS          +53.9 / +51.2 ps  +79.8 ps          +76.4 ps
Hold slack, worst             +12.1 / +14.8 ps  +9.8 ps (FF)      +14.6 ps (FF)
Power                         88.0 / 88.5 mW    88.0 mW           88.5 mW
Cell area                     9,071 / 9,168 um2 9,189 um2         9,320 um2
Spare cells                   none              1,200 (1.6%)      1,200, unchanged
Worst register to a spare     n/a               21.8 um           21.8 um
Router violations             0                 0                 0
============================= ================= ================= =================

The own checks, each with its bad inputs caught, are in
``excerpts/r13_own_checks.txt``, and the sign-off summaries in
``excerpts/r13_signoff.txt``. The hand-off views were built from the ECO and
read back, with the shift views and the spare map. Timed as the views are
(ports without drivers), the block's worst hold reads +6.3 ps at FF,
+2.9 ps at TT and -7.6 ps at SS. Sign-off, with the specification's drivers,
passes hold at every corner.

Not run: a clean clone of this commit, and ``signoff run --release``.
