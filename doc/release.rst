Releases
========

Beamish-TPH is hardened once, flat, in ASAP7 at 1.0 GHz. We closed the
layout on the installed kit and then closed it again by an ECO on an updated
kit, and the hand-off views come from the ECO. Release 1.1 added spare
cells, and revision 1.2 used them for one new control bit, changed in metal
only. Release 1.3 adds a 1.2 GHz part with revision 1.2's function, laid
out anew in the same outline and pins. Each release is a commit, and a clean clone of it beside the locked
limits was signed off with ``make signoff`` and ``signoff run --release``.
The records of the runs named here are in ``runs/``.

Release 1.0
-----------

Release 1.0 is commit 9235d74. It holds the frozen RTL (commit decaf6f) and
its testbench, the constraints of both modes, the base flow, the kit-update
script and the ECO stage. ``make handoff`` builds the hand-off views from the
ECO database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC
of each mode. *Beamish-TPH integration notes* (``doc/integration.rst``)
describes them for the chip team.

In run r12, a clean clone of that commit beside the locked limits ran ``make
signoff`` and then ``signoff run --release`` for ``beamish_tph`` and for
``beamish_tph-eco``. Each gave SIGNOFF PASS, with the release bars passed
and no check left unrun. Runs r10 and r11 came before it
(``runs/r12_release.rst``).

============ ========== ==========
Figure       Base       ECO
============ ========== ==========
Setup at SS  +53.9 ps   +51.2 ps
Hold at FF   +12.1 ps   +14.8 ps
Power        88.0 mW    88.5 mW
Cell area    9,071 um2  9,168 um2
============ ========== ==========

The work the release rests on is closed: the specification
(``doc/spec.rst``, ``doc/interface.rst``), the design review
(``doc/design_review.rst``), the Murphi models (``make model``,
``doc/models.rst``), the reference model and testbench (twelve runs), the
whole RTL at full size, constraints for both modes, the flow from synthesis
through scan insertion, clock tree, routing, post-route repair on extracted
parasitics, fill and GDS, the kit update (``eco/kit_update.py``), the ECO on
the routed base, the hand-off views (``make handoff``), the integration
notes (``doc/integration.rst``) and the project's own checks. Both the base
and the ECO give SIGNOFF PASS from a clean checkout.

The tracker depth was planned at 128 and may be 96 to 128. The first
synthesis gave 49,693 cells at 128 and 47,859 at 120, the depth nearest
48,000, so the default is 120 and the round trip tolerated at full rate is
104 cycles.

The ECO's sign-off takes as its synthesized netlist the frozen RTL
synthesized on the updated kit (``make eco-synth``), because the base's
synthesized netlist holds withdrawn cells that the updated Liberty no longer
describes. ``make eco-equiv`` proves the ECO's routed netlist equal to the
base's synthesized netlist as well.

Some checks of the sign-off command have nothing to judge in both variants.
``antenna`` reports "the kit has no antenna rules". ``rebuilt`` reports "no
[[rebuilt]] view is listed", because the hand-off views are built and never
committed. ``levels`` reports "no macro is a hardened block with a gds and
no netlist", since the block is one flat level. ``faults`` reports "no
[[fault]] is listed for this run", because the project's bad inputs are own
make targets, each run by ``make signoff``. On the base, ``frozen`` has
nothing to judge either ("the configuration freezes nothing"), since the
base is the start that the ECO is frozen against.

Release 1.1
-----------

Release 1.1 is commit 605bdac (runs r13 to r16). It adds 50 clusters of
spare cells to the base layout for metal-only fixes (*Beamish-TPH
specification*, section "Spare cells"), with their own check on the base
and the ECO. Registers are kept out of the macro channels, so every
register has a spare within reach. A check makes sure the ECO keeps the
macros where the base put them, and SDFHx1 is padded so that the router
reaches the pins of any placement. The hand-off gains shift-mode Liberty
views and the spare-cell map, hold at the ports is repaired for the views'
condition (ports undriven), and the withdrawn cells are removed from the kit
copy's LEFs. The outcome of an APB access whose answer meets the core reset
is fixed. The function, RTL, outline, macros and pins are those of 1.0.

