# Clock trees of the final layout, one mode and one corner a session

proc fail {message} {
    puts "CLOCK-CHECK-FAIL: $message"
    exit 1
}

set mode $::env(MODE)
set corner $::env(CORNER)
if {![dict exists {ss SS tt TT ff FF} $corner]} {
    fail "corner $corner is none of ss, tt and ff"
}
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set_thread_count $::env(THREADS)

# Libraries of the corner
# LVT goes first, since the first library read sets the units (ps, fF).
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_${corner_tag}_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_220123.lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner_tag}_nldm_*.lib.gz]
foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_${corner_tag}_nldm_*.lib.gz]
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(LAYOUT)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    read_sdc $sdc
}

# Parasitics
# Extracted from the routed metal with the vias' resistance, as after routing
# and at sign-off; a layout without wires is estimated from its placement and
# says so.
source [file join [file dirname [info script]] .. flow extracted.tcl]
set block [ord::get_db_block]
set routed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
    }
}
if {$routed} {
    set spef [file rootname $::env(REPORT)].spef
    set_via_resistance
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, no clock wires"
}

# Clock-path slew limits of the SDC
# Read back from the constraints as the timer holds them, so that a limit
# set by any command or file counts.
set written [file join [file dirname $::env(REPORT)] clock_tree_${mode}_${corner}.sdc]
write_sdc $written
set stream [open $written]
set limits {}
foreach line [split [read $stream] \n] {
    if {[regexp {^set_max_transition\s+(?:-\w+\s+)*?-clock_path\s+(?:-\w+\s+)*?([\d.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value names]} {
        foreach name $names {
            if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
                dict set limits $name $value
            }
        }
    }
}
close $stream

# Pins of a tree
# From the clock port down through buffers, inverters and clock gates, every
# pin on the way: drivers, the inputs of the cells passed and the clock pins
# where the tree ends.
proc tree_pins {net} {
    set pins {}
    foreach pin [get_pins -of_objects $net] {
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_buffer] || [get_property $inst is_inverter] || [get_property $inst is_clock_gate]} {
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                lappend pins {*}[tree_pins [get_nets -of_objects $output]]
            }
        }
    }
    return $pins
}

proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

set report [open $::env(REPORT) w]
proc say {line} {
    global report
    puts $line
    puts $report $line
}
say "clock-tree: mode $mode, corner $corner, parasitics $parasitics"

set over 0
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    if {![get_property $clock is_propagated]} {
        fail "$name is not propagated"
    }
    set pins {}
    foreach source [get_property $clock sources] {
        lappend pins {*}[tree_pins [get_nets -of_objects $source]]
    }

    # Insertion delay at the registers and macros
    # The midpoint of early and late arrival, as the port budgets count it.
    set registers {}
    set macros {}
    foreach pin $pins {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
            lappend macros $pin
        } elseif {[get_property $pin is_register_clock] && ![get_property $inst is_clock_gate]} {
            lappend registers $pin
        }
    }
    if {![llength $registers]} {
        fail "$name reaches no register"
    }
    set times {}
    foreach pin $registers {
        set time [latency $pin]
        if {$time eq ""} {
            fail "$name has no arrival at [get_full_name $pin]"
        }
        lappend times $time
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set first [lindex $times 0]
    set last [lindex $times end]
    say [format "clock-tree: %s %s %s registers %d, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $mode $corner $name [llength $registers] $first $last $mean [expr {$last - $first}]]
    if {[llength $macros]} {
        set offsets {}
        foreach pin $macros {
            set time [latency $pin]
            if {$time eq ""} {
                fail "$name has no arrival at [get_full_name $pin]"
            }
            lappend offsets [list [expr {$time - $mean}] [get_full_name $pin]]
        }
        set offsets [lsort -real -index 0 $offsets]
        say [format "clock-tree: %s %s %s macro clock pins %d, %+.1f ps (%s) to %+.1f ps (%s) from the register mean" \
            $mode $corner $name [llength $macros] {*}[lindex $offsets 0] {*}[lindex $offsets end]]
    }

    # Slew at every pin of the tree
    set worst 0.0
    set worst_pin ""
    set worst_sink 0.0
    set sinks {}
    foreach pin [concat $registers $macros] {
        dict set sinks [get_full_name $pin] 1
    }
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
    set failing 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $worst_sink && [dict exists $sinks [get_full_name $pin]]} {
            set worst_sink $slew
        }
        if {$limit ne "" && $slew > $limit} {
            incr failing
            if {$failing <= 10} {
                say [format "clock-tree: %s %s %s slew %.1f ps at %s, over %.1f ps" $mode $corner $name $slew [get_full_name $pin] $limit]
            }
        }
    }
    set verdict [expr {$limit eq "" ? "no clock-path limit in the SDC" : [format "limit %.1f ps, %d over" $limit $failing]}]
    say [format "clock-tree: %s %s %s tree pins %d, slew up to %.1f ps at %s, %.1f ps at clock pins, %s" \
        $mode $corner $name [llength $pins] $worst $worst_pin $worst_sink $verdict]
    incr over $failing
}
close $report

if {$over} {
    fail "$over pin(s) of the clock trees over the SDC's clock-path slew limit in $mode at $corner"
}
puts "clock-tree: $mode $corner passes"
