Beamish-TPH interface
=====================

Beamish-TPH sits between one x16 root port's transaction layer and its mesh
stop. It accepts posted memory writes on the west, steers each 64-byte line
by the TLP's processing hint, and sends it to the mesh as a CHI-style write on
the east. This page defines everything that can be seen at the ports and in
the registers, so that a testbench can be written from it alone.

Every signal is active high unless its name ends in ``_n``. All ports except
the APB group and ``rst_apb_n`` are sampled or driven on the rising edge of
``clk_core``.

Parameters
----------

================= ======= =========================================================
Parameter         Default Meaning
================= ======= =========================================================
``TRACKER_DEPTH`` 120     Tracker entries, 96 to 128. Transaction IDs run from 0
                          to ``TRACKER_DEPTH`` - 1.
================= ======= =========================================================

The scan chain count is fixed at 16.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============== === ===== ==========================================================
Port            Dir Width Description
=============== === ===== ==========================================================
``clk_core``    in  1     Core clock, 1.0 GHz
``rst_core_n``  in  1     Core reset, asynchronous, active low
``clk_apb``     in  1     APB clock, 100 MHz, asynchronous to ``clk_core``
``rst_apb_n``   in  1     APB reset, asynchronous, active low
``scan_en``     in  1     Scan shift enable. Tie low in functional use
``scan_mode``   in  1     Scan test mode. Tie low in functional use
``scan_in``     in  16    Scan chain inputs
``scan_out``    out 16    Scan chain outputs. Low until the chains are stitched
=============== === ===== ==========================================================

``clk_apb`` must run at 100 MHz. The unit is timed and tested at that
frequency only, and no other is supported.

Inbound TLP bus (west)
~~~~~~~~~~~~~~~~~~~~~~

A beat transfers in a cycle in which ``tlp_valid`` and ``tlp_ready`` are both
high. ``tlp_ready`` does not depend on ``tlp_valid``.

=============== === ===== ==========================================================
Port            Dir Width Description
=============== === ===== ==========================================================
``tlp_valid``   in  1     A beat is offered
``tlp_ready``   out 1     The unit takes a beat in this cycle if one is offered
``tlp_sop``     in  1     First beat of a TLP. ``tlp_hdr`` is valid with it
``tlp_eop``     in  1     Last beat of a TLP. Not used by the unit (see framing)
``tlp_hdr``     in  128   TLP header, DW *i* in bits [32 *i* + 31 : 32 *i*]
``tlp_data``    in  512   Payload, 16 DW a beat
=============== === ===== ==========================================================

Mesh request port (east)
~~~~~~~~~~~~~~~~~~~~~~~~

A request transfers in every cycle in which ``mesh_req_valid`` is high. The
unit sends a request to target *t* only while it holds a credit for *t*.

========================= === ===== ================================================
Port                      Dir Width Description
========================= === ===== ================================================
``mesh_req_valid``        out 1     A request is sent
``mesh_req_target``       out 2     Target queue, and the credit pool it uses
``mesh_req_opcode``       out 2     Write opcode (table below)
``mesh_req_txnid``        out 7     Transaction ID, the tracker entry
``mesh_req_addr``         out 46    Line address, physical address bits 51 to 6
``mesh_req_stash_en``     out 1     Stash write. Equal to ``mesh_req_opcode[1]``
``mesh_req_stash_level``  out 2     Stash cache level, zero when not stashing
``mesh_req_crd``          in  4     Credit return, one pulse a credit, bit *t* for target *t*
========================= === ===== ================================================

========= ======================== ===========================================
Opcode    Name                     Sent when
========= ======================== ===========================================
0         ``WriteUniquePtl``       no stash, some byte enables clear
1         ``WriteUniqueFull``      no stash, all 64 byte enables set
2         ``WriteUniquePtlStash``  stash, some byte enables clear
3         ``WriteUniqueFullStash`` stash, all 64 byte enables set
========= ======================== ===========================================

Mesh data port (east)
~~~~~~~~~~~~~~~~~~~~~

================== === ===== ========================================================
Port               Dir Width Description
================== === ===== ========================================================
``mesh_dat_valid`` out 1     A data beat is sent
``mesh_dat_txnid`` out 7     Transaction ID of the line
``mesh_dat_data``  out 512   Line data, byte *b* of the line in bits [8 *b* + 7 : 8 *b*]
``mesh_dat_be``    out 64    Byte enables, bit *b* for byte *b*
``mesh_dat_crd``   in  1     Data credit return, one pulse a credit
================== === ===== ========================================================