In run r16 a clean clone of 605bdac beside the locked limits ran ``make
signoff`` and then ``signoff run --release`` for ``beamish_tph`` and then
for ``beamish_tph-eco``. Each gave SIGNOFF PASS, with the release bars
passed and no check left unrun (``runs/r16_release.rst``).

Run r13 (commit 01347b7) came before the port hold repair, and run r14
repeated its figures from a clean clone. Run r15 (commit 0f5cd24) added the
repair, and run r16 gave its figures again.

=============== ========== ========== ========== ==========
Figure          Base, r13  ECO, r13   Base, r15  ECO, r15
=============== ========== ========== ========== ==========
Setup at SS     +79.8 ps   +76.4 ps   +65.3 ps   +51.0 ps
Hold at FF      +9.8 ps    +14.6 ps   +13.7 ps   +13.3 ps
Cell area       9,189 um2  9,320 um2  9,213 um2  9,352 um2
=============== ========== ========== ========== ==========

Closed in release 1.1, each with the run that shows it:

- Spare cells in the base and the ECO as the specification plans them (r13,
  ``make spare-check`` and ``eco-spare-check``).
- The ECO's macros checked against the base's (``make macro-check``).
- Shift-mode views and the spare-cell map among the hand-off views, read
  back by ``make handoff-check``.
- The withdrawn cells removed from the kit copy's cell LEFs, and checked.
- The routing stage made robust to the probe placement (``make
  route-probe``, 0 violations) after the cause was found in SDFHx1's M2
  obstruction.
- The outcome of an APB access whose answer meets the core reset, decided in
  the interface and tested. This catches the last surviving mutant over all
  modules.
- Hold at the ports in the hand-off views' condition (one corner, ports
  undriven), repaired by the post-route stage and judged by the finish
  stage. It took the ECO's views from -7.6 ps at SS, +2.9 ps at TT and
  +6.3 ps at FF (r13) to +5.6, +7.2 and +10.4 ps (r15), at the setup cost
  described under the open items.
- The clock-tree check's via resistances, listed as missing in 1.0, were in
  fact carried by the routed databases it reads. Setting them again changed
  no figure.

Release 1.2
-----------

