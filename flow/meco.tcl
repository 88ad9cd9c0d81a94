# Revision 1.2 in metal: the change list applied to the kit-update layout

set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
set out $::env(OUT)

read_db $::env(START)
set block [ord::get_db_block]
set spare_pattern {^spare_c[0-9]+_[a-z]+[0-9]+$}
set tie_pattern {^spare_c[0-9]+_low[0-9]+$}

# Change list
set used {}
set connects {}
set stream [open $::env(CHANGES)]
set number 0
foreach line [split [read $stream] \n] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} {
        continue
    }
    switch -- [lindex $words 0] {
        use {
            if {[llength $words] < 3} {
                fail "change list line $number: use needs a spare and a role"
            }
            dict set used [lindex $words 1] [lrange $words 2 end]
        }
        connect {
            if {[llength $words] != 4} {
                fail "change list line $number: connect needs an instance, a pin and a net"
            }
            lappend connects [lrange $words 1 3]
        }
        default {
            fail "change list line $number not understood: $line"
        }
    }
}
close $stream

# Used spares
# Only the spares that the change uses, and their cluster's tie nets, lose
# dont_touch.
dict for {name role} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp $spare_pattern $name]} {
        fail "change list uses $name, which is no spare cell of the layout"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [regexp $tie_pattern [$net getName]]} {
            $net setDoNotTouch 0
        }
    }
}

# Connections
# A pin may join a dont_touch net, such as a scan enable leaf, which keeps
# the attribute, but may leave one only if it is a used spare's tie net.
# DEF carries no dont_touch, so the list is written for the finish stage.
set changed {}
foreach connect $connects {
    lassign $connect inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "change list names $inst_name, which is not in the layout"
    }
    if {[regexp $spare_pattern $inst_name] && ![dict exists $used $inst_name]} {
        fail "change list connects $inst_name without a use line"
    }
    if {[$inst isDoNotTouch]} {
        fail "change list connects $inst_name, which is dont_touch"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        fail "$inst_name has no pin $pin_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            fail "$inst_name/$pin_name is on $net_name already"
        }
        if {[$old isDoNotTouch]} {
            fail "$inst_name/$pin_name leaves [$old getName], which is dont_touch"
        }
        dict set changed [$old getName] $old
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch 1
        puts "meco: $inst_name/$pin_name joins $net_name, which keeps dont_touch"
    } else {
        $iterm connect $net
    }
    dict set changed $net_name $net
}

# Every input of a used spare must have left its tie net
dict for {name role} $used {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [regexp $tie_pattern [$net getName]]} {
            fail "$name/[[$iterm getMTerm] getName] of a used spare is still tied to [$net getName]"
        }
    }
}

# Every changed net has one driver and a load, or is a tie net
set report [open $out/meco_nets.txt w]
dict for {name net} $changed {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || ($loads == 0 && ![regexp $tie_pattern $name])} {
        fail "$name has $drivers drivers and $loads loads after the change"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report $name
}
close $report
puts "meco: [dict size $used] spare cells used, [llength $connects] pins moved, [dict size $changed] nets to route"

# Scan chains
# A used spare flop whose output reaches a chain flop's scan input joins the
# chain just ahead of that flop.
set chains {}
set stream [open $::env(CHAINS)]
set header {}
foreach line [split [string trimright [read $stream] \n] \n] {
    if {[string match "#*" $line]} {
        lappend header $line
    } else {
        lappend chains $line
    }
}
close $stream
dict for {name role} $used {
    set inst [$block findInst $name]
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set clock [[[$inst findITerm CLK] getNet] getName]
    foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne "SI"} {
            continue
        }
        set next [string map {\\ {}} [[$iterm getInst] getName]]
        set index [lsearch -regexp $chains "^\\d+ \\d+ \\S+ [string map {[ \\[ ] \\] $ \\$ . \\.} $next]\$"]
        if {$index < 0} {
            fail "$next, which $name feeds, is in no scan chain"
        }
        lassign [lindex $chains $index] chain position chain_clock
        if {![string match "*$chain_clock*" $clock]} {
            fail "$name is clocked by $clock but joins a $chain_clock chain"
        }
        set chains [linsert $chains $index "$chain $position $chain_clock $name"]
        set renumbered {}
        foreach line $chains {
            lassign $line this_chain this_position this_clock this_inst
            if {$this_chain == $chain && $this_position >= $position && $this_inst ne $name} {
                incr this_position
            }
            lappend renumbered "$this_chain $this_position $this_clock $this_inst"
        }
        set chains $renumbered
        puts "meco: $name joins chain $chain at position $position, ahead of $next"
    }
}
set stream [open $out/scan_chains.txt w]
puts $stream [join [concat $header $chains] \n]
close $stream

set stream [open $out/meco_dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $stream "instance [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $stream "net [$net getName]"
    }
}
close $stream

write_def $out/meco_edit.def
