module union_idle (
  input logic             clk,
  input logic             rst_n,
  input logic             req_valid,
  input logic [8:0]       req_a,
  input logic [8:0]       req_b,
  input logic [1:0][31:0] parent_rdata
);

  logic             req_ready;
  logic             wb_valid;
  logic [8:0]       wb_child;
  logic [8:0]       wb_parent;
  logic             result_valid;
  logic [8:0]       result_a;
  logic [8:0]       result_b;
  logic [8:0]       result_root;
  logic             idle;
  logic [1:0]       parent_ce;
  logic [1:0]       parent_we;
  logic [1:0][7:0]  parent_addr;
  logic [1:0][31:0] parent_wdata;

  pcc_union u_union (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_a        (req_a),
    .req_b        (req_b),
    .wb_valid     (wb_valid),
    .wb_child     (wb_child),
    .wb_parent    (wb_parent),
    .result_valid (result_valid),
    .result_a     (result_a),
    .result_b     (result_b),
    .result_root  (result_root),
    .idle         (idle),
    .parent_ce    (parent_ce),
    .parent_we    (parent_we),
    .parent_addr  (parent_addr),
    .parent_wdata (parent_wdata),
    .parent_rdata (parent_rdata)
  );

  // An idle unit holds no request, so until it takes one it reads, writes and
  // reports nothing, and stays idle.
  logic first = 1'b1;
  logic quiet = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= (idle || quiet) && !(req_valid && req_ready);
    end
  end

  always @(*) begin
    if (first) begin
      assume (!rst_n);
    end
    if (rst_n && quiet) begin
      assert (idle);
      assert (!result_valid);
      assert (!wb_valid);
      assert (parent_ce == 2'b00);
    end
  end

endmodule
