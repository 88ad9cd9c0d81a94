Run r27: lines to other targets around a credit return, and the fresh-line priority
====================================================================================

The locked testbench moved its transients to the end of ``random_addr``,
after a reset of their own, and added a third one: targets 1 and 2 stall
together for 48 cycles and then get their held-back credits and 200 more
each, one per target per cycle, while the lines to targets 0 and 3, which
never lack a credit, are held to the 9-cycle limit throughout. Every
design description dropped ``latency_transient`` and lists twelve runs
again. Run r27 is the work in the working checkout: the bench on each
part's RTL, the mend of the compact part's RTL, that part laid out again,
its own checks and its sign-off run with the record written.

Cause
-----

On release 1.6's compact RTL, ``random_addr`` fails in the new check:

::

    BENCH FAIL random_addr [latency_after_credit_return]: latency_limit:
    line 298cf8015687 requested 10 cycles after its beat was taken, limit 9

When the stalled targets' credits come back, their queue heads have a
credit in every cycle. In ``tph_req_issue`` a queue head with a credit went
before the bypass, and a pick also took the next cycle's request register
from the bypass, so a fresh line to target 0 or 3 lost the register and
was pushed into its own empty queue. That costs the macro read's extra
cycle and a round-robin turn behind each waiting head. The drain sees
``head_waiting`` and lowers ``tlp_ready``, but only from the third cycle
after the heads start to wait, so the lines taken in those cycles and the
ones already in the pipeline met the backlog. With three targets stalled
the run also fails at 10 cycles, at the first late line, where it stops
(``make credit-return-probe-negative``). With one target stalled it
passes at exactly 9 cycles (the probe's ``one`` case run by hand on that
RTL, 737 lines).

On the parts without a drain the run fails earlier, 55 cycles after the
same-line pair, as in run r25, and stops there.

Fix
---

``eco/fresh_first.patch`` goes after the drain's patch. ``tph_hazard``
exports ``check_fresh`` (``check_valid & key_fresh & ~held``) and
``check_target`` (``key_target``), all flops. ``tph_req_issue`` computes
``fresh_ahead`` from them, the queue heads' valid bits and the credit
counts, and while it is high no queue head is picked: the grant, the pop,
the macro read and the round-robin mask all wait, and no credit is used.
The fresh line then takes the request register by the bypass in the next
cycle. ``head_waiting`` still reports any queue head with a credit, so the
drain still stops the input while heads wait, and the heads take the
cycles that the stopped input frees.

Bench
-----

Figures of the locked testbench (sign-off's bench check, ``--only
lock,design,bench`` for the five earlier configurations, the full run for
the compact part):

============================== ====================================== ===========================
RTL                            ``random_addr``                        Verdict of the bench
============================== ====================================== ===========================
1.0 and 1.1, frozen            55 cycles after the pair, fails        open (pending row)
1.2 (``meco``)                 55 cycles after the pair, fails        open (pending row)
1.3, 1.2 GHz                   55 cycles after the pair, fails        open (pending row)
1.4, power-recovered           55 cycles after the pair, fails        open (pending row)
1.6, compact with the drain    10 cycles around the credit return     (``make compact-bench``
                               (7 after the pair and the stall)       before the mend)
1.7, with the priority         7 after the pair, 7 after the stall,   pass
                               7 around the credit return (488 lines)
============================== ====================================== ===========================

The eleven other runs pass on the mended RTL, with the workload at 99.98%
and 9 cycles. The random-address run gives 100% at a round trip of
``TRACKER_DEPTH`` - 16 and 96.8% at ``TRACKER_DEPTH`` - 12, as before
(``make round-trip-probe`` with the round trip set on the command line,
and as the drain section states). ``make credit-return-probe`` runs
``random_addr`` with targets 1, 2 and 3 stalled together and with target
1 alone: 7 cycles for the lines to the others in both (241 and 737 lines).
Its negative, the three-target case on release 1.6's RTL, fails at 10
cycles.

Layout
------

