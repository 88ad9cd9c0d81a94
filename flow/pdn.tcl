# Power grid: M1/M2 rails, M5 straps to the macros, M8 and M9 mesh

set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

read_db $out/2_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M6 and M7 carry no straps and stay for signals that cross the tracker rows.
# The M5 to M8 stacks leave an M6 pad as tall as the M8 strap is wide, and M6
# may be at most 0.64 um wide across its direction (M6.W.2, 461 markers with
# 1.2 um straps), so M8 runs at 0.576 um on a 2.4 um pitch. That keeps the
# same metal share and holds the pitch over the tracker rows under 5 um. The
# M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.576 -spacing 0.624 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Stacked vias
# pdngen packs V6 and V7 at 34 nm, under the 45 nm that the deck wants, and
# V8 too tightly for the GDS check, so the cut pitches are set here.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Each macro's M4 supply rails get M5 straps at 2.16 um, four per net over a
# macro 8.36 um wide, stacked up to the M8 mesh. The halo, as wide as the
# macros' row keep-out, keeps the core straps off their pin edges.
define_pdn_grid -name tracker -macro -cells fakeregfile_128x64 -orient {R0 MY} \
    -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_stripe -grid tracker -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid tracker -layers {M4 M5}
add_pdn_connect -grid tracker -layers {M5 M8} -cut_pitch 0.078

define_pdn_grid -name banks -macro -cells fakeram7_256x32 -orient {R0 MY} \
    -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078

pdngen

check_supplies floorplan

# Grid over the macros
# Each macro needs two M5 straps or more of each net across its M4 rails, and
# each net's M8 straps over a tracker macro may stand at most 5 um apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set m5 0
        set m8 {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    continue
                }
                set layer [[$wire getTechLayer] getName]
                if {$layer eq "M5" && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
                        && [$wire yMax] - [$wire yMin] > [$box dy] / 2} {
                    incr m5
                }
                if {$layer eq "M8" && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
                    lappend m8 [expr {([$wire yMin] + [$wire yMax]) / 2}]
                }
            }
        }
        set widest 0
        foreach lower [lrange [lsort -integer $m8] 0 end-1] upper [lrange [lsort -integer $m8] 1 end] {
            set widest [expr {max($widest, $upper - $lower)}]
        }
        set tracker [expr {[[$inst getMaster] getName] eq "fakeregfile_128x64"}]
        if {$m5 < 2 || [llength $m8] < 2 || ($tracker && $widest > 5 * $dbu)} {
            puts [format "grid: %s %s has %d M5 straps, M8 up to %.2f um apart" [$inst getName] $net_name $m5 [expr {double($widest) / $dbu}]]
            incr faults
        }
    }
}
if {$faults} {
    fail "$faults macro supply net(s) short of straps"
}
puts "grid: every macro has two or more M5 straps a net, and M8 under 5 um apart over the tracker"

write_db $out/2_pdn.odb
