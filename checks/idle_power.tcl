# Power of a routed layout at the TT corner, from the idle run's dump

proc fail {message} {
    puts "IDLE-POWER-FAIL: $message"
    exit 1
}

foreach name {LAYOUT SPEF SDC VCD WINDOW SCOPE KIT MACRO_LIBS OUT THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {LAYOUT SPEF SDC VCD} {
    if {![file readable $::env($name)]} {
        fail "$name $::env($name) cannot be read"
    }
}
set out $::env(OUT)
set min_annotated [expr {[info exists ::env(MIN_ANNOTATED)] ? $::env(MIN_ANNOTATED) : 0.99}]
set_thread_count $::env(THREADS)

# Libraries
# The TT corner of the updated kit in the order LVT, RVT, SLVT, then the macros
set lib_dir $::env(KIT)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_TT_*]]
    if {[llength $libraries] == 0} {
        fail "no $vt TT library in $lib_dir"
    }
    foreach library $libraries {
        read_liberty $library
    }
}
foreach library $::env(MACRO_LIBS) {
    read_liberty $library
}

read_db $::env(LAYOUT)
read_spef $::env(SPEF)

# Dump window in the dump's own time unit
set stream [open $::env(VCD)]
set header ""
while {[gets $stream line] >= 0} {
    append header " $line"
    if {[regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit]} {
        break
    }
    if {[string match {*$enddefinitions*} $line]} {
        break
    }
}
close $stream
if {![info exists step]} {
    fail "no \$timescale in $::env(VCD)"
}
set unit_ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
lassign $::env(WINDOW) window_start window_end
if {![string is double -strict $window_start] || ![string is double -strict $window_end]
        || $window_end <= $window_start} {
    fail "window '$::env(WINDOW)' is not a start and an end in ns"
}
set begin_step [expr {round($window_start / ($step * $unit_ns))}]
set end_step [expr {round($window_end / ($step * $unit_ns))}]
puts "idle-power: window $window_start to $window_end ns, steps $begin_step to $end_step of $step $unit"

# Activity of every connected pin from the dump
# It is read before the constraints and kept, because once clocks exist the
# timer gives every ungated clock pin its clock's own rate whatever the dump
# says. Those pins are then held against the dump below.
if {[catch {read_vcd -scope $::env(SCOPE) -nets -begin_time $begin_step -end_time $end_step $::env(VCD)} message]} {
    fail "the dump was not read: $message"
}
set connected 0
set from_dump [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
        continue
    }
    incr connected
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "vcd"} {
        dict set from_dump [get_full_name $pin] [list $density $duty]
    }
}
if {$connected == 0} {
    fail "no connected pin in $::env(LAYOUT)"
}

# Annotation
set annotated [dict size $from_dump]
set fraction [expr {double($annotated) / $connected}]
puts [format "idle-power: %d of %d connected pins annotated from the dump (%.2f%%)" \
    $annotated $connected [expr {100.0 * $fraction}]]
if {$fraction < $min_annotated} {
    fail [format "only %.2f%% of the pins annotated from the dump, below %.2f%%" \
        [expr {100.0 * $fraction}] [expr {100.0 * $min_annotated}]]
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Clock pins against the dump
# A clock pin that the dump shows at another rate (a stopped or gated branch
# that the timer still sees as clock) would be priced wrongly, so it fails.
set clock_pins 0
set differing {}
set origins [dict create]
foreach pin [get_pins -hierarchical *] {
    lassign [get_property $pin activity] density duty origin
    dict incr origins $origin
    if {$origin ne "clock"} {
        continue
    }
    incr clock_pins
    set name [get_full_name $pin]
    if {![dict exists $from_dump $name]} {
        lappend differing "$name (not in the dump)"
        continue
    }
    set dump_density [lindex [dict get $from_dump $name] 0]
    if {abs($density - $dump_density) > 0.01 * max($density, $dump_density)} {
        lappend differing [format "%s (clock %.4g, dump %.4g per s)" $name $density $dump_density]
    }
}
puts "idle-power: activity sources after the constraints: $origins"
puts "idle-power: $clock_pins pins take their clock's rate, [llength $differing] of them differing from the dump"
if {[llength $differing] > 0} {
    fail "clock pins whose rate differs from the dump: [join [lrange $differing 0 4] {, }]"
}

# Instances
file mkdir $out
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set macro_pins [open $out/macro_pins.tsv w]
puts $macro_pins "instance\tpin\ttoggles_per_s\tduty\torigin"
set total 0.0
set rows 0
foreach instance [get_cells *] {
    set name [string map {\\ {}} [get_full_name $instance]]
    set cell [get_property $instance ref_name]
    set power [sta::instance_power $instance $scene]
    puts $table [join [list $name $cell {*}$power] \t]
    set total [expr {$total + [lindex $power 3]}]
    incr rows
    if {[string match fake* $cell]} {
        foreach pin [get_pins -of_objects $instance] {
            lassign [get_property $pin activity] density duty origin
            puts $macro_pins [join [list $name [get_property $pin lib_pin_name] $density $duty $origin] \t]
        }
    }
}
close $table
close $macro_pins
puts [format "idle-power: %d instances, %.3f mW in all, table %s/instances.tsv" $rows [expr {$total * 1e3}] $out]
report_power > $out/summary.txt
puts "idle-power: done"
