# Settings of the compact 1.0 GHz part, read after flow/settings_lp.tcl

# Floorplan
# The outline comes from flow/compact_outline.py at 65% of the core as the
# floorplan check counts it on the power-recovered placement. The floorplan
# stage counts the scan-inserted netlist, 3 points less, and holds the
# outline to 65% +- 3 on that count.
set ::setting(outline_utilization) 0.65

# Centred in the 183.6 um core the tracker rows would start 0.77 um from the
# steering banks, inside both halos. Three 0.432 um steps east give 2.06 um.
set ::setting(tracker_bank_gap) 2.0

# Global placement
# From the region map of the power-recovered placement: the west region, the
# east region and the band hold 1.08, 1.11 and 1.18 times the mean density.
# The compact core's mean at global placement is about 57%, so 0.66 lets the
# west and east regions keep their share and holds the band about a point
# under its own, which sends a little of its logic to the rows' ends.
set ::setting(placement_density) 0.66

# Power recovery
# Left out. In the power-recovered part it saved 0.12 mW, 0.2% of the
# workload power, for 7.6 ps of hold at FF. In trial 1 here it made 3,341
# cells smaller for 38 um2 (0.4% of the cell area), and after the hold trim
# of trial 3 its routing of the touched nets left 1,552 nets open.
set ::setting(power_recovery_margin) ""
