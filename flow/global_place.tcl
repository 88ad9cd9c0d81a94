# Timing-driven global placement at 1.0 GHz

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
source $flow_dir/macro_gates.tcl
set out $::env(OUT)

read_db $out/3_scan_swap.odb
read_constraints $::env(SDC) $out/3_gpl_sdc.log
source $platform_dir/setRC.tcl
if {$::setting(macro_gate_clock_latency) ne ""} {
    set gates [macro_gate_clock_latency [expr {$::setting(macro_gate_clock_latency)}]]
    puts "global placement: clock latency $::setting(macro_gate_clock_latency) ps on $gates macro gates"
}

check_endpoints $out/3_gpl_check_setup.log 1
check_macros
check_supplies floorplan

# The 1.0 GHz core is 53% full, so a target density of 0.6 spreads the cells
# over most of the free rows and keeps room for repair and the tree.
global_placement -timing_driven -routability_driven -skip_io -density $::setting(placement_density)

# Port registers at their pins
# A TLP input that only feeds flops has them moved beside its pin, and so has
# the flop behind tlp_ready, so that the root port's driver sees a short net.
# A pin beside a macro channel keeps its register where the placer put it.
if {$::setting(port_registers_at_pins)} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set channels [lmap blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        $blockage getBBox
    }]
    set moved 0
    set at_pins {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![string match tlp_* $port] || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$bterm getNet]
        set flops {}
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![$master isSequential] || [$master isBlock] || [[$iterm getMTerm] getName] ne "D"} {
                    set flops {}
                    break
                }
                lappend flops [$iterm getInst]
            }
        } else {
            set driver [$net getFirstOutput]
            while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
                set input [lindex [lmap iterm [[$driver getInst] getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set iterm
                }] 0]
                set driver [expr {$input eq "" ? "NULL" : [[$input getNet] getFirstOutput]}]
            }
            if {$driver ne "NULL"} {
                lappend flops [$driver getInst]
            }
        }
        if {![llength $flops]} {
            continue
        }
        set pin_box [$bterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set x [$core xMin]
        set inside 0
        foreach box $channels {
            if {$x >= [$box xMin] && $x < [$box xMax] && $pin_y >= [$box yMin] && $pin_y < [$box yMax]} {
                set inside 1
            }
        }
        if {$inside} {
            continue
        }
        foreach flop $flops {
            lappend at_pins [list $pin_y $flop]
        }
    }

    # The pins stand 0.18 um apart, closer than the rows, so the registers
    # go into two columns, alternately by height, and legalization need not
    # move them far.
    foreach entry [lsort -integer -index 0 $at_pins] {
        lassign $entry pin_y flop
        set master [$flop getMaster]
        set x [expr {[$core xMin] + ($moved % 2) * ([$master getWidth] + round(0.108 * [$block getDbUnitsPerMicron]))}]
        $flop setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
        $flop setPlacementStatus PLACED
        incr moved
    }
    puts "global placement: $moved port registers moved to their pins"
}

# Macro gates beside their pins
if {$::setting(macro_gates_at_pins)} {
    puts "global placement: [place_macro_gates $::setting(macro_gate_cell)] macro gates moved beside their pins"
}

estimate_parasitics -placement
puts [format "global placement: worst setup slack %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
macro_gate_enable_slack 3_gpl

write_db $out/3_gpl.odb
