Beamish-TPH integration notes
=============================

Beamish-TPH is delivered as one hard block, ``beamish_tph``, placed eight
times on the die, once beside each x16 root port. Its west edge faces the
root port's transaction layer and its east edge the mesh stop. The ports and
registers are defined in *Beamish-TPH interface*, and the design in
*Beamish-TPH specification*.

Views
-----

Every hand-off view comes from one routed database, the ECO's, which is the
base design closed again on the updated kit (see *Kit update* below).
``make handoff`` builds them into ``build/handoff/`` from
``build/eco/route/``, and ``make handoff-check`` reads them back. The views
are built, never committed. Revision 1.2 is the same layout with a metal
change (see *Revision 1.2* below). ``make meco-handoff`` builds its views,
the same set, into ``build/meco/handoff/`` from ``build/meco/route/``, and
``make meco-handoff-check`` reads them back and checks that its LEF is the
same as release 1.1's.

=============================== ==========================================================
View                            Content and how it is made
=============================== ==========================================================
``beamish_tph.gds``             Layout with the cells merged in. The SRAM macros are left
                                as empty cells, since the kit has no layout for them
``beamish_tph.lef``             Abstract, 205.20 by 120.69 um. Signal pins on the die edge
                                and the M9 supply straps as pins, with every layer from
                                M1 to M9 blocked over the whole die
``beamish_tph_ss.lib``,         Timing models of functional mode at SS, TT and FF
``_tt.lib``, ``_ff.lib``        (libraries ``beamish_tph_ss``, ``_tt``, ``_ff``; cell
                                ``beamish_tph``; ps and fF)
``beamish_tph_shift_ss.lib``,   Timing models of scan shift at SS and FF (libraries
``_shift_ff.lib``               ``beamish_tph_shift_ss``, ``_shift_ff``; cell
                                ``beamish_tph``), for timing the chip's scan chains
``beamish_tph_spares.txt``      Spare-cell map: one line per spare instance with its
                                master, place and orientation
``beamish_tph.v``               Netlist of the routed database, macros as cells, without
                                fill and taps
``beamish_tph.spef``            Parasitics extracted with the updated kit's rules. One
                                file serves every corner, because ASAP7 has one set of
                                extraction rules
``beamish_tph_func.sdc``,       The block's own constraints of each mode, as written from
``beamish_tph_shift.sdc``       the database
=============================== ==========================================================

Each Liberty view is written in a session that loads only its own corner's
libraries, with the extracted SPEF and its mode's SDC without the
``set_driving_cell`` lines. With several corners loaded, the fast view would
take the slow corner's clock-to-output and hide hold misses at the chip
level, and a driving cell in the SDC would be counted into every arc and
again by the chip's own driver. The arcs carry the block's 5% OCV derate and
the macros' 10% derate, so the chip should not derate the block again. The
clock tree's insertion delay is part of the model. The fastest ``clk_core``
clock-to-output is about 410 ps at SS, 288 ps at TT and 217 ps at FF (run r15).

Timed as the views are written (one corner, ports without drivers), the
block's worst hold slack against its own port budgets is +5.6 ps at SS,
+7.2 ps at TT and +10.4 ps at FF, all at ``tlp_*`` inputs into the input
buffer (``make handoff``, run r15). The layout's hold repair sees the ports
both with the specification's ``BUFx2_ASAP7_75t_R`` driver and without any,
so the views hold no hold miss that a stronger chip driver could expose.

In the functional views ``scan_en`` and ``scan_mode`` are held low, as in
functional use. Timing exceptions that name internal pins
(the bounds on the clock crossings and on ``scan_out``) are left out of the
models, so arcs through them come out tighter, not looser. The APB completer
has combinational arcs from ``apb_paddr``, ``apb_pwrite``, ``apb_psel``,
``apb_penable`` and ``apb_pstrb`` to ``apb_prdata``, ``apb_pready`` and
``apb_pslverr``. The ``area`` in the Liberty is the cells' area, so the
floorplan must take the block's size from the LEF.

