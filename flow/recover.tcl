# Power recovery on the routed, repaired design

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $flow_dir/extracted.tcl
set out $::env(OUT)
set stage 5_recover

read_db $out/5_repair.odb
set ::clock_tree_built 1
read_modes $stage
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
add_undriven_scenes $stage

if {$::setting(post_route_max_slew) ne ""} {
    foreach mode {func shift func_undriven} {
        set_mode $mode
        set_max_transition $::setting(post_route_max_slew) [current_design]
    }
    set_mode func
}
set hold_floor $::setting(post_route_hold_floor)

proc cell_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return [list $cells $area]
}

set misses [extracted_timing ${stage}_before $hold_floor]
lassign [cell_figures] cells area
puts [format "recovery: before, %d cells, %.1f um2, %d failing items" $cells $area $misses]
if {$misses > 0} {
    fail "$misses failing items before power recovery, in $out/${stage}_before_summary.txt"
}
if {$::setting(power_recovery_margin) eq ""} {
    file copy -force $out/5_repair.odb $out/$stage.odb
    exit 0
}

# Recovery
# Cells on paths whose setup slack stays above the margin are made smaller.
# SLVT stays closed, so no cell moves to a lower threshold. The touched nets
# are routed again, and the result is extracted and judged as after repair.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::setting(power_recovery_margin)
set touched {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    incr resized
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "recovery: $resized cells changed, [dict size $touched] nets routed again"
detailed_placement
check_placement -verbose
if {$resized > 0} {
    detailed_route -output_drc $out/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
    puts "recovery: $violations violations after routing the touched nets"
    if {$violations > 0} {
        fail "$violations routing violations after power recovery, in $out/${stage}_drc.rpt"
    }
}
write_db $out/$stage.odb

set misses [extracted_timing ${stage}_after $hold_floor]
lassign [cell_figures] cells_after area_after
puts [format "recovery: after, %d cells, %.1f um2 (%+.1f), %d failing items" $cells_after $area_after \
    [expr {$area_after - $area}] $misses]
if {$misses > 0} {
    file rename -force $out/$stage.odb $out/${stage}_failed.odb
    fail "$misses failing items after power recovery, in $out/${stage}_after_summary.txt"
}
