# Placement-stage repair, legalization and the placed views

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/macro_gates.tcl
set out $::env(OUT)

read_db $out/3_stitch.odb
read_constraints $::env(SDC) $out/3_place_sdc.log
source $platform_dir/setRC.tcl
if {$::setting(macro_gate_clock_latency) ne ""} {
    set gates [macro_gate_clock_latency [expr {$::setting(macro_gate_clock_latency)}]]
    puts "place: clock latency $::setting(macro_gate_clock_latency) ps on $gates macro gates"
}
pad_cells

# Port buffers
# A port that meets logic directly gets a buffer of its own, so that the pin's
# load and the logic's drive are fixed by one known cell. Ports that end on a
# flop's data pin, and the clocks, keep their direct connection.
proc buffer_port {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    set port [$bterm getName]
    set base [regsub -all {[\[\]]} $port _]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name port_buffer_$base -net_name port_net_$base
    if {$::setting(port_buffers_at_pins) && [string match tlp_* $port]} {
        set buffer ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match port_buffer_${base}* [[$iterm getInst] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            fail "no port buffer found on $port"
        }
        set pin_box [$bterm getBBox]
        set x [expr {[[$block getCoreArea] xMin] + ([$bterm getIoType] eq "INPUT" ? 0 : round(0.5 * [$block getDbUnitsPerMicron]))}]
        $buffer setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [[$buffer getMaster] getHeight] / 2}]
        $buffer setPlacementStatus PLACED
    }
    # Timing repair would otherwise move loads back onto the port's net
    $net setDoNotTouch 1
}

set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set port [$bterm getName]
    if {[string match clk_* $port]} {
        continue
    }
    set meets_logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![regexp {^(TAPCELL|BUF)} [$master getName]]} {
            set meets_logic 1
        }
        # A scan input counts as logic too: the flop's SI pin sits behind its
        # own scan mux, and sign-off asks for a buffer there.
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set meets_logic 1
        }
    }
    if {!$meets_logic} {
        continue
    }
    buffer_port $bterm
    incr port_buffers
}
puts "place: $port_buffers port buffers"

estimate_parasitics -placement
puts [format "place: worst setup slack before repair %.1f ps" [sta::worst_slack -max]]

repair_design

# Setup repair in two passes
# The first may size and buffer in LVT only. The second opens SLVT logic
# cells, so that SLVT goes only to the paths that LVT could not close.
repair_timing -setup
unset_dont_use [get_lib_cells -quiet {*_ASAP7_75t_SL}]
set_dont_use [get_lib_cells -quiet {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}]
repair_timing -setup


detailed_placement

# Registers out of the channels
# The macro channels and their mouths are kept for the macros' pin wiring and
# hold buffers, and spare cells may not stand there. A register that
# legalization put inside one is moved just past the nearest edge of its
# blockage onto the rows and legalized again there, within reach of a spare
# cluster.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
set moved_registers 0
set gap [expr {round(0.6 * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst isFixed]} {
        continue
    }
    lassign [$inst getLocation] x y
    set cx [expr {$x + [$master getWidth] / 2}]
    set cy [expr {$y + [$master getHeight] / 2}]
    if {![inside $cx $cy $channels]} {
        continue
    }
    set best ""
    foreach box $channels {
        lassign $box x0 y0 x1 y1
        if {!($cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1)} {
            continue
        }
        foreach target [list [list [expr {$x0 - $gap}] $cy] [list [expr {$x1 + $gap}] $cy] \
                [list $cx [expr {$y0 - $gap}]] [list $cx [expr {$y1 + $gap}]]] {
            lassign $target tx ty
            if {[inside $tx $ty $channels] || ![inside $tx $ty $row_boxes]} {
                continue
            }
            set distance [expr {abs($tx - $cx) + abs($ty - $cy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $tx $ty]
            }
        }
    }
    if {$best eq ""} {
        fail "register [$inst getName] lies in a macro channel with no rows outside it nearby"
    }
    lassign $best distance tx ty
    $inst setLocation [expr {$tx - [$master getWidth] / 2}] [expr {$ty - [$master getHeight] / 2}]
    incr moved_registers
}
puts "place: $moved_registers registers moved out of the macro channels"

# A TLP input whose register is now more than 4 um from its pin gets a buffer
# on the pin.
if {$::setting(port_buffers_at_pins)} {
    set pin_buffers 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {![string match tlp_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"
                || [$net isDoNotTouch]} {
            continue
        }
        set pin_box [$bterm getBBox]
        set far 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] - x y
            if {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin]) > 4 * $dbu} {
                set far 1
            }
        }
        if {$far} {
            buffer_port $bterm
            incr pin_buffers
        }
    }
    puts "place: $pin_buffers TLP inputs buffered at their pins"
}

detailed_placement
check_placement -verbose

global_connect
check_supplies placed
check_endpoints $out/3_place_check_setup.log 0
check_macros

# Figures
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set slvt 0
set taps 0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set report [open $out/3_place_summary.txt w]
foreach {name value} [list \
    cells $cells \
    taps $taps \
    utilization_pct [format %.1f [expr {100 * $used_area / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    setup_wns_ps [format %.1f [sta::worst_slack -max]] \
    setup_tns_ps [format %.1f [sta::total_negative_slack -max]]] {
    puts "place: $name $value"
    puts $report "$name $value"
}
close $report
if {$slvt > 0.28 * $cells} {
    fail "SLVT is [format %.1f [expr {100.0 * $slvt / $cells}]]% of the cells, over 28%"
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/3_place_paths.txt
macro_gate_enable_slack 3_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/3_place_limits.txt

write_db $out/3_place.odb
write_def $out/beamish_tph.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/beamish_tph.v

# Congestion
# A global route of the placed cells, only for its usage and overflow per
# layer; the database above is written without it.
tee -file $out/3_place_congestion.txt { global_route -verbose -allow_congestion }
