include = ["signoff/pcc_top.limits.toml", "signoff/pcc_top.crossings.toml"]
design = "designs/pcc_top.json"

[files]
synth = "build/flow/pcc_top/results/1_synth.v"
def = "build/flow/pcc_top/results/6_final.def"
gds = "build/flow/pcc_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_top_shift.sdc"]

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

# the hardened slice, by the views written from its layout
[[macro]]
name = "pcc_slice"
lef = "build/flow/pcc_slice/views/pcc_slice.lef"
gds = "build/flow/pcc_slice/results/6_final.gds"
lib = { slow = "build/flow/pcc_slice/views/pcc_slice_slow.lib", typical = "build/flow/pcc_slice/views/pcc_slice_typ.lib", fast = "build/flow/pcc_slice/views/pcc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low"
