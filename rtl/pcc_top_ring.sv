module pcc_top_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        host_in_valid,
  input  logic [45:0] host_in_frame,
  output logic        host_out_valid,
  output logic [45:0] host_out_frame,

  output logic        entry_valid,
  output logic [45:0] entry_frame,
  input  logic        exit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0] exit_frame
  /* verilator lint_on UNUSEDSIGNAL */
);

  import pcc_pkg::*;

  localparam logic [31:0] ID_VALUE = {16'h5043, 8'd1, 8'd8};

  // Two stages without reset line the slots up with the reset synchronizer, so the
  // first slot after ring_rst_n rises reaches the entry in its first cycle out of reset
  // and a slot sent during the reset reaches it while it is still held.
  logic [1:0]       align_valid;
  logic [1:0][45:0] align_frame;

  always_ff @(posedge ring_clk) begin
    align_valid <= {align_valid[0], host_in_valid};
    align_frame <= {align_frame[0], host_in_frame};
  end

  logic [1:0]  in_kind;
  logic [3:0]  in_node;
  logic [7:0]  in_addr;
  logic [31:0] in_data;
  logic        in_request;
  logic        in_write;

  assign in_kind = align_frame[1][45:44];
  assign in_node = align_frame[1][43:40];
  assign in_addr = align_frame[1][39:32];
  assign in_data = align_frame[1][31:0];
  assign in_request = align_valid[1] && (in_kind == KIND_READ || in_kind == KIND_WRITE);
  assign in_write = in_kind == KIND_WRITE;

  // ring position: slices 0 to 3, then 7 down to 4
  logic [3:0] hops;

  assign hops = in_node[2] ? 4'd11 - in_node : in_node;

  // entry, with the top's own registers at node 8
  logic [31:0] scratch;
  logic [3:0]  open_node;
  logic        entry_valid_next;
  logic [45:0] entry_frame_next;
  logic        write_scratch;

  always_comb begin
    entry_valid_next = in_request;
    entry_frame_next = {in_kind, hops, in_addr, in_data};
    write_scratch = 1'b0;
    if (in_node == 4'd8) begin
      case ({in_write, in_addr})
        {1'b0, 8'h00}: entry_frame_next = {KIND_RESPONSE, in_node, in_addr, ID_VALUE};
        {1'b0, 8'h01}: entry_frame_next = {KIND_RESPONSE, in_node, in_addr, scratch};
        {1'b1, 8'h01}: begin
          entry_frame_next = {KIND_RESPONSE, in_node, in_addr, 32'd0};
          write_scratch = in_request;
        end
        default: entry_frame_next = {KIND_ERROR, in_node, in_addr, 32'd0};
      endcase
    end else if (in_node > 4'd8) begin
      entry_frame_next = {KIND_ERROR, in_node, in_addr, 32'd0};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      entry_valid <= 1'b0;
      entry_frame <= '0;
      open_node <= 4'd0;
      scratch <= 32'd0;
    end else begin
      entry_valid <= entry_valid_next;
      if (in_request) begin
        entry_frame <= entry_frame_next;
        open_node <= in_node;
      end
      if (write_scratch) begin
        scratch <= in_data;
      end
    end
  end

  // exit: a request that no node took ends in an error
  logic [1:0] exit_kind;

  assign exit_kind = exit_frame[45:44];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      host_out_valid <= 1'b0;
      host_out_frame <= '0;
    end else begin
      host_out_valid <= exit_valid;
      if (exit_valid) begin
        if (exit_kind == KIND_READ || exit_kind == KIND_WRITE) begin
          host_out_frame <= {KIND_ERROR, open_node, exit_frame[39:32], 32'd0};
        end else begin
          host_out_frame <= {exit_kind, open_node, exit_frame[39:0]};
        end
      end
    end
  end

endmodule
