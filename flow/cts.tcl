# Clock trees, the macros hung on the register tree, and repair at both corners

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $flow_dir/macro_gates.tcl
set out $::env(OUT)

read_db $::env(PLACED)
read_modes 4_cts
source $platform_dir/setRC.tcl
pad_cells

# Clock wires
# The platform's clock estimate is 51 ohm/um, a mix of the lower layers. The
# trunks run on M5 and above, and M5 has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins off the tree
# Left on the clock net, the 24 macro clock pins would get a subtree of their
# own, balanced apart from the registers. They are taken off here and each
# macro is hung on the register tree once it stands.
set clock_nets {}
set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        lappend clock_nets $net
        dict set clock_of $net $clock
    }
}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] in $clock_nets} {
            dict lappend macro_pins $inst [list [[$iterm getMTerm] getName] [$iterm getNet] $iterm]
            $iterm disconnect
        }
    }
}

# A gated macro clock pin stays on its gate, and the gate's clock pin comes
# off the clock net in its place. The macro's pin is still the one timed.
foreach entry [macro_gates] {
    lassign $entry gate inst pin
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] in $clock_nets} {
        dict lappend macro_pins $inst [list $pin [$gate_clock getNet] $gate_clock]
        $gate_clock disconnect
    }
}
puts "clock tree: [dict size $macro_pins] macros taken off the clock nets"

# Port registers off the tree
# With a lead set, the TLP port registers come off the tree too and are hung
# back below in groups, each on a buffer of its own, so that they are clocked
# ahead of the mean arrival with less insertion delay than the rest.
proc tlp_port_registers {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match tlp_* [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set nets [list [$bterm getNet]]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [[$bterm getNet] getITerms] {
                if {[string match port_buffer_* [[$iterm getInst] getName]]} {
                    lappend nets [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                        dict set found [$iterm getInst] 1
                    }
                }
            }
        } else {
            set driver [[$bterm getNet] getFirstOutput]
            while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
                set input [lindex [lmap iterm [[$driver getInst] getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set iterm
                }] 0]
                set driver [expr {$input eq "" ? "NULL" : [[$input getNet] getFirstOutput]}]
            }
            if {$driver ne "NULL"} {
                dict set found [$driver getInst] 1
            }
        }
    }
    return [dict keys $found]
}
set port_registers {}
if {$::setting(port_register_clock_lead) ne ""} {
    foreach inst [tlp_port_registers $block] {
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] in $clock_nets} {
            lappend port_registers [list $inst [$iterm getNet]]
            $iterm disconnect
        }
    }
    puts "clock tree: [llength $port_registers] TLP port registers taken off the clock nets"
}

# Trees
# RVT buffers only, as the Vt plan wants. The skew bound keeps the builder
# from spending skew on data paths, and stays under the 50 ps in which port
# registers must sit around the mean arrival. The slew aim is the 60 ps that
# sign-off allows at the typical corner, asked here of the slow corner.
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
unset_dont_use $tree_buffers
clock_tree_synthesis \
    -buf_list $tree_buffers \
    -root_buf BUFx16f_ASAP7_75t_R \
    -max_skew 35 \
    -max_slew 60
set_dont_use $tree_buffers

# Macros on the register tree
# Each macro gets a buffer of its own beside its clock pins. Its input taps the
# tree at the input of the tree buffer whose slow-corner arrival, plus the new
# buffer's delay, comes nearest the registers' mean arrival. Beyond 25 um each
# um of the tap's wire counts as 2 ps, since long taps blunt the edges of the
# tree's nets. The macro is then clocked with the registers that feed it, not
# ahead of them. A second pass measures again with the taps of the first.
proc tree_buffer_inputs {net} {
    global macro_buffers
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] || [dict exists $macro_buffers $inst]} {
            continue
        }
        lappend found $iterm
        lappend found {*}[tree_buffer_inputs [[$inst findITerm Y] getNet]]
    }
    return $found
}

proc slow_arrival {inst_name pin_name} {
    set pin [get_pins $inst_name/$pin_name]
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        fail "no slow-corner arrival at $inst_name/$pin_name"
    }
    return [expr {($early + $late) / 2}]
}

set db [ord::get_db]
set macro_buffers {}
foreach {inst pins} $macro_pins {
    set clock_net [lindex $pins 0 1]
    lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] - pin_x pin_y
    set name [string map {\\\[ _ \\\] _} [$inst getName]]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set gated 0
    foreach pin $pins {
        [lindex $pin 2] connect $net
        if {[[lindex $pin 2] getInst] ne $inst} {
            set gated 1
        }
    }
    # The gates stand 1.5 um out from the pins, so their buffer stands beyond them
    set box [$inst getBBox]
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set reach [expr {$gated ? 4.0 : 1.5}]
    $buffer setLocation [expr {$pin_x + $side * round($reach * $dbu)}] [expr {$pin_y - round(0.27 * $dbu)}]
    $buffer setPlacementStatus PLACED
    dict set macro_buffers $buffer [list $clock_net $pin_x $pin_y [lindex $pins 0 0] [$inst getName]]
}

