# Setup repair with ideal clocks right after global placement, so that the placed level
# is judged with its logic sized for its wires; detailed placement then legalizes it.
estimate_parasitics -placement
repair_timing_helper -setup
