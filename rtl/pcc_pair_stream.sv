module pcc_pair_stream
  import pcc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [9:0]       point_count,
  input  logic [9:0]       run_count,
  input  logic [33:0]      cfg_threshold,
  output logic             done,

  input  logic             cand_valid,
  output logic             cand_ready,
  input  logic             cand_batch_end,
  input  logic [23:0]      cand_key,
  input  logic [8:0]       cand_start,
  input  logic [9:0]       cand_end,

  output logic             req_valid,
  input  logic             req_ready,
  output logic [8:0]       req_a,
  output logic [8:0]       req_b,

  input  logic             wb_valid,
  input  logic [8:0]       wb_child,
  input  logic [8:0]       wb_parent,

  output logic [1:0]       key_b_ce,
  output logic [1:0]       key_b_we,
  output logic [1:0][7:0]  key_b_addr,
  output logic [1:0][33:0] key_b_wdata,
  input  logic [1:0][33:0] key_b_rdata,

  output logic [1:0]       coord_ce,
  output logic [1:0]       coord_we,
  output logic [1:0][7:0]  coord_addr,
  output logic [1:0][63:0] coord_wdata,
  input  logic [1:0][63:0] coord_rdata
);

  assign done = 1'b0;
  assign cand_ready = 1'b0;
  assign req_valid = 1'b0;
  assign req_a = '0;
  assign req_b = '0;
  assign key_b_ce = '0;
  assign key_b_we = '0;
  assign key_b_addr = '0;
  assign key_b_wdata = '0;
  assign coord_ce = '0;
  assign coord_we = '0;
  assign coord_addr = '0;
  assign coord_wdata = '0;

endmodule
