# Settings of the 1.2 GHz part that differ from flow/settings.tcl
# Each follows a report of the first trial at 0.833 ns (run r19).

# The worst west-edge input, tlp_hdr[114], had its register 66 um from its
# pin: 17 fF on the port net, 51 ps in the driver and a 137 ps edge into the
# first cell, none of which the undriven hold path sees.
set ::setting(port_registers_at_pins) 1
set ::setting(port_buffers_at_pins) 1

# The same registers sat 46 ps after the mean clock arrival, so hold repair
# padded each input with up to 190 ps of delay cells.
set ::setting(port_register_clock_lead) 20

# Hold repair after the tree keeps 5 ps in hand, not 15: on the west-edge
# inputs the fast corner's hold decides the padding, and each picosecond of
# it costs about 1.8 ps of setup at the slow corner.
set ::setting(cts_hold_margin) 5
