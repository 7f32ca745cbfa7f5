module queue_drop (
  input logic             clk,
  input logic             rst_n,
  input logic             start,
  input logic [33:0]      cfg_threshold,
  input logic             list_valid,
  input logic             list_pass,
  input logic             list_last,
  input logic [9:0]       list_start,
  input logic [9:0]       list_end,
  input logic             list_own,
  input logic [2:0]       list_cell,
  input logic [7:0]       list_meets,
  input logic             req_ready,
  input logic             wb_valid,
  input logic [8:0]       wb_child,
  input logic [8:0]       wb_parent,
  input logic             result_valid,
  input logic [8:0]       result_a,
  input logic [8:0]       result_b,
  input logic [8:0]       result_root,
  input logic [1:0][33:0] key_rdata,
  input logic [1:0][63:0] coord_rdata
);

  logic             done;
  logic             list_ready;
  logic             req_valid;
  logic [8:0]       req_a;
  logic [8:0]       req_b;
  logic [1:0]       key_ce;
  logic [1:0][8:0]  key_position;
  logic [1:0]       coord_ce;
  logic [1:0]       coord_we;
  logic [1:0][7:0]  coord_addr;
  logic [1:0][63:0] coord_wdata;

  // the slice's eight lanes, whose results are left free
  pcc_pair_stream #(
    .LANES (8)
  ) u_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .cfg_threshold (cfg_threshold),
    .done          (done),
    .list_valid    (list_valid),
    .list_ready    (list_ready),
    .list_pass     (list_pass),
    .list_last     (list_last),
    .list_start    (list_start),
    .list_end      (list_end),
    .list_own      (list_own),
    .list_cell     (list_cell),
    .list_meets    (list_meets),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_a         (req_a),
    .req_b         (req_b),
    .wb_valid      (wb_valid),
    .wb_child      (wb_child),
    .wb_parent     (wb_parent),
    .result_valid  (result_valid),
    .result_a      (result_a),
    .result_b      (result_b),
    .result_root   (result_root),
    .key_ce        (key_ce),
    .key_position  (key_position),
    .key_rdata     (key_rdata),
    .coord_ce      (coord_ce),
    .coord_we      (coord_we),
    .coord_addr    (coord_addr),
    .coord_wdata   (coord_wdata),
    .coord_rdata   (coord_rdata)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // A head is sent or dropped in every cycle in which the queue holds one. A request
  // that enters an empty queue is sent in the next cycle even where a report of that
  // cycle makes its nodes equal.
  logic head_present;
  logic head_leaves;
  logic entered_empty = 1'b1;

  assign head_present = u_stream.queue_count != '0;
  assign head_leaves = head_present && (!req_valid || req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      entered_empty <= 1'b1;
    end else begin
      entered_empty <= !head_present || (u_stream.queue_count == 6'd1 && head_leaves);
    end
  end

  always @(*) begin
    if (first) begin
      assume (!rst_n);
    end
    if (rst_n && head_present) begin
      assert (req_valid || req_a == req_b);
      assert (!req_valid || req_a != req_b || entered_empty);
    end
  end

endmodule
