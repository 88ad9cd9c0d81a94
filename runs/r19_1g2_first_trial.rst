Run r19: the 1.2 GHz part, from the first trial to a routed layout
===================================================================

``beamish_tph_1g2`` is revision 1.2 synthesized at 0.833 ns on the updated
kit and laid out again in the 1.0 GHz part's outline and pins. Run r19 is
the series of layouts in the working checkout that took it from the 1.0 GHz
settings to a routed part, sixteen trials in all, with the west-edge window
(``make 1g2-window``, ``flow/window.tcl``) measured on each. Every figure
below is from the flow's own timer on placement estimates or, where marked,
on the extracted routed design, except the sign-off lines at the end.

The window
----------

For one TLP input, the window is its setup slack at one corner (with the
specification's ``BUFx2`` driver) plus its hold slack at the same corner
with the ports undriven, as the hand-off views time it. Release 1.1's worst
input had 56.6 ps at SS, 58.5 ps short of what 0.833 ns needs. The first
trial used the 1.0 GHz part's settings unchanged. Its placed and
clock-tree database (``4_cts``) read:

.. code-block:: text

   window: 615 ports, narrowest window 3.9 ps, worst setup 0.7 ps, worst undriven hold -23.2 ps
   port             SS setup  SS hold   SS win FF setup  FF hold   FF win   offset
   tlp_hdr[114]         11.8     -8.0      3.9    131.5     -1.6    129.9     46.6
   tlp_ready            52.9     79.7    132.6    138.5     53.3    191.8     -4.1

(offset: the port register's clock arrival less the mean arrival, at SS).
The worst input's register stood 66 um from its pin. The port net carried
17 fF, the driver took 51 ps with a 137 ps edge into the first hold cell,
and none of that is in the undriven hold path. The same registers were
clocked 46 ps after the mean, so hold repair padded each input with up to
190 ps of delay cells.

Trials before routing
---------------------

Each trial kept what the one before had shown to help (``flow/settings_1g2.tcl``
gives each setting and its reason).

===== ================================================================== ======== ======== ========
Trial Change                                                             Window   Setup    Undriven
                                                                         SS (ps)  SS (ps)  hold (ps)
===== ================================================================== ======== ======== ========
1     the 1.0 GHz settings                                               3.9      0.7      -23.2
2     registers moved to their pins, own clock buffers tapped 20 ps      47.1     7.5      4.4
      before the mean
3     a buffer on the pin where legalization moved the register           55.5     -24.8    -5.5
      away, 40 ps lead
4     registers in two columns, hold margin 5 ps after the tree          62.4     1.1      4.1
5     at most three groups on one tap net, a third tap pass               75.4     3.3      0.8
===== ================================================================== ======== ======== ========

Trial 3 widened the window but moved it the wrong way: the fast corner's
hold decides the padding on these inputs, and a delay cell's fall delay at
SS is 2.3 times its delay at FF, so every picosecond of hold margin at FF
costs more than two of setup at SS. The tap limit of trial 5 came from
trial 4, where 24 of the 39 port groups hung on one level-6 net and slowed
it by about 40 ps.

The ``tlp_ready`` register never bound: its window stayed between 128 and
154 ps at SS. The mesh ports were not measured, since their budget leaves
them more room than the TLP bus.

Routed trials
-------------

===== ======================================================== ========= ========= ========
Trial Change                                                   Setup SS  Hold FF   Window
                                                               (ps)      (ps)      SS (ps)
===== ======================================================== ========= ========= ========
6     trial 5 routed, setup margin 40 ps after the tree        +0.8      +12.1     n/a
7     hold trim at global route (delay cells made smaller)     +7.1      +8.9      84.5
8     the trim also removes cells                              +6.7      +6.3      86.0
9     no lead on the port groups                               +3.2      +5.3      83.6
10    the trim again on the extracted design (ECO round)       +6.3      +4.3      95.2
11    port groups aimed 15 ps after the mean                   failed    n/a       n/a
12    no lead, early taps last, scan_en buffers fixed          +7.7      +4.6      87.4
13    the scan_en root fixed too                               +3.4      +2.3      88.0
14    post-route repair to 300 ps slew and 4 ps of hold        +6.5      +8.1      85.8
15    post-route repair with scan_mode free                    failed    n/a       n/a
16    hold repair sizes no cell down                           +8.2      +5.6      83.4
===== ======================================================== ========= ========= ========

(setup and hold are the flow's extracted figures over all scenes, and the
window is measured on the routed database with its SPEF.)

On trial 6 the worst input still kept 38 ps of hold at FF: the routed clock
reached the port registers about 20 ps earlier than the tree's estimate, so
padding sized after the tree was too much. The trim (``flow/hold_trim.tcl``)
walks back from each TLP register, makes each delay cell smaller and takes
the smallest out while hold at SS and FF, driven and undriven, stays above
its margin, and turns a port buffer that repair had made a delay cell back
into ``BUFx2``. At global route it changed 250 cells and removed 70 on
trial 12, and on the extracted design 430 and 311, with the touched nets
routed again with no violation.

Sign-off of trial 9 showed two misses the flow does not see:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.044392 ns (at most 0.04165), 43 of 1293 port registers over
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 77 pins over; worst scan_en_l3_693/A 0.6638 ns (at most 0.32)

The 43 registers sat in four groups whose taps the estimate already gave as
early, and routing made them 24 ps earlier still. Such taps are now the last
resort. The slew came from the scan_en tree: setup repair after hold repair,
with the delay cells free, had made 95 of its untimed buffers ``HB1xp67``.
The tree's buffers are now fixed at their built sizes for this part.
Trial 11 aimed the groups 15 ps after the mean instead, and hold repair
after the tree then failed on 1,795 endpoints (-158.9 ps), so it was
dropped.

Trial 12 read +6.5 ps of setup and +2.9 ps of hold at sign-off, and its
``slack`` passed, but its ``electrical`` still failed on the scan_en tree:
with the buffers fixed, the tree's root, which drives two buffers 100 um
apart, had become ``HB1xp67`` too (0.73 ns). Trial 13 fixed the root as
well and then missed at sign-off by a hair where the flow's own extraction
had read a pass:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 7 pins over; worst _051108_/B2 0.3287 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -4e-06 ns (at least 0), u_core_regs.table_write_data[8]$_DFFE_PP_/QN
              to u_steer_table.g_bank[1].u_bank.u_ram/wd_in[8]

Post-route repair now works to a 300 ps slew limit and counts hold under
4 ps as a miss (trial 14), which passed ``slack``, but the seven pins stayed:
they lie on one net that scan_mode holds constant (``net7452``, 40 to
75 um, six loads), which the flow's timer leaves without a slew. Its driver
was another buffer made ``HB1xp67`` by the same setup pass inside hold
repair. Trial 15 timed the functional scenes of post-route repair with
scan_mode free, which exposed false setup paths of -3.9 ns and failed the
stage, so it was dropped. Trial 16 gives hold repair ``-skip_size_down``
instead; the driver is then ``BUFx12f``.

Trial 16 is the part as committed. Routed, it reads at its narrowest
windows:

.. code-block:: text

   window: 615 ports, narrowest window 83.4 ps, worst setup 8.2 ps, worst undriven hold 5.6 ps
   port             SS setup  SS hold   SS win FF setup  FF hold   FF win   offset
   tlp_data[386]        20.4     63.0     83.4    150.8     16.7    167.4      3.2
   tlp_hdr[30]          35.7     50.8     86.5    154.7     11.5    166.2     10.2
   tlp_ready            50.8     95.3    146.0    151.1     50.5    201.6     10.4

Every port register's clock lies between -17.7 and +11.1 ps of the mean.

Sign-off
--------

``signoff run --record`` of ``signoff/beamish_tph_1g2.toml`` on trial 16,
from a copy of the working checkout at commit d4e6a39 beside the locked
limits, gave SIGNOFF PASS (29 checks passed, antenna, rebuilt, levels and
faults not applicable) in 1,560 s, and wrote the part's rows of
``runs/signoff.csv``. The excerpt is ``runs/excerpts/r19_signoff_1g2.txt``.

================================= =================
Figure                            Sign-off, r19
================================= =================
Setup at SS (func)                +12.0 ps
Setup at SS (shift)               +205.3 ps
Hold (worst, FF)                  +7.9 ps
Port registers from the mean      15.4 ps at most
Power                             106.9 mW
Static IR drop                    0.65%
Cell area                         9,142 um2
================================= =================

``make 1g2-own-checks`` passed on the same layout, each check with its bad
input caught (``runs/excerpts/r19_own_checks_1g2.txt``): withdrawn cells
(none), equivalence with the part's synthesized netlist, the four-state
reset check, scan shift through all 16 chains, the clock trees at SS, TT
and FF in both modes, SLVT share (7.6% of 61,775 cells), the floorplan and
chain check, macros equal to release 1.1's, the spares with their reach
(worst 22.0 um), and the hand-off views with an abstract equal to release
1.1's, pin for pin and in order. The views' undriven hold reads +24.9,
+15.9 and +5.6 ps at SS, TT and FF.

During that run the macro check's target, called with the part's settings,
rebuilt the kit-update ECO from the part's layout before the 1.1 views
rebuilt it properly. The target now calls the check without them, and
``make rebuilt-same`` then found the base, the ECO and the metal ECO equal
to run r18's (DEF, netlist and 0 of 46 GDS layers changed).

Not done
--------

- The part ends at 7.6% SLVT (0.5% at placement): most of it is hold
  repair's and the trim's delay cells and sizing after the tree. No cone
  was given SLVT on purpose, since repair closed the internal paths with
  LVT and sizing, and the west-edge inputs set the worst setup slack.
- The port groups' taps are chosen on estimated clock wires, and their
  routed arrival moves by about 20 ps. A tree built with the groups in it
  would not need the correction.
- The margins are thin (+12.0 ps setup, +7.9 ps hold at sign-off), and
  trials 12 to 14 showed sign-off reading a few picoseconds and percent
  worse than the flow's own extraction.
- The release run (a clean clone's ``make signoff`` on all four
  configurations, then ``--release`` on each) was not made in this run;
  run r20 (``r20_release.rst``) made it on commit 3128724.
