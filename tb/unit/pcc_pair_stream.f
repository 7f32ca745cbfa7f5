rtl/pcc_pkg.sv
rtl/pcc_run_hash.sv
rtl/pcc_run_scan.sv
rtl/pcc_lookup.sv
rtl/pcc_lane.sv
rtl/pcc_pair_stream.sv
rtl/pcc_union.sv
rtl/pcc_sram_256x34.sv
rtl/pcc_sram_256x64.sv
rtl/pcc_sram_256x32.sv
rtl/pcc_rf_128x64.sv
tb/models/fakeram7_256x34.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeregfile_128x64.sv
tb/unit/pcc_pair_stream_tb.sv
