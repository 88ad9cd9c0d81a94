Run r21: the power-recovered part, from the first measurement to sign-off
=========================================================================

``beamish_tph_lp`` is revision 1.2 with a second RTL patch (``eco/lp.patch``)
that gates each of the 24 macro clock pins to its accesses and puts the wide
registers that load without valid data behind gates of their own. It is
synthesized at 1.0 ns on the updated kit and laid out anew in the 1.0 GHz
part's outline and pins, with a power-recovery stage after post-route
repair. Run r21 is the series of layouts in the working checkout, three
trials in all, and the sign-off run of the last. Figures are from the flow's
own timer unless marked as sign-off's.

Measurement first
-----------------

Before any change the metal ECO's routed layout (revision 1.2, run r17) was
measured by group at sign-off's workload, from sign-off's own per-instance
table, and at idle, from the idle run (``make lp-power-table`` and
``checks/idle_tb.sv``: both resets, ``CTRL``, credits, then 5,000 idle
cycles) with the router's power analysis at TT on the routed parasitics.
99.58% of the pins were annotated from the idle dump, and the rest are pins
of unused spare cells. Both columns sum to their tables' totals.

================================== ======= ========== ========
Group                              Count   Workload   Idle
                                           (mW)       (mW)
================================== ======= ========== ========
Register files, read clock pins    10      26.90      26.90
Register files, write clock pins   10      26.90      26.90
Steering banks, clock pins         4       10.76      10.76
Macros, other pins and leakage     14      2.59       1.80
Flops behind the existing gates    7,200   0.39       0.00
Flops without a gate               6,865   11.71      7.23
Clock gates                        90      0.05       0.03
Clock tree                         945     4.27       4.15
Combinational logic                46,966  5.73       0.03
Total                                      89.29      77.81
================================== ======= ========== ========

Each macro clock pin draws 2.69 mW in every cycle, read, written or idle. Of
the ungated flops, ``u_in_buffer`` held 3,649 (3.88 mW at idle),
``u_realign`` 1,196, ``u_back_end.u_dat_send`` 662 and ``u_hdr_decode`` 652,
which are the 512-bit data path registers and the input FIFO. The register
gating was chosen from these: the FIFO's four entries, the released beat,
the payload, the TLP state, the realigner's tail and line, and the data port
registers, 5,398 flops behind ten gates (*Beamish-TPH specification*,
section "Power recovery at 1.0 GHz"). The flops behind the existing tracker
and queue gates already drew 2 uW at idle.

Trials
------

===== ========================================================== =============== ===============
Trial Change                                                     Gate enables    Worst setup
                                                                 (place / tree)  after the tree
===== ========================================================== =============== ===============
1     24 macro gates and 11 register gates, ICGx1 from synthesis +241.5 / +65.7  -30.6 ps
2     the input register's gate taken out, macro gates ICGx8DC   +172.5 / +48.8  +38.3 ps
3     power recovery by downsizing where 40 ps remain            as trial 2      as trial 2
===== ========================================================== =============== ===============

The gate enables are the worst setup slack into the 24 macro gates' enable
pins at SS: at placement with -30 ps of ideal latency on their clock pins,
and after the tree with propagated clocks. The real loss to the early gate
clock was thus well inside the margin, and no enable had to be computed a
cycle earlier (row P3).

Trial 1 missed at the input register's gate. Its enable is ``tlp_valid``,
which arrives 650 ps into the cycle, while the gate feeds 612 flops and is
clocked 228 ps ahead of them:

.. code-block:: text

   Startpoint: tlp_valid (input port clocked by clk_core)
   Endpoint: u_in_buffer.u_input_gate.u_cell (rising clock gating-check end-point clocked by clk_core)
     458.3  clock network delay (propagated) + 650.0 input external delay ... 1160.8 data arrival time
     230.7  clock network delay at the gate, -30.0 uncertainty, -70.4 library setup time ... 1130.2 required
     -30.6  slack (VIOLATED)

