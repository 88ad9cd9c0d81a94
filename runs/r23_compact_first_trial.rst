Run r23: the compact part, from the region map to sign-off
==========================================================

``beamish_tph_compact`` is the power-recovered part's synthesized netlist
(run r21) laid out again in an outline sized for 65% utilization. Run r23 is
the series of layouts in the working checkout, six trials in all, and the
sign-off runs of trials 4 and 6. Figures are from the flow's own timer unless
marked as sign-off's.

Region map
----------

Before the floorplan the power-recovered part's placement was measured by
region (``checks/region_map.py``, ``make compact-region-map``). A cell counts
in the region of its centre, and a region's free area leaves out the macros
and their halos. The tracker span runs from the west halo of its first column
to the end of the east-most channel, and the bank strip from the banks'
channel mouths to the north edge, west of the tracker.

========================== ======== ======= ======= ======== ======= ======== ======= ======== =======
Region                     Power-recovered part, placed (r21)         Compact part, placed (trial 1)
-------------------------- ------------------------------------------ ------------------------------------------
\                          Free um2 Cells   Flops   Cell um2 Density Free um2 Cell um2 Density  Ratio
========================== ======== ======= ======= ======== ======= ======== ======== ======= =======
West                       4,494    12,244  4,617   2,300    51.2%   3,392    2,384    70.3%   1.17
Bank strip                 1,353    3,589   679     407      30.1%   1,004    202      20.1%   0.33
Tracker rows and channels  1,498    3,176   1       109      7.3%    1,495    108      7.2%    0.12
Band                       3,486    14,116  2,909   1,941    55.7%   2,724    1,816    66.7%   1.11
East                       7,083    25,453  6,059   3,722    52.5%   5,404    3,937    72.9%   1.21
All                        17,914   58,578  14,265  8,479    47.3%   14,018   8,447    60.3%   1.00
========================== ======== ======= ======= ======== ======= ======== ======== ======= =======

The ratio is the region's density over the mean of its own placement. The
band held 1.18 times the mean in the power-recovered part, and the west and
east regions 1.08 and 1.11. With the compact core's mean at about 57% at
global placement, a target density of 0.66 was chosen. The placer moved the
bank strip's logic out (its free area is mostly the banks' pin channels),
and the band came out at 1.11 times the mean, below its share, while the
west and east regions rose to 1.17 and 1.21. The band holds 2,828 flops,
most of the signature flops.

Outline and macros
------------------

``flow/compact_outline.py`` counted 12,693 um2 of cells, taps and macros in
the power-recovered placement, solved for a die of 188.035 x 110.609 um at
65% and 1.7:1, and snapped the core down to 183.600 x 106.110 um (393 rows,
425 steps of 0.432 um). The die is 187.920 x 110.430 um, 20,752 um2, at
65.2% on that count. The floorplan stage's own count on the scan-inserted
netlist read 62.1%.

The macro stage moved the tracker rows 3 steps of 0.432 um east, to x 61.722
to 128.834 um, 2.062 um clear of the steering banks, which end at 59.66 um.
The worst setup path into each macro at the first placement
(``make compact-macro-paths``, ideal clocks, -30 ps on the macro gates):

=========================== ===================== ===================
Macros                      Power-recovered part  Compact part
=========================== ===================== ===================
Steering banks 0 to 3       +332.7 to +370.1 ps   +311.8 to +345.3 ps
Data 0 to 7, byte enables   +153.9 to +176.1 ps   +157.5 to +178.6 ps
Request file                +325.4 ps             +277.7 ps
=========================== ===================== ===================

The lookup and APB slot paths end at the banks and lose up to 45 ps to the
move, and the allocation paths into the tracker macros are unchanged within
a few picoseconds. All stay far above the placement's worst path (+146.3 ps,
a west-edge input).

Trials
------

===== =========================================================== ============ ==================== ========================
Trial Change                                                      Placement    Routed (flow)        Result
                                                                               setup SS / hold FF
===== =========================================================== ============ ==================== ========================
1     the plan: outline, rows moved east, density 0.66, 44 spare  65.0%,       +31.5 / +12.0 ps     0 routing violations
      clusters, the power-recovered part's flow with recovery     +146.3 ps
2     each macro gate on a tap of its own                         as trial 1   -10.8 / +10.6 ps     tlp_hdr[114] late
3     trial 2 with the 1.2 GHz part's hold trim (12 ps, 8 ps)     as trial 1   +10.0 / +7.9 ps      recovery left 1,552
                                                                               (repair)             nets open
4     trial 3 without the recovery stage                          as trial 1   +10.0 / +7.9 ps      sign-off: port skew
5     trial 4 with the port registers on buffers at the mean      as trial 1   hold -428 ps after   stopped after the tree
                                                                               the tree
6     trial 1 without the recovery stage                          as trial 1   +30.9 / +14.1 ps     sign-off: PASS
===== =========================================================== ============ ==================== ========================

Trial 1 placed at 65.0% with +146.3 ps of setup. Global route at placement
ended with no overflow after eight rounds. Its tightest gcell read 127% at
(120.8, 0.0) um, on the south edge beside the tracker's east end, and 0.7%
of the die was above 100% (power-recovered part: 116% and 0.2%). The
placement picture shows the cells spread evenly over the west region, the
band and the east region, with the channels' mouths clear. Detailed routing ended with no violation. The spare stage placed
36 clusters on the 20 um grid and 8 more for registers out of reach, so the
compact part has a spare plan of its own with 44 clusters (1,056 cells,
1.61% of the cell area).

