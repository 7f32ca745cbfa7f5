# The ECO revision starts from the base revision's routed slice. Its limit of 1% of the
# slice's instances counts the 72,595 placed instances of the base without fill, so 726.
[frozen]
start = "build/flow/pcc_slice/results/6_final.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the late link rule adds a size compare in front of the link select and nothing else; macros, pins, outline and the clock tree stay as the base revision has them"

[[goal]]
figure = "cells_added"
max = 726

[[goal]]
figure = "cells_moved"
max = 726

[[goal]]
figure = "cells_removed"
max = 726
