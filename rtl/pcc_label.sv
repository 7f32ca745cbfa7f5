module pcc_label (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 init_start,
  input  logic                 start,
  input  logic [9:0]           point_count,
  output logic                 read_done,
  output logic                 init_done,
  output logic                 busy,

  output logic                 label_valid,
  input  logic                 label_ready,
  output logic [127:0]         label_data,
  output logic [7:0]           label_keep,
  output logic                 label_last,

  output logic [1:0]           parent_ce,
  output logic [1:0]           parent_we,
  output logic [1:0][7:0]      parent_addr,
  output logic [1:0][31:0]     parent_wdata,
  input  logic [1:0][31:0]     parent_rdata
);

endmodule
