# Scan swap: every flop but the synchronizers becomes its scan twin

set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

read_db $out/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set sync_names [synchronizer_instances]
puts "scan: synchronizer instances [join $sync_names {, }]"

# Swap
# The twin takes the old instance's name and nets. SE goes to scan_en, whose
# buffer tree is built with the chains; SI stays open until then.
set swapped 0
set kept 0
set inverted 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    if {[is_synchronizer $name $sync_names]} {
        incr kept
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename ${name}_swapped
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
        if {$pin eq "Q"} {
            [$scan findITerm QN] connect $net
        } elseif {$pin eq "D" && [has_q_output $master_name]} {
            # A Q flop keeps its function through an inverter ahead of D.
            set inverted_net [odb::dbNet_create $block ${name}_d_n]
            set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] ${name}_d_inverter]
            [$inverter findITerm A] connect $net
            [$inverter findITerm Y] connect $inverted_net
            [$scan findITerm D] connect $inverted_net
            incr inverted
        } else {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan: $swapped flops swapped to scan twins, $inverted through an inverter on D, $kept synchronizer flops kept"
if {$swapped == 0} {
    fail "no flop was swapped"
}

global_connect
check_supplies floorplan

write_db $out/3_scan_swap.odb