# Port register groups
# Sorted by height, a group closes at 16 registers or when it would span more
# than 10 um either way. Its buffer stands at the group's centre.
set buffer_lead {}
set group {}
set groups {}
foreach entry [lsort -command {apply {{a b} {
    expr {[lindex [[lindex $a 0] getLocation] 1] - [lindex [[lindex $b 0] getLocation] 1]}
}}} $port_registers] {
    set candidate [concat $group [list $entry]]
    set xs [lmap item $candidate {lindex [[lindex $item 0] getLocation] 0}]
    set ys [lmap item $candidate {lindex [[lindex $item 0] getLocation] 1}]
    if {[llength $group] == 16 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 10 * $dbu
            || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > 10 * $dbu} {
        lappend groups $group
        set group [list $entry]
    } else {
        set group $candidate
    }
}
if {[llength $group]} {
    lappend groups $group
}
set index 0
foreach group $groups {
    set clock_net [lindex $group 0 1]
    set xs [lmap item $group {lindex [[lindex $item 0] getLocation] 0}]
    set ys [lmap item $group {lindex [[lindex $item 0] getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_R] tlp_port_clock_buffer_$index]
    set net [odb::dbNet_create $block tlp_port_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach item $group {
        [[lindex $item 0] findITerm CLK] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set first [lindex $group 0 0]
    dict set macro_buffers $buffer [list $clock_net $x $y CLK [$first getName]]
    dict set buffer_lead $buffer $::setting(port_register_clock_lead)
    incr index
}
if {$index} {
    puts "clock tree: TLP port registers in $index groups"
}

# The buffer's delay is first measured on the nearest tap.
foreach {buffer place} $macro_buffers {
    lassign $place clock_net pin_x pin_y pin_name inst_name
    set nearest ""
    foreach tap [tree_buffer_inputs $clock_net] {
        lassign [$tap getAvgXY] - x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $tap
            set nearest_distance $distance
        }
    }
    [$buffer findITerm A] connect [$nearest getNet]
}
set ::clock_tree_built 1
set means {}
# Port register groups get a third pass, and at most five of them share a
# tap net: more load there slows the net they tap.
set passes [expr {[dict size $buffer_lead] ? {1 2 3} : {1 2}}]
foreach pass $passes {
    estimate_parasitics -placement
    set tap_use {}
    foreach {net clock} $clock_of {
        dict set means $net [mean_clock_arrival $clock slow]
        dict set taps $net {}
        foreach tap [tree_buffer_inputs $net] {
            lassign [$tap getAvgXY] - x y
            dict lappend taps $net [list $tap $x $y [slow_arrival [[$tap getInst] getName] A]]
        }
    }
    foreach {buffer place} $macro_buffers {
        lassign $place clock_net pin_x pin_y pin_name inst_name
        set mean [dict get $means $clock_net]
        if {[dict exists $buffer_lead $buffer]} {
            set mean [expr {$mean - [dict get $buffer_lead $buffer]}]
        }
        set delay [expr {[slow_arrival $inst_name $pin_name] - [slow_arrival [$buffer getName] A]}]
        set best ""
        foreach candidate [dict get $taps $clock_net] {
            lassign $candidate tap x y arrival
            set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            set cost [expr {abs($arrival + $delay - $mean) + 2 * max(0, $distance - 25)}]
            if {[dict exists $buffer_lead $buffer] && [dict exists $tap_use [$tap getNet]]
                    && [dict get $tap_use [$tap getNet]] >= 5} {
                set cost [expr {$cost + 500}]
            }
            # A tap more than 10 ps early for a port group is kept for the
            # last resort: routing moves these groups earlier still.
            if {[dict exists $buffer_lead $buffer] && $arrival + $delay < $mean - 10} {
                set cost [expr {$cost + 1000}]
            }
            if {$best eq "" || $cost < $best_cost} {
                set best $tap
                set best_cost $cost
                set best_arrival $arrival
                set best_distance $distance
            }
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [$best getNet]
        if {[dict exists $buffer_lead $buffer]} {
            dict incr tap_use [$best getNet]
        }
        puts [format "clock tree: pass %d, %s taps %s, %.1f um away, at %.1f ps plus %.1f ps, mean %.1f ps" \
            $pass [string map {\\ ""} $inst_name] [[$best getNet] getName] $best_distance $best_arrival $delay $mean]
    }
}
global_connect
detailed_placement

estimate_parasitics -placement
report_cts -out_file $out/4_cts_tree.txt
tee -file $out/4_cts_clocks.txt {report_clock_skew -scenes slow}
tee -file $out/4_cts_clocks.txt -append {report_clock_latency -scenes slow}

# Repair against the built tree
# Port budgets count from the mean clock arrival, so the constraints are read
# again with the tree in place. Hold gets 15 ps in hand for routing, and the
# macros' 50 ps hold is in their Liberty, derated by 10%.
read_modes 4_cts_again
estimate_parasitics -placement
foreach scene $scenes {
    puts [format "clock tree: %s corner before repair, setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

repair_design
repair_timing -setup -setup_margin $::setting(cts_setup_margin)

# Hold repair
# The LVT delay cells are freed for this call alone. Left free, setup repair
# takes them for plain buffers wherever a net has slack to spare, as on the
# untimed scan_en tree, whose edges they then blunt.
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
if {!$::setting(hold_repair_slvt)} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
repair_timing -hold -hold_margin $::setting(cts_hold_margin) {*}$::setting(hold_repair_options)
set_dont_use $delay_cells
if {!$::setting(hold_repair_slvt)} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

detailed_placement
check_placement -verbose

global_connect
check_supplies placed
check_macros

estimate_parasitics -placement
foreach scene $scenes {
    puts [format "clock tree: %s corner after repair, setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_checks -path_delay min_max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/4_cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/4_cts_limits.txt
macro_gate_enable_slack 4_cts

write_db $out/4_cts.odb
