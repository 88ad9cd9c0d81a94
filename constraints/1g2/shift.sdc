# Scan shift mode of beamish_tph_1g2, both clocks at 100 MHz, in ps

set clk_core_period 10000
# Bound of the asynchronous inputs: one functional core period, as in func
set async_bound 833
source [file join [file dirname [info script]] clocks.sdc]

# Shift holds the test mode on.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds the scan enable on.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# Scan ports
# The tester drives both clocks in phase during shift, so paths between them
# are timed as from one clock and a chain of either clock can be timed from
# clk_core at its ports.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set scan_inputs [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$core_edge -max 4000 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Functional ports
set functional_inputs [get_ports -filter "direction == input" {tlp_* mesh_* apb_*}]
set functional_outputs [get_ports -filter "direction == output" {tlp_* mesh_* apb_*}]
# The tester holds the functional inputs still during shift, so they have no clock in this mode and get the bound of an asynchronous input.
set_max_delay $async_bound -ignore_clock_latency -from $functional_inputs
# An input without a clock has no hold to check.
set_false_path -hold -from $functional_inputs
# Nothing outside reads the functional outputs during shift, so they get the same bound as the inputs.
set_max_delay $async_bound -ignore_clock_latency -to $functional_outputs
# An output without a clock has no hold to check.
set_false_path -hold -to $functional_outputs
