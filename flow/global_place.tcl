# Timing-driven global placement at 1.0 GHz

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set out $::env(OUT)

read_db $out/3_scan_swap.odb
read_constraints $::env(SDC) $out/3_gpl_sdc.log
source $platform_dir/setRC.tcl

check_endpoints $out/3_gpl_check_setup.log 1
check_macros
check_supplies floorplan

# The core is 53% full, so a target density of 0.6 spreads the cells over
# most of the free rows and keeps room for repair and the tree.
global_placement -timing_driven -routability_driven -skip_io -density 0.60

estimate_parasitics -placement
puts [format "global placement: worst setup slack %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_db $out/3_gpl.odb