The input register keeps its clock from trial 2 on. Trial 1 also left 24
pins over the slew limit after post-route repair, all of them the macro
gates' outputs: an ICGx1 drove the 25 fF macro pin with 390 to 490 ps edges
at SS, because no tree is built below a gate with one sink. A probe on the
tree of trial 1 gave 74 ps with ICGx5 and 50 ps with ICGx8DC at SS, so the
macro gates are made ICGx8DC when they are placed beside their pins.

Trial 2 routed clean, but its recovery stage used the router's routed repair
with area recovery, which recovers only while the worst slack is more than
1% of the period above the margin. At +38.3 ps it recovered nothing, and its
hold round added 1,104 delay cells (+80.8 um2). Trial 3 sizes down with the
resizer's power recovery on every path with 40 ps of setup slack left,
routes the 12,062 touched nets again, and judges the result on extracted
wires:

.. code-block:: text

   recovery: before, 63710 cells, 9204.0 um2, 0 failing items
   recovery: 5785 cells changed, 12062 nets routed again
   recovery: 0 violations after routing the touched nets
   recovery: after, 63623 cells, 9162.7 um2 (-41.3), 0 failing items

The stage is worth little here. The same layout without it (trial 3 with
the margin left empty) drew 62.880 mW in sign-off's power check, and with
it 62.763 mW, 0.117 mW less. The macros' clock pins and the registers'
clocks set the power, and the cells that the stage can shrink are few and
already small. It cost 7.6 ps of hold at FF on the flow's extraction
(+14.0 to +6.4 ps).

Before and after
----------------

``make lp-power-table`` gives both layouts by group, at sign-off's workload
(its per-instance tables) and at idle (the idle run), all at TT.

================================== ========== ========== ========== ==========
Group                              Rev. 1.2,  Part,      Rev. 1.2,  Part,
                                   workload   workload   idle       idle
================================== ========== ========== ========== ==========
Register files, read clock pins    26.90      19.77      26.90      0.00
Register files, write clock pins   26.90      21.96      26.90      0.00
Steering banks, clock pins         10.76      0.40       10.76      0.00
Macros, other pins and leakage     2.59       2.58       1.80       1.80
Flops behind clock gates           0.39       6.73       0.00       0.00
Flops without a gate               11.71      2.47       7.23       1.64
Clock gates                        0.05       0.35       0.03       0.05
Clock tree                         4.27       3.17       4.15       1.39
Combinational logic                5.73       5.34       0.03       0.02
Total (mW)                         89.29      62.76      77.81      4.91
================================== ========== ========== ========== ==========

In the workload run the tracker macros are accessed in 81.6% of the cycles,
so their pins still draw 41.7 mW, and the steering banks drop to 0.40 mW.
12,598 of the 14,065 flops are now behind gates. At idle every macro clock
pin is still, and what is left is the macros' leakage, the 1,467 ungated
flops (612 of them the input register) and the tree above the gates.

Ports and checks
----------------

``make lp-port-compare`` ran the locked bench's workload test on revision
1.2's RTL and on the part's with the ports dumped, and compared every
output at every one of the 27,143 core edges. Every output is equal wherever
it counts. ``mesh_req_addr`` (2,797 cycles) and ``mesh_req_opcode`` (2,907
cycles) differ only while ``mesh_req_valid`` is low, because the realigner's
line address is now held between lines and the request fields behind it
carry the last line's value instead of a new one. A copy with the data port
registers clocked a cycle early fails the comparison on ``mesh_dat_data``
in 22,176 cycles.

Sign-off
--------

``signoff run --record`` of ``signoff/beamish_tph_lp.toml`` on trial 3, in
the working checkout at commit d382ce7 beside the locked limits, gave
SIGNOFF PASS (29 checks passed; antenna, rebuilt, levels and faults not
applicable) in 1,130 s and wrote the part's rows of ``runs/signoff.csv``
(``runs/excerpts/r21_signoff_lp.txt``).