The shift views hold ``scan_en`` and ``scan_mode`` high and model both
clocks at 100 MHz. Each ``scan_in`` bit has setup and hold arcs to the clock
of its chain, and each ``scan_out`` bit a clock-to-output arc. The fastest
``scan_out`` clock-to-output is about 410 ps at SS and 217 ps at FF. The
shift views are meant for the scan ports, and the functional ports should be
timed from the functional views. When a chain is handed from one copy of the
block straight into the next, with both copies' clock pins driven in phase,
the hand-over has a worst hold slack of +133 ps at FF and +283 ps at SS (run r15). That
is the margin left for the chip's clock skew between the two copies.

The SDC files drive the ports with ``BUFx2_ASAP7_75t_R`` and count the port
delays from the registers' mean clock arrival inside the block. They are for
timing the block alone, not for the chip.

The SRAM macros have a typical view only, so the timing through them, the
power and the IR-drop figures are estimates. Inside the block the macros are
timed with a 10% derate.

Clocks and resets
-----------------

================ ============================================================
Port             Requirement
================ ============================================================
``clk_core``     1.0 GHz, the root-complex clock. Pin at the centre of the
                 south edge
``clk_apb``      100 MHz, asynchronous to ``clk_core``. North edge
``rst_core_n``   Asynchronous, active low. South edge
``rst_apb_n``    Asynchronous, active low. North edge
================ ============================================================

Each reset must stay low for at least eight ``clk_core`` cycles and four
``clk_apb`` cycles, whichever is longer, with both clocks running. At the
nominal clocks that is 40 ns. The two resets may be asserted alone or
together and released in either order. A core reset alone leaves the steering
table and the APB side as they are, and an APB reset alone leaves traffic
running.

The clock trees of the ECO layout give these insertion delays from the clock
pin to the registers, in functional mode (``make clock-check`` on the ECO,
run r15, release 1.1 layout with its spare cells). The port budgets below
count from the mean arrival at the registers, so a chip clock that reaches
the pin that much before the edge meets them. The macros' clock pins lie
between 10 ps before and 30 ps after the register mean at SS.

============ ====== =========================== =======
Clock        Corner Insertion, first to last    Skew
============ ====== =========================== =======
``clk_core`` SS     312 to 367 ps, mean 321 ps  54 ps
``clk_core`` TT     221 to 255 ps, mean 227 ps  34 ps
``clk_core`` FF     170 to 193 ps, mean 175 ps  23 ps
``clk_apb``  SS     148 to 150 ps, mean 149 ps  2 ps
``clk_apb``  TT     106 to 107 ps, mean 107 ps  1 ps
``clk_apb``  FF     82 to 83 ps, mean 83 ps     1 ps
============ ====== =========================== =======

In scan shift both clocks run at 100 MHz, and with ``scan_mode`` high the
internal resets follow the reset pins directly.

Pins
----

======== ============================================== ===== ==============
Edge     Ports                                          Pins  Layers
======== ============================================== ===== ==============
West     ``tlp_*``                                      644   M4 and M6
East     ``mesh_*``                                     679   M4 and M6
North    ``apb_*``, ``clk_apb``, ``rst_apb_n``          88    M5 and M7
South    ``clk_core``, ``rst_core_n``, ``scan_*``       36    M5 and M7
======== ============================================== ===== ==============

``clk_core`` stands 7.2 um from the centre of the south edge. The supply pins
are 19 M9 straps for each of ``VDD`` and ``VSS``.

The block is signed off with these external delays, drivers and loads, which
the chip must meet at the block's pins.

=============== ================= ================== ====================
Interface       Input delay       Output delay       Driver and load
=============== ================= ================== ====================
``tlp_*``       650 ps            650 ps             ``BUFx2_ASAP7_75t_R``,
                                                     4 fF
``mesh_*``      420 ps            420 ps             As above
``apb_*``       4.5 ns            4.5 ns             As above
=============== ================= ================== ====================

Requirements on the root port
-----------------------------

