rtl/pcc_hist_rmw.sv
model/pcc_hist_rmw_ref.sv
tb/models/fakeregfile_128x64.sv
tb/unit/pcc_hist_rmw_tb.sv