Revision 1.2 (``beamish_tph-meco``) adds ``CTRL.stash_disable``, bit 2,
which turns stashing off for the whole unit (*Beamish-TPH interface*,
section "Revision 1.2", with a compatibility note for software that writes
``CTRL``'s upper bits). It is made in metal on release 1.1's kit-update
layout.

``eco/rev1_2.patch`` holds the RTL, reference model and bench changes. Make
applies it to a copy in ``build/rev1_2``, named by ``eco/design_1_2.json``,
so ``rtl/``, ``tb/`` and ``design.json`` stay those of 1.1, and releases 1.0
and 1.1 still build from their commits. The change list
``eco/stash_disable.eco`` puts 27 spare cells of clusters 28 and 29 to work,
each choice with its reason. ``make meco`` applies it with every other net
held, so no cell is added, moved or resized, and only six masks change (V1,
M2, V2, M3, V3 and M4, from ``make meco-masks``). The new flop is scanned in
chain 5. ``make meco-handoff`` builds the views of 1.2, whose abstract
equals 1.1's pin for pin.

Revision 1.2's sign-off takes revision 1.2 synthesized on the updated kit
as its synthesized netlist (``make rev1_2-synth``), and ``make meco-equiv``
proves the routed netlist equal to it as well.

Release 1.2 is commit 1b8cc41. Run r17 gave SIGNOFF PASS in the working
checkout (``runs/r17_metal_eco.rst``). In run r18 a clean clone of 1b8cc41
beside the locked limits ran ``make signoff`` (6,089 s), which gave SIGNOFF
PASS for the base (``beamish_tph``), the kit-update ECO
(``beamish_tph-eco``) and revision 1.2's metal change
(``beamish_tph-meco``). Every own check passed, each bad input was caught,
and ``record`` passed against runs r15 and r17. It then ran ``signoff run
--release`` on each variant, one after the other, which gave SIGNOFF PASS
on all three (``runs/r18_release.rst``).

Closed in revision 1.2, besides its function, its metal change, its own
checks and hand-off views, its sign-off in the working checkout (run r17)
and its release from a clean clone (run r18):

- A spare flop used by a metal fix is scanned, through a spare AOI22 as its
  scan multiplexer (chain 5 in run r17), and the chain check follows it.
- The picture of the spare clusters (``runs/spares.png``).
- The repeated paragraph in the README's release section.

Release 1.3
-----------

Release 1.3 adds the 1.2 GHz part, ``beamish_tph_1g2`` (*Beamish-TPH
specification*, section "Speed grade at 1.2 GHz"). It has revision 1.2's
function and register map, is synthesized at 0.833 ns on the updated kit,
and is laid out anew in the 1.0 GHz part's outline, pins and pin order, so
that it drops into the same slots and its abstract equals release 1.1's.
Its sign-off configuration, ``signoff/beamish_tph_1g2.toml``, includes the
locked limits of the part. Its constraints are in ``constraints/1g2/``, with
port budgets as shares of the period, and its bench runs use clocks of
0.834 and 10.008 ns, because the locked bench's APB phase check needs the
APB period to be a whole number of core periods. The flow is the 1.0 GHz
part's, with the changes that ``flow/settings_1g2.tcl`` lists, each with
the report that asked for it. No RTL change was needed.

The west-edge inputs bound the part, as the plan expected: their setup
slack and their hold with the ports undriven share one window per corner.
Run r19 widened that window from 3.9 ps on the first trial to 83.4 ps or
more at SS on the routed part, by placing the input and ``tlp_ready``
registers beside their pins, giving them clock buffers of their own that
are kept off early taps, and trimming the hold padding at global route and
again as an ECO round on the routed design (``runs/r19_1g2_first_trial.rst``).
Trial 16 gave SIGNOFF PASS in the working checkout: setup +12.0 ps at SS,
hold +7.9 ps at FF, 106.9 mW, 0.65% IR drop, 9,142 um2 of cells and 7.6%
SLVT.

Release 1.3 is commit 3128724. In run r20, a clean clone of it beside the
locked limits ran ``make signoff`` (7,438 s), which gave SIGNOFF PASS on
``beamish_tph``, ``beamish_tph-eco``, ``beamish_tph-meco`` and
``beamish_tph_1g2``. Every own check passed, each bad input was caught, and
``record`` passed against runs r15, r17 and r19. It then ran ``signoff run
--release`` on each of the four, one after the other, which gave SIGNOFF
PASS with the release bars passed on all four. ``make rebuilt-same``
found the base, the ECO and the metal ECO equal to release 1.2's
clean-clone build (run r18): DEF and routed netlist equal, and 0 of 46 GDS
layers changed (``runs/r20_release.rst``).

Release 1.4
-----------

Release 1.4 adds the power-recovered 1.0 GHz part, ``beamish_tph_lp``
(*Beamish-TPH specification*, section "Power recovery at 1.0 GHz"). It has
revision 1.2's function and register map and the 1.0 GHz part's clocks,
outline, pins and pin order, so its abstract equals release 1.1's, and it is
laid out anew from synthesis on the updated kit. A second RTL patch after
revision 1.2's, ``eco/lp.patch``, which make applies to a copy, puts a clock
gate on each of the 24 macro clock pins and ten gates in front of 5,398 wide
registers. Its configuration, ``signoff/beamish_tph_lp.toml``, includes the
locked limits of the part with the goal of at most 80 mW, and its flow is
the 1.0 GHz part's with the changes that ``flow/settings_lp.tcl`` lists: the
macro gates placed beside their pins as ICGx8DC, -30 ps of ideal latency on
their clock pins at placement, hold padding without SLVT, and a power
recovery stage after post-route repair.

Run r21 measured revision 1.2 first: 89.3 mW in the workload run and
77.8 mW at idle, 64.6 mW of each in the macro clock pins. The part's third
trial gave SIGNOFF PASS in the working checkout at commit d382ce7: setup
+47.5 ps at SS, hold +8.2 ps at FF, 62.8 mW in the workload run, 4.9 mW at
idle with no macro clock pin toggling, 0.30% IR drop, 9,163 um2 of cells
and 0.3% SLVT. Every own check passed with its bad input caught, and
``make rebuilt-same`` found the four released layouts unchanged under the
new flow scripts (``runs/r21_lp_first_trial.rst``).

Release 1.4 is commit 4154ec5. In run r22, a clean clone of it beside the
locked limits ran ``make signoff`` (7,919 s), which gave SIGNOFF PASS on all
five configurations. Every own check passed, each bad input was caught, and
``record`` passed against runs r15, r17, r19 and r21. ``signoff run
--release`` then passed on ``beamish_tph_lp``, ``beamish_tph``, ``beamish_tph-eco``, ``beamish_tph-meco`` and ``beamish_tph_1g2``, one after the other (1,071 s (power-recovered part), 1,072 s (base), 1,094 s (ECO), 1,019 s (metal ECO), 1,411 s (1.2 GHz part)). ``make
rebuilt-same`` found the four earlier layouts equal to release 1.3's
clean-clone build (run r20): DEF and routed netlist equal, and 0 of 46 GDS
layers changed (``runs/r22_release.rst``).

Release 1.5
-----------

Release 1.5 adds the compact 1.0 GHz part, ``beamish_tph_compact``
(*Beamish-TPH specification*, section "Compact part at 1.0 GHz"). It is the
power-recovered part's synthesized netlist laid out again in a die of
187.92 x 110.43 um, 20,752 um2 against 24,766 um2, with release 1.1's ports
and the same order of pins along each edge. Its configuration,
``signoff/beamish_tph_compact.toml``, includes the locked limits with the
die-area goal of at most 20,800 um2 and keeps ``ports`` and ``pin_order``
of the ECO's routed layout. Its flow is the power-recovered part's with the
changes that ``flow/settings_compact.tcl`` lists: the outline computed by
``flow/compact_outline.py``, the tracker rows moved three 0.432 um steps
east, a placement density of 0.66 from the region map, a spare plan of 44
clusters, and no power-recovery stage.

Run r23 gave SIGNOFF PASS in the working checkout on trial 6 of six:
setup +30.1 ps at SS, hold +13.7 ps at FF, 62.9 mW, 4.96 mW at idle, 0.45%
IR drop, 9,247 um2 of cells and 0.4% SLVT. Every own check passed with its
bad input caught, and ``make rebuilt-same`` found the five released layouts
unchanged under the new flow scripts (``runs/r23_compact_first_trial.rst``).
Release 1.5 is commit 9dc9479. In run r24, a clean clone of it beside the
locked limits ran ``make signoff`` (9,191 s), which gave SIGNOFF PASS on all
six configurations. Every own check passed, each bad input was caught, and
``record`` passed against runs r15, r17, r19, r21 and r23. ``signoff run
--release`` then passed on ``beamish_tph_compact`` (965 s), and ``make
rebuilt-same`` found the five earlier layouts equal to release 1.4's
clean-clone build (run r22). The release runs of the other five were not
made on this commit (``runs/r24_release.rst``).

The release also answers the power-recovered part's surviving mutants. The
three tracker group compares get a gate-activity run of the project's own
(``checks/gate_activity_tb.sv``), which fails with each of them applied,
and ``slot_made`` gets an extra bench (``tests/slot_made_tb.sv``) of the
power-recovered and compact configurations, with which sign-off's mutants
check caught it (17 of 20 in control logic outside a release).

Release 1.6
-----------

Release 1.6 is the compact part with a drain on a backlog behind the input
FIFO. The locked testbench gained the run ``latency_transient``, which
streams single-line TLPs at one line a cycle through a same-line pair and a
48-cycle credit stall of one target and holds every line taken 600 cycles
after each to the 9-cycle request latency. Every released RTL fails it: the
first line judged after the pair is requested 55 cycles after its beat was
taken, because the check pointer after a hazard hold, and an issue queue
after a credit stall, are served exactly as fast as new lines arrive and
nothing stops the input for them (*Beamish-TPH specification*, section
"Wait on entries and the drain"). ``eco/latency_drain.patch``, applied
after the power-recovered part's patch, registers a backlog flag in the
back end and again beside the west pins, and holds ``tlp_ready`` low while
it stands and then until the FIFO is empty. The compact part takes the
mended RTL, synthesized on its own, and its layout was made again with the
compact flow unchanged. The earlier parts keep their RTL and layouts.

Run r25 (layout of commit ae6a9db) gave SIGNOFF OPEN: 28 checks passed, and
the only open item is the design check's count of bench runs, which allows
twelve where the locked testbench now has thirteen. That item is a
``tool:`` row of ``tb/pending``, and ``make bench-runs-check`` stands in
for it. Setup is +44.7 ps at SS, hold +10.3 ps at FF, power 62.9 mW and
5.10 mW at idle, IR drop 0.40%, cell area 9,204 um2. ``latency_transient``
passes with at most 7 cycles after each transient, and every own check
passed with its bad inputs caught (``runs/r25_latency_drain.rst``).

Release 1.6 is commit 57f8bf5. In run r26, a clean clone of it beside the
locked limits ran ``make signoff`` (10,342 s), which ended SIGNOFF OPEN on
all six configurations, each on its rows of ``tb/pending`` alone. Every own
check passed, each bad input was caught, and ``record`` passed against
runs r15, r17, r19, r21 and r25. ``make rebuilt-same`` found the five
earlier layouts equal to a build of release 1.5's commit made the same
day. ``signoff run --release`` on ``beamish_tph_compact`` ended SIGNOFF
FAIL on the count of bench runs alone (1,072 s), with the other 29 checks
passing. A release run counts an open item as failed, so none can pass
while the ``tool:`` row stands. ``.ci/run`` passed on a clean clone with
an empty HOME in 1,493 s (``runs/r26_release.rst``).

Release 1.7
-----------

Release 1.7 is the compact part with the fresh-line priority added to the
drain. The locked testbench's ``random_addr`` run now ends with the
transients, after a reset of its own, and adds a third: targets 1 and 2
stall together and get their credits back in the same cycles, while the
lines to targets 0 and 3, which never lack a credit, are held to the
9-cycle limit throughout. Release 1.6's RTL requests the first of them
that is late 10 cycles after its beat, and so it does with three targets
stalled (``make credit-return-probe-negative``). When the stalled
targets' credits return, their queue heads win the request register in
every cycle, because a queue head with a credit went before the bypass. A
fresh line to another target is then pushed into its own empty queue,
which adds two cycles and a round-robin turn behind each waiting head. The
drain lowers ``tlp_ready`` only three cycles after the heads start to wait,
so the lines taken in those cycles, and those already in the pipeline,
meet the backlog (*Beamish-TPH specification*, section "Pipeline").

``eco/fresh_first.patch``, applied after the drain's patch, holds the
queue pick back in a cycle in which a fresh line at the hazard check, not
held, has an empty queue and a credit for its target, so that the line
takes the request register by the bypass in the next cycle. The decision
reads flops only. Queue heads take the other cycles, a credit is used only
by a pick that is taken, and ``head_waiting`` still means that a queue
head with a credit exists, so the drain still stops the input while heads
wait. With it, ``random_addr`` passes with at most 7 cycles after each
transient, ``make credit-return-probe`` gives 7 cycles with three targets
stalled and with one, and the random-address run keeps 100% at a round
trip of ``TRACKER_DEPTH`` - 16 and 96.8% at ``TRACKER_DEPTH`` - 12. The
design descriptions list twelve runs again, so the design check's count of
runs passes and the ``tool:`` row and its stand-in are gone.

The compact part's mended RTL was synthesized in its own copy (47,297
cells in sign-off's count) and laid out once with the compact flow
unchanged. Run r27 (layout of commit 600dd13) gave SIGNOFF PASS with 29
checks passed: setup +53.1 ps at SS, hold +12.8 ps at FF, 62.6 mW in the
workload and 4.94 mW at idle, IR drop 0.41%, cell area 9,158 um2. Every
own check passed with its bad inputs caught. The floorplan check's chain
trace now follows clock inverters, which repair had put on a data net that
is also a scan path (``runs/r27_fresh_first.rst``). The layouts of releases
1.5 and 1.6 are not kept as configurations, and no ECO or metal-change
script became unused.

Release 1.7 is commit 0972336. In run r28, a clean clone of it beside the
locked limits ran ``make signoff`` (9,552 s), which ended SIGNOFF PASS on
``beamish_tph_compact`` and SIGNOFF OPEN on the five earlier
configurations, each on its rows of ``tb/pending`` alone. Every own check
passed, each bad input was caught, and ``record`` passed against runs r15,
r17, r19, r21 and r27. ``make rebuilt-same`` found the five earlier
layouts equal to release 1.6's clean-clone build, and the compact layout
equal to run r27's. ``signoff run --release`` on ``beamish_tph_compact``
passed in 1,424 s with 30 checks passed and 16 of 20 control-logic mutants
caught by the locked bench. ``.ci/run`` passed on a clean clone with an
empty HOME in 1,449 s (``runs/r28_release.rst``).

Open items in detail
--------------------

``tb/pending`` holds five rows for each part without the drain,
``beamish_tph`` (base, ECO and revision 1.2), ``beamish_tph_1g2`` and
``beamish_tph_lp``: ``random_addr`` in the bench, narrowed from the locked
row, the same run in the gate-level runs on the synthesized and the routed
netlist, and the coverage and mutants checks. Those two need every bench
run to pass, so they end in an error on those parts and cannot be judged.
There is no ``tool:`` row. The items below are open or weak.

**The request latency of releases 1.0 to 1.6.** The RTL of releases 1.0
to 1.5 has no drain behind the FIFO. After a same-line pair, or a credit
stall of one target, in a stream at one line a cycle, every later line is
late by the backlog's length until the root port pauses, 55 cycles in
``random_addr``. Release 1.6's compact part has the drain but lets queue
heads go before the bypass, and around the credit return of two or three
stalled targets it requests lines to the other targets late, the first
10 cycles after its beat. These RTL and layouts are released and are not
changed. While the run fails, sign-off's coverage and mutants checks
cannot be judged on releases 1.0 to 1.4, in CI and in ``make signoff``,
and their earlier figures (runs r13 to r22) are the last ones.

**Lines of a stalled target.** One target's lines are requested in posted
order, so a line to a target whose queue still holds lines after a credit
stall is requested after them. The drain lowers ``tlp_ready`` three cycles
after the queue heads start to wait, so the lines to such a target that
are taken in those cycles, or are already in the pipeline, are late
although its credits are back. The testbench judges only the lines to
targets that were not stalled, and the latency of these lines was not
measured. The drain's flag also rises on every queue pick, a single one in
ordinary traffic included, which left the bench's rates unchanged.

**Request cycles lost to the fresh-line priority.** The queue pick is held
back on flops alone, before the hazard compare's result is known. If the
fresh line is then held by a match, or the line ahead of it takes its
target's last credit, no request leaves in that cycle. The bench's rates
did not change, and the loss was not measured otherwise.

**Mutants in the drain and the priority.** Sign-off's mutants check drew
none inside the drain's new lines in runs r25 and r27. In run r27 it drew
one in the priority, the target select of its queue-empty test (mutant 9),
which ``random_addr`` caught. The RTL without the drain, which is the flag
held low, fails ``random_addr``, and so does the RTL without the priority
(``make credit-return-probe-negative``). A flag held high would keep
``tlp_ready`` low and stop every run. Mutant 101 of run r27 moves the
round-robin mask in every cycle, also without a queue pick. It changes
only which waiting head goes next, and the locked bench does not see it.
The extra bench ``tests/round_robin_tb.sv`` checks the order of queue
heads at the pins against the specification and catches it (``make
round-robin-negative``). Sign-off counts an extra bench only outside a
release, so the compact part's release run shows 16 of 20 in control
logic.

**The pipeline model and the priority.** The Murphi model of the pipeline
keeps the queue-first order of cycle 6. It was not run with the compact
part's priority, so its findings carry over to the compact part by
argument only (*Protocol models*, the rules of the pipeline model).

**Release 1.5.** ``make signoff`` on a clean clone of commit 9dc9479 took
9,191 s (planned 9,500 s), and the compact part's release run passed in
965 s (run r24). The release runs of the other five configurations, about
5,700 s, were not made on commit 9dc9479. Each passed on its own release
commit, and ``make rebuilt-same`` found their layouts unchanged.

**Mutants of the power-recovered part.** Its mutants are drawn from the
modules that its patch changes. Four of 20 in control logic survived the
locked bench (run r21): three tracker group compares stuck at 1 (mutants
90, 94 and 103), as on revision 1.2, and ``slot_made`` stuck at 1 in the
input buffer (mutant 105), which holds the slot flag while a table request
waits. The three compares open a group's register gates in cycles of
another group's events, so only power changes and no bench can see them
at the ports. ``make lp-gate-activity-negative`` applies each as a fault
patch, and the gate-activity run fails on group 13, 14 and 11. Mutant 105
drops no ``tlp_ready`` cycle for a table access whose first request cycle
meets the beat kept through an extra line's bubble, and the extra bench
``tests/slot_made_tb.sv`` places extra lines around each access's drop and
catches it. Sign-off counts an extra bench only outside a release, so its
mutants check gives 17 of 20 in CI and in ``make signoff`` and 16 of 20 in
the release runs, and the three compares stay survivors there.

**Idle-cycle port values of the power-recovered part.** Its wide registers
hold their last load in cycles without valid data, so ``mesh_req_addr`` and
``mesh_req_opcode`` differ from revision 1.2's in 2,797 and 2,907 of the
workload run's 27,143 cycles, each time with ``mesh_req_valid`` low (``make
lp-port-compare``). Every output is equal wherever it counts. A chip that
looks at those fields without their valid would see the difference.