- ``tlp_ready`` comes from a flop and does not depend on ``tlp_valid``.
- The unit frames TLPs by the header's length field. ``tlp_eop`` must be
  sent on the last beat, but the unit does not check it.
- After a core reset the unit discards beats, counting them as orphan beats,
  until the first beat with ``tlp_sop``. The root port need not stop in the
  middle of a TLP when the unit is reset, but the rest of that TLP is lost.
- Malformed, poisoned and zero-length TLPs are dropped and counted, not
  reported on the bus.

Requirements on the mesh stop
-----------------------------

- The mesh stop and the homes behind it must send DBID, Comp and credit
  returns without waiting for the commit acknowledgment of any other write,
  and must make writes to one line take effect in the order of their
  acknowledgments. Two ports writing two lines in opposite orders can
  deadlock otherwise.
- The two response lanes have no back-pressure.
- While ``mesh_link_up`` is low the mesh stop must drop every transaction
  that this port has outstanding and send no credits or responses. It grants
  credits afresh once the signal rises, 16 cycles after the core leaves
  reset.
- No more than 255 credits of one pool may be outstanding with the unit.

Power
-----

The supply pins are the M9 straps of the block's grid. Signals use M1 to M7,
and M8 and M9 carry power. The block meets a static IR drop of 2% per rail
from its M9 pins, and the chip grid's own drop adds to that, so the chip
budget must leave the block its 2%. The grid is sized for the macros' Liberty
clock energy, about 5.4 mW per 128x64 register file and 2.7 mW per 256x32
SRAM at 1 GHz, which is more than the 3 mW and 1.5 mW that the
specification's IR-drop target assumes.

Spare cells
-----------

The block holds clusters of spare cells for metal-only changes at the chip
stage. Each cluster has flops, NAND, NOR, inverter, AOI, OAI, XOR and buffer
cells with their tie cells, named ``spare_cNN_<kind><k>``. Every input of a
spare is tied low, including the flops' clock pins, and every output is
open. ``beamish_tph_spares.txt`` lists them, one line each, for example::

    spare_c00_aoi0 AOI22x1_ASAP7_75t_R 11.124 12.420 N

The place is the instance's origin in um from the die's lower-left corner,
as in the LEF, and the orientation is the DEF's. ``make handoff-check``
compares the map with the routed DEF, and fails where a spare is missing,
added, moved or of another master, and also where the layout has no spare
cells at all.

A metal-only fix picks the cluster nearest the logic it changes, moves the
inputs it needs from the tie nets to its own nets, and wires the outputs to
their loads, on the metal layers of the fix alone. A fix that needs a new
register uses a spare flop: its clock pin leaves the tie net for the nearest
clock-tree leaf net of the same clock and gating (the output of a clock
buffer or clock gate that drives registers within a few microns), and the
block must then be timed again, since that leaf gains a pin and a wire. The
spare flops have no scan input, so such a register is scanned through a
spare AOI22 as its scan multiplexer, as revision 1.2 does. Every register of
the release 1.1 layout has a spare of each kind within 21.8 um (Manhattan,
cell centre to cell centre; ``make spare-check``, runs r13 and r15). In
revision 1.2's map, the 27 spares that its change uses carry a sixth word,
``used``.

Scan
----

Scan is full, in 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, each
chain in one clock domain, so no lockup latch is needed. ``scan_en`` is the
shift enable and also the test enable of the clock gates. ``scan_mode`` puts
the reset synchronizers under the tester's control. Both must be tied low in
functional use. The reset synchronizer flops are not in the chains. The
chains are stitched in layout, so the RTL ties ``scan_out`` low.

Kit update
----------

The views are built on an updated ASAP7 kit. The update withdraws every XOR
and XNOR cell of drive 1 or less, every full- and half-adder cell and every
SLVT latch, with the SLVT clock gates that hold one, 40 cells over all Vts.
It raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7.
``eco/kit_update.py`` applies it to a copy of the installed kit at build time
(``make kit``), and ``make kit-check`` compares the copy with the installed
kit. The chip must use the same updated kit for its own extraction and timing
around the block.

