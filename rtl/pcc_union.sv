module pcc_union (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [8:0]           req_a,
  input  logic [8:0]           req_b,

  output logic                 wb_valid,
  output logic [8:0]           wb_child,
  output logic [8:0]           wb_parent,

  output logic                 idle,

  output logic [1:0]           parent_ce,
  output logic [1:0]           parent_we,
  output logic [1:0][7:0]      parent_addr,
  output logic [1:0][31:0]     parent_wdata,
  input  logic [1:0][31:0]     parent_rdata
);

endmodule