The macro clock pins of trial 1 sat where the power-recovered part's did.
Each macro's gates hang on one buffer, and the buffer, the gates and the
wire to the farther gate put 80 to 135 ps between the tap and the pin at SS.
Trial 2 hung each gate on a tap of its own, which left 56 to 92 ps to make
up. The tree's estimate then put the pins within -12 to +52 ps of the mean,
but ten gates landed on one net, ``clknet_leaf_4_clk_core``, with branches
of 37 to 52 um. Trial 4's sign-off run found the cost:

::

    FAIL  clocks       14 of 16 items passed
          fail port_skew/func/SS/clk_core: 0.10259 ns (at most 0.05),
          u_in_buffer.address_dws[9]$_DFF_P_/CLK at 0.4238, mean 0.3212;
          17 of 1293 port registers over

The net feeds ``clknet_4_10__f_clk_core`` and the leaves below it, which
clock the ``address_dws`` registers behind the west-edge pins. Hold repair
padded those inputs for the late clock, with up to 320 ps of delay cells
and buffers on ``tlp_hdr[114]``, which then missed setup by 10.8 ps after
fill in trial 2. The hold trim of trial 3 took the padding back to +10.0 ps
of setup, but the power-recovery stage's routing of the touched nets then
left 1,552 nets open. Trial 5 hung the TLP port registers on buffers of
their own at the mean, as on the 1.2 GHz part, and hold repair after the
tree failed by 428 ps. Trial 6 is trial 1 without the recovery stage, and
its sign-off run passes.

Macro clock pins
----------------

The clock check on trial 6 (``make compact-own-checks``) reads the macro
clock pins at -54.8 to +48.4 ps from the register mean at SS, -39.6 to
+32.5 ps at TT and -30.9 to +24.1 ps at FF (power-recovered part: -54.7 to
+53.3 ps at SS). The spread is not brought back within release 1.1's 30 ps.
Its cause is the shared buffer's 80 to 135 ps, which only taps well up the
tree can make up, and taps of their own for each gate slowed the tree's
nets and put port registers outside sign-off's 50 ps. It is listed as open.

Power recovery
--------------

The stage is left out. In trial 1 it made 3,341 cells smaller for 37.9 um2
(0.4% of the cell area) and in trial 2 4,111 cells for 62.3 um2, at 1.2 ps
of hold at FF. In the power-recovered part it saved 0.12 mW of 62.9 mW for
7.6 ps of hold at FF, and after trial 3's trim its routing left nets open.
The power it saves was not measured on the compact part.

Sign-off
--------

Trial 6's sign-off run wrote the record (``signoff run --record``, 1,127 s)
and gave SIGNOFF PASS with 29 checks passing:

==================================== ========================== ==========================
Figure                               Power-recovered part (r21) Compact part (r23)
==================================== ========================== ==========================
Die area                             24,766 um2                 20,752 um2
Setup at SS                          +47.5 ps (shift +288.8)    +30.1 ps (shift +316.3)
Hold at FF                           +8.2 ps                    +13.7 ps
Power in the workload run            62.8 mW                    62.9 mW
Static IR drop, worst rail           0.30%                      0.45%
Cell area                            9,163 um2                  9,247 um2
Wire length                          493,864 um                 470,251 um
SLVT share                           0.3%                       0.4%
Power at idle, macro pins toggling   4.9 mW, none               4.96 mW, none
Spares, worst reach                  1,200 in 50 clusters,      1,056 in 44 clusters,
                                     21.9 um                    21.7 um
==================================== ========================== ==========================

The worst setup path is a west-edge input, ``tlp_hdr[71]`` into
``u_in_buffer.address_dws[7]``, and sign-off's port-register skew reads
37.3 ps at SS against its 50 ps (``runs/excerpts/r23_signoff_compact.txt``).
The setup margin is 17 ps less than the power-recovered part's, on the
same kind of path. The west region that holds those registers is 70% full
at placement, against 51% there. The cause of the lost margin was not
traced further. The power is within 0.1 mW of that part's, without the
recovery stage and with 4.8% less wire.

``make compact-own-checks`` passed, with every bad input caught
(``runs/excerpts/r23_own_checks_compact.txt``): withdrawn cells, equivalence
to the power-recovered part's synthesized netlist, the four-state reset on
the netlist, scan shift through 16 chains, the clock trees at each corner
and mode, SLVT, the floorplan at 65% (65.0% of 19,482 um2, and the
power-recovered placement at 54.3% caught), the macros against release
1.1's by row and offset, the spares with their reach, the hand-off views
(11 of 11 bad inputs caught), the abstract against release 1.1's by pin
names, edges and order (two pins swapped caught), and the idle run and idle
power on the layout. The views, timed with the ports undriven, give setup
+33.0, +154.4 and +191.4 ps and hold +5.4, +7.6 and +8.7 ps at SS, TT and
FF, and a fastest ``clk_core`` clock-to-output of 366.0, 258.0 and
196.8 ps.

Before the compact part's flow was taken in, ``make rebuilt-same`` against
release 1.4's clean-clone build (run r22) found the five released layouts
equal under the changed floorplan, macro, placement and spare scripts: DEF
and routed netlist equal by ``cmp``, and 0 of 46 GDS layers changed.

What was not done
-----------------

The power that the recovery stage saves was not measured on the compact
part. The macro clock pins stay outside release 1.1's spread. The density of
each region was set through one placement target, not a target per region,
and the placer put the west and east regions above the band.
