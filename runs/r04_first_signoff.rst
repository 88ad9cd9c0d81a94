Run r04: first full sign-off at depth 120
=========================================

Commit dc51717 (RTL frozen at decaf6f), the whole flow from synthesis to GDS
and ``signoff run`` on every check, with ``--record``.

Everything but one item passed: setup +39.2 ps at SS and hold +11.8 ps at FF
in the functional mode, skew 32 ps, clock-pin slew 39.5 ps at TT, no router or
DRC violation, LVS clean, gate-level runs from four starts on the synthesized
and the final netlist, equivalence, crossings, 29 of 30 and 17 of 20 mutants
caught, 100% of lines covered, 88.3 mW at the workload's activity and 0.41%
static drop.

The one failure was in ``electrical``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]

``scan_in[4]`` starts the ``clk_apb`` chain, whose first flop needed no hold
buffer, so the port met the flop's scan input directly. The other fifteen scan
inputs had one from hold repair. The placement stage now gives a scan input
pin a port buffer as it does logic (commit after dc51717), which run r05
checks.

The run before it (commit 3aacbc4, same RTL but for the credit fix) had failed
on four more items, each mended in dc51717:

=========================================== ================ ================
Item                                        r04 predecessor  r04
=========================================== ================ ================
DRC M6.W.2 (M6 pads under 1.2 um M8 straps) 461 markers      0
Slew at SS, func (worst pin)                0.505 ns, 21     within 0.32 ns
Ports meeting logic with no buffer          19               1
Unread inputs not listed                    31               0
``core_reset`` run (credit while link low)  fails            passes
=========================================== ================ ================
