module pcc_egress (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [7:0]            out_valid,
  output logic [7:0]            out_ready,
  input  logic [7:0][127:0]     out_label,
  input  logic [7:0][7:0]       out_keep,
  input  logic [7:0]            out_last,

  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [127:0]          m_axis_tdata,
  output logic [15:0]           m_axis_tkeep,
  output logic [2:0]            m_axis_tdest,
  output logic                  m_axis_tlast
);

  // beat on the chain: {dest, last, keep, labels}
  localparam int BEAT_W = 137;
  localparam int CHAIN_W = 140;
  localparam int HOLD_CYCLES = 2;

  logic [7:0]               pop;
  logic [7:0]               head_valid;
  logic [7:0][BEAT_W-1:0]   head_beat;

  // link receivers: boundary register, four-beat skid, late ready
  for (genvar s = 0; s < 8; s++) begin : g_link
    logic              link_valid;
    logic [BEAT_W-1:0] link_beat;
    logic [3:0][BEAT_W-1:0] skid;
    logic [1:0]        write_pointer;
    logic [1:0]        read_pointer;
    logic [2:0]        count;
    logic [2:0]        count_next;
    logic [1:0]        ready_history;
    logic [2:0]        outstanding;

    assign count_next = count + {2'd0, link_valid} - {2'd0, pop[s]};

    // a beat may still come for each of the last three cycles in which ready was high
    assign outstanding = {2'd0, out_ready[s]} + {2'd0, ready_history[0]} + {2'd0, ready_history[1]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_valid <= 1'b0;
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        count <= 3'd0;
        out_ready[s] <= 1'b0;
        ready_history <= 2'b00;
      end else begin
        link_valid <= out_valid[s];
        if (link_valid) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (pop[s]) begin
          read_pointer <= read_pointer + 2'd1;
        end
        count <= count_next;
        out_ready[s] <= {1'b0, count_next} + {1'b0, outstanding} < 4'd4;
        ready_history <= {ready_history[0], out_ready[s]};
      end
    end

    // the beat is taken every cycle and used only behind link_valid, so the slice's
    // out_valid drives no enable of the 137 bits across the boundary
    always_ff @(posedge clk) begin
      link_beat <= {out_last[s], out_keep[s], out_label[s]};
      for (int e = 0; e < 4; e++) begin
        if (link_valid && write_pointer == 2'(e)) begin
          skid[e] <= link_beat;
        end
      end
    end

    assign head_valid[s] = count != 3'd0;
    assign head_beat[s] = skid[read_pointer];

    skid_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      count_next <= 3'd4);
  end

  // owner grant, carried west one stage a column
  logic       owner_valid;
  logic [2:0] owner;
  logic [3:0] grant_valid;
  logic [3:0][2:0] grant_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 4'd0;
    end else begin
      grant_valid <= {owner_valid, grant_valid[3:1]};
    end
  end

  always_ff @(posedge clk) begin
    grant_slice <= {owner, grant_slice[3:1]};
  end

  // waiting tiles, carried east one stage a column
  logic [3:0][7:0] waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting[0] <= head_valid & 8'h11;
      waiting[1] <= waiting[0] | (head_valid & 8'h22);
      waiting[2] <= waiting[1] | (head_valid & 8'h44);
      waiting[3] <= waiting[2] | (head_valid & 8'h88);
    end
  end

  // merge chain: only the owner injects, so a column never meets another slice's beat
  logic [3:0]               stage_in_valid;
  logic [3:0]               stage_in_ready;
  logic [3:0][CHAIN_W-1:0]  stage_in_data;
  logic [3:0]               stage_out_valid;
  logic [3:0]               stage_out_ready;
  logic [3:0][CHAIN_W-1:0]  stage_out_data;
  logic [3:0]               injecting;
  logic [3:0]               tile_sent;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic               local_owner;
    logic               north;
    logic               local_valid;
    logic [BEAT_W-1:0]  local_beat;
    logic               local_pop;
    logic               upstream_valid;
    logic [CHAIN_W-1:0] upstream_data;

    // a column chooses only between its own two slices, c and c + 4
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        local_owner <= 1'b0;
      end else begin
        local_owner <= grant_valid[c] && grant_slice[c][1:0] == 2'(c);
      end
      north <= grant_slice[c][2];
    end

    assign local_valid = north ? head_valid[c + 4] : head_valid[c];
    assign local_beat = north ? head_beat[c + 4] : head_beat[c];
    assign injecting[c] = local_owner && !tile_sent[c];
    assign local_pop = injecting[c] && local_valid && stage_in_ready[c];
    assign pop[c] = local_pop && !north;
    assign pop[c + 4] = local_pop && north;

    if (c == 0) begin : g_first
      assign upstream_valid = 1'b0;
      assign upstream_data = '0;
    end else begin : g_next
      assign upstream_valid = stage_out_valid[c - 1];
      assign upstream_data = stage_out_data[c - 1];
      assign stage_out_ready[c - 1] = stage_in_ready[c] && !injecting[c];
    end

    assign stage_in_valid[c] = injecting[c] ? local_valid : upstream_valid;
    // the chain is empty behind an owner, so the data select need not wait for tile_sent
    assign stage_in_data[c] = local_owner ? {north, 2'(c), local_beat} : upstream_data;

    always_ff @(posedge clk) begin
      if (!rst_n || !local_owner) begin
        tile_sent[c] <= 1'b0;
      end else if (local_pop && local_beat[BEAT_W-1]) begin
        tile_sent[c] <= 1'b1;
      end
    end

    pcc_register_slice #(.WIDTH(CHAIN_W)) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (stage_in_valid[c]),
      .in_ready  (stage_in_ready[c]),
      .in_data   (stage_in_data[c]),
      .out_valid (stage_out_valid[c]),
      .out_ready (stage_out_ready[c]),
      .out_data  (stage_out_data[c])
    );

    chain_clear_for_owner: assert property (@(posedge clk) disable iff (!rst_n)
      injecting[c] |-> !upstream_valid);
  end

  // output register at the east edge; m_axis_tvalid has a flop of its own, so the
  // port sees no load of the control logic
  logic               output_valid;
  logic               spare_valid;
  logic [CHAIN_W-1:0] spare_data;
  logic [CHAIN_W-1:0] output_data;
  logic               output_accept;
  logic               output_advance;
  logic               output_valid_next;

  assign stage_out_ready[3] = !spare_valid;
  assign output_accept = stage_out_valid[3] && !spare_valid;
  assign output_advance = !output_valid || m_axis_tready;
  assign output_valid_next = output_advance ? spare_valid || output_accept : output_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      m_axis_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      output_valid <= output_valid_next;
      m_axis_tvalid <= output_valid_next;
      spare_valid <= !output_advance && (spare_valid || output_accept);
    end
  end

  // the destination, last and keep bits are reset, so that no control output is unknown
  // before the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_data[CHAIN_W-1:128] <= '0;
    end else if (output_advance && spare_valid) begin
      output_data[CHAIN_W-1:128] <= spare_data[CHAIN_W-1:128];
    end else if (output_advance && output_accept) begin
      output_data[CHAIN_W-1:128] <= stage_out_data[3][CHAIN_W-1:128];
    end
  end

  always_ff @(posedge clk) begin
    if (output_advance && spare_valid) begin
      output_data[127:0] <= spare_data[127:0];
    end else if (output_advance && output_accept) begin
      output_data[127:0] <= stage_out_data[3][127:0];
    end
    if (!output_advance && output_accept) begin
      spare_data <= stage_out_data[3];
    end
  end

  assign m_axis_tdest = output_data[139:137];
  assign m_axis_tlast = output_data[136];
  assign m_axis_tdata = output_data[127:0];
  for (genvar j = 0; j < 8; j++) begin : g_keep
    assign m_axis_tkeep[2 * j +: 2] = {2{output_data[128 + j]}};
  end

  // tile-granular round robin; a tile ends when its last beat enters the output register.
  // the waiting flags reach the arbiter no later than that beat, and the hold keeps a
  // margin of two cycles, so a slice whose skid has just emptied is not granted again.
  logic       tile_end;
  logic [1:0] hold;
  logic [2:0] next_owner;
  logic       next_found;

  assign tile_end = output_accept && stage_out_data[3][136];

  always_comb begin
    next_owner = owner;
    next_found = 1'b0;
    for (int k = 8; k >= 1; k--) begin
      if (waiting[3][3'(owner + 3'(k))]) begin
        next_owner = 3'(owner + 3'(k));
        next_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid <= 1'b0;
      owner <= 3'd7;
      hold <= 2'd0;
    end else if (owner_valid) begin
      if (tile_end) begin
        owner_valid <= 1'b0;
        hold <= 2'(HOLD_CYCLES);
      end
    end else if (hold != 2'd0) begin
      hold <= hold - 2'd1;
    end else if (next_found) begin
      owner_valid <= 1'b1;
      owner <= next_owner;
    end
  end

endmodule
