Protocol models
===============

The ordering protocol of Beamish-TPH is checked in two small Murphi models
before the tracker RTL is written. The message model follows requests,
responses, data and commit acknowledgments between the unit and the mesh,
with a core reset and ``mesh_link_up``. The pipeline model follows the
tracker cycle by cycle through cycles 4 to 7 and retire, with every table
that those cycles read and write. Both are checked with rumur, whose
generated C is compiled with ``cc -O2 -mcx16`` and run on two threads.

``make model`` runs every configuration below from an empty
``build/model/`` and fails if a configuration that should pass finds an
error or explores no state, if an expected counterexample is not found, or
if a run takes more than five minutes. It is not part of CI. Each run leaves
its model, its log and any counterexample trace in ``build/model/NAME.log``,
and one line in ``build/model/summary.txt``.

Message model
-------------

``model/messages.m`` holds one or two ports. Each port has a ring of tracker
entries whose transaction ID is the entry index. An entry is accepted at the
allocation pointer, passes the hazard filter in allocation order, waits in
its target's queue until it holds a request credit, and is then requested.
Requests of one target leave in posted order. Once an entry has its DBID it
waits to send its data, and whenever the port holds a data credit the oldest
waiting entry sends. The retire pointer acknowledges the oldest entry once it
has its Comp and has sent its data.

On the mesh side each transaction ID of each port has the home's view: open
or idle, which responses it has sent, and whether its data has arrived. A
home sends DBID and Comp apart or as one CompDBID, in any order against other
transactions, and the responses travel to the unit in any order. A DBID and a
Comp for one entry can also arrive together on both lanes. Since the unit
takes lane 0 before lane 1, a pair for two different entries reaches the
same state as two single deliveries, so it needs no rule of its own. Request
credits return per target and data credits in one pool, each as a message in
flight.

A core reset clears the unit and lowers ``mesh_link_up``. While the link is
low the unit ignores responses and credits. The mesh stop, once it sees the
link low, stops returning credits and drops the port's transactions one by
one. The link rises only after that drop, and the mesh stop then grants
every credit afresh. One reset is allowed in a run. Once the link is up
again, the port is back in the state in which the run began, so every state
is also checked for progress without the help of a further reset.

A message that a state does not expect is an error: a response for an entry
that is not waiting for it, a credit beyond the grant, data that the home
did not ask for, or an acknowledgment that is early or out of order. The
unit itself drops and counts a stale response, but a conforming mesh stop
never sends one.

In the crossing configuration there are two ports with two entries each.
Port 0 starts with writes to lines A and B, port 1 with writes to B and A.
The homes keep a line for one write until its acknowledgment. Under the rule
of the interface (Requirements on the mesh stop) they still send every DBID,
Comp and credit without waiting. In the holding variant they serve the next
write to a line, and may keep its credit, only after the line's earlier
write has been acknowledged.

Pipeline model
--------------

``model/pipeline.m`` has one rule for each clock edge. Every decision reads
the registers as they were before the edge and writes their new values, so
two stages that meet on one entry see each other exactly one cycle apart, as
in the RTL. The state holds:

* the live bit and, for a live entry, its signature (an abstract line),
  target and the checked, issued, DBID, Comp and data-sent bits
* the allocation, check and retire pointers
* the west free-entry count and the free pulse from the retire decision
* the stage 6 input register, the per-target issue queues and the
  round-robin pointer
* the request credits, the request register at the pins, the data
  credits and the data register at the pins
* the acknowledgment register at the pins

In each cycle a new line may reach cycle 4 while the west count allows it,
and the mesh may put one response on each lane for any transaction that it
has seen requested. Cycle 5 compares the line at the check pointer with
every live checked entry and holds it, and every younger line, on a match.
Cycle 6 takes a queue head with a credit in round-robin order. If there is
none, the line from cycle 5 bypasses its queue when that queue is empty and
has a credit, and otherwise it is enqueued. Cycle 7 is the request at the
pins. Retire acknowledges the entry at the retire pointer when it has its
Comp and its data beat has been on the pins, one entry a cycle.

