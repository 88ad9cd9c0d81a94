Beamish-TPH integration notes
=============================

Beamish-TPH is delivered as one hard block, ``beamish_tph``, placed eight
times on the die, once beside each x16 root port. Its west edge faces the
root port's transaction layer and its east edge the mesh stop. The ports and
registers are defined in *Beamish-TPH interface*, and the design in
*Beamish-TPH specification*.

Views
-----

The hand-off views come from the ECO database, which is the base design
re-closed on the updated kit. The flow writes each view of the base design
into ``build/route/`` as below. The ECO flow, the LEF and the Liberty views
are not built yet, so no view has been handed over.

======== ========================================================= ==============
View     Content                                                   Built by
======== ========================================================= ==============
GDS      Layout, with the cells and macros merged in                ``make gds``
LEF      Abstract with pins, obstructions and the M9 supply pins   Not yet
Liberty  Timing model of the block at the slow and fast corners    Not yet
Netlist  Verilog netlist of the routed database, macros as cells   ``make route``
SPEF     Parasitics extracted from the routed database             ``make route``
SDC      Constraints of the ``func`` and ``shift`` modes, one file ``make route``
         each
======== ========================================================= ==============

The SRAM macros have a typical view only, so the block's Liberty timing
through them, its power and its IR-drop figures are estimates. Inside the
block the macros are timed with a 10% derate.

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

In scan shift both clocks run at 100 MHz, and with ``scan_mode`` high the
internal resets follow the reset pins directly.

Pins
----

======== ============================================== =====
Edge     Ports                                          Pins
======== ============================================== =====
West     ``tlp_*``                                      644
East     ``mesh_*``                                     679
North    ``apb_*``, ``clk_apb``, ``rst_apb_n``          88
South    ``clk_core``, ``rst_core_n``, ``scan_*``       36
======== ============================================== =====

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
SLVT latch, and raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to
M7. A script in the project applies it to a copy of the installed kit at
build time. The chip must use the same updated kit for its own extraction
and timing around the block. The ECO keeps the floorplan, the macros and the
pins of the base design, so the block's outline and pins do not change.
