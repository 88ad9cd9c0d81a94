# Revision 1.2 in metal: route the changed nets, with every other net held

set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
set out $::env(OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Layout from DEF
# Held nets are special wiring here, so neither router moves them.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach library {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${library}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $out/meco_held.def

# Wire layers
# The change's wires stay on M2 to M4, so that M5 and above keep release
# 1.1's masks.
set_routing_layers -signal $::env(MECO_LAYERS)
global_route -allow_congestion -congestion_report_file $out/meco_congestion.rpt -verbose

detailed_route \
    -output_drc $out/meco_drc.rpt \
    -droute_end_iter 64 \
    -droute_time_limit 1200 \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "meco: $violations violations after detailed routing"
if {$violations > 0} {
    fail "$violations routing violations left, in $out/meco_drc.rpt"
}
write_def $out/meco_routed.def
