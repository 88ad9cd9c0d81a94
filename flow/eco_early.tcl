# Extracted timing of the routed base layout under the platform in FLOW_HOME

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl

# Withdrawn cells
# The base layout still holds cells that an updated kit has withdrawn, and
# without a view their paths would go untimed. Their old views, from
# WITHDRAWN_VIEWS, join the scenes of their corner, so that only the wires
# differ from the installed kit. The slow views are read before corners.tcl
# takes every library read so far as the slow list. The fast views are read
# and added while corners.tcl defines its scenes, since a library read after
# that reaches no scene.
set withdrawn_views {}
if {[info exists ::env(WITHDRAWN_VIEWS)] && $::env(WITHDRAWN_VIEWS) ne ""} {
    foreach vt {LVT SLVT} {
        lappend withdrawn_views {*}[glob $::env(WITHDRAWN_VIEWS)/asap7sc7p5t_SIMPLE_${vt}_*.lib.gz]
    }
}
foreach view [lsearch -all -inline $withdrawn_views *_SS_*] {
    read_liberty $view
}
rename define_scene define_flow_scene
proc define_scene {name args} {
    set views [lsearch -all -inline $::withdrawn_views *_FF_*]
    if {![info exists ::fast_views_read]} {
        foreach view $views {
            read_liberty $view
        }
        set ::fast_views_read 1
    }
    if {[string match fast* $name]} {
        set index [expr {[lsearch -exact $args -liberty] + 1}]
        lset args $index [concat [lindex $args $index] $views]
    }
    define_flow_scene $name {*}$args
}
source $flow_dir/corners.tcl
rename define_scene {}
rename define_flow_scene define_scene

source $flow_dir/checks.tcl
set out $::env(OUT)

read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_modes eco_early

# Cells without a view
# Tap and filler cells carry no logic. Any other cell that no library holds
# stops the look.
set untimed {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists timed($name)]} {
        set timed($name) [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [llength [get_lib_cells -quiet */$name]] > 0}]
    }
    if {!$timed($name)} {
        lappend untimed $name
    }
}
if {[llength $untimed]} {
    fail "[llength $untimed] instance(s) of cells without a timing view: [lsort -unique $untimed]"
}
puts "eco_early: every instance has a timing view, [llength $withdrawn_views] withdrawn-cell view(s) read"

# Extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_early.spef
read_spef $out/eco_early.spef

set report [open $out/eco_early_summary.txt w]
foreach scene $scenes {
    foreach {side word} {max setup min hold} {
        set line [format "%s %s worst %.1f ps, total %.1f ps" $scene $word \
            [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
        puts "eco_early: $line"
        puts $report $line
    }
}
foreach {limit count} [list slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]] {
    puts "eco_early: pins over the $limit limit: $count"
    puts $report "pins over the $limit limit: $count"
}
close $report
report_checks -path_delay min_max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/eco_early_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_early_limits.txt
