# clock-domain crossings and resets

# raw resets into the slices
# Each slice synchronizes rst_n and ring_rst_n itself, and its own configuration
# checks those synchronizers. The top sees only the hardened slice's pins.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice*.rst_n", "u_slice*.ring_rst_n"]
reason = "passed raw to every slice, whose own u_core_reset (clk) and u_ring_reset (ring_clk) synchronize them"

# raw resets of the top's own logic
# Functional mode only: test_mode bypasses the synchronizers, which the entry below
# covers in shift mode.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "asserted at once and released through the two-stage synchronizers u_core_reset (clk) and u_ring_reset (ring_clk)"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "test_mode hands the raw resets straight to the logic, where shift mode times them as inputs"
