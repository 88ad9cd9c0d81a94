# Drivers and loads of every port, in fF, and the reset inputs

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Reset inputs
set reset_inputs [get_ports {rst_core_n rst_apb_n}]
# Each reset is taken into its clock by a chain of plain flops, so its input gets the bound of an asynchronous input, one functional core period.
set_max_delay $async_bound -ignore_clock_latency -from $reset_inputs
# An input without a clock has no hold to check.
set_false_path -hold -from $reset_inputs
