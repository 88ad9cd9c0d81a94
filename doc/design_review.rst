Beamish-TPH design review
=========================

The plan was reviewed before any design work from the requirements and the
plan alone, by working concrete cases through it to break it. Findings R1 to
R10 come from that review and S1 to S5 from a second reading of the fixed
plan. Every fix below is part of *Beamish-TPH
specification* and *Beamish-TPH interface*. A run in the last column is a test
of the testbench, chosen with ``+test=NAME``, and a check is one of the checks
that the testbench lists against these findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single-beat 64-byte write at offset 0x20 gives two lines. The second
       was allocated a cycle late, and the TLP accepted behind it left 10
       cycles after its arrival. An APB slot taken from an accepted beat did
       the same.
     - High
     - Nominal path of 7 cycles with a bypass of an empty queue. One-cycle
       ``tlp_ready`` drop per extra line, scheduled at the FIFO head. APB
       slots come from a drop made for them.
     - Runs ``workload``, ``apb_traffic``, ``shapes`` and ``hazards``, check
       ``latency_limit`` (``request_latency_cycles`` at most 9)
   * - R2
     - The entry count was taken at acceptance and the free count passed one
       more flop, so the loop was the round trip plus 18 or 19 cycles. At a
       round trip of 111, 128 entries gave 98 to 99% of the rate, and the
       workload's round trip was derived from the RTL, which hid it.
     - High
     - Count taken at the FIFO head from the exact line count, free pulses
       from the retire decision, at most 16 own cycles for the worst
       response order. Workload at a fixed round trip of depth less 17
       (111 at 128, 103 at the chosen depth of 120).
     - Run ``workload`` at a round trip of 103, check ``line_rate``
       (``line_rate_pct`` at least 99.9)
   * - R3
     - With DBID and Comp apart, each line needs two responses, and one
       response a cycle caps the rate at 50%.
     - Medium
     - Two response lanes, two tracker updates and two data-send pushes a
       cycle.
     - Run ``workload``, with half of the responses split, check
       ``line_rate``
   * - R4
     - A core reset alone with 8 credits granted and 3 requests outstanding
       zeroed our counts while the fabric still held 5, so the target
       stalled for good. A stale DBID after the release sent a new entry's
       data into an old transaction.
     - High
     - ``mesh_link_up``, low in reset and for 16 cycles after it. The mesh
       stop drops the port's transactions while it is low and grants afresh
       when it rises. Responses for entries not waiting for them are dropped
       and counted.
     - Run ``core_reset``, check ``core_reset_outstanding``. Murphi model
       runs ``messages`` (one core reset), ``messages_short_link_low`` and
       ``messages_responses_while_link_down``
   * - R5
     - With synchronous resets the handshake outputs stayed high until the
       next edge after ``rst_core_n`` fell, so a beat was taken from the root
       port and then lost.
     - High
     - Superseded by S3. The handshake outputs fall from flops at a clock
       edge and the logic is reset one cycle later, so a completed handshake
       is lost with the rest of the state.
     - Runs ``core_reset``, ``apb_reset`` and ``both_reset`` at random
       phases, check ``reset_quiet_ports``
   * - R6
     - ``CTRL.default_target`` lived in ``clk_apb`` and crossed as two bits
       under a delay bound only. Its bits could land in different cycles and
       steer a line to a target never programmed. An APB reset alone also
       reset it under traffic.
     - High
     - Registers that the core reads live in ``clk_core``, reset with the
       core, written through the table-access handshake and applied between
       TLPs.
     - Run ``apb_reset``, check ``default_target_kept``. The sign-off
       crossing check
   * - R7
     - A 16-byte write with TH clear left as a full-line write, so the home
       could overwrite 48 bytes of memory.
     - High
     - Full-line opcodes only with all 64 byte enables set. A zero-length
       TLP is dropped and counted at the FIFO head.
     - Every run, check ``full_line_opcode``
   * - R8
     - A 16-bit signature with about 118 live entries falsely matches a
       random line with a probability of 0.18%. Each hold lasts about 60
       cycles, so the rate falls to about 90%.
     - High
     - 24-bit signature, seven low line-address bits passed through and
       bits 51 to 13 folded into 17. Loss near 0.05%, about 370 um2 more.
     - Run ``random_addr``, check ``random_address_rate``. Run ``hazards``,
       check ``aliasing_streams``
   * - R9
     - Sign-off takes the macros' Liberty clock energy, about 5.4 mW per
       128x64 and 2.7 mW per 256x32. Adding the assumed 3 mW and 1.5 mW on
       top would have charged 8.4 mW per 128x64, and a grid sized for 36 mW
       of macros fails 2% at the Liberty figure.
     - Medium
     - No macro power added in the limits. Grid sized for about 8 mA per
       128x64, at least two M5 straps per net per macro and M8 at 5 um pitch
       or less over the tracker rows.
     - Sign-off ``power`` and ``ir`` on the routed design at the workload's
       activity (run r04): 67 mW of macro power from Liberty, 0.41% drop
       against 2%
   * - R10
     - M5 and M7 are vertical, so over a 33.6 um macro row only the 525 M6
       tracks run east-west, and the read data alone took 61% of them.
     - Low
     - Read data run down the channels and east through the band between
       the rows.
     - The routing stage's count of M6 use over each tracker macro (run
       r04): at most 43%, with no global-route overflow
   * - S1
     - Two ports write lines X and Y in opposite orders. Each home holds a
       Comp until the other port acknowledges, and each port acknowledges in
       posted order, so both deadlock.
     - High
     - The mesh stop sends DBID, Comp and credits without waiting for any
       other write's acknowledgment, and same-line writes take effect in
       acknowledgment order. Stated as a rule on the mesh stop.
     - Murphi model runs ``messages_crossing`` (passes) and
       ``messages_crossing_holding_home`` (deadlocks, as expected). Case
       ``model_crossing_writes_holding_home.txt``
   * - S2
     - A core reset in the middle of a TLP. The root port sends the rest of
       its beats, which arrive with no header and would be decoded as new
       TLPs.
     - High
     - Framing by length. After a core reset, beats are discarded and
       counted as orphans until the first ``tlp_sop``, with no entries
       taken.
     - Run ``core_reset``, check ``orphan_after_reset``
   * - S3
     - An asynchronous reset assertion that gated the ports could cut
       ``tlp_ready`` close to a clock edge, so that the root port saw a beat
       taken which the unit never captured.
     - High
     - Reset assertion synchronized too. The handshake outputs fall from
       flops at a clock edge and the logic behind them is reset one cycle
       later.
     - Runs ``core_reset``, ``apb_reset`` and ``both_reset`` at random
       phases and at the minimum length, check ``reset_quiet_ports``
   * - S4
     - After a wait on entries the FIFO held a backlog. A one-cycle
       ``tlp_ready`` drop then made no table slot, since the head kept
       releasing buffered beats, and the latency reached 10.
     - Medium
     - After a wait on entries ``tlp_ready`` stays low until the backlog has
       drained. The drop for an APB slot is made only without a backlog.
     - Run ``apb_traffic``, check ``latency_after_full``
   * - S5
     - A TLP dropped after the FIFO head had already taken its counts. The
       counts come back only from the retire pointer, so they were lost and
       the tracker shrank with every drop.
     - High
     - Every drop (malformed, poisoned, zero-length) is decided at the FIFO
       head and takes no tracker entry.
     - Run ``shapes``, check ``dropped_tlps_no_entry``

