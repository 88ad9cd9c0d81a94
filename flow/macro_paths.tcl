# Worst setup path into each macro of a placed design, and from the input
# buffer's lookup into the steering banks

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/macro_gates.tcl

read_db $::env(LAYOUT)
read_constraints $::env(SDC) $::env(REPORT).sdc.log
source $platform_dir/setRC.tcl
if {$::setting(macro_gate_clock_latency) ne ""} {
    macro_gate_clock_latency [expr {$::setting(macro_gate_clock_latency)}]
}
estimate_parasitics -placement

set stream [open $::env(REPORT) w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set pins [get_pins -quiet [string map {\\ \\\\} $name]/*]
    set inputs [lmap pin $pins {
        if {[get_property $pin direction] ne "input"} continue
        set pin
    }]
    set path [lindex [find_timing_paths -to $inputs -path_delay max] 0]
    if {$path eq ""} {
        fail "no setup path into $name"
    }
    set line [format "macro-paths: %-50s %7.1f ps from %s" [string map {\\ ""} $name] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    puts $line
    puts $stream $line
}
close $stream
