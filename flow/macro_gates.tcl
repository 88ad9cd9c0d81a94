# Clock gates of the macros' clock pins

# Each clock gate whose output meets a macro's clock pin: {gate macro pin}
proc macro_gates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                lappend found [list [$driver getInst] $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

# Each gate beside its macro's pin, outside the halo, left for legalization,
# and made the given cell
proc place_macro_gates {cell} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set placed 0
    foreach entry [macro_gates] {
        lassign $entry gate macro pin
        if {$cell ne ""} {
            $gate swapMaster [[ord::get_db] findMaster $cell]
        }
        lassign [[$macro findITerm $pin] getAvgXY] - pin_x pin_y
        set box [$macro getBBox]
        set master [$gate getMaster]
        if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
            set x [expr {$pin_x - round(1.5 * $dbu) - [$master getWidth]}]
        } else {
            set x [expr {$pin_x + round(1.5 * $dbu)}]
        }
        $gate setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
        $gate setPlacementStatus PLACED
        incr placed
    }
    return $placed
}

# The ideal clock of each gate made earlier by the gate's own delay, so that
# the enable paths see the loss that the built tree will show
proc macro_gate_clock_latency {latency} {
    set pins {}
    foreach entry [macro_gates] {
        lappend pins [get_pins [[lindex $entry 0] getName]/CLK]
    }
    if {[llength $pins]} {
        set_clock_latency $latency $pins
    }
    return [llength $pins]
}

# Worst setup slack into the gates' enable pins
proc macro_gate_enable_slack {stage} {
    global out
    set pins {}
    foreach entry [macro_gates] {
        lappend pins [get_pins [[lindex $entry 0] getName]/ENA]
    }
    if {![llength $pins]} {
        return
    }
    set worst [sta::worst_slack -max]
    report_checks -path_delay max -to $pins -group_path_count 24 -endpoint_path_count 1 -digits 1 \
        -fields {slew cap fanout} > $out/${stage}_gate_enables.txt
    set slack ""
    foreach pin $pins {
        set path_slack [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
        if {$slack eq "" || $path_slack < $slack} {
            set slack $path_slack
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "gates: %s, %d macro gate enables, worst setup slack %.1f ps at %s (design worst %.1f ps)" \
        $stage [llength $pins] $slack $worst_pin $worst]
}