================================= ==========================
Figure                            Sign-off, r21
================================= ==========================
Setup at SS (func)                +47.5 ps
Setup at SS (shift)               +288.8 ps
Hold (worst, FF)                  +8.2 ps
Port registers from the mean      39.3 ps at most (SS)
Clock slew at the clock pins      40.7 ps at most (TT)
Power                             62.8 mW
Static IR drop                    0.30%
Cell area                         9,163 um2
Synthesized cells                 47,444
================================= ==========================

Its mutants, drawn from the modules that the patch changes, caught 30 of 30
in the general draw and 16 of 20 in control logic. The four survivors are
the tracker's group compares stuck at 1 (90, 94, 103), which revision 1.2
leaves too, and ``slot_made`` in the input buffer stuck at 1 (105).

``make lp-own-checks`` passed on the same layout, each check with its bad
input caught (``runs/excerpts/r21_own_checks_lp.txt``): withdrawn cells
(none), equivalence with the part's synthesized netlist, the four-state
reset check on the patched RTL and on the netlist, scan shift through all 16
chains, the clock trees at SS, TT and FF in both modes (the 24 gates and the
macro pins among the tree's pins), SLVT share (0.3% of 63,623 cells), the
floorplan and chain check with the utilization of the placement (54.3%),
macros equal to release 1.1's, the spares with their reach (worst 21.9 um),
the hand-off views with an abstract equal to release 1.1's, pin for pin and
in order, the idle run and the port comparison. The views' fastest
``clk_core`` clock-to-output is 382.9, 269.3 and 204.8 ps at SS, TT and
FF, and their undriven hold +16.0, +10.3 and +3.7 ps. The idle run found
no macro clock pin toggling on the RTL or the layout, and 4.914 mW at idle
against the 15 mW limit; revision 1.2's layout, at 77.8 mW, fails the same
limit with all 24 pins toggling (``runs/excerpts/r21_power_groups.txt``).

Two checks changed on the way. The chain tracing of the floorplan check
stopped at six cells and read chain 5 as broken, where hold repair had put
six delay cells and the port buffer before ``scan_out[5]``; scan shift
passed on the same netlist, and the tracing now goes 12 deep. Its bad
inputs gained flops widened to ``SDFHx4``, which the utilization check
catches. The four-state reset check first stopped on the wrappers'
assertions, whose enables are unknown before reset, and they now let an
unknown enable pass.

Because the flow scripts changed, the base, the ECO, the metal ECO and the
1.2 GHz part were built again in the working checkout (14 min 47 s) and
compared with run r20's clean-clone build: ``make rebuilt-same`` found the
DEF and the routed netlist equal and 0 of 46 GDS layers changed on all
four, and its bad input (the ECO named as a rebuild of the base) failed on
all three files.

CI
--

``.ci/run`` on a clean clone of commit 8cddc98 with an empty HOME passed in
1,192 s (19 min 52 s), against 1,031 s for CI on release 1.3. The part's
function group (lock, design, bench, mutants and coverage) took 170 s, and
its idle run on the RTL with the held-open negatives, one of them a bench
run as sign-off judges it, came after it. No group moved out of CI.

Not done
--------

- The four control mutants that survive are listed, not answered: the
  bench is locked for this job, and no extra bench was written.
- The recovery stage saves 0.12 mW. A recovery that knows the workload's
  activity, or one that trades the macro gates' drive, was not tried.
- The macro clock pins sit up to about 55 ps from the register mean at SS,
  wider than release 1.1's macros; sign-off's timing passes with them.
- The release run (a clean clone's ``make signoff`` on all five
  configurations, then ``--release`` on each) was not made in this run;
  run r22 (``r22_release.rst``) made it on commit 4154ec5.
