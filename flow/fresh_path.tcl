# Worst setup paths at the slow corner from the hazard filter's flops that
# decide the fresh-line priority (check_valid, key_fresh, held, key_target),
# on a routed database with its SPEF. Reads a database and writes only a
# report.

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
set out $::env(OUT)
file mkdir $out

read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_modes fresh
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)

set starts {}
foreach flop {check_valid key_fresh held key_target} {
    set pins [get_pins -quiet "u_back_end.u_hazard.${flop}*/CLK"]
    if {![llength $pins]} {
        fail "no flop u_back_end.u_hazard.$flop in the netlist"
    }
    lappend starts {*}$pins
}

set paths [find_timing_paths -from $starts -path_delay max -group_path_count 8 -endpoint_path_count 1 -scene slow]
if {![llength $paths]} {
    fail "no setup path from the fresh-line flops"
}
set stream [open $out/fresh_path.txt w]
foreach path $paths {
    set line [format "fresh-path: %7.1f ps from %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $stream $line
}
close $stream
