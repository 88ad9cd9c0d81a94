Run r01: first synthesis and sizing
===================================

Commit 18bcafc (RTL of aaea595), synthesis at 1.0 GHz against the SS corner,
LVT, RVT and SLVT cells, registers kept as written.

The first synthesis at the planned depth of 128 gave 49,693 cells, of which
14,547 flops and 14 macros. We then synthesized the same RTL with the depth
overridden in a scratch build to find the size nearest the planned 48,000.

===== ============ ======================= ====== ============
Depth Cells        Without buffers, ties   Flops  Area (um2)
===== ============ ======================= ====== ============
128   49,693       49,537                  14,547 11,361.9
124   48,972       48,836                  14,307 11,225.8
120   47,859       47,726                  14,064 11,098.0
112   46,217       46,079                  13,581 10,857.0
96    42,643       42,613                  12,615 10,313.0
===== ============ ======================= ====== ============

Depth 120 comes nearest, so it became the default (commit 3aacbc4). The
tolerated round trip falls from 112 to 104 cycles, and the workload runs at 103.

Timing on the unbuffered netlist read -389 ps at SS. The synthesis estimate,
which buffers long nets, read 0 ps. The worst groups were the hazard filter's
key select from the allocation pointer (8 to 11 cells, with one inverter
driving the write address of all ten tracker macros) and the data-send picker
(12 to 18 cells into the read address of nine macros). We left both to
placement repair, which closed them (run r03), rather than add a cycle to the
free-entry loop.

Not checked in this run: layout, hold, gate-level simulation.
