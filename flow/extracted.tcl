# Timing on extracted parasitics, for the stages after detailed routing

# Via resistance
# The technology LEF gives the cut layers no resistance, so extraction would
# count every via as a short. They get the platform's values, in ohms.
proc set_via_resistance {} {
    global platform_dir
    set stream [open $platform_dir/setRC.tcl]
    set lines [split [read $stream] \n]
    close $stream
    set count 0
    foreach line $lines {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
            [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
            incr count
        }
    }
    if {$count == 0} {
        fail "no via resistance found in $platform_dir/setRC.tcl"
    }
}

# Extract, time and count
# Every scene is reported with setup, hold and the limits of slew, load and
# fanout. The count of failing items is returned, and a summary and the
# worst paths are written under the given name. Hold under hold_floor counts
# as failing.
proc extracted_timing {name {hold_floor 0}} {
    global out platform_dir scenes
    set_via_resistance
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$name.spef
    read_spef $out/$name.spef

    set misses 0
    set report [open $out/${name}_summary.txt w]
    foreach scene $scenes {
        foreach {side word} {max setup min hold} {
            set worst [worst_slack -$side -scene $scene]
            set line [format "%s %s worst %.1f ps, total %.1f ps" $scene $word \
                $worst [total_negative_slack -$side -scene $scene]]
            puts "$name: $line"
            puts $report $line
            if {$worst < ($side eq "min" ? $hold_floor : 0)} {
                incr misses
            }
        }
    }
    foreach {limit count} [list \
            slew [sta::max_slew_violation_count] \
            capacitance [sta::max_capacitance_violation_count] \
            fanout [sta::max_fanout_violation_count]] {
        set line "pins over the $limit limit: $count"
        puts "$name: $line"
        puts $report $line
        incr misses $count
    }
    close $report
    report_checks -path_delay min_max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
        > $out/${name}_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${name}_limits.txt
    return $misses
}

# Undriven ports
# The hand-off views are timed from the functional SDC without its driving
# cells. The SDC's BUFx2 adds about 19 ps to an input's hold path at FF, and
# more at SS, by its delay into the pin's wire and by the slower edge into the
# first hold buffer, so a layout repaired on driven ports alone can miss hold
# in the views. This adds a slow and a fast scene of the functional mode as
# written, without set_driving_cell. Parasitics must be read or estimated
# after it.
proc add_undriven_scenes {stage} {
    global out slow_libraries fast_libraries scenes
    set written $out/${stage}_undriven.sdc
    write_sdc -mode func $written.full
    set source [open $written.full]
    set lines [split [read $source] \n]
    close $source
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    if {[llength $kept] == [llength $lines]} {
        fail "no set_driving_cell in the functional SDC written to $written.full"
    }
    set stream [open $written w]
    puts $stream [join $kept \n]
    close $stream
    file delete $written.full

    set_mode func_undriven
    define_scene slow_undriven -mode func_undriven -liberty $slow_libraries
    define_scene fast_undriven -mode func_undriven -liberty $fast_libraries
    read_constraints $written $out/${stage}_undriven_sdc.log
    set_mode func
    lappend scenes slow_undriven fast_undriven
}
