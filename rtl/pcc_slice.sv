module pcc_slice #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [191:0] in_point,
  input  logic [3:0]   in_keep,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_label,
  output logic [7:0]   out_keep,
  output logic         out_last,

  input  logic         ring_in_valid,
  input  logic [45:0]  ring_in_frame,
  output logic         ring_out_valid,
  output logic [45:0]  ring_out_frame,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

endmodule
