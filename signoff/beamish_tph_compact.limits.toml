# Beamish-TPH sign-off limits of the compact 1.0 GHz part,
# beamish_tph_compact: the power-recovered part's limits in a smaller outline.
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells; this is the ceiling at twice that.
cells = 96000

[limits]
ir_drop_pct = 2

[timing]
# Bound on the clk_apb to clk_core crossings and the asynchronous resets.
max_delay_ns = 1.0

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_apb"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Inbound TLP bus, west edge
[[timing.port]]
name = "tlp_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Mesh-stop port, east edge
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# APB, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan chain ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clocks, resets, and every other port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# No macro power is added. The macros' Liberty clock energy already gives about
# 5.4 mW per 128x64 and 2.7 mW per 256x32 at 1 GHz, above the 3 mW and 1.5 mW
# that the IR-drop target assumes.

# Sustained rate of the workload run, in percent of one line per cycle,
# at the fabric round trip that the tracker depth tolerates (depth less 17)
[[goal]]
figure = "bench_line_rate_pct"
min = 99.9

# Longest arrival-to-request latency, credits available and no hazard
[[goal]]
figure = "bench_request_latency_cycles"
max = 9

# Die outline of the compact part: 1.7:1 with the long side east-west, sized
# for 65% starting utilization, about 188.0 um by 110.6 um
[[goal]]
figure = "die_area_um2"
max = 20800

# Power of the workload run, with the macro clocks gated to their accesses
# (89.3 mW for revision 1.2 on the updated kit, without gates)
[[goal]]
figure = "power_mw"
max = 80
