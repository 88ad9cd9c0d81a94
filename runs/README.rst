Runs
====

One row a run that decided something. Slack is sign-off's where a sign-off run
was made, else the flow's own at that stage. ``signoff.csv`` holds the figures
recorded by the last full sign-off run.

====== ======== ========================= ========= ======== ========= ======== ======== =========== =====================================
Run    Commit   Stage reached             WNS (ps)  TNS (ps) Hold (ps) Overflow DRC      Cell area   Record
====== ======== ========================= ========= ======== ========= ======== ======== =========== =====================================
r01    18bcafc  synthesis, depth 128      -389 (1)  -27,100  not timed n/a      n/a      7,234 um2   ``r01_first_synthesis.rst``
r02    aaea595  RTL simulation, back end  n/a       n/a      n/a       n/a      n/a      n/a         ``r02_data_send_order.rst``
r03a   ebf7134  placement, depth 128      +151.8    0        not timed n/a      n/a      n/a         ``r03_first_layout.rst``
r03b   3aacbc4  detailed route (failed)   not timed n/a      n/a       0        641 (2)  n/a         ``r03_first_layout.rst``
r03c   3aacbc4  routed, depth 128         +57.3     0        +10.7     0        0 (2)    n/a         ``r03_first_layout.rst``
r04    dc51717  full sign-off, depth 120  +39.2     0        +11.8     0        0        9,052 um2   ``r04_first_signoff.rst``
r05a   6d2f50b  full sign-off             +26.7     0        +7.8      0        0        9,053 um2   ``r05_slew_fixes.rst``
r05b   b76939b  clean ``make signoff``    +56.4     0        +5.1      0        0        9,082 um2   ``r05_slew_fixes.rst``
r06    5747cb5  clean ``make signoff``    +53.9     0        +12.1     0        0        9,071 um2   ``r06_clean_signoff.rst``
r07    898441f  base under updated kit    +48.5     0        +12.6     n/a      n/a      n/a         ``r07_kit_early.rst``
r08    898441f  clean ``make signoff``    +53.9     0        +12.1     0        0        9,071 um2   ``r08_base_signoff_pass.rst``
r09a   9614938  ECO, full sign-off        +51.2     0        +14.8     0        0        9,168 um2   ``r09_eco_signoff.rst``
r09b   d416ea1  ECO, full sign-off        +51.2     0        +14.8     0        0        9,168 um2   ``r09_eco_signoff.rst``
r10    98eacbb  clean ``make signoff``,   +51.2 (3) 0        +14.8 (3) 0        0        9,168 (3)   ``r10_release.rst``
                release, base and ECO
r11    a37062f  clean ``make signoff``    +51.2 (3) 0        +14.8 (3) 0        0        9,168 (3)   ``r11_release.rst``
                (release cut off)
r12    9235d74  clean ``make signoff``,   +51.2 (3) 0        +14.8 (3) 0        0        9,168 (3)   ``r12_release.rst``
                release, base and ECO
r13    01347b7  spares, working tree      +76.4 (3) 0        +14.6 (3) 0        0        9,320 (3)   ``r13_spares.rst``
                ``--record``, both
r14    75d8498  clean ``make signoff``    +76.4 (3) 0        +14.6 (3) 0        0        9,320 (3)   ``r14_clean_clone.rst``
r15    0f5cd24  port hold, working tree   +51.0 (3) 0        +13.3 (3) 0        0        9,352 (3)   ``r15_port_hold.rst``
                ``--record``, both
r16    605bdac  clean ``make signoff``,   +51.0 (3) 0        +13.3 (3) 0        0        9,352 (3)   ``r16_release.rst``
                release 1.1, base and ECO
r17    087f1b3  revision 1.2 in metal,    +51.3 (4) 0        +13.3 (4) 0        0        9,352 (4)   ``r17_metal_eco.rst``
                working tree ``--record``
r18    1b8cc41  clean ``make signoff``,   +51.3 (4) 0        +13.3 (4) 0        0        9,352 (4)   ``r18_release.rst``
                release 1.2, all three
r19    d4e6a39  1.2 GHz part, 16 layouts, +12.0 (5) 0        +7.9 (5)  0        0        9,142 (5)   ``r19_1g2_first_trial.rst``
                working tree ``--record``
r20    3128724  clean ``make signoff``,   +12.0 (5) 0        +7.9 (5)  0        0        9,142 (5)   ``r20_release.rst``
                release 1.3, all four
r21    d382ce7  power-recovered part,     +47.5 (6) 0        +8.2 (6)  0        0        9,163 (6)   ``r21_lp_first_trial.rst``
                3 layouts, ``--record``
r22    4154ec5  clean ``make signoff``,   +47.5 (6) 0        +8.2 (6)  0        0        9,163 (6)   ``r22_release.rst``
                release 1.4, all five
r23    ba14ce4  compact part, 6 layouts,  +30.1 (7) 0        +13.7 (7) 0        0        9,247 (7)   ``r23_compact_first_trial.rst``
                ``--record``
r24    9dc9479  clean ``make signoff``,   +30.1 (7) 0        +13.7 (7) 0        0        9,247 (7)   ``r24_release.rst``
                release 1.5, all six
r25    ae6a9db  compact part with the     +44.7 (7) 0        +10.3 (7) 0        0        9,204 (7)   ``r25_latency_drain.rst``
                drain, ``--record``
r26    57f8bf5  clean ``make signoff``,   +44.7 (7) 0        +10.3 (7) 0        0        9,204 (7)   ``r26_release.rst``
                release 1.6, all six open
r27    600dd13  compact part with the     +53.1 (7) 0        +12.8 (7) 0        0        9,158 (7)   ``r27_fresh_first.rst``
                priority, ``--record``
r28    0972336  clean ``make signoff``,   +53.1 (7) 0        +12.8 (7) 0        0        9,158 (7)   ``r28_release.rst``
                release 1.7, compact PASS
====== ======== ========================= ========= ======== ========= ======== ======== =========== =====================================

(1) OpenSTA on the unbuffered netlist; the synthesis estimate read 0 ps.
(2) The router's own count; the kit's DRC deck was not run on r03.
(3) The ECO's; the base's are those of r08 up to r12, +79.8 ps,
    +9.8 ps and 9,189 um2 in r13 and r14, and +65.3 ps, +13.7 ps and
    9,213 um2 in r15 and r16.
(4) Revision 1.2's (``beamish_tph-meco``); base and ECO as in r15 and r16.
(5) The 1.2 GHz part's (``beamish_tph_1g2``), at 0.833 ns; the other
    three as in r17 and r18.
(6) The power-recovered part's (``beamish_tph_lp``); the other four as in
    r20.
(7) The compact part's (``beamish_tph_compact``); the other five as in r22.
