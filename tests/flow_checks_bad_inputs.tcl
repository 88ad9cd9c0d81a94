# One spoiled input a run, chosen by CASE; the flow's own check must stop it

set flow_dir flow
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set out $::env(OUT)

read_db $out/3_scan_swap.odb
set block [ord::get_db_block]

switch $::env(CASE) {
    constraint {
        set sdc $out/bad_constraint.sdc
        set stream [open $sdc w]
        puts $stream "source [file normalize $::env(SDC)]"
        puts $stream "set_false_path -to \[get_pins no_such_register/D\]"
        close $stream
        read_constraints $sdc $out/bad_constraint.log
    }
    endpoint {
        set sdc $out/bad_endpoint.sdc
        set stream [open $sdc w]
        puts $stream "create_clock -name clk_core -period 1000 \[get_ports clk_core\]"
        puts $stream "create_clock -name clk_apb -period 10000 \[get_ports clk_apb\]"
        close $stream
        read_constraints $sdc $out/bad_endpoint.log
        check_endpoints $out/bad_endpoint_check_setup.log 1
    }
    macro {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
                $inst setPlacementStatus PLACED
                $inst setOrient R180
                break
            }
        }
        check_macros
    }
    supply {
        foreach inst [$block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]]} {
                [$inst findITerm VDD] disconnect
                break
            }
        }
        check_supplies floorplan
    }
}

puts "not caught: $::env(CASE)"
exit 0