There is no data-send queue. In each cycle in which a data credit is held,
the data send scans the tracker's DBID and data-sent bits from the retire
pointer round the ring and puts the first entry that is waiting into the
data register. The entry already in the data register was picked in the
cycle before and is left out, since its data-sent bit is set only at the
coming edge.

The mesh side records what it has seen at the pins and checks it. A request
must not reuse an open transaction ID, must not pass an older line of its
own target, and must not name a line that has an unacknowledged write. Data
must follow a DBID, arrive once, and carry the line of its own transaction.
Acknowledgments must come in allocation order and only for complete
transactions. Invariants tie the tables together: the west count matches the
free entries, a checked line waits in exactly one place until it is issued,
the queues hold only checked lines of their own target, the data register
holds only a line with a DBID and no data sent, and every credit is with the
unit, in the request or data register, or with the mesh.

Both models check progress as the liveness property "every accepted line is
acknowledged": from every reachable state the mesh can answer so that the
tracker empties. This also catches states that loop among themselves, so the
checker's own deadlock search is off.

Results
-------

The figures are from one run of ``make model`` on the project machine, two
threads a run.

================================== ===================================== ========== ========= ==============================
Configuration                      Size                                  States     Time (s)  Result
================================== ===================================== ========== ========= ==============================
messages                           1 port, 3 entries, 2 targets,         2,153,548  109       passes
                                   2 lines, 1 credit each, 1 reset
messages_crossing                  2 ports, 2 entries each, 2 lines      851,660    72        passes
messages_crossing_holding_home     as above, homes hold DBID, Comp       129,151    9         deadlock, as expected
                                   and credit
messages_no_hazard_filter          messages without the hazard filter    1,778      0         order error, as expected
messages_short_link_low            link rises before the drop ends       1,119      0         stale transaction, as expected
messages_responses_while_link_down unit takes responses with link low    2,394      0         stale response, as expected
messages_credits_while_link_down   unit takes credits with link low      2,852      0         credit error, as expected
pipeline                           3 entries, 2 targets, 3 lines,        539,688    135       passes
                                   1 request credit per target,
                                   2 data credits
pipeline_late_checked_bit          checked bit set in cycle 6            399        0         order error, as expected
pipeline_last_pick_not_held        last data pick not left out           799        0         data sent twice, as expected
================================== ===================================== ========== ========= ==============================

The whole run takes about seven minutes, compilation included. The state
counts of the failing runs vary from run to run, because the two threads
meet the first error at different points. For the same reason the credit case can stop at any of
three errors: a broken credit count, a credit beyond the grant, or a request
that reuses a transaction ID that the mesh stop has not yet dropped. The
last-pick case is accepted with either of its two symptoms, the data register
holding a line already sent or the home receiving a line twice.

``make model-home-holds`` runs the crossing case with a home that holds only
DBID or only Comp. It is kept out of ``make model`` because it is slow.

================================== ========== ========= ==========================
Configuration                      States     Time (s)  Result
================================== ========== ========= ==========================
messages_crossing_home_holds_dbid  294,939    27        deadlock, as expected
messages_crossing_home_holds_comp  581,723    59        deadlock, as expected
================================== ========== ========= ==========================

What the models leave out
-------------------------

The message model has no TLP framing, realigner, steering table, APB or
input buffer, and no timing. A line simply arrives when an entry is free. It
has one request credit per target and one data credit, three entries, two
targets and two lines, and one core reset in a run. Acknowledgments reach the
homes in the order in which they leave the port, and data reaches the home
with its beat. The crossing configuration has two writes per port, starts
with them accepted and the link up, and has no reset.

