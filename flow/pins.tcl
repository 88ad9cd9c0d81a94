# Pins by edge, in bus order and spread over each edge's free span

set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

read_db $out/2_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Port bits matching a pattern, lowest index first
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Nearest track of a layer to a coordinate across the edge
proc nearest_track {layer_name position} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set index [expr {round(($position * $dbu - $origin) / double($step))}]
    return [expr {double($origin + $index * $step) / $dbu}]
}

# Spread ports evenly from lo to hi along an edge
# Pins alternate over the given layers, and on each layer stay at least two
# tracks apart, or the edge does not hold them and the stage stops.
proc spread_pins {names edge lo hi layers} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($hi - $lo) / $count}]
    set block [ord::get_db_block]
    set room 0
    foreach layer_name $layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set least [expr {2.0 * [$layer getPitch] / [$block getDbUnitsPerMicron]}]
        incr room [expr {int(($hi - $lo) / $least)}]
        if {$step * [llength $layers] < $least} {
            fail [format "%d pins do not fit %.1f um of the %s edge on %s" $count [expr {$hi - $lo}] $edge $layers]
        }
    }
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set i 0
    foreach name $names {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set along [nearest_track $layer [expr {$lo + ($i + 0.5) * $step}]]
        set width [expr {$layer in {M6 M7} ? 0.032 : 0.024}]
        switch $edge {
            west  { set location [list 0.1 $along]; set size [list 0.2 $width] }
            east  { set location [list [expr {double([$die xMax]) / $dbu - 0.1}] $along]; set size [list 0.2 $width] }
            south { set location [list $along 0.1]; set size [list $width 0.2] }
            north { set location [list $along [expr {double([$die yMax]) / $dbu - 0.1}]]; set size [list $width 0.2] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr i
    }
    puts [format "pins: %4d on the %-5s edge over %6.1f um (room for %d), %.3f um apart, on %s" \
        $count $edge [expr {$hi - $lo}] $room $step [join $layers " and "]]
}

# Tracker span on the north and south edges
set tracker_x0 $core_x1
set tracker_x1 $core_x0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set tracker_x0 [expr {min($tracker_x0, double([[$inst getBBox] xMin]) / $dbu)}]
        set tracker_x1 [expr {max($tracker_x1, double([[$inst getBBox] xMax]) / $dbu)}]
    }
}

# West: TLP bus
# Control and header at the north end, near decode and the steering banks,
# then the payload from bit 511 down, so that the halves that the north and
# south tracker rows store come in at their own end.
set west [concat \
    [ports tlp_data*] \
    [lreverse [ports tlp_hdr*]] \
    tlp_eop tlp_sop tlp_ready tlp_valid]
spread_pins $west west $core_y0 $core_y1 {M4 M6}

# East: mesh stop
# The request port at the north end, beside the request macro, the byte
# enables at the south end, beside their macro, and the data halves at the
# end of the row that holds them.
set data_low [lrange [ports mesh_dat_data*] 0 255]
set data_high [lrange [ports mesh_dat_data*] 256 511]
set middle [concat \
    mesh_dat_valid [ports mesh_dat_txnid*] mesh_dat_crd \
    [ports mesh_req_crd*] \
    [ports mesh_rsp0_*] [ports mesh_rsp1_*] \
    [ports mesh_ack_*] mesh_link_up]
set request [lsearch -all -inline -not [ports mesh_req_*] mesh_req_crd*]
set east [concat [ports mesh_dat_be*] $data_low $middle $data_high $request]
spread_pins $east east $core_y0 $core_y1 {M4 M6}

# North: APB
# From the west core edge to the tracker, over the steering-bank row. The
# banks' channels open to the north edge, so these wires come down beside the
# banks to the APB registers under them.
set north [concat \
    [ports apb_paddr*] apb_psel apb_penable apb_pwrite \
    clk_apb rst_apb_n \
    [ports apb_pstrb*] [ports apb_pwdata*] [ports apb_prdata*] apb_pready apb_pslverr]
spread_pins $north north $core_x0 $tracker_x0 {M5 M7}

# South: core clock, reset and scan
# clk_core comes in on M7 up the tracker channel nearest the die centre, so
# that its trunk reaches the band between the rows without crossing a macro.
# Scan pins pair each chain's input and output, chains 0 to 7 west of the
# tracker row and 8 to 15 east of it, since chains are numbered west to east.
set centre [expr {$die_x1 / 2}]
set best ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || [[$inst getBBox] yMin] > [$core yMin]} {
        continue
    }
    set x [expr {double([[$inst getBBox] xMax]) / $dbu + 3.0}]
    if {$x < $tracker_x1 && ($best eq "" || abs($x - $centre) < abs($best - $centre))} {
        set best $x
    }
}
place_pin -pin_name clk_core -layer M7 -location [list [nearest_track M7 $best] 0.1] -pin_size {0.032 0.2} -force_to_die_boundary
puts [format "pins: clk_core on the south edge at x %.3f um" [nearest_track M7 $best]]

set scan_west {}
set scan_east {}
for {set i 0} {$i < 16} {incr i} {
    if {$i < 8} {
        lappend scan_west scan_in\[$i\] scan_out\[$i\]
    } else {
        lappend scan_east scan_in\[$i\] scan_out\[$i\]
    }
}
spread_pins [concat $scan_west scan_mode scan_en rst_core_n] south $core_x0 [expr {$tracker_x0 - 2.0}] {M5 M7}
spread_pins $scan_east south [expr {$tracker_x1 + 2.0}] $core_x1 {M5 M7}

# Every port placed
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set placed 0
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        puts "port [$bterm getName] has no pin"
        incr unplaced
    }
}
if {$unplaced} {
    fail "$unplaced port(s) without a pin"
}

write_db $out/2_pins.odb
