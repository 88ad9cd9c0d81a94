Run r25: request latency after a transient, and the compact part's drain
=========================================================================

The locked testbench gained a run, ``latency_transient``. It streams
single-line TLPs with TH set to four targets at one line a cycle, puts a
same-line pair into the stream and then a 48-cycle credit stall of target 0,
and holds every line taken 600 cycles or more after each transient to the
9-cycle request latency. Run r25 is the work in the working checkout: the run
on each part's RTL, the drain added to the compact part's RTL, that part laid
out again, its own checks and its sign-off run with the record written.

Cause
-----

On every released RTL the run fails at the first line judged after the
same-line pair:

::

    BENCH FAIL latency_transient [latency_after_transient]: latency_limit:
    line 277776f5c3e5 requested 55 cycles after its beat was taken, limit 9

The second write of the pair waits, as it should, for the first one's
acknowledgment, and while it is held the tracker keeps allocating a line a
cycle. When the hold ends, the check pointer catches up one entry a cycle
while a new line is still allocated every cycle, so the unchecked backlog
keeps the hold's length for as long as the input runs at full rate. The same
happens in the issue queues after a credit stall of one target: one request
leaves per cycle and a queue head goes before the bypass, so the stalled
queue is served exactly as fast as new lines for it arrive. The drain after a
wait on entries already stopped the input for a backlog in the FIFO, but no
wait on entries occurs here, and nothing stopped it for a backlog behind the
FIFO.

Fix
---

``eco/latency_drain.patch`` goes after the power-recovered part's patch and
makes the compact part's RTL. The back end sets a flop, ``backlog``, after
any cycle in which the check pointer lags allocation or a queue head with a
credit waits. The input buffer registers it again beside the west pins,
since the back end is across the die, and holds ``tlp_ready`` low and sets
the existing drain while it is high, so the input resumes only once the
backlog has gone and the FIFO is empty. The other parts' RTL and layouts are
released and stay as they are.

Bench
-----

Every design description now lists the run (13 runs). Figures of the locked
testbench, from sign-off's bench check (``--only lock,design,bench`` for the
four earlier configurations, the full run for the compact part):

======================== ================================ =========================== ======================
RTL                      ``latency_transient``            ``workload`` rate, latency  Verdict of the bench
======================== ================================ =========================== ======================
1.0 and 1.1, frozen      55 cycles after the pair, fails  99.98%, 9                   open (pending row)
1.2 (``meco``)           55 cycles after the pair, fails  99.98%, 9                   open (pending row)
1.3, 1.2 GHz             55 cycles after the pair, fails  99.98%, 9                   open (pending row)
1.4, power-recovered     55 cycles after the pair, fails  99.98%, 9                   open (pending row)
Compact, with the drain  7 after the pair, 7 after the    99.98%, 9                   pass
                         stall (1,993 lines each)
======================== ================================ =========================== ======================

The twelve other runs pass on the mended RTL as before. At a round trip of
``TRACKER_DEPTH`` - 12, beyond the tolerated one, the random-address run
reaches 96.8% of one line a cycle on both the power-recovered and the
mended RTL (``make round-trip-probe`` on the frozen RTL gives the same).

The sign-off command's design check allows at most twelve bench runs, and
every description now has thirteen. Its ``bench/runs`` item fails on the
count alone, so ``tb/pending`` holds a ``tool:`` row for it, and ``make
bench-runs-check`` stands in: each run names one test of the locked
testbench, none is listed twice, and the base runs take 9.3 s together
against sign-off's 40 s. Its five bad inputs are caught.

Layout
------

The mended RTL was synthesized in its own copy (47,503 cells in sign-off's
count, against 47,444) and laid out with the compact flow unchanged: the
outline computed from the power-recovered placement, 187.92 x 110.43 um,
65.0% at placement. One layout was made, with no trial.

=============================== ========================== ==========================
Figure                          Run r23 (no drain)         Run r25 (drain)
=============================== ========================== ==========================
Setup at SS (sign-off)          +30.1 ps                   +44.7 ps, ``tlp_hdr[39]``
                                                           to ``u_in_buffer.st_be[7]``
Hold at FF (sign-off)           +13.7 ps                   +10.3 ps
Workload power                  62.9 mW                    62.9 mW
Idle power                      4.96 mW                    5.10 mW
Static IR drop                  0.45%                      0.40%
Cell area                       9,247 um2                  9,204 um2
SLVT                            0.4%                       0.5%
Port skew, ``clk_core`` at SS   37.3 ps                    42.1 ps (limit 50)
Macro clock pins at SS          -54.8 to +48.4 ps          -50.1 to +35.1 ps
Spares, worst reach             21.7 um                    22.2 um
Views, undriven hold SS/TT/FF   +5.4 / +7.6 / +8.7 ps      +5.2 / +6.3 / +5.0 ps
Clock-to-output SS/TT/FF        366.0 / 258.0 / 196.8 ps   400.8 / 287.0 / 218.0 ps
=============================== ========================== ==========================

Sign-off ended SIGNOFF OPEN, with 28 checks passed and the design check's
run count as its only open item (``runs/excerpts/r25_signoff_compact.txt``).
``make compact-own-checks`` passed with every bad input caught, and now also
runs the idle run and the gate-activity run on the part's own RTL
(``runs/excerpts/r25_own_checks_compact.txt``). The routed netlist is
proved equal to the part's own synthesized netlist.

Mutants
-------

Sign-off's mutants check now also draws from the hazard filter and the
request issue. It caught 17 of 20 in control logic with the locked bench
alone. The survivors are the three tracker group compares stuck at 1
(mutants 90, 94 and 108), which the gate-activity run catches on the
compact RTL too (``make compact-gate-activity-negative``). No mutant was
drawn inside the drain's new lines. The RTL without the drain, which is
the drain held off, fails ``latency_transient``, while a drain held on
would keep ``tlp_ready`` low and stop every run.

Not done or unchecked
---------------------

- Beats taken in the cycle in which a backlog forms and in the two after it,
  and the lines already in the pipeline, join the backlog and are late,
  although after a credit stall some of them have a credit and no hazard.
  The testbench exempts the 600 cycles after each transient. This is listed
  as open.
- The flag rises on every queue pick, also on a single one in ordinary
  traffic. The bench's rates did not change.
- The releases before this part (1.0 to 1.5) keep the fault, and their
  pending rows stay.
- The clean-clone release run is run r26.