The pipeline model leaves out cycles 1 to 3, so the extra lines of the
realigner, APB slots and the latency of the free pulse to the input buffer
appear only as cycles in which no line arrives. The macro reads of cycle 6
and of the data send are not modelled. A queue pick therefore reaches the
request register a cycle sooner than in the RTL, and no bypass waits for the
queue pick of the cycle before. A picked data beat is at the pins one cycle
after the pick instead of two, but its data-sent bit is seen two cycles after
the pick in both, so the one cycle in which the last pick is left out is the
same. A response updates the tracker at the edge of the cycle in which it is
on the lanes, and a credit pulse is counted before the next edge rather than
at it. Both only let the mesh answer a cycle sooner than it can. There is no reset, and the mesh sends no stale
response. The signature is the line itself, so false matches of the 24-bit
signature are not modelled. A false match only adds a hold that ends when
the older entry retires, so it cannot break order or progress.

Findings
--------

**Crossing writes deadlock when a home holds DBID or Comp.** In the
counterexample of ``messages_crossing_holding_home`` each port requests its
younger write first (its other target has a credit), and each home gives its
line to that younger write. The older writes then wait at the homes behind
the younger writes of the other port, and each port's acknowledgments wait
for its older write. Nothing moves. Under the rule of the interface the same
two ports always finish. Holding DBID alone or Comp alone deadlocks in the
same way. The crossing case cannot show a deadlock from a held credit alone,
because the two writes of a port use different targets, so a held credit
stops nothing (a run of it passes, with 2,751,565 states in 232 s). With
more writes a held credit can stop an older write of one target while a
younger write of the other target owns a line, which closes the same loop. We keep credits in the rule for that reason, without a model
run behind it.

**A full tracker puts the check pointer on a checked entry.** The first
version of the pipeline model treated any live entry at the check pointer as
a line to check. With three distinct lines in three entries, all checked,
the pointer wraps onto the oldest entry, and that entry would be checked and
requested a second time. Stage 5 must take a line only when its entry is
live and not yet checked.

**The checked bit must be set at the edge that ends cycle 5.** If it is set
a cycle later, when cycle 6 takes the line, the next line to the same
address is compared before the bit is set, passes, and is requested while
the older write is still unacknowledged (``pipeline_late_checked_bit``).

**The mesh stop must finish its drop before mesh_link_up rises.** If the
link can rise while the mesh stop still holds a transaction of the port, the
new credits let the unit reuse that transaction ID while the old one is open
(``messages_short_link_low``).

**Responses during the low link must be ignored.** A DBID sent before a core
reset can arrive after it. If the unit takes it, it lands on a tracker that
no longer has the transaction (``messages_responses_while_link_down``). A
credit pulse taken in the same window raises the count above the new grant,
or lets a request reuse a transaction ID before the mesh stop has dropped it
(``messages_credits_while_link_down``).

**Without the hazard filter** two writes to one line of different targets
are both requested before the older one is acknowledged
(``messages_no_hazard_filter``). This confirms that the filter, not the
per-target queues, keeps same-line order.

**Priority in cycle 6 does not affect order.** Whether a queue head or the
bypass goes first, a credit that returns a cycle later gives the other
order, so the choice is one of latency, listed below.

**The last data-send pick must be left out for one cycle.** The data-sent
bit of an entry is set at the edge after its pick, so in the next cycle the
entry still shows its DBID and no data sent. With a second data credit the
search finds it again, and the home receives the line twice
(``pipeline_last_pick_not_held``). One data credit hides this, because the
credit of the first beat cannot come back in time, so the pipeline model
has two.

