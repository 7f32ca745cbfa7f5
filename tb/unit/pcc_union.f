rtl/pcc_sram_256x32.sv
tb/models/fakeram7_256x32.sv
model/pcc_union_ref.sv
rtl/pcc_union.sv
tb/unit/pcc_union_tb.sv