Revision 1.2
------------

Revision 1.2 adds ``CTRL.stash_disable`` as a metal-only change of release
1.1's layout. Its plan was reviewed the same way, from the change's request,
the RTL, the testbench and the spare-cell and ECO scripts. Rows C1 to C6 are
the cases the change must get right, and F1 to F5 the findings of that
review. Runs are those of the revision 1.2 testbench (``make rev1_2-bench``),
and checks are named as that testbench prints them.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A ``CTRL`` write that lands while a multi-line TLP is leaving could
       give its first lines one steering and its last lines another.
     - High
     - The bit is read with the table entry at the TLP's first line and
       carried with the other steering fields, so the masking acts on the
       first line's bank select alone.
     - Run ``workload``, check ``stash_toggle`` (31 changes under full-rate
       TLPs of 2 to 16 lines)
   * - C2
     - Masking only the stash enable would leave the entry's level on a
       line that leaves as an invalidating write.
     - High
     - The level's terms take the masked bank select too.
     - Run ``shapes``, check ``stash_disabled_steering`` (all 16 target and
       level pairs), and every run's check of the level on a write without
       stash
   * - C3
     - Masking the whole bank select would also change the target.
     - High
     - The target's terms keep the unmasked bank select.
     - Run ``shapes``, check ``stash_disabled_steering``
   * - C4
     - A write of ``default_target`` could disturb ``stash_disable``, or the
       reverse, and the reserved bits could read back.
     - Medium
     - One write enable for the register, each field from its own bits;
       bits 31:3 read as zero.
     - Run ``apb_traffic``, check ``ctrl_fields``
   * - C5
     - The bit must clear with a core reset and keep its value over an APB
       reset, and a write that meets a core reset may be lost.
     - Medium
     - Reset with the rest of ``CTRL``. The bench treats a write that meets
       a core reset as in doubt for bit 2 as for bits 1:0.
     - Runs ``core_reset``, checks ``ctrl_reset`` and
       ``ctrl_write_meets_reset``, and ``apb_reset``, check
       ``default_target_kept``
   * - C6
     - Release 1.1 ignored ``CTRL`` bits 31:2, so software for 1.1 that
       writes a nonzero upper word turns stashing off on 1.2.
     - Medium
     - Stated as a compatibility note in *Beamish-TPH interface*, section
       "Revision 1.2".
     - Run ``shapes``, check ``upper_word_compat``
   * - F1
     - An incremental route of the changed nets also reroutes neighbours
       and clock trunks, so layers that the change does not need would
       still differ.
     - High
     - Every other net is held as special wiring in a scratch layout read
       from DEF, only the changed nets are routed, on M2 to M4, and their
       wiring is spliced into the DEF. The change avoids every net that
       runs above M4 in 1.1.
     - Sign-off ``frozen`` (base layers and V4 to M9 unchanged, 51 nets
       rerouted, all the change's own)
   * - F2
     - RTL, reference model and bench changed in separate places could
       drift, and a change to ``rtl/`` or ``tb/`` would rebuild the frozen
       flows.
     - Medium
     - One patch, ``eco/rev1_2.patch``, applied by make to a copy, with its
       own design description ``eco/design_1_2.json``.
     - ``make rev1_2``; sign-off of ``beamish_tph-meco`` judges the copy
   * - F3
     - Revision 1.2's function would be checked only outside CI.
     - Medium
     - CI runs lock, design, bench, mutants and coverage on 1.2 after the
       frozen RTL's.
     - ``make ci`` (``ci-function-1-2``)
   * - F4
     - A spare flop has no scan input, so the new register would break
       full scan.
     - High
     - A spare AOI22 with inverters on the scan enable and the scan input
       makes an inverting scan stage, spliced into chain 5 ahead of
       ``ctrl_default_target[0]``.
     - ``make meco-own-checks`` (scan shift through every chain of 1.2's
       netlist, shift-mode views)
   * - F5
     - The bench's start-up wrote a random word to ``CTRL``, which on 1.2
       would turn stashing off in runs not meant to test it.
     - Medium
     - Random ``CTRL`` words clear bit 2 except in the cases that test it,
       and the rule for a write lost to a reset covers bit 2.
     - All twelve runs on 1.2; run ``shapes``, check ``upper_word_compat``

1.2 GHz part
------------

The 1.2 GHz part, ``beamish_tph_1g2``, takes revision 1.2's function to a
new layout at 0.833 ns (*Beamish-TPH specification*, section "Speed grade at
1.2 GHz"). Rows G1 to G4 are the risks found in its plan, each with the run
that answers it. A run that has not been made yet is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Setup at the west-edge inputs (with the ``BUFx2_ASAP7_75t_R``
       driver) and the views' undriven hold share a window that is 58.5 ps
       narrower at 0.833 ns. Release 1.1's worst input, ``tlp_hdr[5]`` into
       ``u_in_buffer.length[5]``, had a window of 56.6 ps at SS, so the same
       layout would miss by about 2 ps.
     - High
     - Input and ``tlp_ready`` registers beside their pins on short port
       nets, less clock insertion delay at them, and hold padding where its
       early and late delay differ least. No minimum launch time is assumed
       for the root port.
     - Run r19 (``runs/r19_1g2_first_trial.rst``). The first placed and
       clock-tree trial read a window of 3.9 ps at SS and 129.9 ps at FF on
       its worst input, and ``tlp_ready`` 132.6 and 191.8 ps. The routed
       part (trial 16) reads 83.4 ps or more at SS. Sign-off's setup and the views'
       undriven hold of the routed part are in the README's targets table
   * - G2
     - The locked testbench fails ``core_reset`` at a 0.833 ns bench clock,
       because the run places the ``clk_apb`` edge at fractions of the core
       period, which holds only while the APB period is a whole number of
       core periods.
     - High
     - The part's runs use 0.834 ns and 10.008 ns (12 core periods), within
       0.2% of the constraints. The bench and ``eco/rev1_2.patch`` are
       unchanged.
     - Run r19: sign-off's ``bench`` (16 of 16 items) and ``gatesim``
       (24 of 24) of ``beamish_tph_1g2`` at 0.834 and 10.008 ns
   * - G3
     - The part's flow changes make files and flow scripts that the
       released layouts share, so the release must show that those layouts
       come out unchanged. A GDS file carries the time it was written, so it
       never compares byte for byte.
     - Low
     - ``cmp`` on the DEF and the routed netlist, and the GDS compared layer
       by layer with ``checks/mask_diff.py``.
     - Run r20 (``runs/r20_release.rst``). In release 1.3's clean clone,
       ``make rebuilt-same`` against run r18's clean-clone build found the
       DEF and routed netlist equal and 0 of 46 GDS layers changed for the
       base, the ECO and the metal ECO. The part's own layout equalled
       run r19's trial 16 in the same way
   * - G4
     - A fourth configuration lengthens CI and ``make signoff``.
     - Low
     - CI adds only ``--only lock,design,bench`` of ``beamish_tph_1g2``,
       because revision 1.2's mutants and coverage, on the same RTL and
       bench, already run there.
     - ``.ci/run`` on a clean clone of commit 5d4970d with an empty HOME
       passed in 924 s, the part's group taking 130 s of bench runs, and
       CI passed on 3128724 in 917 s. In run r20, ``make signoff`` on four
       configurations took 7,438 s (6,089 s for three in run r18), and the
       four release runs 5,326 s more (run r20, ``runs/r20_release.rst``)

Power-recovered part
--------------------

The power-recovered part, ``beamish_tph_lp``, gates every macro clock of the
1.0 GHz part to its accesses and recovers power after routing
(*Beamish-TPH specification*, section "Power recovery at 1.0 GHz"). Rows P1
to P5 are the findings on its plan, and row L1 the finding on release 1.3
that came with it, each with the run that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A gate held open changes no port, so its mutants survive the locked
       bench and the lost saving goes unseen in CI.
     - High
     - An assertion in each wrapper that its gated clock rises only in a
       cycle whose enable or ``scan_en`` is high, and the idle run, which
       fails when a macro clock pin toggles, in CI.
     - Run r21: the read gates held open fail all twelve bench runs as
       sign-off runs them (``make lp-gate-open-negative``), and the idle run
       with 10 of 24 pins toggling (``make lp-idle-gate-open-negative``),
       both in CI. Sign-off's mutants on the part's RTL caught 30 of 30
       in the general draw and 16 of 20 in control logic; the four
       survivors are listed in the README.
   * - P2
     - A power goal in the part's own configuration could be raised by a
       landing while ``signoff lock`` still passes.
     - Medium
     - The locked ``signoff/beamish_tph_lp.limits.toml`` holds the goal of
       80 mW; the idle figures come from the project's own checks.
     - ``signoff lock`` passes with 6 locked files, and the part's
       ``goals`` check passes at 62.8 mW (run r21).
   * - P3
     - The enable paths lose 20 to 30 ps to the gate's early clock, which
       ideal clocks at placement do not show.
     - Low
     - -30 ps of ideal latency on the gates' clock pins at placement, the
       real slack measured after the tree, and an enable registered a cycle
       earlier beside its gate as the fallback.
     - Run r21, trial 3: the worst gate enable had +172.5 ps at placement
       with the latency and +48.8 ps after the tree at SS, so no enable was
       moved. The input register's gate, which the plan did not have,
       missed by 30.6 ps in trial 1 and was taken out.
   * - P4
     - ``make signoff`` grows with a fifth configuration and the idle
       analysis of two layouts.
     - Low
     - Plan about 10,000 s, and replace it with the measured figure.
     - Run r22: ``make signoff`` on a clean clone of commit 4154ec5 took
       7,919 s for five configurations (7,438 s for four in run r20), and
       the five release runs took 1,071 s (power-recovered part), 1,072 s (base), 1,094 s (ECO), 1,019 s (metal ECO), 1,411 s (1.2 GHz part).
   * - P5
     - The idle estimate counted the flops behind the existing gates as
       clocked.
     - Low
     - The first trial measures the power by group at the workload and at
       idle before the register gating is chosen.
     - Run r21: revision 1.2 draws 77.8 mW at idle, 64.6 mW of it in the
       macro clock pins and 7.2 mW in the 6,865 ungated flops; the 7,200 flops behind
       the existing gates draw 2 uW (``runs/r21_lp_first_trial.rst``).
   * - L1
     - The 1.2 GHz part ends at 7.6% SLVT, most of it hold padding and
       sizing after the tree, although its Vt plan gives SLVT only to cones
       that LVT cannot close.
     - Low
     - Its layout is released and stays. The power-recovered part's hold
       padding uses no SLVT cell.
     - Run r20's sign-off table: 4,675 SLVT cells draw 0.99 mW of
       106.9 mW (0.93%), 0.03 mW of it leakage at TT. Listed in the README.
       Run r21: the power-recovered part ends at 0.3% SLVT.

Compact part
------------

The compact part, ``beamish_tph_compact``, lays the power-recovered part's
netlist out again in an outline sized for 65% utilization
(*Beamish-TPH specification*, section "Compact part at 1.0 GHz"). Rows C1 to
C8 of this section are the findings on its plan and on the drain that
release 1.6 adds, each with the run that answers it. They are not the rows of the same names under revision 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Centred in the smaller core, the tracker rows run into the
       steering-bank row, and an outline rounded to the nearest row and
       track misses the die-area goal.
     - High
     - The rows move east by whole 0.432 um steps until they stand 2 um
       clear of the banks, and the outline is computed and snapped down.
     - Run r23: the macro stage moved the rows 3 steps, 2.062 um clear of
       the banks. The outline script gave 187.92 x 110.43 um (20,752 um2),
       and sign-off's ``die_area_um2`` goal passes. At the first placement
       the worst paths into the steering banks (lookup and APB slot) had
       +311.8 ps or more and those into the tracker macros (allocation)
       +157.5 ps or more (``make compact-macro-paths``).
   * - C2
     - The band between the tracker rows is set by the outline's height, so
       a density taken from the map cannot size it.
     - Medium
     - The band's density is measured on the power-recovered part and given
       its own figure, and the placement density is chosen so that part of
       its logic can move toward the rows' ends.
     - Run r23: the band held 55.7% of its free area in the power-recovered
       placement, 1.18 times the mean, and 66.7% in the compact placement
       against a mean of 60.3%. Global route at placement ends with no
       overflow, the tightest gcell at 127% at the south edge by the
       tracker's east end and 0.7% of the die above 100%.
   * - C3
     - The idle run cannot see the three group-compare mutants.
     - Medium
     - A gate-activity run of the project's own: one TLP of eight lines,
       every clock gate's output counted, and a failure on any edge at a
       gate of a group without an event in that cycle.
     - ``make lp-gate-activity lp-gate-activity-negative``, in CI: passes
       on the power-recovered RTL and fails with each of mutants 90, 94
       and 103 applied, on groups 13, 14 and 11.
   * - C4
     - An extra bench does not count in sign-off's mutants check at a
       release.
     - Low
     - The records say which run caught ``slot_made``.
     - ``tests/slot_made_tb.sv`` as an extra bench of the power-recovered
       and compact configurations: sign-off's mutants check outside a
       release caught mutant 105 with it (17 of 20 in control logic) in
       the compact part's sign-off run (run r23), and the release runs
       still show the locked bench's 16 of 20.
   * - C5
     - CI and ``make signoff`` grow with a sixth configuration and the new
       runs.
     - Low
     - Measure CI with the additions, and run ``make signoff`` and the
       compact part's release run in one session.
     - ``.ci/run`` on a clean clone of commit 9dc9479 with an empty HOME
       took 1,238 s (1,192 s in release 1.4), so every group stays in CI.
       Run r24: ``make signoff`` took 9,191 s for six configurations
       (7,919 s for five in run r22), and the compact part's release run
       965 s.
   * - C6
     - At one line a cycle, the lines behind a hazard hold or in an issue
       queue after a credit stall are served exactly as fast as new ones
       arrive, so the backlog never shrinks and every later line misses
       the request latency.
     - High
     - The compact part's RTL holds ``tlp_ready`` low while the check
       pointer lags allocation or a queue head with a credit waits, and
       then until the FIFO is empty (``eco/latency_drain.patch``).
     - Run r25: ``latency_transient`` passes on the compact part (at most
       7 cycles after each transient) and fails on every earlier part
       (55 cycles), whose rows stay in ``tb/pending``.
   * - C7
     - The locked testbench's thirteenth run exceeds sign-off's limit of
       twelve bench runs.
     - Medium
     - Keep every run, list the design check's item as a ``tool:`` row, and
       let an own check stand in.
     - ``make bench-runs-check`` and its five bad inputs, in CI. The
       compact part ended SIGNOFF OPEN on that row alone (run r25). The
       locked testbench now runs the transients at the end of
       ``random_addr``, every description has twelve runs, the design
       check passes (run r27), and the row and its stand-in are gone.
   * - C8
     - Beats taken before ``tlp_ready`` falls, three cycles after a backlog
       forms, join it. After the credit return of two stalled targets,
       lines to the other targets then wait behind the stalled queues'
       heads.
     - High
     - The compact part's request issue gives the request register to a
       fresh line that can pass its empty queue, and holds the queue pick
       back for it on flops alone (``eco/fresh_first.patch``). Lines to a
       target whose queue still holds lines stay in posted order and are
       listed as open.
     - Run r27: ``random_addr`` passes with at most 7 cycles for lines to
       targets 0 and 3 around the credit return of targets 1 and 2 (10
       cycles on release 1.6's RTL). ``make credit-return-probe`` gives 7
       cycles with three targets stalled and with one, and its negative
       fails at 10 cycles on the RTL without the priority.
   * - C9
     - The new decision runs from the hazard filter's flops through the
       queue pick to the request macro's read address, a path that did not
       exist before.
     - Medium
     - Only flops feed it (``check_valid``, ``key_fresh``, ``held``,
       ``key_target``, the queue heads' valid bits and the credit counts),
       not the compare result.
     - Run r27: sign-off's setup at SS passes with +53.1 ps at worst, on a
       west-edge input. ``make compact-fresh-path`` times the routed layout
       with its SPEF at SS in the flow's own analysis: the worst path from
       those flops, ``held`` to the request macro's read address, has
       +148.4 ps.
   * - C10
     - Queue heads now wait for cycles that no fresh line needs, and a
       mutant of the round-robin mask survives the locked bench.
     - Medium
     - The drain stops the input while a head with a credit waits, so the
       freed cycles come. A bench of the project's own checks the heads'
       order at the pins, also around a cycle taken by a fresh line.
     - Run r27: every bench run drains, and ``tests/round_robin_tb.sv``,
       an extra bench of the compact configuration, catches mutant 101
       (``make round-robin-negative``). The Murphi model was not run with
       the new priority.
