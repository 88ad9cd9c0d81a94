# One timing view read back in the timer, its cell's ports listed

proc fail {message} {
    puts "HANDOFF-CHECK-FAIL: $message"
    exit 1
}

set liberty $::env(LIBERTY)
if {[catch {read_liberty $liberty} message]} {
    fail "read_liberty $liberty: $message"
}
set cells [get_lib_cells -quiet */beamish_tph]
if {[llength $cells] != 1} {
    fail "[llength $cells] cells beamish_tph in $liberty"
}
set cell [lindex $cells 0]
puts "liberty: cell [get_full_name $cell]"

# Ports, a bus bit by bit
proc list_port {port} {
    if {[$port is_bus] || [$port is_bundle]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            list_port [$members next]
        }
        $members finish
    } else {
        puts "liberty: port [get_name $port] [get_property $port direction]"
    }
}

set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    list_port [$ports next]
}
$ports finish
puts "liberty: end"