The copy drops the withdrawn cells from its Liberty files and their
``MACRO`` blocks from every cell LEF that the platform's ``config.mk`` names
(the R, L, SL and SRAM libraries). Every other file of the copy is the
installed one. The cell GDS libraries are left whole. The GDS merge copies
only the masters that the routed DEF places, and the withdrawn-cell check on
the ECO netlist finds none of them, so no withdrawn cell's layout reaches
``beamish_tph.gds``. The ECO stage itself reads no LEF, since it starts from
the routed base's database, which holds its own copies of the masters.

The ECO starts from the routed base and keeps its outline, macros, pins and
clock tree. It changed the following (run r09).

============================================ ==================
Change                                       Count
============================================ ==================
``XNOR2xp5`` to ``XNOR2x2``, in place        862
``XOR2xp5`` to ``XOR2x2``, in place          832
``FAx1`` rebuilt from three gates            5
Cells changed in all, repair included        2,509
Nets routed again                            3,499
============================================ ==================

Each ``FAx1`` became ``MAJIxp5`` for the inverted carry and ``XOR2x2`` with
``XNOR2x2`` for the inverted sum. The ECO netlist is proved equivalent to the base's synthesized netlist in
functional mode (``make eco-equiv``).

Revision 1.2
------------

Revision 1.2 adds ``CTRL.stash_disable`` (bit 2), which turns stashing off
for the whole unit: every line then leaves as an invalidating write to the
target it would have had. Note that release 1.1 ignored ``CTRL`` bits 31:2,
so software for 1.1 that writes a nonzero upper word to ``CTRL`` turns
stashing off on 1.2 (*Beamish-TPH interface*, section "Revision 1.2").
Nothing else at the ports changes: the pins, the abstract, the port timing
and the clock pins are those of release 1.1.

The change is made in metal on release 1.1's kit-update layout. Only six
masks differ from 1.1's: V1, M2, V2, M3, V3 and M4. Every other layer of the
GDS is the same, M1 included, whose new via landings lie inside its existing
shapes (``make meco-masks``, run r17).

=========================== ====================================================
Item                        Revision 1.2
=========================== ====================================================
Spare cells used            27, in clusters 28 and 29 (marked ``used`` in the map)
New register                ``spare_c29_dff0``, on clock leaf
                            ``clknet_leaf_170_clk_core``
Scan                        Chain 5, position 433, ahead of
                            ``u_core_regs.ctrl_default_target[0]``; the chain is
                            932 flops long
Nets routed again           51, all on M2 to M4
Cells added, moved, resized None in the layout (sign-off ``frozen``)
=========================== ====================================================

