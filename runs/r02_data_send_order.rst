Run r02: data send order and the line rate
==========================================

RTL of 2510401 against 1d19d12 and aaea595, back-end unit simulations at depth
128, round trip 111 cycles to the last response.

With data sent in the order in which the DBIDs arrived, the rate stayed at
100% when every response was combined or every response was split, but fell
to 98.83% when the two mixed (DBID 10 cycles ahead of Comp on split lines).
Split lines' DBIDs then share cycles with combined ones, the data port (one
line a cycle) backs up by up to the 10-cycle lead, and a combined line whose
data waits behind younger split lines retires late. At a round trip of 111 the
tracker has only 4 entries to spare (loop of the round trip plus 13 cycles),
so every such wait stalls the input.

The fix sends the oldest transaction first among those that have their DBID.
Since retirement is in allocation order, this is earliest-deadline-first, and
the data port never delays retirement when any schedule keeps up.

======================================== ============ ===========
Case (depth, round trip)                 DBID order   Oldest first
======================================== ============ ===========
128, 111, mixed split and combined       98.83%       100.00%
128, 112, mixed                          not run      100.00%
128, 113, mixed                          not run      100.00%
96, 79, mixed                            not run      100.00%
128, 117, mixed (expected to fall)       not run      98.45%
======================================== ============ ===========

The loop stayed at the round trip plus 13 cycles, the picker closes at about
612 ps in a trial synthesis, and the back end lost about 2,800 cells with the
queue. The interface now states the rule (commit 1d19d12).