**Power recovery and macro clock timing of the power-recovered part.** The
recovery stage changed 5,785 cells and saved 41.3 um2 but only 0.12 mW,
since the macro clocks and register clocks set the power. The compact part
leaves the stage out, and its saving there was not measured. The macro
clock pins sit between -54.7 and +53.3 ps of the register mean at SS in the
power-recovered part and between -54.8 and +48.4 ps in the compact part,
against -10.4 to +30.1 ps in release 1.1. Each macro's gates share a buffer
whose delay, with the gates', is 80 to 135 ps, so only taps well up the
tree are early enough. Taps of their own for each gate (run r23, trial 2)
slowed a tree net and put 17 TLP port registers up to 103 ps after the
mean, against sign-off's 50 ps. Sign-off's timing passes with the shared
buffers.

**Setup margin of the compact part.** Release 1.5's layout closed at
+30.1 ps of setup at SS (run r23), 17 ps less than the power-recovered
part, on a west-edge input into ``u_in_buffer.address_dws``, with its west
region 70% full at placement against 51%. Release 1.6's layout, with the
same flow and 59 more cells, closed at +44.7 ps on a west-edge input into
``u_in_buffer.st_be`` (run r25), and release 1.7's, with 206 fewer cells
than that, at +53.1 ps on a west-edge input into ``u_in_buffer.length``
(run r27). The cause of the 23 ps between three layouts of almost the same
netlist was not traced.

