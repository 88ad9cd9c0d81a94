# Scan flop choice, shared by outline sizing, the swap and the stitch

# Scan twin of a flop master, or "" for a cell that is not swapped
# ASAP7's scan flops have QN only. A QN flop keeps its polarity; a Q flop gets
# an inverter on D, which the swap adds.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_R
    }
    if {[regexp {^DFFLQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        return SDFLx${size}_ASAP7_75t_R
    }
    if {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master_name]} {
        return SDFHx4_ASAP7_75t_R
    }
    if {[regexp {^DFFLQx4_ASAP7_75t_(R|L|SL)$} $master_name]} {
        return SDFLx4_ASAP7_75t_R
    }
    return ""
}

proc has_q_output {master_name} {
    return [regexp {^DFF[HL]Qx4_} $master_name]
}

# Synchronizer instances
# Their flops stay plain flops and join no chain. The instance names come from
# the RTL, as every instance of tph_sync and tph_reset_sync.
proc synchronizer_instances {} {
    set stream [open design.json]
    set design [read $stream]
    close $stream
    regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
    set names {}
    foreach {- file} [regexp -all -inline {"([^"]+)"} $file_list] {
        set stream [open $file]
        set text [read $stream]
        close $stream
        foreach {- module instance} [regexp -all -inline {\m(tph_sync|tph_reset_sync)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
            lappend names $instance
        }
    }
    return [lsort -unique $names]
}

proc is_synchronizer {inst_name sync_names} {
    set plain [string map {\\ ""} $inst_name]
    foreach name $sync_names {
        if {[regexp "(^|\[./\])${name}\[./\]" $plain]} {
            return 1
        }
    }
    return 0
}
