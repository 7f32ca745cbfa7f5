# clock-domain crossings and resets

# raw resets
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

# each synchronized reset seen in the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
to = ["u_ring_node.u_core_reset_sync.stage1"]
reason = "the core reset level into ring_clk, where it refuses and ends core accesses"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.stage2"]
to = ["u_ring_node.u_ring_reset_sync.stage1"]
reason = "the ring reset level into clk, where it holds the node's core side idle"

# handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.status_req", "u_ring_node.commit_req"]
to = ["u_ring_node.u_request_sync.stage1"]
reason = "four-phase request levels of the status read and the configuration commit, ring_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.status_ack", "u_ring_node.commit_ack"]
to = ["u_ring_node.u_ack_sync.stage1"]
reason = "four-phase acknowledge levels, clk to ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_pending"]
to = ["u_wake.u_ring_pending_sync.stage1"]
reason = "an open ring access keeps the root clock gate open"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_select"]
to = ["u_ring_node.status_word"]
reason = "held from the access until its reply; status_word loads only on the synchronized status request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_word"]
to = ["u_ring_node.reply_data"]
reason = "held while the status acknowledge is high; reply_data loads only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.commit_shift", "u_ring_node.commit_threshold"]
to = ["u_ring_node.cfg_shift", "u_ring_node.cfg_threshold"]
reason = "held while the commit request is high; the active set loads only on the synchronized commit request at a tile start"
