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

# Limits kept in hand
# Sign-off's extraction reads some slews and hold slacks a few percent or
# picoseconds worse than this session's, so a part may repair here to a
# tighter slew limit and count hold under a floor as failing.
if {$::setting(post_route_max_slew) ne ""} {
    foreach mode {func shift func_undriven} {
        set_mode $mode
        set_max_transition $::setting(post_route_max_slew) [current_design]
    }
    set_mode func
}
set hold_floor $::setting(post_route_hold_floor)

# Check
# Global-route estimates miss what the router did to long nets, so the routed
# design is extracted and judged before anything else is done to it.
set misses [extracted_timing ${stage}_before $hold_floor]
puts "post-route: $misses failing items on the extracted design"

# Hold trim on extracted wires
# The trim of the global-route stage, again on the routed design, with the
# touched nets routed again. Cells are only made narrower or taken out, so
# nothing else moves.
if {$::setting(post_route_trim_margin) ne ""} {
    source $flow_dir/hold_trim.tcl
    global_route -start_incremental
    lassign [trim_tlp_hold $::setting(post_route_trim_margin)] registers trimmed removed
    puts "post-route: hold trim on $registers TLP registers, $trimmed cells made faster, $removed delay cells removed"
    set block [ord::get_db_block]
    foreach name [dict keys $::trimmed_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    check_placement -verbose
    if {$trimmed + $removed > 0} {
        detailed_route -output_drc $out/${stage}_trim_drc.rpt -droute_end_iter 64 -verbose 1
        set violations [detailed_route_num_drvs]
        puts "post-route: $violations violations after routing the trimmed nets"
        if {$violations > 0} {
            fail "$violations routing violations after the hold trim, in $out/${stage}_trim_drc.rpt"
        }
        set misses [extracted_timing ${stage}_trimmed $hold_floor]
        puts "post-route: $misses failing items after the hold trim"
    }
}

# Repair
# Resized and new cells are legalized, their nets routed again and the result
# extracted, in rounds. As in the finish stage, the database is written
# before the last extraction.
if {$misses == 0} {
    if {$::setting(post_route_trim_margin) ne ""} {
        write_db $out/$stage.odb
    } else {
        file copy -force $::env(ROUTED) $out/$stage.odb
        file mtime $out/$stage.odb [clock seconds]
    }
    exit 0
}
# The routed repair mends setup and hold in one call, so a part that keeps
# SLVT out of hold padding keeps it out of this repair altogether
if {!$::setting(hold_repair_slvt)} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
source $::env(POST_ROUTE_REPAIR)
write_db $out/$stage.odb
set misses [extracted_timing ${stage}_after $hold_floor]
puts "post-route: $misses failing items after repair"
if {$misses > 0} {
    file rename -force $out/$stage.odb $out/${stage}_failed.odb
    fail "$misses failing items on extracted parasitics, in $out/${stage}_after_summary.txt"
}
