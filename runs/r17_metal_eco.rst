Run r17: revision 1.2 made in metal on the spare cells
======================================================

Revision 1.2 adds ``CTRL.stash_disable``. Its RTL, reference model and
bench changes are one patch (``eco/rev1_2.patch``) that make applies to a
copy, and the layout change is the change list ``eco/stash_disable.eco``
applied by ``make meco`` to release 1.1's routed kit-update database, with
no cell added, moved or resized. Run r17 is ``signoff run --record -D
variant=meco`` in the working checkout at commit 087f1b3, after three
layouts of the change list.

Layouts
-------

The first change list took the core reset from a buffered leaf of the reset
tree (``net2949``) and masked bank 3's stash and level through
``bank_select[3]`` (``_019778_``). The router held every other net and
routed the changed ones with 0 violations in 7 s, and sign-off's ``equiv``
and ``rtl`` passed at once, but two of the rerouted nets had run on M5 to
M7 in 1.1, so those masks would have changed too. The second list takes the
reset from the two inputs of the reset tree's root gate and masks bank 3
after its gates (``_019779_``, ``_019786_``), and moves the read select next
to the write decode. Every net it routes again stays on M2 to M4.

The second list put a third load on ``_026866_`` and a fourth on
``_026865_`` and ``_026863_``, weak gates on the crossing path into
``CTRL.default_target``, whose limit is 1 ns. The SS view, timed as it is
written (one corner, 5% OCV, ports undriven), read:

.. code-block:: text

   handoff: func ss setup worst -7.3 ps, hold worst 5.6 ps, ports undriven
      8.2  102.8   56.5  560.9 ^ _060660_/Y (INVx1_ASAP7_75t_L)
      3.0   87.9   55.7  616.6 v _060662_/Y (AOI31xp33_ASAP7_75t_L)
      2.6  109.7   75.0  691.6 ^ _060663_/Y (INVxp33_ASAP7_75t_L)

Sign-off's ``slack`` passed on that layout, but the view missed. The third
list leaves ``_026866_`` alone (the write multiplexer uses an OAI22 with its
B inputs tied high as a NOR2 of ``_026865_`` and the inverted write data)
and takes ``_026865_`` and ``_026863_`` through the two spare buffers of
cluster 29, beside their drivers. The view then read +52.4 ps.

==================================================== ======== ======== ==========
Path, SS view (5% OCV, ports undriven)               1.1      list 2   list 3
==================================================== ======== ======== ==========
Crossing into ``ctrl_default_target[0]`` (1 ns)      +76.0    -7.3     +52.4
Crossing into ``acknowledge_data[2]`` (1 ns)         +147.7   n/a      +61.2
Through the stash enable into the tracker            +376.4   n/a      +302.1
From ``bank_select``                                 +333.2   n/a      +338.3
From ``stash_disable``                               none     n/a      +305.6
Into ``stash_disable``, setup and hold (FF)          none     n/a      +175.6, +70.7
==================================================== ======== ======== ==========

Sign-off
--------

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 334 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 416 s
   PASS  rtl          6 of 6 items passed, 723 s
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS beamish_tph-meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change in the base layers, the outline, the pins and
their order, the ports, or the wires and vias of V4 to M9, and only the used
flop's new clock in the clock tree. Its figures are cells_added 1,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 51, the
change's own 51 nets. The one cell counted as added is ``spare_c29_dff0``
joining the clock tree: the base layers show no cell added.

================ =========== ===========
Figure           1.1 (r15)   1.2 (r17)
================ =========== ===========
Setup at SS      +51.0 ps    +51.3 ps
Hold at FF       +13.3 ps    +13.3 ps
Power            88.5 mW     89.3 mW
Cell area        9,352 um2   9,352 um2
================ =========== ===========

The power is higher because the bench of 1.2 adds a phase with the bit set
to the workload, whose activity the power check takes.

Own checks
----------

``make meco-own-checks`` ran every check of the kit-update ECO on 1.2, each
with its bad input: no withdrawn cell; the netlist proved equal to revision
1.2 synthesized (and not equal to 1.1 synthesized); no unknown control
output after reset; scan shift through all 16 chains, chain 5 now 932
flops; the clock trees; SLVT share; floorplan and chains, the chain check
following the new scan multiplexer; macros; the spares against the change
list; the hand-off views with the used spares marked and the abstract equal
to 1.1's, pin for pin. The spare check reports a miss that the
specification allows: with clusters 28 and 29 used up, the nearest unused
NOR2, AOI22 and tie-high cell lie up to 30.6, 30.1 and 31.3 um from 37, 34
and 37 registers, all beside those clusters, against the 25 um of the plan.

``make meco-masks`` compared the GDS of 1.1 and 1.2 layer by layer: V1,
M2, V2, M3, V3 and M4 differ, and every other layer is the same. M1 gains 28
shapes, all inside existing M1 shapes.

DRC windows
-----------

The DRC deck runs on 55 of the die's 273 windows, as sign-off draws them,
and the draw of the ``--record`` run covered neither cluster. Four more runs
of ``--only drc`` with other draws (``--seed 1`` to ``--seed 4``) passed,
and the windows of the first two cover both clusters and the realigner's
gates beside cluster 28 (x 28.7 to 59.2 um, y 64.4 to 74.9 um). The
router's own check on the whole layout found no violation. The long wire
of the write data from the APB registers (about 40 um on M3) was not
checked along its whole length.

.. code-block:: text

   --seed 1: PASS  drc  3 of 3 items passed, 702 s  (window 48.2 64.4 59.2 74.9: cluster 29)
   --seed 2: PASS  drc  3 of 3 items passed, 634 s  (windows 28.7 to 49.5, 64.4 to 74.9: cluster 28;
                                                     48.2 64.4 59.2 74.9: cluster 29)
   --seed 3: PASS  drc  3 of 3 items passed, 685 s
   --seed 4: PASS  drc  3 of 3 items passed, 793 s
