# Kit-update ECO on the routed base, before fill

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $flow_dir/extracted.tcl
set out $::env(OUT)

read_db $::env(BASE)
set ::clock_tree_built 1
read_modes 7_eco
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
pad_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Base wires under the new rules
# The base is extracted before any cell changes, while every pin still meets
# its wire. The withdrawn cells have no timing in the new libraries, so
# timing waits until they are replaced.
set_via_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/7_eco_base.spef

# Withdrawn cells
set stream [open $::env(FLOW_HOME)/withdrawn.txt]
set withdrawn [lsearch -all -inline -not [split [read $stream] \n] {}]
close $stream
if {[llength $withdrawn] == 0} {
    fail "no withdrawn cell listed in $::env(FLOW_HOME)/withdrawn.txt"
}

# Base placement
# Every cell's master and place before the ECO, so that the legalizer moves
# only what the ECO changed and only the nets of those cells are rerouted.
set base {}
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc changed_cells {} {
    global base block
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base $name]
                || [lindex [dict get $base $name] 0] ne [[$inst getMaster] getName]
                || [lrange [dict get $base $name] 1 2] ne [$inst getLocation]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Legalize what changed
# Cells that stay are locked around the legalizer, and PLACED again after it.
proc legalize_changed {} {
    global block
    set changed {}
    foreach inst [changed_cells] {
        dict set changed [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [dict size $changed]
}

proc master {name} {
    set cell [[ord::get_db] findMaster $name]
    if {$cell eq "NULL" || [get_lib_cells -quiet $name] eq ""} {
        fail "replacement cell $name is not in the updated kit"
    }
    return $cell
}

proc add_cell {name master_name location} {
    global block
    set inst [odb::dbInst_create $block [master $master_name] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Replacement
# XOR and XNOR go to drive 2, which has the same pins. The adders are rebuilt
# from a majority gate for the inverted carry and two XOR gates for the
# inverted sum, and the latches and clock gates keep their cell at RVT.
global_route -start_incremental
set counts {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell ni $withdrawn} {
        continue
    }
    if {![regexp {^([A-Za-z0-9]+?)(xp\d+|x\d+\w*)_ASAP7_75t_(\w+)$} $cell -> kind drive vt]} {
        fail "unexpected cell name $cell"
    }
    dict incr counts $cell
    set name [$inst getName]
    set location [$inst getLocation]
    switch -regexp -- $kind {
        {^X(N)?OR2$} {
            $inst swapMaster [master ${kind}x2_ASAP7_75t_$vt]
        }
        {^FA$} {
            set a [net_of $inst A]
            set b [net_of $inst B]
            set carry_in [net_of $inst CI]
            set carry_n [net_of $inst CON]
            set sum_n [net_of $inst SN]
            odb::dbInst_destroy $inst
            if {$carry_n ne "NULL"} {
                set majority [add_cell ${name}_carry MAJIxp5_ASAP7_75t_$vt $location]
                foreach {pin net} [list A $a B $b C $carry_in Y $carry_n] {
                    [$majority findITerm $pin] connect $net
                }
            }
            if {$sum_n ne "NULL"} {
                set half [odb::dbNet_create $block ${name}_half_sum]
                set first [add_cell ${name}_sum_ab XOR2x2_ASAP7_75t_$vt $location]
                set second [add_cell ${name}_sum XNOR2x2_ASAP7_75t_$vt $location]
                foreach {pin net} [list A $a B $b Y $half] {
                    [$first findITerm $pin] connect $net
                }
                foreach {pin net} [list A $half B $carry_in Y $sum_n] {
                    [$second findITerm $pin] connect $net
                }
            }
        }
        {^HA$} {
            set a [net_of $inst A]
            set b [net_of $inst B]
            set carry_n [net_of $inst CON]
            set sum_n [net_of $inst SN]
            odb::dbInst_destroy $inst
            if {$carry_n ne "NULL"} {
                set nand [add_cell ${name}_carry NAND2xp5_ASAP7_75t_$vt $location]
                foreach {pin net} [list A $a B $b Y $carry_n] {
                    [$nand findITerm $pin] connect $net
                }
            }
            if {$sum_n ne "NULL"} {
                set xnor [add_cell ${name}_sum XNOR2x2_ASAP7_75t_$vt $location]
                foreach {pin net} [list A $a B $b Y $sum_n] {
                    [$xnor findITerm $pin] connect $net
                }
            }
        }
        {^(DHL|DLL|ICG)$} {
            $inst swapMaster [master ${kind}${drive}_ASAP7_75t_R]
        }
        default {
            fail "no replacement rule for withdrawn cell $cell"
        }
    }
}
dict for {cell count} $counts {
    puts "eco: replaced $count $cell"
}
set left [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] \
    "^([join $withdrawn |])\$"]
if {[llength $left]} {
    fail "[llength $left] withdrawn cells left, such as [lindex $left 0]"
}
puts "eco: [legalize_changed] cells replaced and legalized"

# Timing under the new capacitance
# The base's extracted wires stand for every net; the nets of rebuilt adders
# fall back to estimates.
read_spef $out/7_eco_base.spef
foreach scene $scenes {
    puts [format "eco: %s corner on the base wires, setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Repair
repair_design
repair_timing -setup -setup_margin 10
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells
puts "eco: [legalize_changed] cells changed in all"
check_placement -verbose
foreach scene $scenes {
    puts [format "eco: %s corner after repair, setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Wires of what changed
# A net keeps its wire unless one of its cells is new, resized or moved.
set touched {}
foreach inst [changed_cells] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route \
    -output_drc $out/7_eco_drc.rpt \
    -droute_end_iter 64 \
    -droute_time_limit 2400 \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
if {$violations > 0} {
    write_db $out/7_eco_failed.odb
    fail "$violations routing violations left, in $out/7_eco_drc.rpt"
}
write_db $out/7_eco.odb
