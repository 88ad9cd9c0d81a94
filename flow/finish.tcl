# Fill, final checks, extracted timing and the hand-off views

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $flow_dir/extracted.tcl
set out $::env(OUT)

read_db $::env(REPAIRED)
set ::clock_tree_built 1
read_modes 6_finish

# Fill
# Plain filler cells of each Vt, since the placer fills a gap with the Vt of
# its neighbours. Decap cells are left out, as they would go in under
# finished wires.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies placed
check_macros

# Wires after fill
# The fillers carry only the rails, so the router's own check on the filled
# design must still find nothing.
detailed_route -check_only -output_drc $out/6_finish_drc.rpt
set violations [detailed_route_num_drvs]
puts "finish: $violations routing violations on the filled design"
if {$violations > 0} {
    fail "$violations routing violations after fill, in $out/6_finish_drc.rpt"
}

# Views
# The database and the DEF are written before extraction, which would drop
# the router's patches.
write_db $out/beamish_tph.odb
write_def $out/beamish_tph.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $out/beamish_tph.v
write_sdc -mode func $out/beamish_tph.sdc
write_sdc -mode shift $out/beamish_tph_shift.sdc

# Extracted timing
# Fill adds no wire, so the design that the post-route stage left clean must
# still be clean here, with the hand-off views' undriven ports too.
add_undriven_scenes 6_finish
set misses [extracted_timing 6_finish]
file copy -force $out/6_finish.spef $out/beamish_tph.spef
if {$misses > 0} {
    fail "$misses failing items on extracted parasitics after fill, in $out/6_finish_summary.txt"
}
