# Functional mode of beamish_tph_1g2, the 1.2 GHz part, in ps
# The port budgets are shares of the core period, as for the 1.0 GHz part:
# 65% on the TLP bus and 42% at the mesh stop.

set clk_core_period 833
# Bound of the asynchronous inputs and of the crossings: one core period
set async_bound 833
source [file join [file dirname [info script]] clocks.sdc]

# Scan is off in functional use.
set_case_analysis 0 [get_ports scan_mode]
# Scan is off in functional use.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival clk_apb]
set tlp_budget [expr {0.65 * $clk_core_period}]
set mesh_budget [expr {0.42 * $clk_core_period}]

# Inbound TLP bus, west edge
set tlp_inputs [get_ports -filter "direction == input" tlp_*]
set_input_delay {*}$core_edge -max $tlp_budget $tlp_inputs
set_input_delay {*}$core_edge -min 0 $tlp_inputs
set_output_delay {*}$core_edge -max $tlp_budget [get_ports tlp_ready]
set_output_delay {*}$core_edge -min 0 [get_ports tlp_ready]

# Mesh stop, east edge
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$core_edge -max $mesh_budget $mesh_inputs
set_input_delay {*}$core_edge -min 0 $mesh_inputs
set_output_delay {*}$core_edge -max $mesh_budget $mesh_outputs
set_output_delay {*}$core_edge -min 0 $mesh_outputs

# APB completer, north edge
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan ports
# Until the chains are stitched the scan ports connect to nothing, and these
# bounds would match no path, so they go on only once scan_in[0] reaches a flop.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
if {[llength [get_fanout -from [get_ports {scan_in[0]}] -endpoints_only]]} {
    # The chains carry no functional data, so in this mode the scan ports have no clock and get the bound of an asynchronous port.
    set_max_delay $async_bound -ignore_clock_latency -from $scan_inputs
    # A port without a clock has no hold to check.
    set_false_path -hold -from $scan_inputs
    # The scan outputs get the same bound, since only the tester reads them.
    set_max_delay $async_bound -ignore_clock_latency -to $scan_outputs
    # A port without a clock has no hold to check.
    set_false_path -hold -to $scan_outputs
}

source [file join [file dirname [info script]] crossings.sdc]
