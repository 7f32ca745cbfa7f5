module pcc_lane
  import pcc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [POINT_W-1:0]      home,
  input  logic [POINT_W-1:0]      point,
  input  logic [THRESHOLD_W-1:0]  threshold,
  output logic                    close
);

  assign close = 1'b0;

endmodule
