Run r15: port hold for the hand-off views, record renewed
=========================================================

The review of release 1.0 found the fast Liberty view at -1.2 ps of hold at
the ports, and run r13's views, timed as they are written (one corner
loaded, the ports without drivers), read +6.3 ps at FF, +2.9 ps at TT and
-7.6 ps at SS. Sign-off, with the specification's ``BUFx2_ASAP7_75t_R``
on every input, passed hold at every corner.

Cause
-----

Every repair step of the flow saw the ports only behind the SDC's driver.
At SS that driver adds 35 to 45 ps to a west-edge input's arrival (its port
net carries 13 to 15 fF), so a path repaired to a few ps of hold with the
driver misses hold by some tens of ps without it. On the r13 base, timed
without drivers, the worst was ``tlp_hdr[105]`` into
``u_in_buffer.address_dws[41]``: -12.2 ps at SS and +0.8 ps at FF. The
input registers of ``u_in_buffer`` are clocked late against the register
that the port budgets count from: at SS the reference register's early
arrival is 272.6 ps and this register's late arrival 358.9 ps, so the data
needs some 100 ps of delay, which hold buffers give.

Fix
---

The post-route stage now adds a slow and a fast scene of the functional
mode as the SDC is written but without ``set_driving_cell``, so its hold
repair pads the input paths for the views' condition too, and the finish
stage judges those scenes with the others (commit 0f5cd24). The stage's
check before repair found the miss on both layouts, and repair mended it:

================================ ================== ==================
Flow figure (extracted)          Base               ECO
================================ ================== ==================
Undriven hold before, SS / FF    -12.2 / +0.8 ps    -1.9 / +6.4 ps
Undriven hold after, SS / FF     +5.4 / +10.2 ps    +5.6 / +10.4 ps
Hold buffers added               318                96
Worst setup at SS, r13 / r15     +78.8 / +66.6 ps   +75.8 / +57.6 ps
================================ ================== ==================

The cost falls on the worst setup path, since the paths that need the
buffers are the same west-edge inputs into the input buffer (in r15,
``tlp_hdr[75]`` into ``u_in_buffer.address_dws[11]`` on the base,
``tlp_hdr[5]`` into ``u_in_buffer.length[5]`` on the ECO). The alternatives
that the review named do not avoid it. For one input path at one corner,
setup and hold slack share a fixed window: the period less both
uncertainties, the two input delays, the setup and hold times, the early
and late spread of the data path and of the two clock arrivals. An earlier
clock at the input register moves hold up and setup down by the same
amount, and a delay cell of another kind or place with the same short-path
delay has about the same long-path delay. The driver, which the views leave
out, narrows that window by its own delay, and only less clock latency at
those registers (less spread between early and late arrival) would widen
it, which takes a rebuilt clock tree. So the fix takes setup that the
window leaves.

Hand-off views of the ECO (``make handoff``), worst slack against the
block's own budgets, ports undriven:

====== ================ ================ =================
Mode   SS               TT               FF
====== ================ ================ =================
func   hold +5.6 ps     hold +7.2 ps     hold +10.4 ps
shift  hold +44.4 ps    not written      hold +15.0 ps
====== ================ ================ =================

Sign-off
--------

In the working checkout, on top of the r13 build (the stages from the
post-route repair on, and the kit copy, were redone), ``make own-checks`` and ``make
eco-own-checks`` passed with every bad input caught
(``excerpts/r15_own_checks.txt``, 570 seconds). Then ``signoff run
--record`` on each variant renewed ``signoff.csv``
(``excerpts/r15_signoff.txt``). Both ended::

    SIGNOFF PASS beamish_tph: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS beamish_tph-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` has nothing to judge in a ``--record`` run. The base's run took
1,239 seconds and the ECO's 1,254.

============================= ================= ================= =================
Figure (sign-off)             r13 base / ECO    r15 base          r15 ECO
============================= ================= ================= =================
Setup slack, func SS          +79.8 / +76.4 ps  +65.3 ps          +51.0 ps
Setup slack, shift SS         +376.6 / +360.1   +376.6 ps         +363.3 ps
Hold slack, func SS / TT      n/a               +30.8 / +21.1 ps  +33.1 / +21.7 ps
Hold slack, worst (FF)        +9.8 / +14.6 ps   +13.7 ps          +13.3 ps
Power                         88.0 / 88.5 mW    88.0 mW           88.5 mW
Static IR drop                0.41%             0.41%             0.41%
Cell area                     9,189 / 9,320 um2 9,213 um2         9,352 um2
Spare cells                   1,200             1,200 (1.6%)      1,200, unchanged
Mutants caught (all, control) 30/30, 18/20      30/30, 18/20      30/30, 18/20
============================= ================= ================= =================

The worst setup stays on the west-edge inputs into the input buffer. The
base's +65.3 ps is above release 1.0's +53.9 ps, and the ECO's +51.0 ps is
about release 1.0's +51.2 ps. The base's worst hold at FF rose from
+9.8 ps (r13: ``u_core_regs.table_write_data[1]`` into a steering-table
SRAM) to +13.7 ps (r15: a register-to-register path into the header
decoder), above release 1.0's +12.1 ps. In r13 the base's post-route stage
found nothing to mend and skipped its repair; in r15 the undriven scenes
made it run, at its 5 ps hold margin in every scene. Which of its buffers
lifted the SRAM path was not traced.

This is not a clean-clone run and not a release run; run r16 is both.