The clock trees keep release 1.1's figures above: at SS the ``clk_core``
registers still arrive 312 to 367 ps after the pin (mean 321 ps, skew
54 ps), now 13,979 of them, and the leaf that gains the flop arrives 0.6 ps
later (317.5 against 316.9 ps at its buffer's output). ``clk_apb`` moves by
0.2 ps at most. Hold at the ports in the views' condition stays +5.6 ps at
SS, +7.2 ps at TT and +10.4 ps at FF.

The change loads weak gates on two crossing paths whose limit is 1 ns. The
paths through the fix, timed in the SS view as it is written (one corner,
5% OCV, ports undriven, run r17):

==================================================== ======== ========
Path                                                 1.1      1.2
==================================================== ======== ========
Crossing into ``ctrl_default_target[0]``             +76.0 ps +52.4 ps
Crossing into ``acknowledge_data[2]``                +147.7   +61.2
Through the stash enable into the tracker            +376.4   +302.1
From ``bank_select``                                 +333.2   +338.3
From ``stash_disable``                               none     +305.6
Into ``stash_disable``, setup                        none     +175.6
Into ``stash_disable``, hold at FF                   none     +70.7
==================================================== ======== ========

The first row is the worst setup path of the SS view in both releases.

1.2 GHz part
------------

The 1.2 GHz part, ``beamish_tph_1g2``, drops into the same slot beside each
root port. It has revision 1.2's function and registers and runs
``clk_core`` at 1.2 GHz. Its layout is its own from synthesis on, built on
the updated kit in the outline of releases 1.1 and 1.2. The chip keeps its
floorplan, and changes the clock, the timing around the block and the power
that it budgets for the block.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================== ==================== ====================
Item                                        1.0 GHz part         1.2 GHz part
=========================================== ==================== ====================
``clk_core``                                1.0 GHz              1.2 GHz (0.833 ns)
``tlp_*`` input and output delay            650 ps               541.5 ps
``mesh_*`` input and output delay           420 ps               349.9 ps
Fabric round trip tolerated at full rate    104 cycles, 104 ns   104 cycles, 86.7 ns
Line rate at one line a cycle               64 GB/s              76.8 GB/s
Mesh stop's drop after ``mesh_link_up``     24 cycles, 24 ns     24 cycles, 20 ns
falls
=========================================== ==================== ====================

The port delays are 65% and 42% of the core period on both parts, because
the root port's controller and the mesh stop run on the same clock as the
block and their own timing scales with it. They count from the mean clock
arrival at the block's registers, with the same drivers and loads as before.
The request latency (9 cycles) and the sustained rate are counted in cycles
and stay, so the mesh must return the last response of a line within
86.7 ns for the block to keep one line a cycle.

Power rises with the clock and with the SLVT cells that the faster part
needs. The macros' Liberty clock energy alone rises to about 6.5 mW per
128x64 register file and 3.2 mW per 256x32 SRAM. The part's power and
static IR drop are given in the README's targets table, from its sign-off
run. The grid, its M9 pins and the 2% per rail that the chip must leave the
block are those of the 1.0 GHz part.

The clock trees are the part's own. Its clock check (``make
1g2-own-checks``, run r19, on the routed layout with extracted wires) gives
these insertion delays from the clock pins to the registers:

============ ====== =========================== =======
Clock        Corner Insertion, first to last    Skew
============ ====== =========================== =======
``clk_core`` SS     302 to 346 ps, mean 320 ps  44 ps
``clk_core`` TT     217 to 248 ps, mean 228 ps  31 ps
``clk_core`` FF     168 to 194 ps, mean 176 ps  25 ps
``clk_apb``  SS     144 to 146 ps, mean 145 ps  2 ps
``clk_apb``  TT     103 to 106 ps, mean 104 ps  2 ps
``clk_apb``  FF     80 to 83 ps, mean 82 ps     3 ps
============ ====== =========================== =======

The TLP port registers hang on buffers of their own, tapped from the tree
so that they are clocked near the mean arrival (within 18 ps before and
11 ps after it at SS).

Views
~~~~~

The views are the same set as revision 1.2's, built by the same steps from
the part's own routed database, and the chip must not mix them with the
1.0 GHz part's. The Liberty models, netlist, parasitics, constraints and
spare-cell map are its own, and so are the clock-to-output figures and the
hold slack in the views' condition (one corner, ports undriven). In run r19
the views gave a fastest ``clk_core`` clock-to-output of 384.7, 273.5 and
209.4 ps at SS, TT and FF, and, timed with the ports undriven:

====== ============ ===========
Corner Setup worst  Hold worst
====== ============ ===========
SS     +19.8 ps     +24.9 ps
TT     +96.6 ps     +15.9 ps
FF     +137.6 ps    +5.6 ps
====== ============ ===========

The views time each corner alone with 5% OCV and no driver at the ports, so
their setup figure at SS is above sign-off's, which keeps the specification's
driver on the inputs. No spare cell is used, since ``CTRL.stash_disable`` is
an ordinary register of its netlist, and the spare clusters follow the plan
of release 1.1.

What stays
~~~~~~~~~~

- The outline (205.20 by 120.69 um), the pins, their edges, layers and
  order, and the M9 supply straps, so the LEF is release 1.1's. Sign-off
  compares the outline, pins, pin order and ports with release 1.1's layout.
