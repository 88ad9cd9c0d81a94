# Settings of the 1.2 GHz part that differ from flow/settings.tcl
# Each follows a report of the first trial at 0.833 ns (run r19).

# The worst west-edge input, tlp_hdr[114], had its register 66 um from its
# pin: 17 fF on the port net, 51 ps in the driver and a 137 ps edge into the
# first cell, none of which the undriven hold path sees.
set ::setting(port_registers_at_pins) 1
set ::setting(port_buffers_at_pins) 1

# The same registers sat 46 ps after the mean clock arrival, so hold repair
# padded each input with up to 190 ps of delay cells. Their own buffers are
# tapped for the mean itself: the routed clock reaches them about 20 ps
# earlier than the tree's estimate, and sign-off wants port registers within
# 41.6 ps (5%) of the mean. A lead of 20 ps put 96 of them at -44 ps, all
# on taps that the estimate gave as early already, so such taps are now
# the last resort (flow/cts.tcl). Aiming 15 ps after the mean instead made
# hold repair fail on 1,795 endpoints (r19).
set ::setting(port_register_clock_lead) 0

# Hold repair after the tree keeps 5 ps in hand, not 15: on the west-edge
# inputs the fast corner's hold decides the padding, and each picosecond of
# it costs about 1.8 ps of setup at the slow corner.
set ::setting(cts_hold_margin) 5

# Setup repair after the tree aims 40 ps over, not 20, since routing took
# 20 to 45 ps from the worst internal paths at 1.0 GHz.
set ::setting(cts_setup_margin) 40

# The routed clock reached the port registers about 40 ps earlier than the
# tree's estimate (run r19), and left 33 ps of hold at FF on the worst
# west-edge input, which cost it about 65 ps of setup at SS.
set ::setting(hold_trim_margin) 12

# Even so the routed part kept 25 ps more hold at FF than the global-route
# estimate showed on its worst west-edge inputs (run r19), so the trim is
# made again on the extracted design, to a margin of 8 ps.
set ::setting(post_route_trim_margin) 8

# Setup repair after hold repair, with the delay cells free, made 95 of the
# untimed scan_en buffers HB1xp67 (r19), whose edges then broke the slew
# limit at sign-off (0.66 ns against 0.32 at SS). With those fixed, the
# tree's root, which drives two buffers 100 um apart, was made HB1xp67 too
# (0.73 ns), so the root is fixed as well.
set ::setting(scan_enable_buffers_fixed) 1

# Sign-off of trial 13 read 7 pins at 328.7 ps against the 320 ps limit and
# a hold of -0.004 ps at FF into a steering bank, where this flow's
# extraction read both as met (hold +2.3 ps). Post-route repair works to a
# 300 ps slew limit and to 4 ps of hold.
set ::setting(post_route_max_slew) 300
set ::setting(post_route_hold_floor) 4

# The 7 pins over the slew limit lie on one net that scan_mode holds
# constant (net7452, 40 to 75 um), driven by a buffer that repair had made
# HB1xp67: with the delay cells free for hold repair, its setup pass sizes
# untimed buffers down to them. Timing with scan_mode free exposed false
# setup paths of -3.9 ns (trial 15), so hold repair sizes nothing down.
set ::setting(hold_repair_options) {-skip_size_down}
