# Repair on extracted parasitics after detailed routing

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $flow_dir/extracted.tcl
set out $::env(OUT)
set stage $::env(STAGE)

read_db $::env(ROUTED)
set ::clock_tree_built 1
read_modes $stage
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Undriven ports, as in the hand-off views
add_undriven_scenes $stage

# Check
# Global-route estimates miss what the router did to long nets, so the routed
# design is extracted and judged before anything else is done to it.
set misses [extracted_timing ${stage}_before]
puts "post-route: $misses failing items on the extracted design"

# Repair
# Resized and new cells are legalized, their nets routed again and the result
# extracted, in rounds. As in the finish stage, the database is written
# before the last extraction.
if {$misses == 0} {
    file copy -force $::env(ROUTED) $out/$stage.odb
    file mtime $out/$stage.odb [clock seconds]
    exit 0
}
source $::env(POST_ROUTE_REPAIR)
write_db $out/$stage.odb
set misses [extracted_timing ${stage}_after]
puts "post-route: $misses failing items after repair"
if {$misses > 0} {
    file rename -force $out/$stage.odb $out/${stage}_failed.odb
    fail "$misses failing items on extracted parasitics, in $out/${stage}_after_summary.txt"
}
