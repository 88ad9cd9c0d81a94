# Both corners and both modes, for every stage from the clock tree on

# Fast views
# They are read next to the slow views of platform.tcl, and each scene names
# its own libraries. Until the scenes exist, a cell found in both would take
# its delays from the fast view, so nothing is timed in between.
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_FF_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib.gz]
foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_FF_nldm_*.lib.gz]
}
# The macros have one typical view, which serves both corners.
set fast_libraries [concat \
    [lmap library [get_libs *_FF_*] {get_name $library}] \
    fakeram7_256x32 fakeregfile_128x64]

# Scenes
# Shift is timed beside the functional mode, because the tester drives both
# clocks in phase there, and the paths between the two trees need hold
# repair that the functional mode, with its false paths, never asks for.
set_mode func
set_mode shift
define_scene slow -mode func -liberty $slow_libraries
define_scene fast -mode func -liberty $fast_libraries
define_scene slow_shift -mode shift -liberty $slow_libraries
define_scene fast_shift -mode shift -liberty $fast_libraries
set scenes {slow fast slow_shift fast_shift}

# Constraints of both modes, into their own scenes
proc read_modes {stage} {
    global out
    set_mode shift
    read_constraints $::env(SHIFT_SDC) $out/${stage}_shift_sdc.log
    set_mode func
    read_constraints $::env(SDC) $out/${stage}_sdc.log
}

# Vt plan after placement
# As in the second pass of placement repair: RVT buffers and inverters stay
# for the clock tree, and SLVT is open to logic. No SLVT sequential library
# is read, so every flop and clock gate stays RVT.
set_dont_use [get_lib_cells {asap7sc7p5t_INVBUF_RVT_*/*}]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R}
