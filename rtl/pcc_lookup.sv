module pcc_lookup
  import pcc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [9:0]       point_count,
  input  logic [9:0]       run_count,

  output logic             cand_valid,
  input  logic             cand_ready,
  output logic             cand_batch_end,
  output logic [23:0]      cand_key,
  output logic [8:0]       cand_start,
  output logic [9:0]       cand_end,

  output logic [1:0]       run_ce,
  output logic [1:0]       run_we,
  output logic [1:0][7:0]  run_addr,
  output logic [1:0][33:0] run_wdata,
  input  logic [1:0][33:0] run_rdata,

  output logic [1:0]       hist_ren,
  output logic [1:0][6:0]  hist_raddr,
  input  logic [1:0][63:0] hist_rdata
);

  assign cand_valid = 1'b0;
  assign cand_batch_end = 1'b0;
  assign cand_key = '0;
  assign cand_start = '0;
  assign cand_end = '0;
  assign run_ce = '0;
  assign run_we = '0;
  assign run_addr = '0;
  assign run_wdata = '0;
  assign hist_ren = '0;
  assign hist_raddr = '0;

endmodule
