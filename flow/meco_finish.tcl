# Revision 1.2 in metal: database, checks, extracted timing and views

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $flow_dir/extracted.tcl
set out $::env(OUT)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach library {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${library}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $out/beamish_tph.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes meco

# Dont_touch
# DEF carries none, so the cells and nets that held it after the change get
# it back: the unused spares, their tie nets and the scan enable tree.
set stream [open $out/meco_dont_touch.txt]
set kept 0
foreach line [split [string trim [read $stream]] \n] {
    lassign $line kind name
    set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        fail "$kind $name of the dont_touch list is not in the layout"
    }
    $object setDoNotTouch 1
    incr kept
}
close $stream
puts "meco: $kept cells and nets kept dont_touch"

# Checks
check_placement -verbose
check_supplies placed
check_macros
detailed_route -check_only -output_drc $out/meco_finish_drc.rpt
set violations [detailed_route_num_drvs]
puts "meco: $violations routing violations on the whole layout"
if {$violations > 0} {
    fail "$violations routing violations, in $out/meco_finish_drc.rpt"
}

# Views
write_db $out/beamish_tph.odb
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $out/beamish_tph.v
write_sdc -mode func $out/beamish_tph.sdc
write_sdc -mode shift $out/beamish_tph_shift.sdc

# Extracted timing
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
add_undriven_scenes meco
set misses [extracted_timing meco]
file copy -force $out/meco.spef $out/beamish_tph.spef
report_checks -path_delay min_max -through [get_nets meco_stash_disable] -digits 1 -fields {slew cap} \
    > $out/meco_fix_paths.txt
if {$misses > 0} {
    fail "$misses failing items on extracted parasitics, in $out/meco_summary.txt"
}
