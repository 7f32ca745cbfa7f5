rtl/pcc_pkg.sv
rtl/pcc_lane.sv
tb/unit/pcc_lane_tb.sv
