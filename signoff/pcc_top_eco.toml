include = ["signoff/pcc_top.limits.toml", "signoff/pcc_top.crossings.toml"]
design = "designs/pcc_top_eco.json"

[files]
synth = "build/flow/pcc_top_eco/results/1_synth.v"
def = "build/flow/pcc_top_eco/results/6_final.def"
gds = "build/flow/pcc_top_eco/results/6_final.gds"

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
lef = "build/flow/pcc_slice_eco/views/pcc_slice.lef"
gds = "build/flow/pcc_slice_eco/results/6_final.gds"
lib = { slow = "build/flow/pcc_slice_eco/views/pcc_slice_slow.lib", typical = "build/flow/pcc_slice_eco/views/pcc_slice_typ.lib", fast = "build/flow/pcc_slice_eco/views/pcc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low"

# The upper 16 bits of each point's 64-bit field and the keep bits other than 8i
# carry nothing in the ingress beat.
[[allow]]
what = "unread_input"
names = [
  "s_axis_tdata[48]", "s_axis_tdata[49]", "s_axis_tdata[50]", "s_axis_tdata[51]",
  "s_axis_tdata[52]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]",
  "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]",
  "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]",
  "s_axis_tdata[112]", "s_axis_tdata[113]", "s_axis_tdata[114]", "s_axis_tdata[115]",
  "s_axis_tdata[116]", "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]",
  "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]",
  "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]",
  "s_axis_tdata[176]", "s_axis_tdata[177]", "s_axis_tdata[178]", "s_axis_tdata[179]",
  "s_axis_tdata[180]", "s_axis_tdata[181]", "s_axis_tdata[182]", "s_axis_tdata[183]",
  "s_axis_tdata[184]", "s_axis_tdata[185]", "s_axis_tdata[186]", "s_axis_tdata[187]",
  "s_axis_tdata[188]", "s_axis_tdata[189]", "s_axis_tdata[190]", "s_axis_tdata[191]",
  "s_axis_tdata[240]", "s_axis_tdata[241]", "s_axis_tdata[242]", "s_axis_tdata[243]",
  "s_axis_tdata[244]", "s_axis_tdata[245]", "s_axis_tdata[246]", "s_axis_tdata[247]",
  "s_axis_tdata[248]", "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]",
  "s_axis_tdata[252]", "s_axis_tdata[253]", "s_axis_tdata[254]", "s_axis_tdata[255]",
  "s_axis_tkeep[1]", "s_axis_tkeep[2]", "s_axis_tkeep[3]", "s_axis_tkeep[4]",
  "s_axis_tkeep[5]", "s_axis_tkeep[6]", "s_axis_tkeep[7]", "s_axis_tkeep[9]",
  "s_axis_tkeep[10]", "s_axis_tkeep[11]", "s_axis_tkeep[12]", "s_axis_tkeep[13]",
  "s_axis_tkeep[14]", "s_axis_tkeep[15]", "s_axis_tkeep[17]", "s_axis_tkeep[18]",
  "s_axis_tkeep[19]", "s_axis_tkeep[20]", "s_axis_tkeep[21]", "s_axis_tkeep[22]",
  "s_axis_tkeep[23]", "s_axis_tkeep[25]", "s_axis_tkeep[26]", "s_axis_tkeep[27]",
  "s_axis_tkeep[28]", "s_axis_tkeep[29]", "s_axis_tkeep[30]", "s_axis_tkeep[31]"
]
reason = "bits 64i+63:64i+48 of s_axis_tdata and the s_axis_tkeep bits other than 8i are ignored by the interface"

# The late rule changes only the slices. The top's database is the base revision's, and
# its slices take the ECO slice's views and GDS. The command refuses a start layout that
# equals the final one, which the top's copied DEF does, so the base netlist stands as
# the start. Placement and wires are the base's, because the ECO rule copies its database.
[frozen]
start = "build/flow/pcc_top/results/6_final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the top's database is frozen for the late change; only the slice views and the slice GDS in the merge differ"
