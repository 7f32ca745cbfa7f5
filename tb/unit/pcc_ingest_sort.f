rtl/pcc_pkg.sv
rtl/pcc_ingest.sv
rtl/pcc_hist_rmw.sv
rtl/pcc_sort.sv
rtl/pcc_run_hash.sv
rtl/pcc_run_scan.sv
rtl/pcc_sram_256x34.sv
rtl/pcc_sram_256x64.sv
rtl/pcc_rf_128x64.sv
tb/models/fakeram7_256x34.sv
tb/models/fakeram_256x64.sv
tb/models/fakeregfile_128x64.sv
tb/unit/pcc_ingest_sort_tb.sv