**Oldest-first data send keeps every property.** The data send used to keep
a queue of transaction IDs in DBID order and now searches from the retire
pointer. Either way it sends only an entry that has its DBID and has not
sent its data, one a cycle for each data credit, so the data checks at the
home (a DBID first, one beat, the entry's own line) and the credit count
hold for any choice among the waiting entries. The request and
acknowledgment checks do not read the data port at all. For progress, every
pick removes one waiting entry and its credit comes back, so each waiting
entry is sent in the end under either order, and oldest first sends the
entry at the retire pointer as soon as a credit is there. The order is thus
a matter of rate, and a DBID-order variant cannot serve as a design
alternative that must fail. The runs below agree. They were made once, outside ``make model``, and the DBID-order rows
use the previous version of ``model/pipeline.m``, in which a bypass also
moved the round-robin pointer.

============================ ============ ============ ========== ========= ======
Data send                    Data credits Round robin  States     Time (s)  Result
============================ ============ ============ ========== ========= ======
queue in DBID order          1            bypass moves 345,864    84        passes
oldest first                 1            queue picks  331,704    82        passes
queue in DBID order          2            bypass moves 558,900    129       passes
oldest first                 2            queue picks  539,688    135       passes
============================ ============ ============ ========== ========= ======

Rules for the specification
---------------------------

The writer of the models had to decide the following. Each is a rule that
the specification must state.

#. Stage 5 checks the line at the check pointer only while its entry is
   live and not checked.
#. The checked bit of an entry is set at the clock edge at which its line
   leaves cycle 5, so the next line is compared with it one cycle later.
#. The hazard compare still counts an entry in the cycle of its retire
   decision. A held line passes at the earliest in the next cycle.
#. In cycle 6 a queue head with a credit goes before the bypass. Queue
   heads are taken round-robin, starting after the target of the last
   queue pick. A bypass does not move the round-robin pointer. A line that
   loses to a queue head is enqueued even if its queue is empty. While a
   queue head with a credit waits, the lines behind it are late, so the
   9-cycle request latency holds only if the input stops until no such
   head waits.
   The compact part gives the cycle to a fresh line that can bypass
   instead (*Beamish-TPH specification*, section "Pipeline"). The model
   keeps the queue-first order and was not run with the other one. Since
   the priority affects latency only, never order, its findings on
   ownership, data and order carry over. Progress of the waiting queue
   heads then rests on the drain, which stops the input, and the model
   does not contain the drain. Both points are argued, not checked.
#. A request credit is taken in cycle 6, when the line is picked. The data
   credit is taken when the picked entry is read.
#. The data send picks, among the entries that have their DBID and have
   not sent their data, the first at or after the retire pointer, wrapping
   round the ring, one a cycle while a data credit is held. The entry
   picked in one cycle is not picked in the next, because its data-sent
   bit is not yet set.
#. An entry retires when it has its Comp and its data beat has been on
   ``mesh_dat_*``. The retire decision frees the entry and clears its
   signature, the acknowledgment is at the pins in the next cycle, and the
   free pulse reaches the west count one cycle after the decision. The west
   count plus the pulses in flight equals the free entries, so allocation
   never meets a live entry.
#. Responses and credit returns that arrive while ``mesh_link_up`` is low
   are ignored and are not counted as stale.
#. The mesh stop drops every transaction of the port before
   ``mesh_link_up`` rises again, sends no response for a dropped
   transaction afterwards, and grants afresh only after the rise. The
   specification gives the shortest time for which ``mesh_link_up`` is
   low, as a bound on how long the mesh stop may take to drop.
#. The mesh delivers commit acknowledgments to the homes in the order in
   which they leave the port, so writes become visible in posted order.
#. The homes send DBID, Comp and credits without waiting for the
   acknowledgment of any other write (already in the interface, and shown
   necessary for DBID and Comp).

Test cases
----------

Each counterexample is written as a directed scenario in ``tests/cases/``.

======================================== ===================================================
File                                     Shows
======================================== ===================================================
model_crossing_writes_holding_home.txt   a younger write that completes first waits for the
                                         older one's acknowledgment
model_same_line_collision.txt            a younger same-line write of another target waits
                                         for the older one's acknowledgment
model_same_line_back_to_back.txt         same-line lines in consecutive cycles hold at
                                         cycle 5
model_full_tracker_check_pointer.txt     a full tracker of distinct lines requests each
                                         transaction ID once
model_short_link_low.txt                 a stale response after a core reset is dropped and
                                         counted
model_responses_while_link_down.txt      responses and credits during the low link are
                                         ignored
model_data_send_last_pick.txt            a DBID with a spare data credit sends one beat,
                                         and two DBIDs in one cycle send the older first
======================================== ===================================================
