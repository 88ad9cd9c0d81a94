# Two copies of a shift view, each scan_out bit of the first into the same
# scan_in bit of the second, timed as a chip would hand a chain on

proc fail {message} {
    puts "HANDOFF-CHECK-FAIL: $message"
    exit 1
}

# The block's abstract over the technology, so that the pair links as a
# layout would
foreach lef [list $::env(TECH_LEF) $::env(ABSTRACT)] {
    if {[catch {read_lef $lef} message]} {
        fail "read_lef $lef: $message"
    }
}
if {[catch {read_liberty $::env(LIBERTY)} message]} {
    fail "read_liberty $::env(LIBERTY): $message"
}
if {[catch {read_verilog $::env(NETLIST); link_design scan_pair} message]} {
    fail "link of $::env(NETLIST): $message"
}

# Both clocks in phase at the shift period, ideal at the pair's pins
foreach {name period} $::env(CLOCKS) {
    create_clock -name $name -period $period [get_ports $name]
}

# A pin that no check reaches reads as an infinite slack, which the caller
# counts as unchecked.
foreach pin [get_pins second/scan_in*] {
    puts [format "scan-pair: %s setup %s hold %s" [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
puts "scan-pair: end"
