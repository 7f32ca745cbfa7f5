module broadcast_count (
  input logic             clk,
  input logic             rst_n,
  input logic             start,
  input logic [33:0]      cfg_threshold,
  input logic             list_valid,
  input logic             list_pass,
  input logic             list_last,
  input logic [9:0]       list_start,
  input logic [9:0]       list_end,
  input logic [9:0]       list_split,
  input logic [1:0]       list_column,
  input logic             list_own,
  input logic             list_home,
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
    .list_split    (list_split),
    .list_column   (list_column),
    .list_own      (list_own),
    .list_home     (list_home),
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

  // Every broadcast not yet committed sits in the lane stage, the lane pipeline, the
  // held results or the group stage. With that count the bound is inductive.
  logic [1:0][3:0] count_next;
  logic [1:0][4:0] in_stages;

  always @(*) begin
    for (int k = 0; k < 2; k++) begin
      count_next[k] = u_stream.outstanding[k] + 4'(u_stream.broadcast[k]);
      in_stages[k] = 5'(u_stream.stage_valid[k]) + 5'(u_stream.held_count[k]) + 5'(u_stream.group_valid[k]);
      for (int i = 0; i < 4; i++) begin
        in_stages[k] = in_stages[k] + 5'(u_stream.pipe_valid[k][i]);
      end
    end
    if (first) begin
      assume (!rst_n);
    end
    if (rst_n) begin
      for (int k = 0; k < 2; k++) begin
        assert (u_stream.held_any[k] == (u_stream.held_count[k] != 3'd0));
        assert (5'(u_stream.outstanding[k]) == in_stages[k]);
        assert (!count_next[k][3]);
      end
    end
  end

endmodule
