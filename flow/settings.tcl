# Layout settings that differ between parts, with the 1.0 GHz part's values.
# A part's own files, named in order by FLOW_SETTINGS, are read after this and
# change some of them.

# Floorplan
# Utilization that the outline is sized for, on the scan-inserted netlist
set ::setting(outline_utilization) 0.53
# Tracker rows moved east in whole 0.432 um steps, from the centre of the
# core, until they stand this far in um from the steering banks; empty keeps
# them centred and stops the floorplan on a gap under 2 um
set ::setting(tracker_bank_gap) ""

# Global placement
# Target density
set ::setting(placement_density) 0.60
# Port registers of the TLP bus moved onto their pins
set ::setting(port_registers_at_pins) 0

# Scan stitching
# The scan_en tree's buffers, its root too, kept at the sizes it was built with
set ::setting(scan_enable_buffers_fixed) 0

# Placement repair
# TLP port buffers moved onto their pins
set ::setting(port_buffers_at_pins) 0
# Clock gates of the macros' clock pins placed beside those pins, and the
# cell they are made; empty keeps synthesis's cell
set ::setting(macro_gates_at_pins) 0
set ::setting(macro_gate_cell) ""
# Ideal clock latency in ps on those gates' clock pins at placement, which
# stands for the gate's own delay ahead of the macro; empty sets none
set ::setting(macro_gate_clock_latency) ""

# Clock tree
# Port registers of the TLP bus hung on buffers of their own, tapped from the
# tree so that they are clocked this much before the mean arrival, in ps;
# empty leaves them on the tree
set ::setting(port_register_clock_lead) ""
set ::setting(cts_setup_margin) 20
set ::setting(cts_hold_margin) 15
# Further options of hold repair, after the tree and at global route
set ::setting(hold_repair_options) {}
# SLVT cells open to hold repair, as to setup repair
set ::setting(hold_repair_slvt) 1

# Global route
# Delay cells before the TLP port registers made smaller while hold at every
# functional corner stays above this margin, in ps; empty leaves them
set ::setting(hold_trim_margin) ""

# Post-route repair
# The same trim on the routed, extracted design, as an ECO round; empty
# leaves it out
set ::setting(post_route_trim_margin) ""
# Power recovery after post-route repair: cells are made smaller where setup
# slack stays above this margin, in ps; empty leaves the stage out
set ::setting(power_recovery_margin) ""
# Slew limit in ps that post-route repair works to, in place of the
# constraints'; empty keeps theirs
set ::setting(post_route_max_slew) ""
# Hold slack in ps under which post-route repair counts a scene as failing
set ::setting(post_route_hold_floor) 0