**Region densities of the compact part.** The region map gave one
placement density target, not a target per region. The placer then put the
west and east regions at 1.17 and 1.21 times the mean and the band at 1.11
(run r23), and global route showed no overflow.

**SLVT of the 1.2 GHz part.** The part ends at 7.6% SLVT, most of it hold
padding and sizing after the tree, although its Vt plan gives SLVT only to
cones that LVT cannot close. In its sign-off run (run r20) the 4,675 SLVT
cells draw 0.99 mW of 106.9 mW (0.93%), 0.03 mW of it leakage at TT. Its
layout is released and is not changed; the power-recovered part's hold
padding uses no SLVT cell and it ends at 0.3%.

**Margins of the 1.2 GHz part.** The part closes at +12.0 ps of setup at
SS and +7.9 ps of hold at FF (run r19). Its worst setup paths are the
west-edge inputs, whose window is shared with the views' undriven hold. In
trials 12 to 14 sign-off read a few picoseconds and percent worse than the
flow's own extraction. The port groups' clock taps are chosen on estimated
clock wires, whose routed arrival moves by about 20 ps; a tree built with
the groups in it would not need that correction. A change to the flow or
the kit may therefore cost the part its closure, and should be judged on
the routed part before it lands.

**Spare reach after revision 1.2.** Clusters 28 and 29 have no NOR2, AOI22
or tie-high cell left, so the nearest unused one of those kinds lies up to
30.6, 30.1 and 31.3 um from 37, 34 and 37 registers beside those clusters.
That is beyond the plan's 25 um (``make meco-spare-check``, run r17). Every
other kind, and every other register, stays within reach. A second fix
there would take those cells from a neighbouring cluster, with longer
wires.

