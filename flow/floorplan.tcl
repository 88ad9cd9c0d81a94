# Outline, rows, tracks and routing layers

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
set out $::env(OUT)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_verilog $::env(NETLIST)
link_design beamish_tph
read_constraints $::env(SDC) $out/2_floorplan_sdc.log

# Area of the scan-inserted netlist
# Flops are counted at the size of their scan twin, since the swap follows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set sync_names [synchronizer_instances]
set cell_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] && ![$master isBlock]} {
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_synchronizer [$inst getName] $sync_names]} {
        set master [$db findMaster $twin]
        incr swapped
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline at the part's utilization, aspect 1.7
# The core sits 2.16 um (8 rows, 45 M4 tracks) inside the die, and is sized
# in whole rows and in steps of 8 sites.
set utilization $::setting(outline_utilization)
set aspect 1.7
set margin 2.16
set row_height 0.27
set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set tap_distance 25.0
set core_height 115.0
foreach pass {1 2 3} {
    set core_width [expr {$aspect * ($core_height + 2 * $margin) - 2 * $margin}]
    set taps [expr {round($core_height / $row_height) * (ceil($core_width / $tap_distance) + 2)}]
    set target_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
    set linear [expr {2 * $margin * ($aspect - 1)}]
    set core_height [expr {(sqrt($linear * $linear + 4 * $aspect * $target_area) - $linear) / (2 * $aspect)}]
}
set core_height [expr {$row_height * round($core_height / $row_height)}]
set core_width [expr {0.432 * round(($aspect * ($core_height + 2 * $margin) - 2 * $margin) / 0.432)}]
puts [format "outline: std cells %.0f um2 (%d flops to scan twins), macros %.0f um2, taps about %.0f um2" \
    $cell_area $swapped $macro_area [expr {$taps * $tap_area}]]
puts [format "outline: computed die %.3f x %.3f um for %.0f%% utilization" \
    [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}] [expr {100 * $utilization}]]

# Frozen outline
# The first scan-inserted netlist wrote flow/outline.tcl. From then on the
# computation above only checks it, within 3 points of utilization.
set outline_file $::env(OUTLINE)
if {![file exists $outline_file]} {
    set stream [open $outline_file w]
    puts $stream "# Die outline in um, frozen at RTL freeze"
    puts $stream [format "set die_width %.3f" [expr {$core_width + 2 * $margin}]]
    puts $stream [format "set die_height %.3f" [expr {$core_height + 2 * $margin}]]
    close $stream
    puts "outline: wrote $outline_file"
}
source $outline_file
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set core_area [expr {$core_width * $core_height}]
set frozen_utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_area}]
puts [format "outline: frozen die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}] [expr {100 * $frozen_utilization}]]
if {abs($frozen_utilization - $utilization) > 0.03} {
    fail [format "the netlist fills %.1f%% of the frozen core, outside %.0f%% +- 3" [expr {100 * $frozen_utilization}] [expr {100 * $utilization}]]
}

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Routing layers
# Signals stay at or below M7, with M1 left to the cells' pins as the kit's
# flow does; M8 and M9 carry the grid alone.
set_routing_layers -signal M2-M7 -clock M2-M7

write_db $out/2_floorplan.odb