Bytes whose enable is clear are driven as zero.

Mesh responses, acknowledgments and link (east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are two response lanes, 0 and 1, each able to carry one response in every
cycle. They have no back-pressure.

====================== === ===== ===================================================
Port                   Dir Width Description
====================== === ===== ===================================================
``mesh_rsp0_valid``    in  1     Lane 0 carries a response
``mesh_rsp0_opcode``   in  2     1 DBID, 2 Comp, 3 CompDBID (both), 0 reserved
``mesh_rsp0_txnid``    in  7     Transaction ID
``mesh_rsp1_valid``    in  1     Lane 1, as lane 0
``mesh_rsp1_opcode``   in  2
``mesh_rsp1_txnid``    in  7
``mesh_ack_valid``     out 1     A commit acknowledgment is sent
``mesh_ack_txnid``     out 7     Transaction ID acknowledged
``mesh_link_up``       out 1     The unit takes credits and responses
====================== === ===== ===================================================

APB4 completer (north)
~~~~~~~~~~~~~~~~~~~~~~

All on ``clk_apb``.

=============== === ===== ==========================================================
Port            Dir Width Description
=============== === ===== ==========================================================
``apb_psel``    in  1     Select
``apb_penable`` in  1     Access phase
``apb_pwrite``  in  1     Write
``apb_paddr``   in  13    Byte address
``apb_pwdata``  in  32    Write data
``apb_pstrb``   in  4     Write strobes
``apb_prdata``  out 32    Read data
``apb_pready``  out 1     Transfer ends in this cycle
``apb_pslverr`` out 1     Transfer ends with an error, valid with ``apb_pready``
=============== === ===== ==========================================================

TLP format
----------

Header fields use the bit numbering of the PCI Express Base Specification
inside each DW.

====== ========= ==========================================================
DW     Bits      Field
====== ========= ==========================================================
0      31:29     Fmt. 010 is a 3-DW header with data, 011 a 4-DW header with data
0      28:24     Type. 00000 with Fmt 010 or 011 is a memory write
0      16        TH, processing hint present
0      14        EP, poisoned
0      9:0       Length in DW, 0 meaning 1024
1      15:8      Steering tag (ST)
1      7:4       Last DW byte enables
1      3:0       First DW byte enables
2      31:0      4-DW header: address bits 63 to 32. 3-DW header: address bits 31 to 2 in 31:2, PH in 1:0
3      31:0      4-DW header: address bits 31 to 2 in 31:2, PH in 1:0
====== ========= ==========================================================

Payload DW *p* of the TLP travels in beat *p* / 16, in bits
[32 (*p* mod 16) + 31 : 32 (*p* mod 16)] of ``tlp_data``. Inside a DW, the byte
at the lowest address is in bits 7:0. Payload DW *p* belongs at byte address
(address with bits 1:0 cleared) + 4 *p*. The unused DWs of a TLP's last beat are
ignored. The bus carries no TLP digest, and TD is ignored.

Framing
~~~~~~~

The unit frames TLPs by their length. A beat taken while no TLP is open starts
a TLP if ``tlp_sop`` is high, and is discarded and counted as an orphan beat if
it is low. A TLP of length *L* DW takes ceil(*L* / 16) beats, and ``tlp_sop``
and ``tlp_eop`` are not read on its later beats. The root port must send
``tlp_eop`` on the last beat, but the unit does not check it. After a core
reset, beats are therefore discarded until the next beat with ``tlp_sop``, and
no tracker entry is taken for them.

Dropped TLPs
~~~~~~~~~~~~

A TLP is dropped when its first beat reaches the head of the input buffer. All
its beats are then taken and discarded, it uses no tracker entry, and one
count is added to exactly one counter, checked in this order:

1. Malformed (``MALFORMED_COUNT``): Fmt not 010 or 011, Type not 00000, a 4-DW
   address with bits 63 to 52 not all zero, a payload that crosses a 4 KB
   address boundary, length 1 with last DW byte enables not zero, or length of
   2 or more with either the first or the last DW byte enables zero.
2. Poisoned (``POISONED_COUNT``): EP set.
3. Zero-length (``ZERO_LENGTH_COUNT``): length 1 with first DW byte enables
   zero. This is the only case in which a line would have no byte enabled.

Every other TLP is accepted in full.

Lines and steering
------------------

Each accepted TLP is split into the 64-byte lines that it touches, in address
order. A TLP of *L* DW starting at DW offset *o* (address bits 5 to 2) gives
ceil((*o* + *L*) / 16) lines. Each line carries 64 byte enables: the first DW's
come from the first DW byte enables, the last DW's from the last DW byte
enables (or the first for a one-DW TLP), the DWs between are fully enabled,
and bytes outside the payload are clear.

When TH is set, the TLP's entry is read from the steering table at index
{ST, PH}. When TH is clear, the table is not read.

============================ ===================== =================================
Line field                   TH set                TH clear
============================ ===================== =================================
target queue                 entry target          ``CTRL.default_target``
stash                        entry stash_en (*)    0
stash level                  entry level (**)      0
============================ ===================== =================================

(*) Zero while ``CTRL.stash_disable`` is set (revision 1.2).

(**) Zero when the line's stash is zero.

The opcode follows from stash and whether all 64 byte enables are set, so
with ``CTRL.stash_disable`` set every line leaves as an invalidating write to
the target that it would have had anyway. ``CTRL`` and the table entry are
read once for each TLP, at its first line, so every line of a TLP gets the
same steering. A ``CTRL`` write applies to every TLP whose header beat is
accepted after the write's APB access has ended, and to no TLP whose first
line left before the access began. A TLP in between may take the old or the
new value, but all of its lines take the same one. The two fields are
sampled at different stages, ``default_target`` when the header is decoded
and ``stash_disable`` two cycles later, when the first line reaches the
tracker. The TLPs in between therefore need not switch to the new value in
posted order. For example, a TLP with TH can take the new ``stash_disable``
while the next TLP, without TH, still takes the old ``default_target``.

Steering table entry
~~~~~~~~~~~~~~~~~~~~

===== ============ =========================================================
Bits  Field        Meaning
===== ============ =========================================================
0     stash_en     Send the TLP's lines as stash writes
2:1   target       Stash target and issue queue, 0 to 3
4:3   level        Stash cache level, passed to ``mesh_req_stash_level``
31:5  reserved     Stored and read back, no effect
===== ============ =========================================================

The table is not reset. Its entries are undefined after power-up, and software
must write every entry that a TLP with TH set can select.

Ordering and flow control
-------------------------

Request order
~~~~~~~~~~~~~

Lines of one target are requested in posted order. Lines of different targets
can be requested in any order, since a target can be out of credits. A line is
requested only after every older line in the tracker to the same 64-byte line
(by signature, see below) has been acknowledged.

Responses
~~~~~~~~~

For each request the unit expects one DBID and one Comp, as separate
responses or as one CompDBID, on either lane and in any order relative to other
transactions. A DBID lets the unit send the line's data on the data port, once
it holds a data credit. Among the transactions that have their DBID and have
not sent their data, the oldest (in allocation order) goes first. Data
therefore need not leave in the order in which the DBIDs arrived. The oldest
transaction is the one that holds every acknowledgment behind it, so sending
it first keeps the data port from delaying retirement when split and combined
responses mix.

A response is stale when its transaction ID has no request outstanding, or
when that transaction has already received the response that it carries. A
stale response, or one with opcode 0, is dropped and counted in
``STALE_RESPONSE_COUNT``. When the two lanes carry responses for one
transaction in one cycle, lane 0 is taken first and lane 1 is then judged
against it: a DBID on one lane and a Comp on the other are both taken, while a
second DBID or Comp is stale. A CompDBID on a lane counts as both, and it is stale as a whole when
either part has already been received.

Commit acknowledgments
~~~~~~~~~~~~~~~~~~~~~~

A transaction is complete when it has its Comp and its data have been sent.
The unit sends ``mesh_ack_*`` for complete transactions strictly in posted
(allocation) order, at most one in each cycle. An older incomplete transaction
holds every younger one. After its acknowledgment a transaction ID can be used
again. Transaction IDs are taken in posted order, from 0 after a core reset,
and wrap after ``TRACKER_DEPTH`` - 1.

Credits
~~~~~~~

Request credits are counted for each target, and data credits in one pool. All
counts are zero after a core reset, and the mesh stop grants them once
``mesh_link_up`` is high. The mesh stop must never have more than 255 credits
of one pool outstanding with the unit.

Requirements on the mesh stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mesh stop and the homes behind it must send DBID, Comp and credit returns
without waiting for the commit acknowledgment of any other write, and must
make writes to one line visible in the order of their acknowledgments. Without
this rule two root ports that write the same two lines in opposite orders can
deadlock, each waiting for an acknowledgment that the other holds.

While ``mesh_link_up`` is low, the mesh stop drops every transaction that the
port has outstanding and sends no credits or responses, and the unit ignores
any that arrive (they are not counted as stale). The drop must be complete by
the time ``mesh_link_up`` rises, which is at least 8 + 16 = 24 ``clk_core``
cycles after it falls. When it rises, the mesh stop grants credits afresh.

Commit acknowledgments must reach the homes in the order in which they leave
the port, since the ordering of writes to different lines rests on it.

Hazard filter
~~~~~~~~~~~~~

Each tracker entry keeps a 24-bit signature of its line address *A* (bits 51
to 6). Bits 6:0 of the signature are *A* bits 12:6. Bits 23:7 are the XOR of
*A* bits 29:13, *A* bits 46:30, and *A* bits 51:47 extended with zeros. A line
whose signature equals that of an older live entry waits until every such
entry has been acknowledged. Two different lines can share a signature, so a
line can wait without need. For random line addresses with about 120 live
entries, one line in about 140,000 waits falsely (120 / 2^24), which costs
about 60 cycles each time, near 0.05% of the line rate.

The fold is linear, so two lines whose addresses differ only in bits that
fold onto one another always share a signature. For example, 0x1_0000_0000
and 0x1_4000_2000 differ only in address bits 30 and 13 (1 GiB + 8 KiB
apart), which both land on signature bit 7. Two streams written in step
over the 8 KiB from these addresses match on every line. Each line of the
second stream then waits for the acknowledgment of its twin in the first,
and holds every younger line with it.

Request latency
~~~~~~~~~~~~~~~

A line's write request is valid at the ``mesh_req_*`` pins at most 9 cycles
after the beat that completes the line is taken, with credits available and
no hazard. Every line younger than a line that the hazard filter holds waits
with it, and is not held to this limit.

On the compact part, a line whose issue queue is empty and whose target
holds a credit goes to the request port ahead of waiting queue heads, and
``tlp_ready`` also falls while lines stand in a backlog behind the input
FIFO, so that the limit holds for every line with a credit and no hazard
(section "Compact part"). The other parts let waiting queue heads go first
and keep taking beats, and at one line a cycle such a backlog then delays
every later line by its length (*Beamish-TPH specification*, section
"Pipeline").

Meeting on one address or resource
----------------------------------

==================================================== ===============================================
Case                                                 Outcome
==================================================== ===============================================
Two lines to one address in flight                   The younger line's request waits until the older is acknowledged
APB write to a table entry and a TLP that selects it A TLP whose first beat is taken after the write's ``apb_pready`` uses the new entry. A TLP taken earlier uses the old or the new entry, and all its lines use the same one
APB write to ``CTRL`` and a TLP in flight            As for the table: a TLP taken after ``apb_pready`` uses the new value, and a TLP never mixes two values
DBID and Comp for one transaction in one cycle       Both are taken, on either lane assignment
Two responses of one kind for one transaction        The first (lane 0 before lane 1) is taken, the other is stale
Response for a transaction ID that is not in flight  Dropped and counted as stale
APB read of a counter in the cycle that it counts    The read returns the value before or after the count
APB write to a counter in the cycle that it counts   The counter is cleared; the count in that cycle is lost
==================================================== ===============================================

Resets
------

``rst_core_n`` and ``rst_apb_n`` are asynchronous inputs. Each is passed
through a two-stage synchronizer in its own clock domain, on both edges, so
each domain's reset acts at its own clock edges. Each reset must stay low for
at least 8 ``clk_core`` cycles and 4 ``clk_apb`` cycles, whichever is longer
(40 ns at the nominal clocks), with both clocks running.

Core reset
~~~~~~~~~~

At the second ``clk_core`` edge after ``rst_core_n`` falls, the synchronizer
asserts the core reset. At the next edge, ``tlp_ready``, ``mesh_req_valid``,
``mesh_dat_valid``, ``mesh_ack_valid`` and ``mesh_link_up`` fall, and one
cycle after that the rest of the core logic is reset. So no beat is taken, and
no request, data or acknowledgment is sent, from the cycle after the ports fall
until the reset ends. A beat taken, or a request sent, in the cycles before
that is lost with the rest of the unit's state.

A core reset clears the tracker, the input buffer, the credit counts, ``CTRL``,
the counters and the open-TLP state. It leaves the steering table as it was.

The APB side sees the core reset through a two-stage synchronizer of its own
in ``clk_apb``. It sees the core in reset from the ``clk_apb`` cycle that
begins at the second rising ``clk_apb`` edge after the ``clk_core`` edge at
which the ports fall, which is the third ``clk_core`` edge after
``rst_core_n`` falls. A ``clk_apb`` edge that coincides with that
``clk_core`` edge may count or not. From that cycle, and for up to 3
``clk_apb`` cycles after the core logic leaves reset at edge 3 (counted as for
``mesh_link_up`` below), APB accesses to the table and to the core registers
end at once with ``apb_pslverr``. An access that enters its access phase in
this window has no effect.

An access to the table or to a core register that is still waiting in the
first of these cycles ends in that cycle. If it is also the cycle in which
``apb_pready`` would have been high for the access without the reset, the
answer and the core reset have reached the APB side together, and the access
ends with its answer as it would have without the reset. ``apb_pready`` is
high with ``apb_pslverr`` low, a read returns the value that it read in
``apb_prdata``, and a write has taken effect, which the table keeps across
the reset. The core performed the access before its reset, so the answer is
true of it, and an error would tell software that a write which the core
performed had failed. Every other waiting access ends with ``apb_pslverr``,
and a write among them may or may not have taken effect.

After the release, ``tlp_ready`` rises within six ``clk_core`` cycles, and a
beat offered from the first cycle is taken once it does. ``mesh_link_up``
rises 16 cycles after the core logic leaves reset. Counting as edge 1 the
first ``clk_core`` rising edge that samples ``rst_core_n`` high, it is high
after edge 19.

APB reset
~~~~~~~~~

While the APB domain is in reset, ``apb_pready`` is low and no transfer ends.
Traffic continues with the table and the core registers as they stand. A table
or register access that was in flight between the domains is either done in
full or not at all.

Registers
---------

The APB map is 8 KB of 32-bit registers, and ``apb_paddr[1:0]`` is ignored.
At every address, a write with ``apb_pstrb`` other than 1111 ends at once with
``apb_pslverr`` and has no effect. Accesses to unmapped addresses return zero
with ``apb_pslverr``. Writes to ``STATUS`` and ``ID`` with ``apb_pstrb`` 1111
have no effect and end without an error, and ``apb_prdata`` is zero during
writes. Accesses to the table and to the core registers take several
``clk_apb`` cycles, since they cross into ``clk_core``.

============== ============================ ====== ==================================================
Offset         Name                         Access Description
============== ============================ ====== ==================================================
0x0000-0x0FFC  ``TABLE[{ST, PH}]``          RW     Steering table entry, at offset 4 {ST, PH}
0x1000         ``CTRL``                     RW     Bits 1:0 ``default_target``, bit 2 ``stash_disable``. Resets to 0
0x1004         ``STATUS``                   RO     Bit 0 ``mesh_link_up``
0x1008         ``MALFORMED_COUNT``          RW0    Malformed TLPs dropped
0x100C         ``POISONED_COUNT``           RW0    Poisoned TLPs dropped
0x1010         ``ZERO_LENGTH_COUNT``        RW0    Zero-length TLPs dropped
0x1014         ``ORPHAN_BEAT_COUNT``        RW0    Beats discarded with no open TLP
0x1018         ``STALE_RESPONSE_COUNT``     RW0    Stale or reserved responses dropped
0x101C         ``HAZARD_HOLD_COUNT``        RW0    Lines whose own signature matched an older entry
0x1020         ``ID``                       RO     0x5450_4801. Kept in ``clk_apb``, readable during a core reset
============== ============================ ====== ==================================================

Counters are 16 bits wide in bits 15:0, saturate at 0xFFFF, and reset to zero
with the core. RW0 means that any write clears the counter.

``CTRL`` bits 31:3 are reserved: software writes them as zero, and they read
as zero. ``CTRL`` resets with the core.

Revision 1.2
~~~~~~~~~~~~

Revision 1.2 adds ``CTRL.stash_disable`` (bit 2), so that stashing can be
turned off for the whole unit at once, for example during bring-up, without
rewriting the 1,024 table entries one access at a time. It arrives as a
metal fix of release 1.1's layout, and changes no port, rate, latency,
ordering rule or counter.

Note that release 1.1 ignored writes to ``CTRL`` bits 31:2 and read them as
zero. Software written for release 1.1 that writes a nonzero upper word to
``CTRL`` turns stashing off on revision 1.2, so it must write those bits as
zero.

1.2 GHz part
------------

The 1.2 GHz part, ``beamish_tph_1g2``, has exactly revision 1.2's ports,
parameters and registers, ``CTRL.stash_disable`` and its compatibility note
included, and every rule on this page holds for it. ``ID`` reads
0x5450_4801 on both parts, so software cannot tell them apart from it. Only
the core clock and the port timing differ.

================================== ============ ============
Item                               1.0 GHz part 1.2 GHz part
================================== ============ ============
``clk_core`` period                1000 ps      833 ps
``clk_apb`` period                 10000 ps     10000 ps
``tlp_*`` input and output delay   650 ps       541.5 ps
``mesh_*`` input and output delay  420 ps       349.9 ps
``apb_*`` input and output delay   4500 ps      4500 ps
``scan_*`` delay in scan shift     4000 ps      4000 ps
``clk_core`` setup uncertainty     30 ps        30 ps
``clk_core`` hold uncertainty      8 ps         8 ps
================================== ============ ============

The ``tlp_*`` and ``mesh_*`` delays are 65% and 42% of the core period on
both parts. All delays count from the mean clock arrival at the block's
registers, with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load on each port.
Scan shift runs both clocks at 100 MHz on both parts.

Rules counted in ``clk_core`` cycles keep their counts, so they are shorter
in time. For example, the mesh stop's drop after ``mesh_link_up`` falls
must be complete within 24 cycles, which is 20 ns. The minimum reset
length stays 40 ns, because the four ``clk_apb`` cycles govern.

Power-recovered part
--------------------

The power-recovered part, ``beamish_tph_lp``, has exactly revision 1.2's
ports, parameters and registers, ``CTRL.stash_disable`` and its
compatibility note included, and every rule on this page holds for it
unchanged, with the 1.0 GHz part's clocks and port delays. Every handshake
and every field whose valid is high carries the same value in the same
cycle as on revision 1.2, and every register reads and writes as there.
``ID`` reads 0x5450_4801, as on the other parts. The block's wide registers
now hold their last value in cycles without valid data, so
``mesh_req_addr`` and ``mesh_req_opcode`` may carry another value than
revision 1.2's while ``mesh_req_valid`` is low. Only the power differs
otherwise: the macros and wide registers are clocked only in cycles with
work for them.


Compact part
------------

The compact part, ``beamish_tph_compact``, is the power-recovered part in a
smaller outline, with two changes seen at the ports. Both concern the
request latency.

A line whose issue queue is empty and whose target holds a credit is
requested ahead of the heads of other queues that wait with credits, so it meets the
nominal 7 cycles from the acceptance of its beat. The heads are requested,
round-robin, in the cycles that no such line needs.

``tlp_ready`` also falls while lines stand in a backlog behind the input
FIFO. Such a backlog stands while lines allocated in the tracker wait behind
the one that the hazard filter is checking, or while a queue head with a
credit waits for the request port. ``tlp_ready`` is low from the third cycle
after the backlog forms, and then until the backlog is gone and the input
FIFO is empty. Beats taken before it falls behave as any other: after a
hazard hold their lines are younger than the held line and wait with it,
a line to a target with an empty queue and a credit passes at 7 cycles, and
a line to a target whose queue still holds lines is requested after them,
in posted order.

Its ports, parameters, registers and ``ID`` value are the power-recovered
part's, and so is its cycle behaviour in every other respect, so everything
else said above for that part holds for it, with the 1.0 GHz part's clocks
and port delays. The outline and the positions of the pins along each edge
belong to *Beamish-TPH integration notes*.
