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
====== ======== ========================= ========= ======== ========= ======== ======== =========== =====================================

(1) OpenSTA on the unbuffered netlist; the synthesis estimate read 0 ps.
(2) The router's own count; the kit's DRC deck was not run on r03.
