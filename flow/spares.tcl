# Spare cells for metal-only fixes, placed after global placement

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set out $::env(OUT)

read_db $out/3_gpl.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Plan
set kinds {}
set plan {}
set plan_file [open $::env(SPARE_PLAN)]
foreach line [split [read $plan_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch [llength $fields] {
        2 { dict set plan [lindex $fields 0] [lindex $fields 1] }
        3 {
            lassign $fields kind master count
            if {[$db findMaster $master] eq "NULL"} {
                fail "spare master $master is not in the libraries"
            }
            lappend kinds [list $kind $master $count]
        }
        default { fail "spare plan line not understood: $line" }
    }
}
close $plan_file
foreach key {pitch_um reach_um clusters} {
    if {![dict exists $plan $key]} {
        fail "spare plan has no $key"
    }
}
set pitch [expr {round([dict get $plan pitch_um] * $dbu)}]
set reach [expr {round([dict get $plan reach_um] * $dbu)}]

# Cluster layout
# A cluster takes two neighbouring rows, the cells in plan order and each row
# about half the cluster's width, ties last so they sit among their loads.
set cells {}
set cluster_width 0
foreach entry $kinds {
    lassign $entry kind master count
    if {[string match tie* $kind]} {
        continue
    }
    for {set k 0} {$k < $count} {incr k} {
        lappend cells [list $kind$k $master]
        incr cluster_width [[$db findMaster $master] getWidth]
    }
}
foreach entry $kinds {
    lassign $entry kind master count
    if {![string match tie* $kind]} {
        continue
    }
    for {set k 0} {$k < $count} {incr k} {
        lappend cells [list $kind$k $master]
        incr cluster_width [[$db findMaster $master] getWidth]
    }
}
set half_width [expr {$cluster_width / 2}]

# Free space
# Rows are already cut around the macros and their halos. Taps and the soft
# blockages over the macro channels and their mouths are kept clear as well.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 5] - [lindex $rows 0 0]}]

set obstacles {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# Cells packed west to east into one row from x, stepping past obstacles.
# Returns the placements, or nothing if they run past the row or the limit.
proc pack_row {row x limit names} {
    lassign $row y row_x0 row_x1 orient site y1
    set x [expr {$row_x0 + $site * int(ceil(double($x - $row_x0) / $site))}]
    set placed {}
    foreach name $names {
        set width [[[ord::get_db] findMaster [lindex $name 1]] getWidth]
        while {[overlaps $x $y [expr {$x + $width}] $y1]} {
            incr x $site
            if {$x + $width > $limit} {
                return {}
            }
        }
        if {$x + $width > $row_x1 || $x + $width > $limit} {
            return {}
        }
        lappend placed [list [lindex $name 0] [lindex $name 1] $x $y $orient]
        incr x $width
    }
    return $placed
}

# Both rows of a cluster whose centre lies near (cx, cy), searching rows
# outward from cy and positions outward from cx in site steps.
set split 0
set running 0
foreach cell $cells {
    incr running [[$db findMaster [lindex $cell 1]] getWidth]
    if {$running > $half_width} {
        break
    }
    incr split
}
set lower_cells [lrange $cells 0 [expr {$split - 1}]]
set upper_cells [lrange $cells $split end]

proc find_cluster {cx cy} {
    global rows lower_cells upper_cells half_width dbu
    set candidates {}
    foreach lower $rows {
        lassign $lower y x0 x1 orient site y1
        if {abs($y - $cy) > round(12.0 * $dbu)} {
            continue
        }
        foreach upper $rows {
            if {[lindex $upper 0] != $y1 || [lindex $upper 1] >= $x1 || [lindex $upper 2] <= $x0} {
                continue
            }
            set left [expr {max($x0, [lindex $upper 1])}]
            set right [expr {min($x1, [lindex $upper 2])}]
            set away [expr {abs($y - $cy) + max(0, $left - $cx, $cx - $right)}]
            lappend candidates [list $away $lower $upper $left $right]
        }
    }
    set slack [expr {round(3.0 * $dbu)}]
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate away lower upper left right
        if {$away > round(12.0 * $dbu)} {
            break
        }
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8} {
            set x [expr {$cx - $half_width / 2 + $shift * round(1.0 * $dbu)}]
            set x [expr {max($left, min($x, $right - $half_width))}]
            set limit [expr {min($right, $x + $half_width + $slack)}]
            set first [pack_row $lower $x $limit $lower_cells]
            if {$first eq ""} {
                continue
            }
            set second [pack_row $upper $x $limit $upper_cells]
            if {$second eq ""} {
                continue
            }
            return [concat $first $second]
        }
    }
    return {}
}

