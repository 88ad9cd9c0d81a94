# Global route, repair on its wires, detailed route

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
set out $::env(OUT)

read_db $out/4_cts.odb
set ::clock_tree_built 1
read_modes 5_route
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Layers
# Signals and clocks stay on M2 to M7, with M1 left to the cells' pins. M8
# and M9 carry the grid alone.
set_routing_layers -signal M2-M7 -clock M2-M7

# Padding for the legalization after repair
pad_cells

# Global route
# It stops on any overflow left, so that detailed routing never starts on a
# congested plan.
global_route -congestion_report_file $out/5_route_congestion.rpt -verbose

# M6 over the tracker rows
# Over a macro only M6 runs east-west. For each tracker macro, the nets whose
# M6 routes cross its vertical centre line are counted against the M6 tracks
# across the row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pitch [$m6 getPitch]
set crossings {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set box [$inst getBBox]
        dict set crossings $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] 0]
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set crossed {}
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $m6} {
            continue
        }
        set box [$guide getBox]
        foreach {inst cut} $crossings {
            lassign $cut x y0 y1
            if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMax] > $y0 && [$box yMin] < $y1} {
                dict set crossed $inst 1
            }
        }
    }
    foreach inst [dict keys $crossed] {
        dict set crossings $inst [lreplace [dict get $crossings $inst] 3 3 [expr {[lindex [dict get $crossings $inst] 3] + 1}]]
    }
}
set report [open $out/5_route_m6_rows.txt w]
set busiest 0.0
foreach {inst cut} $crossings {
    lassign $cut x y0 y1 nets
    set tracks [expr {($y1 - $y0) / $m6_pitch}]
    set share [expr {100.0 * $nets / $tracks}]
    set busiest [expr {max($busiest, $share)}]
    puts $report [format "%-50s %4d nets on %3d M6 tracks, %5.1f%%" [$inst getName] $nets $tracks $share]
}
close $report
puts [format "route: M6 over the tracker rows at most %.1f%% used" $busiest]

# Undriven ports
# With a hold trim set, the hand-off views' condition is timed here too, as
# the trim must keep hold there.
if {$::setting(hold_trim_margin) ne ""} {
    source $flow_dir/extracted.tcl
    add_undriven_scenes 5_route
}

# Repair on global routes
estimate_parasitics -global_routing
foreach scene $scenes {
    puts [format "route: %s corner at global route, setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10

# Hold repair, with the delay cells freed for this call alone as in the
# clock tree stage
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
if {!$::setting(hold_repair_slvt)} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
repair_timing -hold -hold_margin 10 {*}$::setting(hold_repair_options)
set_dont_use $delay_cells
if {!$::setting(hold_repair_slvt)} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# Hold trim on the TLP inputs
if {$::setting(hold_trim_margin) ne ""} {
    source $flow_dir/hold_trim.tcl
    lassign [trim_tlp_hold $::setting(hold_trim_margin)] registers trimmed removed
    puts "route: hold trim on $registers TLP registers, $trimmed cells made faster, $removed delay cells removed"
}

# Timing repair leaves weak rebuffers on long nets, and detailed routes run
# longer than the global estimate, so slew and load are repaired again with
# a margin.
repair_design -slew_margin 20 -cap_margin 10

detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
foreach scene $scenes {
    puts [format "route: %s corner after repair, setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Detailed route
# Runs that have not converged in 40 minutes stop here with their violations,
# and the stage fails on them.
detailed_route \
    -output_drc $out/5_route_drc.rpt \
    -droute_end_iter 64 \
    -droute_time_limit 2400 \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
    write_db $out/5_route_failed.odb
    fail "$violations routing violations left, in $out/5_route_drc.rpt"
}

write_db $out/5_route.odb
