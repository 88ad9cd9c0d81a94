# Timing view of the routed block in one mode at one corner

# A view holds one mode. The functional views time the chip, and the shift
# views (SS and FF) its scan chains.
set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
if {$mode ni {func shift}} {
    puts "HANDOFF-FAIL: mode $mode is neither func nor shift"
    exit 1
}
if {![dict exists {ss SS tt TT ff FF} $corner]} {
    puts "HANDOFF-FAIL: corner $corner is none of ss, tt and ff"
    exit 1
}
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set_thread_count $::env(THREADS)

# Libraries of this corner alone
# With the slow libraries loaded beside the fast ones, the fast view took the
# slow corner's clock-to-output, which hides hold misses at the top. The
# groups are the layout's, LVT first since the first library read sets the
# units. The macros have a typical view only, which every corner takes.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_${corner_tag}_nldm_*.lib*]
}
# RVT gives the flops, the clock tree and the spare cells
foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_${corner_tag}_nldm_*.lib*]
}
foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_${corner_tag}_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Layout, parasitics and constraints
# The SDC is the mode's routed one without set_driving_cell, and it keeps the
# derates, so the arcs carry the block's 5% OCV and the macros' 10%.
read_db $::env(LAYOUT)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Cells without timing
# The timer takes a cell that no library holds, such as one the kit has
# withdrawn, as a black box and drops its arcs from the model without a word,
# so every cell with signal pins must be found in this corner's libraries.
set counts {}
foreach instance [[ord::get_db_block] getInsts] {
    dict incr counts [[$instance getMaster] getName]
}
set untimed {}
dict for {name count} $counts {
    set signal_pins 0
    foreach term [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins && ![llength [get_lib_cells -quiet */$name]]} {
        lappend untimed "$name ($count)"
    }
}
if {[llength $untimed]} {
    puts "HANDOFF-FAIL: the $corner libraries lack [join $untimed {, }]"
    exit 1
}

puts [format "handoff: %s %s setup worst %.1f ps, hold worst %.1f ps, ports undriven" \
    $mode $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name $view -cell_name beamish_tph $::env(OUT)/$view.lib
puts "handoff: $view.lib written"
