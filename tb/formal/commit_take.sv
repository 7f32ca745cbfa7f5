module commit_take (
  input logic        clk,
  input logic        raw_rst_n,
  input logic        raw_ring_rst_n,
  input logic        ring_in_valid,
  input logic [45:0] ring_in_frame,
  input logic        tile_start,
  input logic [3:0]  status_phase,
  input logic        status_tile_held,
  input logic        status_dropped,
  input logic [7:0]  status_dropped_count,
  input logic [31:0] status_tiles,
  input logic [31:0] status_tile_cycles
);

  // ring_clk is drawn from clk, one period to 12 of clk, at any phase
  logic       ring_clk = 1'b0;
  logic [3:0] count = 4'd0;
  (* anyconst *) logic [3:0] phase;

  always @(*) begin
    assume (phase < 4'd6);
  end

  always @(posedge clk) begin
    count <= (count == 4'd5) ? 4'd0 : count + 4'd1;
    if (count == phase) begin
      ring_clk <= !ring_clk;
    end
  end

  // resets at least 96 clk periods long, low from the start, and taken at clk edges so
  // that no pulse falls between two of them
  logic       core_reset_n = 1'b0;
  logic       ring_reset_n = 1'b0;
  logic [7:0] core_low = 8'd0;
  logic [7:0] ring_low = 8'd0;

  always @(posedge clk) begin
    core_reset_n <= raw_rst_n;
    ring_reset_n <= raw_ring_rst_n;
    core_low <= core_reset_n ? 8'd0 : (core_low == 8'd255 ? core_low : core_low + 8'd1);
    ring_low <= ring_reset_n ? 8'd0 : (ring_low == 8'd255 ? ring_low : ring_low + 8'd1);
  end

  always @(*) begin
    if (core_reset_n && core_low != 8'd0) begin
      assume (core_low >= 8'd96);
    end
    if (ring_reset_n && ring_low != 8'd0) begin
      assume (ring_low >= 8'd96);
    end
  end

  logic core_rst_n;
  logic ring_rst_n;

  pcc_reset_sync u_core_reset (.clk(clk), .rst_n(core_reset_n), .test_mode(1'b0), .sync_rst_n(core_rst_n));
  pcc_reset_sync u_ring_reset (.clk(ring_clk), .rst_n(ring_reset_n), .test_mode(1'b0), .sync_rst_n(ring_rst_n));

  logic        ring_out_valid;
  logic [45:0] ring_out_frame;
  logic        ring_pending;
  logic [3:0]  cfg_shift;
  logic [33:0] cfg_threshold;

  pcc_ring_node u_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_frame        (ring_in_frame),
    .ring_out_valid       (ring_out_valid),
    .ring_out_frame       (ring_out_frame),
    .ring_pending         (ring_pending),
    .tile_start           (tile_start),
    .cfg_shift            (cfg_shift),
    .cfg_threshold        (cfg_threshold),
    .status_phase         (status_phase),
    .status_tile_held     (status_tile_held),
    .status_dropped       (status_dropped),
    .status_dropped_count (status_dropped_count),
    .status_tiles         (status_tiles),
    .status_tile_cycles   (status_tile_cycles)
  );

  // a take while the acknowledge is still high would load exactly the active values
  always @(*) begin
    if (u_node.commit_req_sync && u_node.commit_ack && !u_node.core_idle) begin
      assert (u_node.commit_shift == cfg_shift && u_node.commit_threshold == cfg_threshold);
    end
  end

endmodule
