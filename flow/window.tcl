# West-edge window: setup slack with the specification's driver and hold slack
# with the ports undriven, as the hand-off views time them, for every TLP
# input and tlp_ready at the slow and the fast corner. Placement estimates,
# or the SPEF given in SPEF. Reads a database and writes only a report.

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $flow_dir/extracted.tcl
set out $::env(OUT)
file mkdir $out

read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_modes window
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
add_undriven_scenes window
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

proc path_slack {side scene args} {
    set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -scene $scene]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc clock_offset {pin mean} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2 - $mean}]
}

# Ports and their registers
set block [ord::get_db_block]
set mean [mean_clock_arrival clk_core slow]
set rows {}
foreach port [concat [get_ports -filter "direction == input" tlp_*] [get_ports tlp_ready]] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set range [list -from $port]
        set register [lindex [get_fanout -from $port -endpoints_only] 0]
        set register_pin ""
        if {$register ne ""} {
            set register_pin [get_pins -quiet [get_full_name [get_cells -of_objects $register]]/CLK]
        }
    } else {
        set range [list -to $port]
        set register_pin [get_pins -quiet [get_full_name [lindex [get_cells -of_objects [lindex [get_fanin -to $port -startpoints_only] 0]] 0]]/CLK]
    }
    set setup_slow [path_slack max slow {*}$range]
    if {$setup_slow eq ""} {
        continue
    }
    set hold_slow [path_slack min slow_undriven {*}$range]
    set setup_fast [path_slack max fast {*}$range]
    set hold_fast [path_slack min fast_undriven {*}$range]
    set net [[$block findBTerm $name] getNet]
    set capacitance [expr {[$net getTotalCapacitance] * 1e15}]
    set offset ""
    if {[llength $register_pin]} {
        set offset [clock_offset [lindex $register_pin 0] $mean]
    }
    lappend rows [list [expr {min($setup_slow + $hold_slow, $setup_fast + $hold_fast)}] $name \
        $setup_slow $hold_slow $setup_fast $hold_fast $capacitance $offset]
}
if {![llength $rows]} {
    fail "no timed path at the TLP ports"
}

set report [open $out/window.txt w]
puts $report [format "slow-corner mean clock arrival %.1f ps; offset is a port register's arrival less the mean" $mean]
puts $report [format "%-16s %8s %8s %8s %8s %8s %8s %8s %8s" port "SS setup" "SS hold" "SS win" "FF setup" "FF hold" "FF win" "net fF" offset]
set worst_setup 1e9
set worst_hold 1e9
foreach row [lsort -real -index 0 $rows] {
    lassign $row - name setup_slow hold_slow setup_fast hold_fast capacitance offset
    puts $report [format "%-16s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.2f %8s" $name $setup_slow $hold_slow \
        [expr {$setup_slow + $hold_slow}] $setup_fast $hold_fast [expr {$setup_fast + $hold_fast}] $capacitance \
        [expr {$offset eq "" ? "-" : [format %.1f $offset]}]]
    set worst_setup [expr {min($worst_setup, $setup_slow, $setup_fast)}]
    set worst_hold [expr {min($worst_hold, $hold_slow, $hold_fast)}]
}
close $report
# Paths of the narrowest windows
set paths [open $out/window_paths.txt w]
foreach row [lrange [lsort -real -index 0 $rows] 0 2] {
    set port [get_ports [lindex $row 1]]
    set range [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {side scene} {max slow min slow_undriven min fast_undriven} {
        with_output_to_variable text [list report_checks $range $port -path_delay $side -scene $scene \
            -digits 1 -fields {cap slew}]
        puts $paths $text
    }
}
close $paths

set windows [lmap row $rows {lindex $row 0}]
puts [format "window: %d ports, narrowest window %.1f ps, worst setup %.1f ps, worst undriven hold %.1f ps" \
    [llength $rows] [tcl::mathfunc::min {*}$windows] $worst_setup $worst_hold]
