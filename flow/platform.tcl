# ASAP7 timing views and cell choice, read by every layout stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)

# Slow corner libraries
# An ASAP7 library goes first, since the first one read sets the units (ps, fF).
foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Vt plan
# Flops and clock gates stay RVT and logic is LVT. RVT buffers and inverters
# are kept for the clock tree, and SLVT is opened only by the second pass of
# setup repair.
set rvt_combinational [get_lib_cells asap7sc7p5t_INVBUF_RVT_SS_nldm_211120/*]
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $rvt_combinational
set_dont_use $slvt_cells

# Cells kept out
# Flops without a scan twin, and the delay cells, which are for hold repair.
set_dont_use {DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R}
set_dont_use {HB*_ASAP7_75t_*}

# Cell padding
# SDFHx1's M2 obstruction ends 16 nm inside its left edge, on a track. A
# neighbour's pin whose via sits in the last column before that edge ends
# its M2 29 nm short of it, inside M2's 31 nm end-of-line keep-out, and the
# router cannot always enter that pin another way. One free site on the
# flop's left keeps every such via clear. Every other cell's M2 stays at
# least 18 nm inside its edges. Called once the database is read, since the
# padding names masters.
proc pad_cells {} {
    set_placement_padding -masters SDFHx1_ASAP7_75t_R -left 1
}

# Settings
source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach settings_file $::env(FLOW_SETTINGS) {
        source $settings_file
    }
}
