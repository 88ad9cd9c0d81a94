Beamish-TPH specification
=========================

Beamish-TPH is the TLP processing-hint steering unit of one x16 root port in
the root complex of a server CPU. It takes posted memory writes from the root
port's transaction layer, splits them into 64-byte lines, looks up each TLP's
steering tag in a 1,024-entry table and sends every line to the mesh stop as a
CHI-style write, with stash attributes where the table asks for them. Writes
become visible in posted order. The die carries eight copies, one for each x16
root port, so the block is hardened once as a single flat level named
``beamish_tph`` in ASAP7 at 1.0 GHz. It holds about 48,000 cells and 14 SRAM
macros. A second part, ``beamish_tph_1g2``, runs revision 1.2's function
at 1.2 GHz in the same outline (section "Speed grade at 1.2 GHz").

The ports, the registers and the outcome wherever two requests meet on one
address or resource are defined in *Beamish-TPH interface*. We keep the
block flat because a partition boundary would only add budgets on the 512-bit
path that crosses the die, and the whole block goes from netlist to layout in
minutes.

Function and data flow
----------------------

The data flow is west to east. The root port delivers one 512-bit beat a
cycle, and the unit must sustain one 64-byte line a cycle (64 GB/s) in the
other direction. A TLP becomes lines in the following steps.

1. The beat is taken into an input register and a small FIFO beside the west
   pins. At the FIFO head the header is checked, the TLP is framed by its
   length and the exact number of lines that the beat produces is counted.
2. The header is decoded. When TH is set, the steering table is read at index
   {ST, PH}. When TH is clear, the line is steered to ``CTRL.default_target``.
3. The realigner shifts the payload by the DW offset of the start address,
   carries the tail into the next line and forms 64 byte enables per line.
4. Each line is allocated a tracker entry in posted order. Its address and
   hint, byte enables and data are written into tracker macros at once.
5. The hazard filter checks the line against every older live entry. A line
   with no match goes to the issue queue of its target, or straight to the
   request port when that queue is empty and holds a credit.
6. The mesh stop answers each request with a DBID and a Comp, separately or
   as one CompDBID. A DBID lets the line's data go out on the data port.
7. The retire pointer sends the commit acknowledgment for the oldest entry
   once it has its Comp and its data have been sent, frees the entry and
   returns one count to the west.

As an example, take a single-beat write of 64 bytes to address 0x1_0000_0020
with TH set, ST 0x2D and PH 2. Its length is 16 DW and its DW offset is 8, so
it touches ceil((8 + 16) / 16) = 2 lines. The first line (0x1_0000_0000) gets
the payload's DWs 0 to 7 in its bytes 32 to 63, and the second
(0x1_0000_0040) gets DWs 8 to 15 in its bytes 0 to 31. Both lines carry 32
byte enables, so both leave with a partial opcode. The table index is 0xB6,
which is bank 1 (ST bits 1:0), row 0x2E ({ST bits 7:2, PH}), and APB offset
0x2D8.

Units
~~~~~

=================== ========= ======================================================
Module              Clock     Work
=================== ========= ======================================================
``tph_in_buffer``   core      Input register, FIFO, framing, drop decisions,
                              free-entry count and ``tlp_ready``
``tph_hdr_decode``  core      Header fields and the steering-table bank address
``tph_steer_table`` core      Four table banks, lookups and APB access slots
``tph_realign``     core      Payload shift, tail carry and byte enables
``tph_tracker``     core      Allocation pointer, entry state and macro writes
``tph_hazard``      core      Signatures, check pointer and hold
``tph_issue_queue`` core      One per target, entry indices in posted order
``tph_req_issue``   core      Request credits, link-up timer, round-robin choice,
                              bypass and request flops
``tph_rsp``         core      Two response lanes and the stale-response filter
``tph_dat_send``    core      Oldest-first choice of a line with its DBID, data and
                              byte-enable reads, data credits
``tph_retire``      core      Retire pointer, acknowledgments and free pulses
``tph_core_regs``   core      ``CTRL``, ``STATUS``, counters and the core half of the
                              handshake between the clocks
``tph_apb_regs``    APB       APB completer, ``ID`` and the APB half of the handshake
``tph_back_end``    core      Tracker to mesh port, the units from ``tph_tracker`` on
``beamish_tph``     both      Top level, reset synchronizers
=================== ========= ======================================================

The SRAM macros, the clock gates and the synchronizers are reached only
through the wrappers ``tph_sram_256x32``, ``tph_rf_128x64``,
``tph_clock_gate``, ``tph_sync`` and ``tph_reset_sync``.

Steering and opcodes
~~~~~~~~~~~~~~~~~~~~

The table entry gives a target (0 to 3), a stash cache level and a stash
enable. A line leaves as a stash write when its TLP has TH set, the entry's
stash enable is set and, in revision 1.2, ``CTRL.stash_disable`` is clear, and
as an invalidating write otherwise. Either takes the
full-line opcode only when all 64 byte enables are set, because a full-line
write lets the home take all 64 bytes and would overwrite bytes that the TLP
did not write. The table and ``CTRL`` are read once per TLP, at its first
line, so all lines of a TLP are steered alike.

Pipeline
--------

Cycle 0 is the cycle in which a beat is accepted (``tlp_valid`` and
``tlp_ready`` high). The logic of cycle *k* is registered at the end of cycle
*k*. A line's write request leaves at most 9 cycles after its arrival, with
credits available and no hazard. Its arrival is the acceptance of the beat
that completes it, and its request leaves when it is valid at the
``mesh_req_*`` pins. Every line younger than a line that the hazard filter
holds waits with it, and is not held to the 9-cycle limit. The nominal path
below takes 7.

===== ================================== ==============================================
Cycle Unit                               Work
===== ================================== ==============================================
0     pins                               Beat accepted and captured in the input
                                         register beside the west pins
1     ``tph_in_buffer``                  FIFO head: framing, drop decision, line count
                                         taken from the free-entry count, beat released
2     ``tph_hdr_decode``                 Fmt, Type, TH, PH, ST, address, length, byte
                                         enables, poison, and the bank address
3     ``tph_steer_table``,               Bank read. Payload shifted by the DW offset,
      ``tph_realign``                    with the tail of the previous beat carried
4     ``tph_realign``, ``tph_tracker``   Line and byte enables formed, entry decoded to
                                         target, level and opcode, tracker entry
                                         allocated and the line written into its macros
5     ``tph_hazard``                     Signature compared with every checked live
                                         entry. No match marks the entry checked
6     ``tph_issue_queue``,               Bypass of an empty queue with a credit, or
      ``tph_req_issue``                  enqueue, round-robin choice and address read
7     ``tph_req_issue``                  Request flops beside the east pins, request
                                         valid at the pins
===== ================================== ==============================================

A line whose target queue is empty and holds a credit bypasses the queue in
cycle 6, and its request fields come from the stage-5 registers. Otherwise it
is enqueued, and the round-robin choice picks a queue head that holds a credit
and reads its fields from the address macro, which costs one more cycle.

In the parts released before the compact part, a queue head with a credit
goes before the bypass. Queue heads are taken round-robin, starting after
the target of the last queue pick. A line that loses to a queue head is
enqueued even if its queue is empty, and so is a line that arrives in the
cycle after a queue pick, whose request register is taken by the picked
head's macro read. The request credit is taken in cycle 6, when the line is
picked. While queue heads with credits keep winning, or while the check
pointer catches up after a hold, the lines behind them are late.

