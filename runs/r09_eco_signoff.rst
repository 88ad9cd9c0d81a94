Run r09: the kit-update ECO and its sign-off
============================================

The ECO stage (``flow/eco.tcl``) ran on the routed base of r08, before fill,
under the kit copy that ``eco/kit_update.py`` builds. It replaced every
withdrawn cell, legalized only what had changed, repaired, rerouted the
touched nets, and then passed the base's post-route and finish stages under
the updated kit. The whole ECO, from the base database to GDS, took about
two minutes::

    eco: replaced 862 XNOR2xp5_ASAP7_75t_L
    eco: replaced 832 XOR2xp5_ASAP7_75t_L
    eco: replaced 5 FAx1_ASAP7_75t_L
    eco: slow corner on the base wires, setup 48.5 ps, hold 31.7 ps
    eco: fast corner on the base wires, setup 181.3 ps, hold 12.6 ps
    eco: 2509 cells changed in all
    eco: 3499 nets to route again
    eco: 0 violations after detailed routing
    post-route: 0 failing items on the extracted design

The first sign-off of the ``eco`` variant (working tree of commit 9614938)
failed four checks, all for one cause::

    FAIL  size         1 of 2 items passed, 54 s
            fail mapped: 3 cell types with no Liberty and no [[macro]] entry: FAx1_ASAP7_75t_L, XNOR2xp5_ASAP7_75t_L, XOR2xp5_ASAP7_75t_L
    ERROR equiv        0 of 1 items passed, 55 s
    ERROR gatesim      12 of 13 items passed, 518 s
    ERROR record       0 of 1 items passed, 0 s

The variant named the base's synthesized netlist as its synthesis result,
and that netlist holds the withdrawn cells, which the updated Liberty no
longer describes. Commit d416ea1 synthesizes the frozen RTL once more on the
kit copy (``make eco-synth``, 49,402 cells, no withdrawn cell) and names that
netlist instead. Our own ``make eco-equiv`` still proves the ECO netlist
equal to the base's synthesized netlist in functional mode. The second run,
with ``--record`` in the working tree of d416ea1, wrote the variant's rows of
``signoff.csv`` and ended::

    SIGNOFF PASS beamish_tph-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change to the outline, the pins, the pin order, the ports
or the clock tree. The ECO's own checks all passed: the kit check (and its
failure on the installed kit), no withdrawn cell in the ECO netlist (and
1,699 in the base's), equivalence to the base's synthesized netlist (and a
failure with one XOR turned into an XNOR), the four-state reset check, the
scan shift through all 16 chains, the clock trees at every corner and mode,
the SLVT share, the floorplan check on the routed DEF, and the hand-off
views with their read-back check. A clean-checkout run of both variants is
run r10.

======================================= =================== ===================
Figure                                  Base (r08)          ECO (r09)
======================================= =================== ===================
Setup slack, func SS                    +53.9 ps            +51.2 ps
Setup slack, shift SS                   +304.7 ps           +294.8 ps
Hold slack, func SS                     +26.7 ps            +29.4 ps
Hold slack, worst (FF)                  +12.1 ps            +14.8 ps
Worst slew (``scan_en_l3_693/A``, SS)   249 ps              261 ps (limit 320)
Clock skew, port-register skew          26.2 ps, 17.6 ps    27.2 ps, 18.9 ps
Wire capacitance, extracted             81.8 pF             87.8 pF
``XNOR2xp5``, ``XNOR2x2``               862, 2              0, 869
``XOR2xp5``, ``XOR2x2``                 832, 2              0, 839
``FAx1``, ``MAJIxp5``                   5, 1                0, 6
Withdrawn cells                         1,699               0
Cells placed, cell area                 60,428, 9,071 um2   61,225, 9,168 um2
Utilization                             57.5%               58.0%
Power (macros 67 mW, estimate)          88.0 mW             88.5 mW
Static IR drop                          0.38%               0.38%
SLVT share                              0.7%                0.7%
======================================= =================== ===================

The ECO's setup slack fell by 2.7 ps, well inside the base's margin. Repair
found no setup or hold violation, but padded 2,158 endpoints that met hold
by less than its 10 ps margin, with 787 hold buffers, and resized 13
cells. Those 800 cells and the 1,709 of the replacements are the 2,509
changed cells. The summaries of the runs are in
``excerpts/r09_first_eco_run.txt`` and ``excerpts/r09_signoff_eco.txt``.