- The function and the register map of revision 1.2, ``CTRL.stash_disable``
  and its compatibility note included, and the ``ID`` value.
- The APB clock and port delays, the reset rules (at least 40 ns at the
  nominal clocks, either order) and the rules on the root port and the mesh
  stop above.
- The scan ports: 16 chains on ``scan_in`` and ``scan_out``, ``scan_en`` and
  ``scan_mode`` tied low in functional use, and shift at 100 MHz with
  4.0 ns port delays. The chains are stitched from the part's own placement,
  so their order and lengths are its own, and test patterns must come from
  its netlist.
- The updated kit, which the chip uses for its own extraction and timing
  around the block.

Power-recovered part
--------------------

The power-recovered part, ``beamish_tph_lp``, drops into the 1.0 GHz part's
slot beside each root port. It has revision 1.2's function and registers,
runs at the 1.0 GHz part's clocks, and gates the clocks of its macros and of
its wide registers to the cycles in which they are used. Its layout is its
own from synthesis on, built on the updated kit in the outline of releases
1.1 to 1.3. For the chip only the power changes.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ============================= =============================
Item                                         Revision 1.2 (metal ECO)      Power-recovered part
============================================ ============================= =============================
Power in sign-off's workload run, TT         89.3 mW (run r17)             62.8 mW (run r21)
Power at idle, TT                            77.8 mW (run r21)             4.9 mW (run r21)
Macro clock pins toggling at idle            24, in every cycle            none
Static IR drop, worst rail                   0.41%                         0.30%
Clock gates                                  90                            124
============================================ ============================= =============================

At idle (no TLP, APB idle, credits granted) the block draws mostly the
macros' leakage and the clock of its few ungated flops, so eight blocks on
the die draw about 40 mW where revision 1.2's drew over 600 mW. The grid,
its M9 pins and the 2% per rail that the chip must leave the block are those
of the 1.0 GHz part.

The clock trees are the part's own, and its clock pin now feeds 124 clock
gates, 24 of them beside the macros. Its clock check (``make
lp-own-checks``, run r21, on the routed layout with extracted wires) gives:

============ ====== =========================== =======
Clock        Corner Insertion, first to last    Skew
============ ====== =========================== =======
``clk_core`` SS     303 to 355 ps, mean 315 ps  52 ps
``clk_core`` TT     212 to 254 ps, mean 221 ps  42 ps
``clk_core`` FF     160 to 197 ps, mean 170 ps  37 ps
``clk_apb``  SS     148 to 149 ps, mean 149 ps  2 ps
``clk_apb``  TT     106 to 107 ps, mean 106 ps  1 ps
``clk_apb``  FF     82 to 83 ps, mean 82 ps     1 ps
============ ====== =========================== =======

The macro clock pins are clocked between 55 ps before and 53 ps after the
register mean at SS (27 ps before to 31 ps after at FF), and the TLP port
registers within 39 ps of it.

Views
~~~~~

The views are the same set as revision 1.2's, built by the same steps from
the part's own routed database into ``build/lp/handoff/``, and the chip must
not mix them with another part's. In run r21 the views gave a fastest ``clk_core``
clock-to-output of 382.9, 269.3 and 204.8 ps at SS, TT and FF, and, timed
with the ports undriven:

====== ============ ===========
Corner Setup worst  Hold worst
====== ============ ===========
SS     +50.3 ps     +16.0 ps
TT     +145.4 ps    +10.3 ps
FF     +189.0 ps    +3.7 ps
====== ============ ===========

No spare cell is used, and the spare clusters follow the plan of release
1.1.

What stays
~~~~~~~~~~

- The outline (205.20 by 120.69 um), the pins, their edges, layers and
  order, and the M9 supply straps, so the LEF is release 1.1's. Sign-off
  compares the outline, pins, pin order and ports with release 1.1's layout.
- The clocks, port delays and budgets of the 1.0 GHz part.
- The function and the register map of revision 1.2, ``CTRL.stash_disable``
  and its compatibility note included, and the ``ID`` value. Every output
  is equal to revision 1.2's in every cycle in which it counts. Only
  ``mesh_req_addr`` and ``mesh_req_opcode`` differ, and only while
  ``mesh_req_valid`` is low (``make lp-port-compare``, the workload run).
