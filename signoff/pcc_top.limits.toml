kind = "block"
kit = "asap7"

# estimate 28,000 cells of the top's own logic; the ceiling is twice that
cells = 56000

[limits]
# 2% static drop per rail, shared: 1.4% at the top, 0.6% inside each slice
ir_drop_pct = 1.4

[timing]
# crossings between clk and ring_clk, and the asynchronous resets
max_delay_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# ingress from the adjacent front end, s_axis_tready included
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# egress to the tracker across the die, m_axis_tready included
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift at 100 MHz: every port, 40% of the period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and test ports in functional mode: drive and load only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# steady-state interval between tiles of one slice in the sustained workload
[[goal]]
figure = "bench_tile_cycles"
max = 5000

# outline of 753.408 x 356.94 um: two rows of four slices and the spine, fixed at the RTL freeze of release 1.0
[[goal]]
figure = "die_area_um2"
max = 268922
