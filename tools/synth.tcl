# gatesyn tools/synth.tcl OUT THREADS [PARAMETER=VALUE ...], from the project's root

lassign $argv out threads
set overrides [lrange $argv 2 end]
file mkdir $out
set_thread_count $threads

# Libraries, slow corner
# LVT comes first and sets the units (ps, fF). Flops and clock gates come only
# from the RVT sequential library, and no SLVT sequential library is read.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
    $kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz]
read_liberty [list \
    $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
read_liberty [list \
    $kit/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz]
read_liberty [list $kit/fakeram7_256x32.lib $kit/fakeregfile_128x64.lib]

# Cells kept out
# The RVT buffers are read only as the ports' driving cell.
set_dont_use asap7sc7p5t_INVBUF_RVT_SS_nldm_211120/*
# Flops without a scan twin, and scan flops, which layout swaps in itself.
set_dont_use {DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R SDF*_ASAP7_75t_R}
# Delay cells are left to hold repair in layout.
set_dont_use HB*xp67_ASAP7_75t_*

# Design
set stream [open design.json]
set design [read $stream]
close $stream
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> files
read_rtl -top $top {*}[lmap {- name} [regexp -all -inline {"([^"]+)"} $files] {set name}]
foreach override $overrides {
    read_rtl -parameter $override
}

# Registers pair by name with the RTL, for the register-level checks after layout.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Port budgets count from the registers' mean clock arrival, so the estimate
# must not move port delays by a clock tree of its own.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out/stages

# Reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 40 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# Cell summary
set cells [get_cells *]
set buffers [get_cells -filter "is_buffer == 1" *]
set ties [get_cells -filter "ref_name =~ TIE*" *]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]
set flops [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*" *]
set macros [get_cells -filter "is_macro == 1" *]
set area 0.0
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
}
set summary [open $out/summary.txt w]
puts $summary "parameters [expr {[llength $overrides] ? $overrides : {default}}]"
puts $summary "cells [llength $cells]"
puts $summary "logic_cells [expr {[llength $cells] - [llength $buffers] - [llength $ties]}]"
puts $summary "buffers [llength $buffers]"
puts $summary "ties [llength $ties]"
puts $summary "flops [llength $flops]"
puts $summary "macros [llength $macros]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * [llength $slvt] / [llength $cells]}]]"
puts $summary "area_um2 [format %.1f $area]"
close $summary