- The reset rules and the rules on the root port and the mesh stop.
- The scan ports: 16 chains on ``scan_in`` and ``scan_out``, ``scan_en`` and
  ``scan_mode`` tied low in functional use, and shift at 100 MHz with
  4.0 ns port delays. ``scan_en`` opens every clock gate, so in shift every
  macro and register is clocked in every cycle. The chains are stitched from
  the part's own placement, so test patterns must come from its netlist.

Compact part
------------

The compact part, ``beamish_tph_compact``, is the power-recovered part laid
out again in a smaller die, for a stepping that packs the eight root ports
closer. For the chip the size and the pin positions change. A line that can
pass its empty issue queue is requested ahead of waiting queue heads, and
``tlp_ready`` also falls while lines stand in a backlog behind the input
FIFO, so that the request latency holds after a hazard hold or a credit
stall (*Beamish-TPH interface*, section "Compact part").

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ============================= =============================
Item                                Power-recovered part (r21)    Compact part (r27)
=================================== ============================= =============================
Die                                 205.20 x 120.69 um            187.92 x 110.43 um
Die area                            24,766 um2                    20,752 um2
West edge pitch of the TLP pins     0.181 um                      0.165 um
East edge pitch of the mesh pins    0.171 um                      0.156 um
Static IR drop, worst rail          0.30%                         0.41%
Spare cells                         1,200 in 50 clusters          1,056 in 44 clusters
=================================== ============================= =============================

Eight copies return about 32,000 um2 of die. The pins stand on the same
edges, on the same layers and in the same order along each edge as release
1.1's, so the channels that reach them keep their order and only stretch or
shrink. The abstract's pins match release 1.1's by name, edge and order
(``make compact-own-checks``). The grid keeps its layers, straps and pitch,
and its M9 straps are again the block's supply pins.

The clock check of run r27 gives these insertion delays, and the macro
clock pins sit between 42 ps before and 42 ps after the register mean at SS
(23 ps before to 19 ps after at FF):

============ ====== =========================== =======
Clock        Corner Insertion, first to last    Skew
============ ====== =========================== =======
``clk_core`` SS     324 to 373 ps, mean 339 ps  49 ps
``clk_core`` TT     223 to 257 ps, mean 235 ps  34 ps
``clk_core`` FF     167 to 196 ps, mean 177 ps  29 ps
``clk_apb``  SS     135 to 137 ps, mean 136 ps  2 ps
``clk_apb``  TT     97 to 99 ps, mean 98 ps     2 ps
``clk_apb``  FF     76 to 78 ps, mean 77 ps     2 ps
============ ====== =========================== =======

The views are the same set as the power-recovered part's, built from the
compact part's routed database into ``build/compact/handoff/``, and they
must not be mixed with another part's. In run r27 they gave a fastest
``clk_core`` clock-to-output of 374.3, 263.1 and 199.2 ps at SS, TT and
FF, and, timed with the ports undriven:

====== ============ ===========
Corner Setup worst  Hold worst
====== ============ ===========
SS     +81.1 ps     +13.2 ps
TT     +164.0 ps    +8.7 ps
FF     +203.2 ps    +5.1 ps
====== ============ ===========

What stays
~~~~~~~~~~

- The ports, their edges, layers and order. Sign-off compares the ports and
  the pin order with release 1.1's layout.
- The clocks, port delays and budgets of the 1.0 GHz part.
- The power: 62.6 mW in sign-off's workload run and 4.94 mW at idle, with
  no macro clock pin toggling (run r27).
- The function and the register map of the power-recovered part, and its
  cycle behaviour apart from ``tlp_ready`` during a backlog and the order
  of requests while queue heads with credits wait.
- The scan ports and their use. The chains are stitched from the compact
  part's own placement (16 chains, 931 to 932 flops on ``clk_core``), so
  test patterns must come from its netlist.
