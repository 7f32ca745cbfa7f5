rtl/pcc_sync.sv
rtl/pcc_wake.sv
rtl/pcc_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/unit/pcc_wake_tb.sv
