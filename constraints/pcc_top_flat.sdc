# Read after the top's own constraints when the top is timed flat with its slices. The
# crossings inside the slices are bounded as the slice's own constraints bound them.

# crossings between clk and ring_clk
if {$::env(FLAT_MODE) eq "shift"} {
  set_max_delay 833 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
  set_max_delay 833 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
} else {
  set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
}
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# raw resets in shift mode
# Test mode bypasses the synchronizers, so the raw resets reach the other clock's
# reset-level synchronizers in the ring nodes only through logic that shift never uses.
if {$::env(FLAT_MODE) eq "shift"} {
  set_false_path -from [get_ports {rst_n ring_rst_n}] -to [get_pins -hierarchical {*u_ring_node.u_core_reset_sync.* *u_ring_node.u_ring_reset_sync.*}]
}
