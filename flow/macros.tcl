# Macro placement, keep-outs and taps

set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
source $flow_dir/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach settings_file $::env(FLOW_SETTINGS) {
        source $settings_file
    }
}
set out $::env(OUT)
set_thread_count $::env(THREADS)

read_db $out/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Macros by master, then by role
set banks {}
set data {}
set byte_enables {}
set requests {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {$master eq "fakeram7_256x32"} {
        lappend banks $inst
    } elseif {$master ne "fakeregfile_128x64"} {
        continue
    } elseif {[regexp {data\[?(\d+)} $name -> index]} {
        lappend data [list $index $inst]
    } elseif {[regexp {(^|[._])(be|byte_enable)} $name]} {
        lappend byte_enables $inst
    } else {
        lappend requests $inst
    }
}
set data [lmap pair [lsort -integer -index 0 $data] {lindex $pair 1}]
if {[llength $banks] != 4 || [llength $data] != 8 || [llength $byte_enables] != 1 || [llength $requests] != 1} {
    fail "expected 4 steering banks, 8 data, 1 byte-enable and 1 request macro, found\
        [llength $banks], [llength $data], [llength $byte_enables], [llength $requests]"
}

# Tracker rows
# Five macros to a row, flush with the north and south core edges and centred
# west to east. Each is mirrored (MY) so that its M4 pins face east, toward
# the data-send and request logic, into a 6 um channel of its own. The north
# row holds data 4 to 7 and the request macro, the south row data 0 to 3 and
# the byte enables; the macro read at issue and the one read with the data sit
# at the east end.
set site 0.054
set m4_pitch 0.048
set channel 6.0
set macro_width [expr {double([[[lindex $data 0] getMaster] getWidth]) / $dbu}]
set tracker_height [expr {double([[[lindex $data 0] getMaster] getHeight]) / $dbu}]
# The pitch is a whole number of 0.432 um steps, so that every tracker column
# meets the M5 track grid at the same offset. With a site-rounded pitch the
# router could not reach one column's M4 pins past the ends of the macro's own
# M4 supply rails (641 violations, all at that column).
set pitch [expr {0.432 * ceil(($macro_width + $channel) / 0.432)}]
set row_width [expr {4 * $pitch + $macro_width}]
set tracker_x0 [expr {$site * round(($core_x0 + $core_x1 - $row_width) / 2 / $site)}]

# Steering-bank row extent, needed first where the tracker must clear it
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set bank_pitch [expr {$site * ceil(($bank_width + $channel) / $site)}]
set bank_x0 [expr {$site * ceil(($core_x0 + $channel) / $site)}]
set bank_x1 [expr {$bank_x0 + 3 * $bank_pitch + $bank_width}]

# In a small core the centred rows reach the bank row. They then move east
# in whole 0.432 um steps, which keeps every column on the same M5 offset.
if {$::setting(tracker_bank_gap) ne ""} {
    set steps 0
    while {$tracker_x0 - $bank_x1 < $::setting(tracker_bank_gap) - 1e-6} {
        set tracker_x0 [expr {$tracker_x0 + 0.432}]
        incr steps
    }
    puts [format "macros: tracker rows moved east %d steps of 0.432 um, %.3f um clear of the steering banks" \
        $steps [expr {$tracker_x0 - $bank_x1}]]
}
set north_y [expr {$m4_pitch * floor(($core_y1 - $tracker_height) / $m4_pitch)}]
set south_y [expr {$m4_pitch * ceil($core_y0 / $m4_pitch)}]
set north_row [concat [lrange $data 4 7] $requests]
set south_row [concat [lrange $data 0 3] $byte_enables]
foreach north $north_row south $south_row k {0 1 2 3 4} {
    set x [expr {$tracker_x0 + $k * $pitch}]
    place_macro -macro_name [$north getName] -location [list $x $north_y] -orientation MY
    place_macro -macro_name [$south getName] -location [list $x $south_y] -orientation MY
}
set tracker_x1 [expr {$tracker_x0 + $row_width}]

# Steering banks
# A row at the north edge, west of the tracker. Each stays R0, so that its
# pins face west toward the decode stage into its own channel, the west-most
# one against the core edge. The row must end clear of the tracker.
set bank_y [expr {$m4_pitch * floor(($core_y1 - $bank_height) / $m4_pitch)}]
if {$bank_x1 > $tracker_x0 - 2.0} {
    fail [format "the steering banks end at x %.2f um, into the tracker at %.2f um" $bank_x1 $tracker_x0]
}
foreach bank $banks k {0 1 2 3} {
    place_macro -macro_name [$bank getName] -location [list [expr {$bank_x0 + $k * $bank_pitch}] $bank_y] -orientation R0
}
foreach inst [concat $banks $data $byte_enables $requests] {
    $inst setPlacementStatus FIRM
}
puts [format "macros: tracker rows x %.3f to %.3f, north row y %.3f, south row y %.3f, banks from x %.3f" \
    $tracker_x0 $tracker_x1 $north_y $south_y $bank_x0]
check_macros

# Halos
# Rows are cut 1.08 um (4 rows) around every macro, and the halo is also kept
# on each instance so that it stands in the DEF.
set halo 1.08
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $banks $data $byte_enables $requests] {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Channel mouths
# A soft blockage covers each pin channel and 5 um beyond the end that opens
# into the core, so that global placement leaves the pins' way in free and the
# legalizer can still put hold buffers there later.
set mouth 5.0
proc soft_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}
foreach k {0 1 2 3 4} {
    set x [expr {$tracker_x0 + $k * $pitch + $macro_width}]
    soft_blockage $x [expr {$north_y - $mouth}] [expr {$x + $channel}] $core_y1
    soft_blockage $x $core_y0 [expr {$x + $channel}] [expr {$south_y + $tracker_height + $mouth}]
}
foreach k {0 1 2 3} {
    set x [expr {$bank_x0 + $k * $bank_pitch}]
    soft_blockage [expr {max($core_x0, $x - $channel)}] [expr {$bank_y - $mouth}] $x $core_y1
}

# Taps
# The kit's tap cell every 25 um, also as the end cap of each row, so that a
# short row piece in a channel is tapped at both ends.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y $halo

write_db $out/2_macros.odb
