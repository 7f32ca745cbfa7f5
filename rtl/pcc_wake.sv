module pcc_wake (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic ring_pending,
  input  logic work_idle,
  output logic gate_enable,
  output logic ready_enable
);

endmodule
