# Hold trim on the TLP inputs
# Hold padding on a TLP input is sized after the clock tree, on estimated
# clock wires. Where a later estimate leaves more hold than the margin at
# every functional corner, each delay cell before the port register is made
# smaller, from the register back, and the smallest is taken out, while hold
# stays above the margin. A port buffer that repair made a delay cell is a
# buffer again. A delay cell's fall delay at the slow corner is 2.3 times its
# delay at the fast corner, so each picosecond given back there is worth
# more than two of setup at the slow corner. The names of the nets whose pins
# changed are left in ::trimmed_nets.

proc register_hold {pin} {
    set worst ""
    foreach scene {slow fast slow_undriven fast_undriven} {
        set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -scene $scene]
        if {[llength $paths]} {
            set slack [get_property [lindex $paths 0] slack]
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
    }
    return $worst
}

proc trim_driver {pin} {
    get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc trim_cell_nets {cell} {
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            dict set ::trimmed_nets [get_full_name $net] 1
        }
    }
}

# A cell is only swapped for one no wider, so that nothing needs to move.
proc trim_swap {cell master} {
    set db [ord::get_db]
    set inst [[ord::get_db_block] findInst [get_name $cell]]
    if {[[$db findMaster $master] getWidth] > [[$inst getMaster] getWidth]} {
        return 0
    }
    replace_cell $cell $master
    return 1
}

proc trim_tlp_hold {margin} {
    set block [ord::get_db_block]
    set smaller {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
        HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
    set ::trimmed_nets {}
    set trimmed 0
    set removed 0
    set registers 0
    foreach bterm [$block getBTerms] {
        if {![string match tlp_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach pin [get_fanout -from [get_ports [$bterm getName]] -endpoints_only] {
            if {[catch {get_property $pin direction} direction] || $direction ne "input"} {
                continue
            }
            set hold [register_hold $pin]
            if {$hold eq "" || $hold <= $margin} {
                continue
            }
            incr registers
            set cell [trim_driver $pin]
            while {[llength $cell] == 1 && [regexp {^(HB[1-4]xp67|BUFx2)_ASAP7_75t_} [get_property $cell ref_name]]} {
                set upstream [trim_driver [get_pins -of_objects $cell -filter "direction == input"]]
                set name [get_name $cell]
                if {[string match port_buffer_* $name]} {
                    set from [get_property $cell ref_name]
                    if {$from ne "BUFx2_ASAP7_75t_R" && [trim_swap $cell BUFx2_ASAP7_75t_R]} {
                        if {[register_hold $pin] < $margin} {
                            replace_cell $cell $from
                        } else {
                            trim_cell_nets $cell
                            incr trimmed
                        }
                    }
                    break
                }
                while {[dict exists $smaller [get_property $cell ref_name]]} {
                    set from [get_property $cell ref_name]
                    if {![trim_swap $cell [dict get $smaller $from]]} {
                        break
                    }
                    if {[register_hold $pin] < $margin} {
                        replace_cell $cell $from
                        break
                    }
                    trim_cell_nets $cell
                    incr trimmed
                }

                # The smallest delay cell's loads move to its input net, and
                # come back if hold fails.
                if {[string match HB1xp67_* [get_property $cell ref_name]]} {
                    set inst [$block findInst $name]
                    set in_net [[$inst findITerm A] getNet]
                    set out_net [[$inst findITerm Y] getNet]
                    set loads [lmap iterm [$out_net getITerms] {
                        if {[$iterm getInst] eq $inst} continue
                        set iterm
                    }]
                    if {[llength $loads] && ![llength [$out_net getBTerms]]} {
                        foreach iterm $loads {
                            $iterm disconnect
                            $iterm connect $in_net
                        }
                        if {[register_hold $pin] < $margin} {
                            foreach iterm $loads {
                                $iterm disconnect
                                $iterm connect $out_net
                            }
                        } else {
                            dict set ::trimmed_nets [$in_net getName] 1
                            dict unset ::trimmed_nets [$out_net getName]
                            odb::dbInst_destroy $inst
                            odb::dbNet_destroy $out_net
                            incr removed
                        }
                    }
                }
                set cell $upstream
            }
        }
    }
    return [list $registers $trimmed $removed]
}
