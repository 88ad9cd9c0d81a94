# Stops that every stage through global placement shares

proc fail {message} {
    puts "FLOW-FAIL: $message"
    exit 1
}

# Constraints that match nothing
# OpenSTA only warns on an object that is not found, or on an exception whose
# list came out empty, so the reading is captured and any such warning stops.
proc read_constraints {sdc log} {
    tee -quiet -file $log [list read_sdc $sdc]
    set stream [open $log]
    set text [read $stream]
    close $stream
    set misses [regexp -all -inline -line {^.*(not found|does nothing|matches nothing|empty).*$} $text]
    if {[llength $misses]} {
        puts $text
        fail "[llength $misses] constraint(s) in $sdc match nothing"
    }
    puts "constraints: $sdc read, every object found"
}

# Spare flop pins
# A spare flop has its clock and data tied low by a tie cell of its own
# cluster, so it is unclocked and its data pin unconstrained. Only such a pin
# is accepted.
proc is_tied_spare_pin {name} {
    if {![regexp {^(spare_c\d+_dff\d+)/(CLK|D)$} $name -> inst_name pin_name]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getMaster]
        }
    }
    return [expr {[llength $drivers] == 1 && [string match TIELO* [[lindex $drivers 0] getName]]}]
}

# Unconstrained endpoints
# Before the chains are stitched, the scan inputs of the scan flops are open
# and are left out of the count when unstitched is 1.
proc check_endpoints {log unstitched} {
    tee -quiet -file $log { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
    set stream [open $log]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    set faults {}
    set open_inputs 0
    set spare_pins 0
    set bounded {}
    set header ""
    foreach line $lines {
        set name [string trim $line]
        if {[regexp {^\S} $line]} {
            set header $line
            continue
        }
        if {$unstitched && [regexp {/SI$} $name]} {
            incr open_inputs
            continue
        }
        if {[is_tied_spare_pin $name]} {
            incr spare_pins
            continue
        }
        # An asynchronous input bounded by set_max_delay alone is listed as an
        # unconstrained endpoint, though its path is timed; such an endpoint
        # passes.
        set paths {}
        if {[string match "*unconstrained endpoints*" $header]} {
            set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {$object eq ""} {
                set object [get_ports -quiet $name]
            }
            if {$object ne ""} {
                set paths [find_timing_paths -to $object -path_delay max]
            }
        }
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e20} {
            lappend bounded $name
        } else {
            lappend faults $line
        }
    }
    set headers [llength [lsearch -all -regexp $lines {^\S}]]
    if {[llength $faults] || ($headers && $open_inputs == 0 && [llength $bounded] == 0)} {
        puts [join $faults \n]
        set first [lmap line [lrange $faults 0 2] {string trim $line}]
        fail "check_setup reports [llength $faults] unconstrained endpoint(s), unclocked register(s) or loop(s), such as [join $first {, }]"
    }
    if {[llength $bounded]} {
        puts "endpoints: bounded by set_max_delay alone: [join $bounded {, }]"
    }
    if {$spare_pins} {
        puts "endpoints: $spare_pins pins of spare flops tied low, unclocked by design"
    }
    if {$open_inputs} {
        puts "endpoints: every endpoint constrained but $open_inputs scan inputs, stitched later"
    } else {
        puts "endpoints: every endpoint constrained"
    }
}

# Macro legality
# Each macro must be placed and fixed inside the core, on the manufacturing
# grid, in R0 or MY (its pins then face a channel), and clear of every other.
proc check_macros {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set boxes {}
    set errors 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            puts "macro $name is [$inst getPlacementStatus], not fixed"
            incr errors
        }
        if {[$inst getOrient] ni {R0 MY}} {
            puts "macro $name is turned [$inst getOrient]"
            incr errors
        }
        foreach value $corners {
            if {$value % $grid} {
                puts "macro $name is off the manufacturing grid"
                incr errors
                break
            }
        }
        lassign $corners x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            puts "macro $name leaves the core"
            incr errors
        }
        foreach {other other_box} $boxes {
            lassign $other_box u0 v0 u1 v1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                puts "macro $name overlaps $other"
                incr errors
            }
        }
        lappend boxes $name $corners
    }
    if {$errors} {
        fail "$errors macro fault(s)"
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Supply connections
# Every instance's supply pins must sit on VDD or VSS, and each net's grid
# must hang together and reach its pins on M9. Cells that are not yet legal
# touch no rail, so between global and detailed placement only the grid
# itself is checked (grid "floorplan"); grid "placed" checks the cells too.
proc check_supplies {grid} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {$open < 10} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                }
                incr open
            }
        }
    }
    if {$open} {
        fail "$open supply pin(s) unconnected"
    }
    set options [expr {$grid eq "floorplan" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options} result] || $result == 0} {
            fail "the $net grid is open"
        }
    }
    puts "supplies: every supply pin connected"
}