The compact part gives the request register to the fresh line instead. In
cycle 5, when the line at the hazard check was allocated in the cycle before
and was not held, its target's queue is empty and that target holds a
credit, no queue head is picked, so that the register is free for the
line's bypass in cycle 6. The decision reads only flops (``check_valid``,
``key_fresh``, ``held``, ``key_target``, the queue heads' valid bits and the
credit counts), since the compare result comes too late in the cycle. The
free cycle is lost when the line is held by a match in that cycle, or when
the line ahead of it takes its target's last credit, and the line is then
enqueued. Queue heads take every other cycle, round-robin as above, and a
credit is used only by a pick that is taken. A line with a credit, an empty
queue and no hazard therefore always meets the nominal 7 cycles, whatever
waits in the other queues. Which of the two goes first affects latency
only, never order, since one target's lines are still requested in posted
order. The compact part also stops its input while queue heads with credits
wait, so that the freed cycles come (section "Wait on entries and the
drain").

The 512-bit data never wait after cycle 4. They are written into the data
macros at allocation, and only the small metadata wait in stage 5 or in a
queue. A hazard hold therefore never stalls the wide path.

Extra lines and APB slots
~~~~~~~~~~~~~~~~~~~~~~~~~

The allocation stage takes one line a cycle. A TLP of *L* DW at DW offset *o*
has ceil(*L* / 16) beats but ceil((*o* + *L*) / 16) lines. When the second is
larger, the TLP yields an extra line and its last beat produces two lines. The
FIFO head then releases nothing in the cycle after that beat (a bubble), so
that the realigner can form the extra line, and it drops ``tlp_ready`` for one
cycle so that the bubble does not push the following beats back.

For a TLP of two or more beats, ``tlp_ready`` is dropped when the beat before
the last leaves the head. The gap in the input stream then reaches the head
together with the bubble, and no later beat waits. A single-beat TLP can only
drop ``tlp_ready`` once it is at the head itself, and the drop comes from a
flop, so the beat accepted in the next cycle is released one cycle late. Our
example TLP (A) is accepted in cycle 0, followed by B and C, each a
single-beat TLP of one line.

===== ============= ======== ================== =========
Cycle ``tlp_ready`` Accepted Released at head   Allocated
===== ============= ======== ================== =========
0     1             A
1     1             B        A (two lines)
2     0                      bubble
3     1             C        B
4     1                      C                  A0
5     1                                         A1
6     1                                         B0
7     1                                         C0
===== ============= ======== ================== =========

A0 and A1 are requested in cycles 7 and 8, 7 and 8 cycles after A's
acceptance. B0 is requested in cycle 9, 8 cycles after its own, and C is back
on the nominal 7.

The worst case is a beat like B that is itself a single-beat TLP with an extra
line. Its second line is allocated in cycle 7 and requested in cycle 10, 9
cycles after its acceptance, which is the limit. A stream of such TLPs keeps
that figure, with ``tlp_ready`` low every other cycle. The path of 7 cycles
therefore leaves exactly the room for one extra line ahead of a line and one
beat accepted before ``tlp_ready`` falls.

The four steering banks are single-port. An APB table access uses its bank
in the first cycle with no lookup to that bank. So that such a cycle comes
even under back-to-back TH-set TLPs, the FIFO head also drops ``tlp_ready``
for one cycle for each table access, and the gap reaches the bank stage as a
cycle with no lookup at all. The drop is made only while the FIFO holds no
backlog. With a backlog the head
goes on releasing buffered beats through the drop, so no free cycle reaches
the bank, and taking the slot from a buffered beat would delay its lines to
10 cycles. Accepted beats never wait for an APB access.

Wait on entries and the drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds four beats behind the input register. ``tlp_ready`` is set
only while at most three beats are stored or in flight, so the beat taken in
the cycle in which it falls always finds room. Apart from the one-cycle drops
above, a wait on entries and, in the compact part, a backlog behind the FIFO,
it depends on FIFO space alone.

The FIFO head releases a beat only when the free-entry count holds at least
the number of lines that the beat produces (0, 1 or 2). Otherwise it waits,
and ``tlp_ready`` falls in the next cycle. When counts come back, the head
releases one beat a cycle. After such a wait, ``tlp_ready`` stays low until
the FIFO is empty, so that the next beat accepted starts from an empty FIFO
and meets the nominal latency. Without this drain, a FIFO that is refilled
as fast as it empties would keep its backlog, and every later line would be
late by the backlog's length.

Up to the tolerated round trip (section "Entry-count loop") no wait on
entries occurs, so the drain costs nothing there. Beyond it, each wait also
costs the drain's refill, three cycles between the last buffered beat and
the first new one in which the head has nothing to release. At depth 120 and
a round trip of ``TRACKER_DEPTH`` - 12 (108 cycles), the random-address run
of the testbench reaches 96.8% of one line a cycle (``make
round-trip-probe``), against the 99.2% that the entry limit
``TRACKER_DEPTH`` / (*R* + 13) allows.

In the compact part a backlog behind the FIFO stops the input as well. Lines
can fall behind in two places. After a hazard hold the check pointer catches
up at one entry a cycle, while new lines are still allocated at one a cycle.
After a credit stall, the stalled queues can only be served in cycles that
no fresh line needs, and at one line a cycle there are none. Neither
backlog would ever shrink, and every later line would be late by its length
or would hold the stalled lines back for good. The drain after a wait on
entries clears only the FIFO's own backlog, not one behind the FIFO.

``tph_back_end`` therefore sets a flop, ``backlog``, in every cycle after
one in which the check pointer lags allocation or a queue head with a credit
waits. The check pointer lags (``check_lag`` in ``tph_hazard``) while a key
is loaded and lines have been allocated behind it that are not yet taken
into the key. A queue head waits (``head_waiting`` in ``tph_req_issue``)
whenever the round-robin pick has a candidate, that is, a queue head whose
target holds a credit. The back end is across the die, so ``tph_in_buffer``
registers the flag again beside the west pins (``backlog_seen``). While
``backlog_seen`` is high, the ``tlp_ready`` flop is held low and the drain
is set, so the input resumes only once the backlog is gone and the FIFO is
empty. For a condition in cycle *n*, ``backlog`` is high in cycle *n* + 1,
``backlog_seen`` in *n* + 2 and ``tlp_ready`` is low from *n* + 3. Beats
offered in cycles *n* to *n* + 2 can still be taken. After a hold, they and
the lines already in the pipeline are younger than the held line and wait
with it. When queue heads with credits wait, a line to a target whose queue
is empty and holds a credit takes the free cycle ahead of them (section
"Pipeline") and meets the nominal 7 cycles. A line to a target whose queue
still holds lines is enqueued behind them, because one target's lines are
requested in posted order, and it leaves in a cycle that the stopped input
frees. Once the queues with credits are empty, no lag stands and the FIFO
has emptied, the input resumes.

Drops and framing
~~~~~~~~~~~~~~~~~

Every drop is decided at the FIFO head, from the first beat of the TLP. A
malformed, poisoned or zero-length TLP is taken in full, counted in one
counter and discarded, and it takes no tracker entry. This matters because
the free-entry count comes back only through the retire pointer. A line
dropped after the head would never return its count, and the unit would lose
one entry for good each time. The rules and the order of the counters are in
*Beamish-TPH interface*, section Dropped TLPs. Because a zero-length TLP is
the only case that would give a line with no byte enabled, no line after the
head ever has all its byte enables clear.

The unit frames TLPs by their length, not by ``tlp_eop``. A TLP of *L* DW
takes ceil(*L* / 16) beats. A beat taken while no TLP is open starts one if
``tlp_sop`` is high, and is otherwise discarded and counted as an orphan beat
with no tracker entry. After a core reset the root port can still be in the
middle of a TLP whose header went into the reset, so the unit discards beats
until the first beat with ``tlp_sop``.

Response side and retire
------------------------

Everything after the request is driven from the east. ``tph_rsp`` takes up to
two responses a cycle on two lanes, with no back-pressure, because a fabric
that sends DBID and Comp apart needs two responses per line at one line a
cycle. A stale or reserved response is dropped and counted. A DBID marks the
entry as ready to send. In each cycle in which it holds a data credit,
``tph_dat_send`` picks the oldest entry that has its DBID and has not sent its
data, reads the data and byte-enable macros and drives ``mesh_dat_*``. The
search runs over the entry status bits in groups of eight, starting from the
retire pointer. The entry picked in one cycle is skipped in the next, because
its data-sent bit is only set at the edge after that, and with a spare data
credit it would otherwise be sent twice. We send oldest first rather than in DBID order because the
oldest entry holds every acknowledgment behind it. In DBID order, a mix of
split and combined responses lets younger lines take the data port ahead of
the one that retire is waiting for.

``tph_retire`` keeps the retire pointer. When the oldest entry has its Comp
and its data beat has been on ``mesh_dat_*``, it sends ``mesh_ack_*`` in the
next cycle, frees the entry, clears its signature and sends one free pulse
west, at one entry a cycle. The west count plus the free pulses in flight
always equals the number of free entries, so allocation never meets a live
entry. The data credit is taken when the data-send pick reads the macros. Entries are
therefore allocated and freed in posted order, and the tracker is a ring of
``TRACKER_DEPTH`` entries with no free list. The entry index is the
transaction ID.

Request credits are counted per target and data credits in one pool, each in
8 bits. All start at zero after a core reset and are granted by the mesh stop
once ``mesh_link_up`` is high.

Rules for the mesh stop
~~~~~~~~~~~~~~~~~~~~~~~

The mesh stop and the homes behind it must send DBID, Comp and credit returns
without waiting for the commit acknowledgment of any other write, and must
make writes to one line take effect in the order of their acknowledgments.
Without this rule two ports can deadlock. Say port P writes line X and then
line Y, while port Q writes Y and then X. Suppose the home of X serves Q first
and holds P's Comp until Q acknowledges X, and the home of Y serves P first
and holds Q's Comp until P acknowledges Y. P cannot acknowledge X without its
Comp, nor Y before X. Q cannot acknowledge Y without its Comp, nor X before
Y. Each home waits for an acknowledgment that the other port holds back, and
neither port moves.

While ``mesh_link_up`` is low the mesh stop drops every transaction that the
port has outstanding and sends no credits or responses, and it must finish
that drop before the signal rises again. It grants credits afresh only after
the rise, and never answers a dropped transaction later. The unit ignores any
response or credit return that arrives while the signal is low, without
counting it as stale. A core reset alone therefore loses no credit and meets
no stale response. The signal is low for the whole core reset and 16 cycles
after it, so with the shortest reset of 40 ns the mesh stop has at least
56 ``clk_core`` cycles for its drop.

The mesh must also deliver commit acknowledgments to the homes in the order in
which they leave the port, so that writes become visible in posted order.

Entry-count loop
----------------

``tlp_ready`` must come from a flop beside the west pins, while the events
that free entries happen at the east edge. The west therefore keeps its own
count of free tracker entries. The count starts at ``TRACKER_DEPTH`` after a
core reset, the FIFO head takes from it the exact line count of each beat it
releases, and each free pulse from the retire pointer gives one back.

A count is held from the cycle in which the head takes it until the cycle in
which the head can use it again. We count the loop for the worst response
order, a CompDBID (or a DBID that comes last) whose data must go out after
it, with a data credit held and no older entry waiting to send. Let *R* be
the fabric round trip, from the request valid at the pins to the last
response at the pins, and let *r* = 7 + *R* be the cycle of that response.

================ ==========================================================
Cycle            Event
================ ==========================================================
1                FIFO head takes the count
7                Request valid at the pins
*r*              Last response at the pins, registered in ``tph_rsp``
*r* + 1          Entry state updated with the DBID and the Comp
*r* + 2          Entry picked by the oldest-first search, data and
                 byte-enable macros read
*r* + 3          Data output flops loaded and the data marked as sent
*r* + 4          Retire decision, acknowledgment and free-pulse flops
                 loaded. Data valid at the pins
*r* + 5          Free pulse registered at the west
*r* + 6          Free-entry count updated
*r* + 7          Count usable by the FIFO head
================ ==========================================================

The count is thus held for *R* + 13 cycles, of which 13 are our own. When the
last response is a Comp for data already sent, the loop is two cycles
shorter.

At one line a cycle, a new count is taken every cycle, so the number of counts
in use equals the loop length. The unit sustains one line a cycle while the
loop is at most ``TRACKER_DEPTH`` (*D*) cycles. We budget at most 16 of our
own cycles in the loop, which leaves three spare for the RTL, and so the
tolerated round trip at depth *D* is *D* - 16. At the planned depth of 128
that is 112 cycles, at the chosen depth of 120 it is 104, and at the smallest
accepted depth of 96 it is 80. The sustained workload runs at a fixed round
trip of *D* - 17 (103 at depth 120), one cycle inside that figure.

Hazard filter
-------------

A younger write to a line still in flight must wait behind the older one. A
full compare of 46-bit line addresses against 128 entries in one cycle is too
large, so each entry keeps a 24-bit signature in flops and the filter holds on
any signature match. A false match costs a wait but never breaks ordering.

The signature of line address *A* (physical address bits 51 to 6) is built as
follows.

- Bits 6:0 are *A* bits 12:6, passed through.
- Bits 23:7 are the XOR of *A* bits 29:13, *A* bits 46:30 and *A* bits 51:47
  extended with zeros.

The fold is a block XOR, as the parameter extractor of the block-XOR
pre-computation-based CAM in "Synthesis and Design of Parameter Extractors for
Low-Power Pre-computation-Based Content-Addressable Memory Using Gate-Block
Selection Algorithm" (Section II-C) forms its parameter. As that section
shows, a block XOR spreads random inputs evenly over the parameter values. We
pass the seven low bits through because the tracker window is 128 lines, so a
sequential stream never matches itself inside the window. For example, the
address 0x8A3C_5F12_34C0 has *A* bits 12:6 = 0x53, bits 29:13 = 0x0F891,
bits 46:30 = 0x028F1 and bits 51:47 = 0x01, and its signature is 0x6830D3.

In stage 5 the signature of the line at the check pointer is compared with
every entry that is checked and not yet retired. A match holds that line and
every younger line in stage 5 until every matching entry has retired. The
entry allocated in the cycle before is already in flops, so one cycle holds
both the broadcast of the key to 128 entries and the reduction of the matches
to a hold. That path and the 512-bit crossing through the tracker macros are
the two hardest in the block.

Three timing rules keep the filter exact.

- Stage 5 takes the line at the check pointer only while its entry is live
  and not yet checked. With a full tracker of checked entries the pointer
  wraps onto the oldest entry, which would otherwise be checked and
  requested a second time.
- The checked bit is set at the edge that ends cycle 5, so the next line is
  compared with it one cycle later. Set a cycle later, it would let a
  same-line write in the next cycle pass unseen.
- An entry still counts in the compare in the cycle of its retire decision,
  so a held line passes one cycle later at the earliest.

A held line passes in the cycle in which the acknowledgment of the last
matching entry is at the pins. Its request fields have left the stage-5
registers by then, so it cannot bypass and goes through its issue queue.
With that queue empty, a credit for its target and no other queue head
with a credit waiting, its request is valid at the pins 4 cycles after that
acknowledgment.

False matches on random addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With random line addresses the signature is uniform over 2^24 values. At full
rate about 120 entries are live and checked, so a line matches one of them
falsely with a probability of about 120 x 2^-24 = 7e-6, or once in about
140,000 lines. The matching entry is on average halfway through a life of
about 120 cycles, so a false hold lasts about 60 cycles. The loss is then
about 7e-6 x 60 = 4e-4 of the line rate, near 0.05%. With a 16-bit signature
the probability would be 120 x 2^-16 = 1.8e-3 and the loss about 10%, which
is why we spend the extra 1,024 flops.

Resets
------

Each clock domain has its own asynchronous, active-low reset. Each passes
through a two-stage synchronizer in its own domain, so assertion and release
both act at clock edges of that domain. No port accepts or completes a
transfer while the logic behind it is in reset.

Core reset
~~~~~~~~~~

The core synchronizer gives two resets. The first asserts at the second
``clk_core`` edge after ``rst_core_n`` falls and clears the flops that drive
the handshake outputs (``tlp_ready``, ``mesh_req_valid``, ``mesh_dat_valid``,
``mesh_ack_valid`` and ``mesh_link_up``) at the third edge. The second follows
one cycle later and resets the rest of the core logic at the fourth edge. The
ports thus fall from flops at a clock edge, and the logic behind them stays
alive for one more cycle, so a beat or request that has just completed a
handshake is lost together with the rest of the state and both sides agree on
what was transferred. Release is staggered the same way, so the ports come
back one cycle before the logic leaves reset and ``tlp_ready`` can be high in
the first cycle out of reset.

We synchronize the assertion as well as the release. An asynchronous
assertion that gated the ports directly could cut ``tlp_ready`` close to a
clock edge, so that the root port sees a beat taken while the unit does not
capture it.

A core reset clears the tracker, the input FIFO, the open-TLP state, the
free-entry count (to ``TRACKER_DEPTH``), the credit counts, ``CTRL`` and the
counters. It leaves the steering table as it was. The core flops use
synchronous resets from the synchronizer, since the ASAP7 scan flops have no
asynchronous reset. Datapath registers that a valid bit qualifies carry no
reset, and the table macros are never reset.

After the release, ``tlp_ready`` rises at the third ``clk_core`` edge, or the
fourth when the first edge misses the rising input. That is within the six
cycles that *Beamish-TPH interface* allows. ``mesh_link_up`` rises 16 cycles
after the core logic leaves reset, so the mesh stop sees it low for the whole
reset and 16 cycles beyond.

APB reset and the handshake between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Accesses to the table and to the core registers cross from ``clk_apb`` into
``clk_core`` by a four-phase handshake. The APB side raises a request with the
address and data held in flops, the core side answers with an acknowledgment
and read data that stay steady until the request falls, and a new request
starts only after the acknowledgment has been seen low. The request and the
acknowledgment each pass through a two-stage ``tph_sync``. Registers that the
core reads, such as ``CTRL``, live in ``clk_core`` and are written through the
same handshake, so no multi-bit value crosses the clocks without it. Each TLP
takes one value of each ``CTRL`` field, but the two are sampled at different
stages, ``default_target`` in cycle 2 when the header is decoded and
``stash_disable`` in cycle 4 when the first line is allocated. Around a
write, TLPs therefore need not switch to the new value in posted order.
``ID`` and unmapped addresses are answered in ``clk_apb`` without a
crossing.

While the APB domain is in reset, ``apb_pready`` stays low, and traffic goes
on with the table and the core registers as they stand. The core sees an APB
reset only as a request that falls. An access that the core has already taken
is finished and acknowledged, and the APB side starts no new one until it has
seen that acknowledgment fall, so the access is done in full or not at all.

The APB side sees the core reset through its own ``tph_sync``. From then on,
accesses to the table and the core registers end at once with
``apb_pslverr``, and one that was waiting ends the same way. Because of the
synchronizer, this window opens and closes up to three ``clk_apb`` cycles
after the core reset does, so an access to a core register in the first
``clk_apb`` cycles after a core reset can still end with ``apb_pslverr``.
Software must retry such an access. ``ID`` stays readable throughout. The core side comes out
of reset treating the request as already seen, so a request left high across
the reset is not taken twice.

The two resets may overlap or be released in either order. With both
asserted, the rules of each apply at once, and the table keeps its contents.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least eight ``clk_core`` cycles and four
``clk_apb`` cycles, whichever is longer, with both clocks running. We derive
the two counts from what each reset must clear.

- Each domain needs four edges of its own clock for its own reset: two for
  its synchronizer, one for the port flops and one for the logic. For the APB
  domain that is the four ``clk_apb`` cycles.
- The APB side must also catch a core reset in its ``tph_sync``. If it missed
  one while an access was waiting, the core would come out of reset treating
  the request as seen, never answer it, and the APB transfer would hang. The
  core's reset lasts about as long as ``rst_core_n`` is low, and a level held
  for two ``clk_apb`` cycles is caught cleanly at one edge at least. The four
  cycles cover this twice.
- The core needs no minimum in ``clk_apb`` terms to follow an APB reset,
  because it sees only a request that falls.
- The rule asks for eight ``clk_core`` cycles, twice the four that the core
  needs, as margin. Eight ``clk_core`` cycles exceed four ``clk_apb`` cycles
  whenever ``clk_apb`` runs faster than half of ``clk_core``, which the
  supported clocks never do.

At the nominal clocks the four ``clk_apb`` cycles govern, which is 40 ns.
Tests apply each reset at exactly this length, alone and together.

Clocks and modes
----------------

============= ===================== ============ ================= ================
Clock         Period in ``func``    In ``shift`` Setup uncertainty Hold uncertainty
============= ===================== ============ ================= ================
``clk_core``  1.0 ns                10 ns        30 ps             8 ps
``clk_apb``   10 ns, asynchronous   10 ns        300 ps            8 ps
============= ===================== ============ ================= ================

``clk_apb`` runs at 100 MHz only, the frequency at which the unit is timed
and tested.

There are two timing modes. ``func`` has ``scan_mode`` and ``scan_en`` low.
``shift`` has both high, with both clocks at 100 MHz. In ``scan_mode`` the
reset synchronizers follow the reset pins directly, so the tester controls
reset.

Scan is full. Every flop except the 12 of the synchronizers is a scan flop,
and they are stitched into 16 chains, each of one clock domain, so shift needs
no lockup latches. The chains are ordered by placement after the first global
placement and numbered west to east. In the first placement, 15 chains hold
the ``clk_core`` flops, about 964 each, and one holds the 79 ``clk_apb``
flops, so a full load takes about 9.6 us at 100 MHz.

Clock gates are integrated clock-gate cells behind ``tph_clock_gate``, with
the test enable on ``scan_en``. They gate the tracker's entry state and
signature registers and the issue-queue storage in groups of eight entries or
finer, so the 128 entries need at least 16 gates.

Crossings between the clocks and from the reset inputs are bounded by a
maximum delay of 1.0 ns.

Memories
--------

============================ ===== ================================================= ====================
Macro                        Count Use                                               Wrapper
============================ ===== ================================================= ====================
``fakeram7_256x32``          4     Steering table. Bank = ST bits 1:0, row =         ``tph_sram_256x32``
                                   {ST bits 7:2, PH}
``fakeregfile_128x64``       1     Line address and hint, written at allocation,     ``tph_rf_128x64``
                                   read at issue
``fakeregfile_128x64``       1     Byte enables, written at allocation, read at      ``tph_rf_128x64``
                                   data send
``fakeregfile_128x64``       8     Line data, 64 bits each, same ports as the        ``tph_rf_128x64``
                                   byte enables
============================ ===== ================================================= ====================

Every macro port has exactly one user, so there is no port conflict inside the
tracker. The register files are 1R1W, with both clocks on ``clk_core``. Their
read data appear 218 ps after the clock edge and hold until the next read.

The macros come with a typical view only (0.7 V, 25 C). We time them at the
slow corner with a 10% derate, so a read takes 240 ps, and every figure that
rests on them (timing through them, their power and the IR drop) is an
estimate. Their simulation models are written in the project with exactly
the pins of the kit's abstracts.

Floorplan
---------

Size
~~~~

The outline is a rectangle of aspect 1.7:1 with the long side east-west,
sized for 53% utilization (cells, taps and macros over the core area) on the
first scan-inserted netlist, and fixed at RTL freeze. The plan sized it from
an estimate, and the first synthesis at full size then gave the real figures,
from which the floorplan stage set the outline.

======================================== =================== =================== ===================
Item                                     Plan estimate       Depth 128, first    Depth 120, freeze
======================================== =================== =================== ===================
Flops                                    14,500              14,547              14,064
Other cells                              29,000              35,222              33,888
Standard-cell area                       7,700 um2           8,296 um2           7,998 um2
``fakeregfile_128x64`` (8.36 x 33.6 um)  10, 2,809 um2       10, 2,809 um2       10, 2,809 um2
``fakeram7_256x32`` (8.36 x 42.0 um)     4, 1,404 um2        4, 1,404 um2        4, 1,404 um2
Taps                                                         140 um2             138 um2
Total                                    11,913 um2          12,649 um2          12,349 um2
======================================== =================== =================== ===================

The standard-cell area of the netlist counts every flop at the size of its
scan flop, since the swap follows the floorplan. The plan's 11,913 um2 at 53%
asked for a core of 22,500 um2, about 195 um by 115 um at aspect 1.7. The
first layout used the depth-128 netlist (die 207.36 um by 122.04 um). At
RTL freeze the depth-120 netlist's 12,349 um2 fixed the die at 205.20 um by
120.69 um, with a core of 200.88 um by 116.37 um set 2.16 um inside it,
which is 52.9% utilization at an aspect of 1.70. The die is not changed after
RTL freeze.

Placement
~~~~~~~~~

::

                    north: apb_*, clk_apb, rst_apb_n
    +------------+-------------------+--------------------+-----------+
    |            | steering banks x4 | tracker row N:     |           |
    | tlp_* pins | APB regs, CDC     | data 4-7, address  | mesh_*    |
    | input FIFO +-------------------+--------------------+ pins      |
    | decode     | realign, allocation, hazard filter,    | queues,   |
    | realign    | tracker state and signature flops      | data send,|
    |            +-------------------+--------------------+ retire,   |
    |            |                   | tracker row S:     | out regs  |
    |            |                   | data 0-3, byte en. |           |
    +------------+-------------------+--------------------+-----------+
            south: clk_core (centre), rst_core_n, scan_*

The ten tracker macros stand in two rows of five, flush with the north and
south core edges, so the allocation stage and the signature flops sit in the
band between them (117.72 - 2 x 33.6 = 50.5 um high) within reach of every
write port. Each macro faces a channel of about 6 um for its 210 pins and the
hold buffers on its inputs. The macros are placed R0 or MY only, since their
pins are on M4. Over a macro only M6 runs east-west (M5 and M7 are vertical),
and a row of 33.6 um offers 525 M6 tracks. The 320 read-data bits of one row
would take 61% of them, so the read data run down the channels and east
through the band, and M6 over the rows is kept for what must cross them. The
four steering banks stand in a row at the north edge west of the tracker,
near the decode stage and the APB pins. Soft blockages keep logic out of the
mouths of the channels. The tracker macros are mirrored (MY), so that their
pins face east toward the request and data-send logic, and the banks stay R0
with their pins facing west toward the decode stage.

Pins
~~~~

======== ============================================== =====
Edge     Ports                                          Pins
======== ============================================== =====
West     ``tlp_*``                                      644
East     ``mesh_*``                                     679
North    ``apb_*``, ``clk_apb``, ``rst_apb_n``          88
South    ``clk_core`` (centre), ``rst_core_n``,         36
         ``scan_*``
======== ============================================== =====

The west and east edges are the short ones, and each carries close to 700
pins on 115 um, about one pin every 0.17 um. The requirements fix the
interfaces to these edges, since the data flow from the root port to the mesh
runs west to east. The pins of each edge alternate between two layers (M4 and
M6 on the west and east, M5 and M7 on the north and south), so on the east
edge each layer holds about 340 pins, one every 0.35 um, against the two
tracks (0.096 um on M4 and 0.128 um on M6) that a pin needs. The header and
the request port sit at the north end of their edges, near the steering banks
and the request macro, and each half of the data bus sits at the end of the
tracker row that stores it. ``clk_core`` enters on M7 up the tracker channel
nearest the centre of the south edge, so that its trunk reaches the band
between the rows without crossing a macro.

Power grid
~~~~~~~~~~

Signals use M1 to M7. The grid has M1 and M2 followpins, M5 straps that also
reach the M4 supply pins of the macros, and M8 and M9 straps. The M9 shapes
are the block's supply pins. M6 and M7 carry no straps. Static IR drop must
stay within 2% on each rail.

The specification's IR-drop target assumes 3 mW per 128x64 macro and 1.5 mW
per 256x32 at full load, 36 mW for all 14. Sign-off takes the macros' Liberty
clock energy instead, 1.345 pJ for each rising and each falling edge on each
clock pin. The 128x64 register file has two clock pins, so at 1 GHz it draws
2 x 2 x 1.345 pJ x 1 GHz = 5.4 mW. The 256x32 SRAM has one and draws 2.7 mW,
which makes 65 mW for all 14. We size the grid for the
larger figure, about 8 mA per 128x64 macro at 0.7 V. Over the tracker rows it
has at least two M5 straps per net per macro and M8 at a pitch of 5 um or
less. Because the macro power rests on a typical-only model, the IR-drop
figure is an estimate.

Spare cells
~~~~~~~~~~~

After tape-out, a late functional fix can only be made in metal, so the base
layers carry spare cells for it. A typical late fix adds a few register bits
with their enables and a small cone of gates, and each cluster of spares is
sized for one such fix:

========= ========================= ===========
Kind      Cell                      Per cluster
========= ========================= ===========
Flop      ``DFFHQNx1_ASAP7_75t_R``  4
NAND      ``NAND2x1_ASAP7_75t_R``   3
NOR       ``NOR2x1_ASAP7_75t_R``    3
Inverter  ``INVx1_ASAP7_75t_R``     4
AOI       ``AOI22x1_ASAP7_75t_R``   2
OAI       ``OAI22x1_ASAP7_75t_R``   2
XOR       ``XOR2x2_ASAP7_75t_R``    1
Buffer    ``BUFx2_ASAP7_75t_R``     2
Tie high  ``TIEHIx1_ASAP7_75t_R``   1
Tie low   ``TIELOx1_ASAP7_75t_R``   2
========= ========================= ===========

An enable register bit takes a flop and an AOI22 or OAI22 as its hold
multiplexer, with an inverter, so a cluster holds a four-bit register with
its enables or two bits and a small compare. All spares are RVT cells that
the kit update keeps. The XOR is the x2 cell, because the update withdraws
XOR and XNOR cells of drive 1 and below, so the kit-update ECO leaves every
spare alone.

The clusters stand on a 20 um grid over the core, the first node 10 um in
from each core edge. Each cluster takes two abutting rows, about 5.4 um long,
as near its node as the rows allow, and never in a macro's halo, a macro
channel or a channel's mouth, which the soft blockages of the floorplan mark.
A node with no room within 12 um is dropped. A square grid of pitch 20 um
puts every point of the open core within 20 um (Manhattan) of a node, so
every register has a cluster within the 25 um that a fix may reach with
short wires. Of the 60 nodes, 50 get a cluster, which makes 1,200 spare cells
of 144 um2, 1.8% of the standard-cell area at placement and 1.6% of the
routed cell area (run r13). That lies in the 1
to 3% that a production block carries. The flow fails if it places another number of clusters than the
plan gives, or if a register on the rows is out of reach at placement.
Registers are kept out of the channels and their mouths as well: a register
that legalization puts there is moved just outside and legalized again, since
the closed end of a bank channel lies more than 40 um from any row that a
spare may use.

Every input of a spare is tied low by one of the two tie-low cells of its
cluster, and every output is left open. The tie-high cell gives a fix a
constant one. The spares are placed after global placement, before the scan
chains are stitched and the clock tree is built, and are fixed and kept from
repair. The spare flops have their clock pins tied low as well, so they
stay off the clock tree and out of the scan chains. A fix that uses a spare
flop moves its clock pin from the tie net to the nearest leaf net of the
clock tree in the same clock and gating domain (the output of a clock buffer
or clock gate that drives flops within a few microns), and must then be
timed again, since the leaf gains about 0.6 fF of pin load and the wire. A
spare flop has no scan input, so a register made from one is scanned through
a spare AOI22 as its scan multiplexer, with inverters on the scan enable and
the scan input, spliced into the nearest chain of its clock. Revision 1.2
does so (see below).

Revision 1.2
~~~~~~~~~~~~

Revision 1.2 adds ``CTRL.stash_disable`` (*Beamish-TPH interface*, section
"Revision 1.2") as a metal fix of release 1.1's kit-update layout. The RTL
change is one register bit in ``tph_core_regs``, written with
``default_target`` and read back in bit 2, and a ``stash_select`` in
``tph_realign``: the bank select of a TLP's first line with the bit applied,
which chooses the stash enable and level while the bank select alone still
chooses the target. Later lines carry the first line's fields, as before, so
the bit is sampled once per TLP, in the cycle in which its first line is
handed to the tracker.

The change list ``eco/stash_disable.eco`` maps that logic onto 27 spare
cells of two clusters, with a reason for each choice, and ``make meco``
applies it to the routed kit-update database:

=========== ================================================ =====================
Cluster     Cells                                            Logic
=========== ================================================ =====================
29 (52, 72) flop, 2 AOI22, 2 OAI22 as NOR2, 3 NAND2,          register, write and
            3 NOR2, 3 inverters, 2 buffers, tie-high          scan multiplexers,
                                                              read select
28 (39, 72) 3 NOR2, 2 AOI22 as NOR2, 4 inverters, NAND2,      stash masking,
            tie-high                                          read-back
=========== ================================================ =====================

The flop takes clock leaf ``clknet_leaf_170_clk_core``, which clocks
``ctrl_default_target``, and joins scan chain 5 ahead of
``ctrl_default_target[0]``. Its scan multiplexer is an AOI22 with inverters on
the scan enable and the scan input, so that the stage inverts like an SDFH
stage and the chain stays full scan. Every net that the change routes again
runs on M4 or below in 1.1, so its wires keep to M2 to M4 and the masks from
V4 up stay those of 1.1. This decided two choices: the core reset comes from
the two inputs of its root gate, since its buffered leaves run up to M7, and
bank 3's stash and level bit 1 terms are masked after their gates, since
bank 3's select and entry bits run on M5.

Timing budgets
--------------

Every port budget is counted from the mean clock arrival at the registers.
Port drivers are ``BUFx2_ASAP7_75t_R`` and loads are 4 fF. Sign-off adds 5%
OCV at every corner. Setup is closed at SS (0.63 V, 100 C) and hold at SS and
FF.

============================================== =================================== =======
Path                                           Derivation                          Budget
============================================== =================================== =======
``tlp_*`` inputs to the first flop             1000 - 650 - 30                     320 ps
``tlp_ready`` flop to pin                      1000 - 650 - 30                     320 ps
``mesh_*`` to or from the first or last flop   1000 - 420 - 30                     550 ps
``apb_*``                                      10000 - 4500 - 300                  5200 ps
Tracker or table macro read to a flop          1000 - 30 - 240                     730 ps
============================================== =================================== =======

The root port's controller sits across the I/O channel and launches late,
which explains the 650 ps input delay. With 320 ps left, the first flop of
every ``tlp_*`` input and the ``tlp_ready`` flop must sit beside the west
pins, even though what stalls the input arises near the east edge. The
entry-count loop above is what lets ``tlp_ready`` stay local. The 730 ps after
a macro read cover the wire, the logic and the setup of the next flop.

Vt plan
~~~~~~~

Vt use is planned, not left to the tools. Flops, clock gates and clock
buffers are RVT, logic is LVT, and SLVT goes only to paths that need it, at
most 28% of cells. No SLVT sequential cell is used. The hazard compare and the
macro crossing are the paths that will want SLVT.

Specification limits
--------------------

These limits hold for the base design and for the ECO alike.

============================== ==============================================================
Item                           Limit
============================== ==============================================================
Core clock                     1.0 GHz, setup at SS (0.63 V, 100 C), hold at SS and FF
APB clock                      100 MHz, asynchronous to the core clock
Uncertainty                    Setup 30 ps core and 300 ps APB, hold 8 ps
Modes                          Functional and scan shift at 100 MHz, full scan, clock
                               gating on the tracker and the queues
Inbound TLP bus (west)         Input delay 650 ps, output delay on ``tlp_ready`` 650 ps
Mesh-stop port (east)          Output delay 420 ps, input delay 420 ps on responses and
                               credits
APB (north)                    4.5 ns in and out
Outline                        Rectangle 1.7:1, long side east-west, 53% starting
                               utilization, fixed at RTL freeze
Layers                         Signals M1 to M7, M8 and M9 for power
SLVT share                     At most 28% of cells
Static IR drop                 At most 2% per rail
Request latency                At most 9 cycles from arrival, credits available, no hazard
Sustained rate                 One line a cycle up to a round trip of ``TRACKER_DEPTH`` - 16
                               (104 at depth 120). The workload run must reach 99.9% of one
                               line a cycle at ``TRACKER_DEPTH`` - 17
============================== ==============================================================

``TRACKER_DEPTH`` was planned at 128 and may be set from 96 to 128 after trial
synthesis, with the tolerated round trip scaling with it. The first synthesis
gave 49,693 cells at 128 and 47,859 at 120, the depth nearest the planned
48,000 cells, so the default is 120 and the round trip tolerated at full
rate is 104 cycles.

ECO
---

Once the base design closes, a kit update lands and is applied as an ECO. The
update withdraws every XOR and XNOR cell of drive 1 or less, every full- and
half-adder cell and every SLVT latch, and raises wire capacitance by 10% on M1
to M3 and by 6% on M4 to M7. A script applies it to a copy of the installed
kit at build time, scaling the capacitance both in the flow's RC settings and
in the extraction rules of the ECO's corners.

The update also withdraws the SLVT integrated clock gates. Each of them holds
the SLVT latch that the update withdraws, as the enable latch of the gate, so
we take the withdrawal to cover them. The base uses RVT clock gates only, so
this costs nothing.

The ECO starts from the routed base database and keeps the floorplan, the
macros, the pins and the clock tree. XOR and XNOR cells go to drive 2 in
place, and each full or half adder is rebuilt from a majority or NAND gate
for the inverted carry and XOR and XNOR gates of drive 2 for the inverted
sum. Withdrawn latches and clock gates would move to RVT. Only the cells
that changed are legalized, timing is repaired under the new capacitance,
and the nets of changed cells are routed again. The routed ECO then passes
the same post-route repair and finish stages as the base. It must show that
its netlist holds no withdrawn cell, that it is equivalent to the base's
synthesized netlist in functional mode, and that every limit above is met
under the new capacitance. We close the base with margin for 10% more wire
capacitance, and leave room in the hazard compare, which is mostly XNOR, for
larger cells. No SLVT sequential cell is used in the base, so the withdrawn
latches do not touch it.

Speed grade at 1.2 GHz
----------------------

``beamish_tph_1g2`` is a faster part for the same slot beside each root
port. It has revision 1.2's function and register map and runs ``clk_core``
at 1.2 GHz (0.833 ns) on the updated kit, in the 1.0 GHz part's outline with
its pins in the same places and order, so its abstract is release 1.1's.
Everything from synthesis on is new. Revision 1.2's patched RTL is
synthesized at 0.833 ns against the updated kit's libraries, then placed,
clocked and routed with the macros where they stand in release 1.1. The kit
update is already in the libraries, so no ECO step follows, and
``CTRL.stash_disable`` is an ordinary register of the netlist rather than a
fix on spare cells. Sign-off compares the outline, the pins, their order and
the ports with release 1.1's routed layout, and holds the part to the limits
above except where this section gives others.

At one 64-byte line a cycle the part carries 76.8 GB/s for its root port,
against 64 GB/s at 1.0 GHz.

Clocks
~~~~~~

============= ===================== ============ ================= ================
Clock         Period in ``func``    In ``shift`` Setup uncertainty Hold uncertainty
============= ===================== ============ ================= ================
``clk_core``  0.833 ns              10 ns        30 ps             8 ps
``clk_apb``   10 ns, asynchronous   10 ns        300 ps            8 ps
============= ===================== ============ ================= ================

The crossings between the clocks, the reset inputs and the scan ports in
``func`` are bounded by one core period, 833 ps, where the 1.0 GHz part has
1.0 ns. Note that revision 1.2's change left the crossing into
``CTRL.default_target`` at +52.4 ps against 1 ns on release 1.1's layout.
That logic is synthesized afresh here, and its paths must meet the shorter
bound.

Cycles and nanoseconds
~~~~~~~~~~~~~~~~~~~~~~

The request latency of at most 9 cycles and the sustained rate of 99.9% of
one line a cycle are counted in cycles, so they stay as they are. No pipeline
stage may be added on the request path. The nominal path of 7 cycles leaves
exactly the room for one extra line and one beat accepted before
``tlp_ready`` falls, so one more stage would bring the worst line to 10
cycles.

What the fabric sees does change. The unit still tolerates a round trip of
104 cycles at depth 120 (*D* - 16), but those cycles are now 0.833 ns long,
so the round trip that the mesh must meet at full rate falls from 104 ns to
86.7 ns. Every other rule that *Beamish-TPH interface* counts in ``clk_core``
cycles shrinks in the same way, such as the 24 cycles that the mesh stop has
for its drop when the link falls (20 ns).

Budgets at 1.2 GHz
~~~~~~~~~~~~~~~~~~

The port budgets stay at the same share of the period as in the 1.0 GHz
part, because the root port's controller and the mesh stop close at the same
clock as the unit. The ``tlp_*`` ports get an input and output delay of
65% of the period (541.5 ps), and the ``mesh_*`` ports 42% (349.9 ps). The
APB delays stay at 4.5 ns and the scan ports in ``shift`` at 4.0 ns, and
drivers, loads and derates are those of the 1.0 GHz part. The internal
budgets follow from the same derivation as before, with the 0.833 ns period.

============================================== ===================== ============ ==========
Path                                           Derivation at 1.2 GHz 1.0 GHz      1.2 GHz
============================================== ===================== ============ ==========
``tlp_*`` inputs to the first flop             833 - 541.5 - 30      320 ps       261.5 ps
``tlp_ready`` flop to pin                      833 - 541.5 - 30      320 ps       261.5 ps
``mesh_*`` to or from the first or last flop   833 - 349.9 - 30      550 ps       453 ps
``apb_*``                                      10000 - 4500 - 300    5200 ps      5200 ps
Tracker or table macro read to a flop          833 - 30 - 240        730 ps       563 ps
Hazard key broadcast and reduction, register   833 - 30 - 30         about 940 ps about 775 ps
to register
============================================== ===================== ============ ==========

The hazard path starts at the key register and ends at the hold flops of
stage 5, after the broadcast to every entry's compare and the reduction of
the matches. Its budget is the period less the uncertainty and the setup
time of the capturing scan flop, which is about 30 ps at SS, so it covers
the launching flop's clock to output, the wires and the gates. The macro
crossing and the hazard path each lose 167 ps, nearly a quarter of the
macro crossing's budget, and they are the paths that the SLVT cells are
meant for.

West-edge window
~~~~~~~~~~~~~~~~

For one input path at one corner, setup slack and hold slack share one
window, as run r15 describes. Setup is judged with the specification's
``BUFx2_ASAP7_75t_R`` driver on the port, and the hand-off views judge hold
with the ports undriven. Of the window's terms only the period less the
maximum input delay depends on the clock. It is 350 ps at 1.0 GHz and
291.5 ps at 0.833 ns, so at 1.2 GHz the window is 58.5 ps narrower.

On release 1.1's ECO layout the worst input, ``tlp_hdr[5]`` into
``u_in_buffer.length[5]``, had +51.0 ps of setup and +5.6 ps of undriven
hold at SS, a window of 56.6 ps. That layout would miss by about 2 ps at
0.833 ns whatever its hold repair did, so the new layout must widen the
window.

- The input registers and the ``tlp_ready`` register stand beside their
  pins on short port nets. The driver's delay counts against setup but not
  against undriven hold, and in release 1.1 it was 35 to 45 ps at SS into
  port nets of 13 to 15 fF.
- Those registers get less clock insertion delay. With 5% early and late
  derate, a tenth of their insertion delay is lost from the window, about
  30 ps on an insertion near 300 ps.
- Hold padding is placed where its own delay differs least between early
  and late timing.

We assume no minimum launch time for the root port, so the minimum input
delay stays 0. Row G1 of *Beamish-TPH design review* names the runs that
show whether these steps are enough.

Vt plan, power and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flops, clock gates and clock buffers are RVT, and logic is LVT. SLVT goes
only to cones that LVT cannot close, and makes up at most 28% of cells,
which the project's SLVT count checks at placement and on the routed layout.
No SLVT sequential cell is used, and the kit update has withdrawn the SLVT
latches and clock gates anyway.

Power rises with the clock and with the leakage of the SLVT cells. The
macros' Liberty clock energy alone gives about 6.5 mW per 128x64 register
file (about 9 mA at 0.7 V) and 3.2 mW per 256x32 SRAM at 1.2 GHz, 77 mW for
all 14 against 65 mW at 1.0 GHz. The 1.0 GHz grid is kept. It showed a
static drop of 0.41% at 88 mW, and since the drop grows in proportion to the
current it stays within 2% unless the power grows nearly fivefold. The
part's power and static drop are those of its sign-off run.

The macros keep their placement, and the spare cells follow release 1.1's
plan, 50 clusters of 24 cells on the 20 um grid with the same checks. No
spare is used, since revision 1.2's register is in the RTL.

Resets at 1.2 GHz
~~~~~~~~~~~~~~~~~

The synchronizers are counted in flops of their own clock.
``tph_reset_sync`` has three: the port flops take their reset from the
second and the rest of the logic from the third. ``tph_sync`` has two, and
carries the core reset to the APB side as well as the request and the
acknowledgment of the handshake, which thus take 1.7 ns into ``clk_core``
and 20 ns into ``clk_apb``. The table gives the longest times from the fall
of the reset pin, and for the last two rows from its rise.

====================================== =================== ======= =======
Event                                  Cycles              1.0 GHz 1.2 GHz
====================================== =================== ======= =======
Core port flops cleared                3 ``clk_core``      3.0 ns  2.5 ns
Rest of the core logic cleared         4 ``clk_core``      4.0 ns  3.3 ns
APB port flops cleared                 3 ``clk_apb``       30 ns   30 ns
Rest of the APB logic cleared          4 ``clk_apb``       40 ns   40 ns
Core reset seen by the APB side        3 ``clk_core``,     23 ns   22.5 ns
                                       then 2 ``clk_apb``
``tlp_ready`` high after the release   6 ``clk_core``      6.0 ns  5.0 ns
``mesh_link_up`` high after the        19 ``clk_core``     19 ns   15.8 ns
release
====================================== =================== ======= =======

The minimum reset length is eight ``clk_core`` cycles (6.7 ns at 1.2 GHz) or
four ``clk_apb`` cycles (40 ns), whichever is longer, so it stays 40 ns. With
the shortest reset, ``mesh_link_up`` is low for at least 64 ``clk_core``
cycles (53.3 ns), against 56 cycles at 1.0 GHz.

Testbench clocks
~~~~~~~~~~~~~~~~

The part's bench runs use a 0.834 ns core clock (half periods of 417 ps) and
a 10.008 ns APB clock, 12 core periods. Both are within 0.2% of the
constraints, and the bench and ``eco/rev1_2.patch`` are unchanged, with the
periods given as run arguments in ``eco/design_1g2.json``.

The bench resolves time to 1 ps, and its ``core_reset`` run places the
``clk_apb`` edge at chosen fractions of the core period and checks the place
two ``clk_apb`` cycles later. That holds only while the APB period is a whole
number of core periods. At 0.833 ns and 10 ns it is not, and the run fails::

    clk_apb edge 0.108 ns after clk_core, wanted 0.125

Latency and rate are judged in cycles, so the slightly slower bench clock
changes neither. The runs on the RTL and on the netlists carry no delays, so
timing is left to sign-off's analysis at 0.833 ns.

Power recovery at 1.0 GHz
-------------------------

``beamish_tph_lp`` is the 1.0 GHz part with its clocks gated to the work at
hand. It has revision 1.2's function and register map, runs at the 1.0 GHz
part's clocks on the updated kit, and sits in the same outline with the same
pins in the same order, so its abstract is release 1.1's. Everything from
synthesis on is new. No cycle changes at any port, so the locked testbench
runs on it unchanged at 1.0 ns and 10 ns.

Without gates each of the 24 macro clock pins toggles in every cycle, and
the macros' Liberty charges 1.345 pJ per edge and pin, whether the macro is
read, written or idle. That is 64.6 mW at 1 GHz, most of the 89.3 mW that
revision 1.2 draws in the workload run, and nearly all of it stays at idle.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro clock pin gets its own ``tph_clock_gate``, inside the macro's
wrapper, enabled by the very signal that the macro samples at that edge. The
macro therefore acts at exactly the same edges as before, and in a cycle
without an access it keeps its read data, as it did. The ten register files
are in ``tph_tracker`` and the four banks in ``tph_steer_table``.

=========================== ======== ================ ==========================================
Macros                      Pin      Gate             Enable
=========================== ======== ================ ==========================================
``data[0..7]``, ``u_be_rf`` ``rclk`` ``u_read_gate``  ``line_read_enable``, the data send's pick
``data[0..7]``, ``u_be_rf`` ``wclk`` ``u_write_gate`` ``alloc_valid``
``u_request_rf``            ``rclk`` ``u_read_gate``  ``request_read_enable``
``u_request_rf``            ``wclk`` ``u_write_gate`` ``alloc_valid``
``g_bank[0..3]``            ``clk``  ``u_gate``       ``lookup_hit[bank] | table_hit[bank]``
=========================== ======== ================ ==========================================

``scan_en`` drives every gate's test enable, so in shift the macros are
clocked in every cycle as before. Each wrapper asserts that its gated clock
rises only in a cycle whose enable or ``scan_en`` is high. A gate held open
changes no port in any cycle, so the locked bench cannot see it otherwise,
and the assertion is what fails. An enable that is still unknown before
reset passes the assertion, so that the four-state reset check can run.

Register gating
~~~~~~~~~~~~~~~

Wide registers that load in cycles without valid data, or that already had
an enable, are clocked through gates of their own. In every case the
register is read only in a cycle whose valid bit says it was loaded, so the
ports see the same values in every valid cycle.

================== ============================================== ===== =====================================
Unit               Registers                                      Flops Enable
================== ============================================== ===== =====================================
``tph_in_buffer``  FIFO entry *i*, beat and control (four gates)  2,404 ``input_valid`` and write pointer *i*
``tph_in_buffer``  released beat's data and header fields         591   ``head_valid``
``tph_hdr_decode`` ``payload_data``                               512   ``beat_valid``
``tph_hdr_decode`` TLP state taken at the first beat              135   ``start_tlp``
``tph_realign``    ``tail``                                       512   ``payload_valid``
``tph_realign``    line data, byte enables, address, next address 668   ``line_valid``
``tph_dat_send``   ``mesh_dat_data``, ``mesh_dat_be``             576   ``sent_valid``
================== ============================================== ===== =====================================

``mesh_dat_data`` is a port register, and it stays exact in every cycle
after the first read. The register files change their read data only in the
cycle after a read, which is when ``sent_valid`` is high, so the gated
register loads whenever its ungated form would have loaded a new value.

The input register behind the TLP pins keeps its clock. Its gate would take
``tlp_valid`` 650 ps into the cycle, and a gate ahead of 612 flops is clocked
over 200 ps before them, so the first trial missed setup there by 30.6 ps.

Layout
~~~~~~

Each macro gate is an ``ICGx8DC`` placed beside its macro's clock pin,
outside the halo. It drives the 25 fF pin with no tree below it, and the
ICGx1 that synthesis chose gave 390 to 490 ps edges there. The clock tree is
built to the gates' clock pins, and each macro's gates hang on a buffer that
taps the tree so that the macro pin is clocked with the registers that feed
it, as the macros were in release 1.1.

A gate's clock arrives before its macro's by the gate's delay and the gated
net. With ideal clocks at placement that loss does not show, so the placed
stages put a clock latency of -30 ps on the gates' clock pins. Hold repair
uses no SLVT cell. After post-route repair a power-recovery stage makes
cells smaller wherever 40 ps of setup slack remain at SS, with SLVT closed,
routes the touched nets again and judges the result on extracted wires.

Targets
~~~~~~~

=================================== ======================== ============= =========================================
Figure                              Revision 1.2 (run r17)   Target        Measured by
=================================== ======================== ============= =========================================
Power in the workload run           89.3 mW                  at most 80 mW sign-off's ``power_mw``, locked goal
Power at idle                       77.8 mW                  at most 15 mW ``make lp-idle``, the idle run's activity
                                                                           at TT, sign-off's power corner
Macro clock pins toggling at idle   24, in every cycle       none          ``make lp-idle``, on RTL and netlist
Every limit of the 1.0 GHz part,    met                      met           the locked limits and the own checks
SLVT at most 28%
=================================== ======================== ============= =========================================

The workload's figure follows from the macros' duty. In sign-off's workload
run the tracker macros are written and read in 81.6% of the cycles (the run
includes its resets, programming and drain), the request file is never read,
and the four steering banks are enabled in 2.4 to 5.1% of the cycles. Gated,
the 24 pins then draw about 42 mW of their 64.6 mW. The register gating
takes about 3 mW more from the flops, and the part measured 62.8 mW.

At idle no TLP arrives, the APB is idle and the credits are full. The macros
then draw only their leakage (1.8 mW), and the rest is the clock of the
flops that no gate covers and of the tree above the gates. Revision 1.2 drew
77.8 mW there, 64.6 mW of it in the macro clock pins and 7.2 mW in its
6,865 ungated flops.

Idle stimulus
~~~~~~~~~~~~~

``checks/idle_tb.sv`` is the project's own testbench, not a run of the
locked one. It applies both resets for 50 ns, waits for ``mesh_link_up``,
grants 32 request credits on each target and 64 data credits, writes
``CTRL`` and reads back ``CTRL``, ``STATUS`` and ``ID``, lets 200 cycles
pass, and then runs 5,000 idle cycles at 1.0 ns with no TLP and the APB
idle. A counter bound into each macro model counts the edges of its clock
pins in that window. The run fails if any of the 24 pins toggles, if it does
not find exactly 24, or if a mesh port shows a transfer or ``tlp_ready``
falls during the window. The same run on the routed netlist writes the
window's activity, which the router's power analysis reads at TT with the
routed parasitics. Revision 1.2's layout is measured by the same script, so
the two parts are compared on the same stimulus.


Compact part at 1.0 GHz
-----------------------

``beamish_tph_compact`` is the power-recovered part laid out again in a
smaller outline, with the drain on a backlog behind the FIFO and the fresh
line's priority in cycle 6 added to its RTL. The die's next stepping packs the eight root ports closer, and the
power-recovered part placed at 54.3% with no overflow at global route, so
there was room to give back. Register map, clocks, modes, port budgets, kit,
corners and power are the power-recovered part's, and so are the function
apart from those two changes, the ports and the order of the pins along each edge.
In the layout only the outline and the pin positions change, so the
abstract differs from release 1.1's in its size and pin positions alone.
The part's RTL is synthesized on its own, and the routed netlist is proved
equivalent to that synthesized netlist.

Backlog drain and fresh-line priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The part's RTL is the power-recovered part's with two more patches after
the existing ones. The first adds the drain on a backlog behind the FIFO
(section "Wait on entries and the drain"), and the second gives a fresh line
that can pass its empty queue the request register ahead of queue heads
(section "Pipeline"). No other part has them.

On the compact part's RTL the locked testbench gives these figures in the
bench of sign-off's run in run r27. With three targets stalled together, or
one alone, the lines to the others also take at most 7 cycles (``make
credit-return-probe``).

================= ================================================ ==========================
Run               Figure                                           Result
================= ================================================ ==========================
``random_addr``   Line rate                                        100.000%
``random_addr``   Longest latency after the same-line pair         7 cycles over 1,993 lines
``random_addr``   Longest latency after the 48-cycle credit stall  7 cycles over 1,993 lines
                  of one target
``random_addr``   Longest latency of lines to targets 0 and 3      7 cycles over 488 lines
                  around the credit return of targets 1 and 2
``workload``      Line rate and request latency                    99.98%, 9 cycles
``hazards``       Longest latency                                  7 cycles
``shapes``        Longest latency                                  9 cycles
================= ================================================ ==========================

Outline
~~~~~~~

The core is sized for 65% of cells, taps and macros, counted as the
floorplan check counts them on the power-recovered part's placement, and the
die keeps the 1.7 aspect with the long side east-west and the core 2.16 um
inside it. ``flow/compact_outline.py`` reads that placement (12,693 um2),
solves for the die at 65% and snaps the core down to whole rows (0.27 um)
and whole 0.432 um steps, so that the die-area goal holds.

==================================== ========================= =========================
Figure                               Power-recovered part      Compact part
==================================== ========================= =========================
Die                                  205.20 x 120.69 um        187.92 x 110.43 um
Die area                             24,766 um2                20,752 um2 (goal 20,800)
Core                                 200.88 x 116.37 um        183.60 x 106.11 um
Utilization at placement             54.3%                     65.2% (computed)
Band between the tracker rows        47.1 um                   36.8 um
West edge for the 644 TLP pins       116.4 um, 0.181 um/pin    106.1 um, 0.165 um/pin
==================================== ========================= =========================

The exact solution is 188.04 x 110.61 um. Rounding the core to the nearest
row and step, as the released outline script does, gives 188.35 x 110.70 um
(20,850 um2), which misses the goal, so the outline is always snapped down.
The floorplan stage counts the scan-inserted netlist before placement adds
its buffers and spares, and reads 62.1% on the same core, inside its own
65% +- 3.

Floorplan
~~~~~~~~~

The arrangement is release 1.1's. The ten tracker macros stand in two rows
of five, flush with the north and south core edges, with 6.33 um channels,
and the steering banks stand in a row at the north edge west of the tracker.
Centred in the 183.6 um core, the rows would start at x 60.43 um, 0.77 um
east of the bank row's end at 59.66 um and inside both halos, so the macro
script moves them east in whole 0.432 um steps until the gap is at least
2 um. Three steps give 2.06 um, and every column stays on the same M5
offset. The east region is then 57 um wide instead of 67 um.

The placement density was chosen from a map of the power-recovered part's
placed cell area by region (``make compact-region-map``). The west region,
the east region and the band held 1.08, 1.11 and 1.18 times the mean
density, and the bank strip 0.64 times. The compact core's free area is
about 57% full at global placement, so a target of 0.66 lets the west and
east regions keep their share and holds the band about a point under its
own, which sends a little of the band's logic toward the rows' ends. The
channel mouths keep their 5 um soft blockages.

The pins spread over the same edges in the same order, now 0.165 um apart
on the west edge and 0.156 um on the east, on M4 and M6. The grid keeps its
layers, straps and pitches. The spare cells follow the 1.1 plan with a
count of their own (``flow/spare_plan_compact.txt``): the 20 um grid over
the smaller core holds 36 clusters, and 8 more stand beside registers that
the grid leaves out of reach, 44 in all and 1.6% of the cell area.

The 24 macro clock gates stand beside their macros' clock pins, and each
macro's gates hang on a buffer that taps the register tree, as in the
power-recovered part. The buffer, the gate and the wire to the farther gate
put 80 to 135 ps between the tap and the macro pin at SS, so only taps well
up the tree are early enough, and the nearest of those leave the pins up to
about 55 ps from the registers' mean arrival. Taps of their own for each
gate (run r23, trial 2) cut that spread in the tree's estimate, but hung
ten gates on one net of the tree with branches of 37 to 52 um. That net
slowed, and 17 TLP port registers below it came up to 103 ps after the
mean, against sign-off's 50 ps. The shared buffer stays, and the spread is
listed as open.

Power recovery is left out. In the power-recovered part it saved 0.12 mW
for 7.6 ps of hold at FF. Here it made 3,341 cells smaller for 38 um2,
0.4% of the cell area, and with the hold trim of trial 3 its routing of the
touched nets left 1,552 nets open.

Targets
~~~~~~~

================================== =========================== ========================= =======================================
Figure                             Power-recovered part (r21)  Target                    Measured by
================================== =========================== ========================= =======================================
Die area                           24,766 um2                  at most 20,800 um2,       sign-off's ``die_area_um2``, locked goal
                                                               1.7:1, long side
                                                               east-west
Utilization at placement           54.3%                       65% +- 3                  ``make compact-own-checks``, floorplan
Ports, pins by edge and order      release 1.1's               release 1.1's             sign-off's ``[frozen]`` ``ports`` and
                                                                                         ``pin_order``, and the abstract against
                                                                                         release 1.1's
Power in the workload run          62.8 mW                     at most 80 mW             sign-off's ``power_mw``, locked goal
Power at idle                      4.9 mW                      at most 15 mW             ``make compact-idle``
Macro clock pins toggling at idle  none                        none                      ``make compact-idle``, on the netlist
Setup at SS, hold at FF            +47.5 ps, +8.2 ps           met                       sign-off
Every other limit                  met                         met                       the locked limits and the own checks
================================== =========================== ========================= =======================================

Shorter wires give back some power and setup, and the denser placement takes
some back in detours and hold repair.


Verification
------------

The ordering protocol was model-checked in Murphi before the tracker RTL,
with a message model of one or two ports against the mesh and a pipeline
model of cycles 4 to 7 and retire, cycle by cycle. ``make model`` runs them
outside CI. Their configurations, results and what they leave out are in
*Protocol models*. They showed that crossing writes deadlock when a home
holds DBID or Comp, and they fixed the rules on the check pointer, the
checked bit, the link-low drop and responses during the low link that are
stated above. Each counterexample is a directed case in ``tests/cases/``.

The self-checking testbench is written from this specification and
*Beamish-TPH interface*, with a reference model and a fabric model whose
round trip, reordering and credit grants are set per run. ``make bench``
runs every test.

===================== ===============================================================
Test                  What it drives
===================== ===============================================================
``workload``          Sustained interleaved streams at a round trip of *D* - 17,
                      responses split and combined. Reports ``line_rate_pct`` and
                      ``request_latency_cycles``
``random``            Random TLPs, drops, orphan beats and APB accesses, with scarce
                      or plentiful credits and random round trips (seeds 1 and 2)
``hazards``           Same-line writes and two streams whose signatures alias
``shapes``            Unaligned, partial, multi-beat, malformed, poisoned and
                      zero-length TLPs
``random_addr``       Random line addresses, hazard holds and the rate against the
                      false-match figure above. Then, after a reset of its own,
                      single-line TLPs to four targets at one line a cycle, through
                      a same-line pair, a 48-cycle credit stall of one target, and
                      a stall of two targets whose credits come back together.
                      Lines taken from 600 cycles after each of the first two are
                      held to the latency limit, and so are the lines to the other
                      two targets throughout the third
``core_reset``        Core reset alone in mid-traffic with requests outstanding, and
                      at every beat of a TLP
``apb_reset``         APB reset alone during traffic and register writes
``both_reset``        Both resets together at random offsets, then both in
                      ``scan_mode``, where the block must work from the first edge
                      after release
``apb_traffic``       Table and ``CTRL`` writes during traffic, and the latency after
                      a full tracker
``stale``             Stale and reserved responses in traffic and when idle
``counters``          Counter saturation and clearing
===================== ===============================================================

Every reset test applies the reset at the minimum length from a random phase.