**Crossing paths of revision 1.2.** The change loads two weak gates on the
crossing path into ``CTRL.default_target`` and adds gates to the read path
of ``acknowledge_data[2]``. In the SS view their slack goes from +76.0 to
+52.4 ps and from +147.7 to +61.2 ps, within their 1 ns limit.

**DRC windows.** The sign-off command's DRC deck samples 55 of the die's 273
windows. Two extra draws on revision 1.2 (``--seed 1`` and ``--seed 2``,
run r17) covered both clusters that it changed and passed, but the 40 um
write-data wire from the APB registers was not checked along its whole
length. The router's own check on the whole layout found nothing.

**Surviving mutants.** Two of 20 mutants in control logic survive (runs r13
to r17). They are tracker group compares stuck at 1
(``rtl/tph_tracker.v:95`` and ``:101``) that open a group's clock gate in
cycles where no entry of the group is written. Each entry keeps its own
write enable, so no register changes and no port shows it, and the bench
may not reach inside the design. The sign-off command's proof did not
replace them. For the first it reports the networks not equivalent in its
model, and for the second it reached its frame limit. The rates are 100%
(30 of 30) and 90%, above the bars of 85% and 70%.

**Setup cost of the port hold repair.** The port hold repair for the
hand-off views costs setup on the west edge. The inputs that need it are
the worst setup paths too, and at one corner an input path's setup and hold
slack share one window, which neither an earlier clock at the input
register nor another kind of delay cell widens. Run r15's worst setup is
+65.3 ps on the base and +51.0 ps on the ECO, against +79.8 and +76.4 ps in
run r13 and +53.9 and +51.2 ps in release 1.0. Only less clock latency at the input
registers would win it back, and that takes a rebuilt clock tree.

**SRAM macro views.** Timing, power and IR drop through the SRAM macros
rest on their typical-only views, so they are estimates. Power and IR drop
take the macros from their typical-only Liberty (67 mW of the total), and
the macros are timed with a 10% derate.

**Exceptions on internal pins.** These are left out of the Liberty views, so
arcs through them come out tighter.

**Negative case of the post-route stage.** It is a slew limit on the
``scan_en`` port that no layout meets, not a spoiled layout.

**Spare reach at placement.** The spare check measures reach between cell
centres at the routed layout. The flow's own stop at placement judges
registers on the rows only, so a register that legalization later moves far
could only be caught by the check on the routed layout.

**Flat timing.** Flat timing across a hierarchy has nothing to judge, since
the block is one level.
