# Scan chains stitched by location, and the scan_en buffer tree

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
set out $::env(OUT)

read_db $out/3_spares.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Clock of a scan flop
# Traced back from its clock pin through clock gates, buffers and inverters to
# a clock port.
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set port [clock_port [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} {
        fail "scan flop [$inst getName] has no clock port"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst $x $y]
}

# Chains per clock
# Each clock gets one chain, and each further chain goes to the clock whose
# chains are then longest, so that the longest chain is as short as it can be
# with one clock to a chain.
set chains_of {}
foreach port [dict keys $flops] {
    dict set chains_of $port 1
}
for {set spare [expr {$chain_count - [dict size $flops]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    foreach port [dict keys $flops] {
        set length [expr {ceil(double([llength [dict get $flops $port]]) / [dict get $chains_of $port])}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $port
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}

# Order by location
# A clock's flops are cut west to east into strips of equal count, one per
# chain. A chain runs north up the west half of its strip and back south down
# the east half, so that both of its ends lie near its south-edge pins.
set chains {}
dict for {port members} $flops {
    set members [lsort -integer -index 1 $members]
    set count [dict get $chains_of $port]
    set total [llength $members]
    for {set c 0} {$c < $count} {incr c} {
        set strip [lrange $members [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set order [lmap member [concat $up $down] {lindex $member 0}]
        set centre_x [expr {([lindex $strip 0 1] + [lindex $strip end 1]) / 2.0}]
        lappend chains [list $centre_x $port $order]
    }
}
set chains [lsort -real -index 0 $chains]

# Stitch
# Chain i runs from scan_in[i] to scan_out[i]. Each flop's QN drives the next
# SI, so every stage inverts. scan_out[i] leaves its tie-low for the last
# flop's QN, and the tie and any buffers behind it go.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        if {$driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
            return
        }
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

set listing [open $out/scan_chains.txt w]
puts $listing "# chain position clock instance (as in the netlist, without escapes)"
puts $listing "# Shift enters at scan_in\[chain\], position 0 first. Each SDFH stage shifts"
puts $listing "# out QN, the complement of what it took in."
set index 0
foreach chain $chains {
    lassign $chain centre_x port order
    set previous [port_net scan_in\[$index\]]
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_qn]
            [$inst findITerm QN] connect $previous
        }
        puts $listing "$index $position $port [string map {\\ {}} [$inst getName]]"
        incr position
    }
    set output [$block findBTerm scan_out\[$index\]]
    set tied [$output getNet]
    $output disconnect
    remove_dead_drivers $tied
    $output connect $previous
    puts [format "scan: chain %2d on %-8s %5d flops, strip centre x %.1f um" $index $port $position [expr {$centre_x / $dbu}]]
    incr index
}
close $listing

# scan_en tree
# Loads are grouped by location, 24 to a buffer, level by level until one
# buffer beside the pin drives the rest. scan_en is held by case analysis in
# the functional mode, so repair would leave its fanout alone.
set fanout 24
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_fanout 8
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend loads [list $iterm $x $y]
}
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
    # Above the leaves the buffers are spread over the die, so they get a
    # stronger cell and fewer loads, to keep their slew inside the limit.
    if {$level > 0} {
        set fanout $trunk_fanout
        set buffer_master $trunk_master
    }
    set groups [expr {int(ceil(double([llength $loads]) / $fanout))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set loads [lsort -integer -index 1 $loads]
    set next {}
    set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
    for {set c 0} {$c < [llength $loads]} {incr c $per_column} {
        set column [lsort -integer -index 2 [lrange $loads $c [expr {$c + $per_column - 1}]]]
        for {set g 0} {$g < [llength $column]} {incr g $fanout} {
            set group [lrange $column $g [expr {$g + $fanout - 1}]]
            set name scan_en_l${level}_$buffers
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm Y] connect $net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr buffers
        }
    }
    set loads $next
    incr level
}
# Root buffer beside the pin
# The port's own driver is weak, and the top buffers sit in the middle of
# their loads, far from the pin, which left their inputs at 0.64 ns of slew.
# A strong buffer at the pin drives that long net instead.
set pin_box [[$block findBTerm scan_en] getBBox]
set root [odb::dbInst_create $block $trunk_master scan_en_root]
set root_net [odb::dbNet_create $block scan_en_root_net]
[$root findITerm Y] connect $root_net
foreach load $loads {
    set iterm [lindex $load 0]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $root_net
}
[$root findITerm A] connect $scan_enable
set core_box [$block getCoreArea]
$root setLocation [$pin_box xMin] [$core_box yMin]
$root setPlacementStatus PLACED
incr buffers
incr level

# Repair does not time scan_en, which case analysis holds in both modes, and
# left weak inverters on it that broke the slew limit, so the tree is kept
# as built.
foreach net [$block getNets] {
    if {[string match scan_en_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
$scan_enable setDoNotTouch 1
if {$::setting(scan_enable_buffers_fixed)} {
    foreach inst [$block getInsts] {
        if {[string match scan_en_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
puts "scan: scan_en drives $buffers buffers over $level levels"


global_connect
check_supplies floorplan
read_constraints $::env(SDC) $out/3_stitch_sdc.log
check_endpoints $out/3_stitch_check_setup.log 0

write_db $out/3_stitch.odb
