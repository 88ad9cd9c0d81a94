# Layout picture from the placed DEF, drawn by OpenROAD offscreen

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

# Cells, macros, pins and the M5 straps; the rails and the upper mesh would
# cover the rest.
set hide {M1 M2 M6 M7 M8 M9 V1 V2 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDE)]} {
    set hide $::env(PICTURE_HIDE)
}
set hidden {}
foreach layer $hide {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $::env(PICTURE)
