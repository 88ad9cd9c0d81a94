Run r07: the kit update, and the base layout under it
=====================================================

The first step of the kit-update ECO. ``make kit kit-check kit-check-negative
withdrawn-check-negative eco-early`` ran at commit 898441f, which holds the
early-look script, with the kit script and its checks still uncommitted in
the working tree, on 4 threads. The layout looked at is the routed base in
``build/route``, whose wires are those of r06. It was not changed.

The update withdraws 40 cells. At every Vt, SRAM included, these are
``XOR2xp5``, ``XOR2x1``, ``XNOR2xp5``, ``XNOR2x1``, ``FAx1`` and ``HAxp5``
(``XOR2x2`` and ``XNOR2x2`` are the only larger ones and stay, as do the
``MAJ`` majority gates). At SLVT the six latches ``DHLx1`` to ``DLLx3`` go,
and with them the ten ICGs, whose enable latch is the same latch. The design
uses RVT clock gates and no SLVT sequential cell, so those cost nothing. Of
the 105 Liberty files in ``lib/NLDM``, 15 were rewritten (SIMPLE at each Vt
and corner, and the three SLVT SEQ views), and the kit has no ``lib/CCS``.
The kit check finds the cells to withdraw from their functions rather than
their names and arrived at the same 40::

    kit_check: 106 Liberty files, 40 cells withdrawn, 2453 cells kept, 16 files rewritten and compared
    kit_check: PASS

Wire capacitance went up by 10% on M1 to M3 and by 6% on M4 to M7, in
``setRC.tcl`` and in every coupling and fringe value of the extraction rules.
The single ``set_wire_rc`` value, used for estimates from placement, was
scaled by 1.08. In this layout M2 and M3 carry 35% of the signal wire
capacitance and 41% of the clock's, which weights the two factors to 1.074
and 1.076. The extracted SPEF of the base layout confirms the reading of the
rules' columns. Net capacitance rose by 7.5% and resistance did not move::

    net capacitance in the SPEF: 89.21 pF        net capacitance in the SPEF: 95.90 pF
    net resistance in the SPEF: 21526.4 kohm     net resistance in the SPEF: 21526.4 kohm

The kit copy has no timing views for the 1,699 withdrawn instances of the
base layout, and without them their paths would go untimed (the look stops
on that, and was seen to). So the old views of those cells are read beside
the copy for this look alone, and only the wires differ between the two
sessions. Setup slack at SS fell by 2.8 ps, on a path from the TLP header
into the input buffer::

    Startpoint: tlp_hdr[74] (input port clocked by clk_core)
    Endpoint: u_in_buffer.address_dws[10]$_DFF_P_
                                  48.5   slack (MET)

=============================== ================ ================
Figure                          Installed kit    Updated kit
=============================== ================ ================
Setup, func SS (ps)             +51.3            +48.5
Setup, func FF (ps)             +182.7           +181.3
Setup, shift SS (ps)            +297.5           +286.1
Setup, shift FF (ps)            +641.8           +636.4
Hold, SS, both modes (ps)       +32.2            +31.8
Hold, FF, both modes (ps)       +12.3            +12.6
Total negative slack            0                0
Pins over slew, load, fanout    0, 0, 0          0, 0, 0
=============================== ================ ================

========================== ======================
Withdrawn cell             Instances in the base
========================== ======================
``XNOR2xp5_ASAP7_75t_L``   862
``XOR2xp5_ASAP7_75t_L``    832
``FAx1_ASAP7_75t_L``       5
SLVT latches and ICGs      0
Total                      1,699
========================== ======================

The base therefore keeps its margin under the new capacitance, and the ECO's
work is the 1,699 cells. Most are the hazard compare's XNORs, for which the
specification left room. Both negative targets failed as they should, the
kit check on the installed kit (withdrawn cells left, capacitance not
scaled) and the withdrawn-cell check on the base netlist.

Not covered here: the TT corner, which the flow's scenes leave out, and the
sign-off command, which is run on the ECO's layout. The copy still links
the installed LEF and GDS, which hold the withdrawn cells, so only their
missing Liberty keeps the tools from using them.
