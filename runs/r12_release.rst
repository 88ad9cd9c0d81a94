Run r12: release 1.0 from a clean checkout
==========================================

A fresh clone of commit 9235d74, made beside the checkout so that the
locked limits are found, then ``make signoff`` at the Makefile's thread
counts. Commit 9235d74 differs from a37062f (run r11) only in the
specification's test table and the tools notes, so it holds the RTL,
testbench, constraints and scripts of r11. ``make signoff`` synthesized the
RTL, laid out and signed off the base, built the updated kit and the ECO,
ran every own check of both, and ran the sign-off command on each variant.
It took 3,164 seconds and ended::

    SIGNOFF PASS beamish_tph: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run --release`` then ran on each variant in the same clone. Run
side by side, the base's passed in 1,546 seconds, but the ECO's was killed
after about five minutes by the kernel's out-of-memory handler (the machine
has 47 GB, and two runs of the sign-off command together outgrew it). The
ECO's release run was then repeated alone and passed in 1,279 seconds. The
two ended::

    SIGNOFF PASS beamish_tph: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS beamish_tph-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``"release": true`` in each report, so the release bars passed and no
check was left unrun.

Every own check passed and each negative case was caught, with the same
lines as in r10 (``excerpts/r12_make_signoff.txt``). The layouts are rebuilt
from scratch in the clone and give the same figures as those of r08 and r09,
so every layout and timing figure equals r10's and the record held (``record``
passed on both variants). The layout picture drawn from r12's ECO DEF is
byte for byte the committed ``layout.png``. The release runs' summaries are
in ``excerpts/r12_release_base.txt`` and ``excerpts/r12_release_eco.txt``.

The mutants, as the sign-off runs of r12 report them: one of 30 over all
modules survives, the abort of an APB access that meets a core reset in the
cycle after the core answered it (``rtl/tph_apb_regs.v:68``, ``'~done' stuck
at 1``), which then ends with an error where the design ends it with the
answer; the interface's section on the core reset does not fix the outcome
of an access whose answer and the core reset reach the APB side together.
Two of 20 in control logic survive, two tracker group compares stuck at 1
(``rtl/tph_tracker.v:95`` and ``:101``), which open a group's clock gate in
cycles where no entry of the group is written; each entry keeps its own
write enable, so no register changes. The sign-off command's proof did not
replace them: for the first its log reads "Networks are not equivalent" in
its model, and for the second it reached its limit of eight frames. So both
count as survivors. A test can't see them at the ports, and the bench may
not reach inside the design.

===================================== =================== ===================
Figure                                Base                ECO
===================================== =================== ===================
Setup slack, func SS                  +53.9 ps            +51.2 ps
Hold slack, worst (FF)                +12.1 ps            +14.8 ps
Cell area                             9,071 um2           9,168 um2
Power (macros 67 mW, estimate)        88.0 mW             88.5 mW
Mutants caught (all, control)         29 of 30, 18 of 20  29 of 30, 18 of 20
Line rate, request latency            99.98%, 9 cycles    99.98%, 9 cycles
===================================== =================== ===================
