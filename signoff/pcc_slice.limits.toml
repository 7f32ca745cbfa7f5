kind = "block"
kit = "asap7"

# estimate 36,000 cells a slice at 8 lanes; the ceiling is twice that
cells = 72000

[limits]
# 2% static drop per rail, shared: 0.6% inside the slice, 1.4% at the top
ir_drop_pct = 0.6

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 1.5 mW per macro at full access, an estimate
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# steady-state interval between tiles of one slice, 512 points and 16,000 candidate pairs
[[goal]]
figure = "bench_tile_cycles"
max = 5000

# outline of 173.34 x 145.26 um at 62% utilization, fixed at the RTL freeze of release 1.0
[[goal]]
figure = "die_area_um2"
max = 25180
