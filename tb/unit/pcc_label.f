rtl/pcc_sram_256x32.sv
tb/models/fakeram7_256x32.sv
rtl/pcc_sram_256x34.sv
tb/models/fakeram7_256x34.sv
rtl/pcc_union.sv
rtl/pcc_label.sv
tb/unit/pcc_label_tb.sv
