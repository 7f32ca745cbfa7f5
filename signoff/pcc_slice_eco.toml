include = ["signoff/pcc_slice.limits.toml", "signoff/pcc_slice.crossings.toml"]
design = "designs/pcc_slice_eco.json"

[files]
synth = "build/flow/pcc_slice_eco/results/1_synth.v"
def = "build/flow/pcc_slice_eco/results/6_final.def"
gds = "build/flow/pcc_slice_eco/results/6_final.gds"

# slice port budgets: the top's side of each boundary path takes 55% of the period
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4582]
output_ns = [0.0, 0.4582]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# functional mode at every corner; shift at 100 MHz needs only the slow and fast ones
[[mode]]
name = "func"
sdc = ["constraints/pcc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_slice_shift.sdc"]
corners = ["SS", "FF"]

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# the kit's model of the register file has other pins than its LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low"

# The ECO revision starts from the base revision's routed slice. Its limit of 726 cells is 1%
# of the 72,595 placed instances without fill of the base before the block pair phase, which
# is stricter than 1% of the present base.
[frozen]
start = "build/flow/pcc_slice/results/6_final.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
# Legalizing the new and resized cells moved nineteen cells, seventeen of them resized, by
# at most 1.2 um. The late change allows moves of up to 1% of the slice's instances, which
# the goals below bound.
except = ["_117548_", "_118847_", "_118857_", "_119224_", "_119357_", "_138393_", "_138397_", "_138629_",
          "_157887_", "_159703_", "_169317_", "_171143_", "_176956_", "_193456_", "rebuffer10334",
          "rebuffer10349", "rebuffer12147", "rebuffer5016", "remap18380"]
reason = "the late link rule adds a size compare in front of the link select and nothing else; macros, pins, outline and the clock tree stay as the base revision has them, and the nineteen cells that legalization moved are within the 1% of moved cells that the late change allows"

[[goal]]
figure = "cells_added"
max = 726

[[goal]]
figure = "cells_moved"
max = 726

[[goal]]
figure = "cells_removed"
max = 726