# Grid
# Nodes at the pitch over the core, offset by half a pitch from its edges.
# A node whose cluster finds no room within a few rows and microns is dropped,
# and the reach of every register is then checked below.
set core [$block getCoreArea]
set clusters {}
for {set cy [expr {[$core yMin] + $pitch / 2}]} {$cy < [$core yMax]} {incr cy $pitch} {
    for {set cx [expr {[$core xMin] + $pitch / 2}]} {$cx < [$core xMax]} {incr cx $pitch} {
        set cluster [find_cluster $cx $cy]
        if {$cluster eq ""} {
            continue
        }
        lappend clusters $cluster
        foreach cell $cluster {
            lassign $cell name master x y orient
            set width [[$db findMaster $master] getWidth]
            lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
        }
    }
}

puts "spares: [llength $clusters] clusters on the grid"

# Registers out of reach
# Each register farther than the reach from every cluster centre, less a
# margin for the cluster's own width and for legalization, gets a cluster at
# the nearest room to it.
set margin [expr {$half_width / 2 + round(2.0 * $dbu)}]
proc cluster_centre {cluster} {
    set xs [lmap cell $cluster {lindex $cell 2}]
    set ys [lmap cell $cluster {lindex $cell 3}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
        lassign [$inst getLocation] x y
        lappend registers [list [$inst getName] [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    }
}
proc on_rows {x y} {
    foreach row $::rows {
        lassign $row y0 x0 x1 orient site y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
proc in_blockage {x y} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set added 0
set skipped 0
foreach register $registers {
    lassign $register name rx ry
    set nearest ""
    foreach cluster $clusters {
        lassign [cluster_centre $cluster] cx cy
        set distance [expr {abs($rx - $cx) + abs($ry - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest ne "" && $nearest <= $reach - $margin} {
        continue
    }
    # Global placement can leave a cell over a macro or in a channel, where
    # legalization moves it later, so such a register gets no cluster of its
    # own here.
    if {![on_rows $rx $ry] || [in_blockage $rx $ry]} {
        incr skipped
        continue
    }
    set cluster [find_cluster $rx $ry]
    if {$cluster eq ""} {
        fail [format "no room for a spare cluster near register %s at (%.1f, %.1f) um" $name [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}]]
    }
    lappend clusters $cluster
    incr added
    foreach cell $cluster {
        lassign $cell cell_name master x y orient
        set width [[$db findMaster $master] getWidth]
        lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
    }
}

set planned [dict get $plan clusters]
if {[llength $clusters] != $planned} {
    fail "[llength $clusters] spare clusters ($added for registers out of reach), the plan says $planned"
}

# Instances
# Inputs go to the cluster's tie-low cells in turn, outputs stay open. The
# cells and their tie nets are fixed and kept from repair. The flops' clock
# pins are tied as well, so the clock tree never sees them.
set ties_per_cluster [lindex [lsearch -inline -index 0 $kinds tielo] 2]
set index 0
set area 0.0
foreach cluster $clusters {
    set prefix [format spare_c%02d $index]
    set tie_nets {}
    for {set k 0} {$k < $ties_per_cluster} {incr k} {
        set net [odb::dbNet_create $block ${prefix}_low$k]
        lappend tie_nets $net
    }
    set inputs 0
    set kept {}
    foreach cell $cluster {
        lassign $cell name master_name x y orient
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend kept $inst
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[regexp {^tielo(\d+)$} $name -> k]} {
            foreach term [$master getMTerms] {
                if {[$term getIoType] eq "OUTPUT"} {
                    [$inst findITerm [$term getName]] connect [lindex $tie_nets $k]
                }
            }
            continue
        }
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {SIGNAL CLOCK} || [$term getIoType] ne "INPUT"} {
                continue
            }
            [$inst findITerm [$term getName]] connect [lindex $tie_nets [expr {$inputs % $ties_per_cluster}]]
            incr inputs
        }
    }
    foreach object [concat $kept $tie_nets] {
        $object setDoNotTouch 1
    }
    incr index
}
global_connect

# Reach and share
set worst 0
set worst_register ""
set centres [lmap cluster $clusters {cluster_centre $cluster}]
foreach register $registers {
    lassign $register name rx ry
    set nearest ""
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($rx - $cx) + abs($ry - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_register $name
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set report [open $out/3_spares_summary.txt w]
foreach {name value} [list \
    clusters [llength $clusters] \
    clusters_for_reach $added \
    registers_off_rows_at_placement $skipped \
    cells [expr {[llength $clusters] * [llength $cells]}] \
    area_um2 [format %.1f $area] \
    share_of_cell_area_pct [format %.2f [expr {100.0 * $area / $cell_area}]] \
    worst_register_to_centre_um [format %.1f [expr {double($worst) / $dbu}]] \
    worst_register $worst_register] {
    puts "spares: $name $value"
    puts $report "$name $value"
}
close $report

write_db $out/3_spares.odb
