module pcc_run_scan
  import pcc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [9:0]       point_count,
  output logic             done,
  output logic [9:0]       run_count,

  output logic [1:0]       key_b_ce,
  output logic [1:0]       key_b_we,
  output logic [1:0][7:0]  key_b_addr,
  output logic [1:0][33:0] key_b_wdata,
  input  logic [1:0][33:0] key_b_rdata,

  output logic [1:0]       run_ce,
  output logic [1:0]       run_we,
  output logic [1:0][7:0]  run_addr,
  output logic [1:0][33:0] run_wdata,
  input  logic [1:0][33:0] run_rdata,

  output logic [1:0]       hist_ren,
  output logic [1:0][6:0]  hist_raddr,
  input  logic [1:0][63:0] hist_rdata,
  output logic [1:0]       hist_wen,
  output logic [1:0][6:0]  hist_waddr,
  output logic [1:0][63:0] hist_wdata,
  output logic [1:0][63:0] hist_wmask
);

  assign done = 1'b0;
  assign run_count = '0;
  assign key_b_ce = '0;
  assign key_b_we = '0;
  assign key_b_addr = '0;
  assign key_b_wdata = '0;
  assign run_ce = '0;
  assign run_we = '0;
  assign run_addr = '0;
  assign run_wdata = '0;
  assign hist_ren = '0;
  assign hist_raddr = '0;
  assign hist_wen = '0;
  assign hist_waddr = '0;
  assign hist_wdata = '0;
  assign hist_wmask = '0;

endmodule