The mended RTL was synthesized in its own copy (47,297 cells in sign-off's
count, against 47,503) and laid out once with the compact flow unchanged,
at 8 threads, in 6 min 39 s to GDS. Routing ended with no violation.

=============================== ========================== ==========================
Figure                          Run r25 (drain)            Run r27 (drain, priority)
=============================== ========================== ==========================
Setup at SS (sign-off)          +44.7 ps, ``tlp_hdr[39]``  +53.1 ps, ``tlp_hdr[8]``
                                to ``u_in_buffer.st_be``   to ``u_in_buffer.length``
Hold at FF (sign-off)           +10.3 ps                   +12.8 ps
Workload power                  62.9 mW                    62.6 mW
Idle power                      5.10 mW                    4.94 mW
Static IR drop                  0.40%                      0.41%
Cell area                       9,204 um2                  9,158 um2
SLVT                            0.5%                       0.4%
Port skew, ``clk_core`` at SS   42.1 ps                    34.6 ps (limit 50)
Macro clock pins at SS          -50.1 to +35.1 ps          -41.7 to +42.1 ps
Spares, worst reach             22.2 um                    21.4 um
Views, undriven hold SS/TT/FF   +5.2 / +6.3 / +5.0 ps      +13.2 / +8.7 / +5.1 ps
Clock-to-output SS/TT/FF        400.8 / 287.0 / 218.0 ps   374.3 / 263.1 / 199.2 ps
=============================== ========================== ==========================

Sign-off ended SIGNOFF PASS with 29 checks passed
(``runs/excerpts/r27_signoff_compact.txt``). ``make compact-own-checks``
passed with every bad input caught (``runs/excerpts/r27_own_checks_compact.txt``),
and the routed netlist is proved equal to the part's own synthesized
netlist.

The first pass of the own checks failed in the floorplan check's chain
trace: chain 9 read as broken at ``u_back_end.u_tracker.entry[92].signature[20]``,
although the scan-shift run had passed on the same netlist. The previous
flop is ``u_hazard.key_signature[23]``, whose output is also the hazard
key's wide fan-out, and repair had put a ``BUFx6f``, an ``INVx6`` and a
``CKINVDCx20`` on it. The trace followed buffers and ``INV`` cells but not
clock inverters. It now follows them with their polarity, and a new bad
input (two flops of a chain swapped in the list) is caught as a broken
chain.

Mutants
-------

Sign-off's mutants check caught 30 of 30 in all logic and 17 of 20 in
control logic. Mutant 9 sits in the new decision (the target select of
``head_valid[check_target]``) and ``random_addr`` caught it. Mutant 101
moves the round-robin mask in every cycle. The locked bench did not catch
it in a first run of the mutants check (``--only
lock,design,bench,mutants,coverage``), so ``tests/round_robin_tb.sv`` was
written from the specification's round-robin rule: it makes queue heads
wait without credits, releases them one or two at a time, and checks the
order of requests at the pins, also around a cycle taken by a fresh line.
Sign-off runs it as an extra bench, and it caught mutant 101. ``make
round-robin-negative`` applies the same change as a fault and sees the
bench fail. The survivors are the three tracker group compares (90, 94
and 109), which the gate-activity run catches. A release run counts only
the locked bench, so it will show 16 of 20.

Not done or unchecked
---------------------

- Lines to a stalled target that are taken in the three cycles before
  ``tlp_ready`` falls, or are in the pipeline, wait behind that target's
  queue in posted order. The testbench does not judge them, and their
  latency was not measured.
- A held-back pick is lost when the fresh line is then held by a match or
  loses its target's last credit to the line ahead. Not measured apart from
  the bench's rates.
- The new path from the hazard filter's flops to the request macro's read
  address was not reported in this run. Sign-off's worst setup path at SS,
  +53.1 ps, is a west-edge input. ``make compact-fresh-path``, written
  after run r28 and run on this layout, times the paths from those flops at
  SS with the routed SPEF in the flow's own analysis: +148.4 ps at worst,
  from ``held`` to the request macro's ``raddr_in[4]``.
- The Murphi pipeline model was not run with the new priority.
- The clean-clone release run is run r28.
