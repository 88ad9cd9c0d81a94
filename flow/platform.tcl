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
