module pcc_ingest
  import pcc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        accept,
  input  logic                        beat_valid,
  output logic                        beat_ready,
  input  logic [4*POINT_W-1:0]        beat_point,
  input  logic [3:0]                  beat_keep,
  input  logic                        beat_last,
  input  logic [SHIFT_W-1:0]          cfg_shift,

  output logic                        tile_start,
  output logic                        done,
  output logic [COUNT_W-1:0]          point_count,
  output logic [7:0]                  dropped_count,
  output logic [2:0][7:0]             cell_move,

  output logic [1:0]                  count_valid,
  output logic [1:0][7:0]             count_bucket,

  output logic [1:0]                  key_a_ce,
  output logic [1:0]                  key_a_we,
  output logic [1:0][7:0]             key_a_addr,
  output logic [1:0][KEY_WORD_W-1:0]  key_a_wdata,

  output logic [1:0]                  coord_ce,
  output logic [1:0]                  coord_we,
  output logic [1:0][7:0]             coord_addr,
  output logic [1:0][COORD_WORD_W-1:0] coord_wdata
);

  // tile state
  logic                 open;
  logic                 closing;
  logic [COUNT_W-1:0]   next_index;
  logic [7:0]           drops;

  // beat being split
  logic                 b_valid;
  logic [4*POINT_W-1:0] b_point;
  logic [3:0]           b_keep;
  logic                 b_last;
  logic                 b_small;

  logic [1:0]           first;
  logic [1:0]           second;
  logic                 first_present;
  logic                 second_present;
  logic [3:0]           taken;
  logic [3:0]           remaining;
  logic                 finishing;
  logic                 pop;

  // two points a cycle
  logic                 s1_valid;
  logic                 s1_last;
  logic [1:0]           s1_present;
  logic [1:0][POINT_W-1:0] s1_point;

  logic                 s2_last;
  logic [1:0]           s2_present;
  logic [1:0][POINT_W-1:0] s2_point;
  logic [1:0][INDEX_W-1:0] s2_index;

  logic [1:0]           room;
  logic [COUNT_W-1:0]   added;
  logic [8:0]           drop_sum;

  // by bank, index parity
  logic                 s3_last;
  logic [1:0]           s3_present;
  logic [1:0][POINT_W-1:0] s3_point;
  logic [1:0][INDEX_W-1:0] s3_index;
  logic [1:0][KEY_W-1:0]   s3_key;
  logic                 s4_last;

  logic [1:0][KEY_W-1:0]   key;

  // lowest offset of each axis from the first point's cell
  logic                    first_now;
  logic                    opening;
  logic [2:0][7:0]         first_cell;
  logic [1:0][2:0][7:0]    offset;
  logic                    o_opening;
  logic [1:0]              o_present;
  logic [1:0][2:0][7:0]    o_offset;
  logic [2:0][7:0]         low_base;
  logic [2:0][7:0]         low_next;
  logic [2:0][7:0]         low;
  logic [2:0][7:0]         bottom;
  logic                    moved;

  // pick the two lowest present points
  always_comb begin
    first = 2'd0;
    second = 2'd0;
    first_present = 1'b0;
    second_present = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (b_keep[i]) begin
        second = first;
        second_present = first_present;
        first = 2'(i);
        first_present = 1'b1;
      end
    end
  end

  always_comb begin
    taken = 4'd0;
    if (first_present) begin
      taken[first] = 1'b1;
    end
    if (second_present) begin
      taken[second] = 1'b1;
    end
  end

  // a beat of up to two points goes in one cycle, and after two are taken at most two are left
  assign remaining = b_keep & ~taken;
  assign finishing = b_valid && b_small;
  assign beat_ready = accept && !closing && (!b_valid || finishing);
  assign pop = beat_valid && beat_ready;
  assign tile_start = pop && !open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (pop) begin
      b_valid <= 1'b1;
    end else if (finishing) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      b_point <= beat_point;
      b_keep <= beat_keep;
      b_last <= beat_last;
      b_small <= beat_keep != 4'b0111 && beat_keep != 4'b1011 && beat_keep != 4'b1101
                 && beat_keep != 4'b1110 && beat_keep != 4'b1111;
    end else begin
      b_keep <= remaining;
      b_small <= 1'b1;
    end
  end

  // tile bounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      closing <= 1'b0;
    end else begin
      if (tile_start) begin
        open <= 1'b1;
      end
      if (pop && beat_last) begin
        closing <= 1'b1;
      end
      if (done) begin
        open <= 1'b0;
        closing <= 1'b0;
      end
    end
  end

  // split stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      s1_valid <= b_valid;
      s1_last <= finishing && b_last;
    end
  end

  always_ff @(posedge clk) begin
    s1_present <= {second_present, first_present};
    s1_point[0] <= b_point[POINT_W*first +: POINT_W];
    s1_point[1] <= b_point[POINT_W*second +: POINT_W];
  end

  // numbering, and points past the last index are dropped
  assign room[0] = s1_present[0] && (next_index < COUNT_W'(POINTS));
  assign room[1] = s1_present[1] && (next_index < COUNT_W'(POINTS - 1));
  assign added = COUNT_W'(room[0]) + COUNT_W'(room[1]);
  assign drop_sum = 9'(drops) + 9'(s1_present[0] && !room[0]) + 9'(s1_present[1] && !room[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      next_index <= '0;
      drops <= '0;
    end else if (s1_valid) begin
      next_index <= next_index + added;
      if (drop_sum[8]) begin
        drops <= 8'hff;
      end else begin
        drops <= drop_sum[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_last <= 1'b0;
      s2_present <= 2'b00;
    end else begin
      s2_last <= s1_last;
      s2_present <= s1_valid ? room : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    s2_point <= s1_point;
    s2_index[0] <= next_index[INDEX_W-1:0];
    s2_index[1] <= next_index[INDEX_W-1:0] + INDEX_W'(1);
  end

  // quantize and interleave
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      key[p] = morton(cell_of(s2_point[p][0 +: COORD_W], cfg_shift),
                      cell_of(s2_point[p][COORD_W +: COORD_W], cfg_shift),
                      cell_of(s2_point[p][2*COORD_W +: COORD_W], cfg_shift));
    end
  end

  // steer each point to the bank of its index parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_last <= 1'b0;
      s3_present <= 2'b00;
      opening <= 1'b0;
    end else begin
      s3_last <= s2_last;
      opening <= first_now;
      if (s2_index[0][0]) begin
        s3_present <= {s2_present[0], s2_present[1]};
      end else begin
        s3_present <= s2_present;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (s2_index[0][0] ^ bank[0]) begin
        s3_point[bank] <= s2_point[1];
        s3_index[bank] <= s2_index[1];
        s3_key[bank] <= key[1];
      end else begin
        s3_point[bank] <= s2_point[0];
        s3_index[bank] <= s2_index[0];
        s3_key[bank] <= key[0];
      end
    end
  end

  // memory writes and digit 0 counts
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      key_a_ce[bank] = s3_present[bank];
      key_a_we[bank] = s3_present[bank];
      key_a_addr[bank] = s3_present[bank] ? s3_index[bank][INDEX_W-1:1] : 8'd0;
      key_a_wdata[bank] = s3_present[bank] ? {1'b0, s3_key[bank], s3_index[bank]} : '0;
      coord_ce[bank] = s3_present[bank];
      coord_we[bank] = s3_present[bank];
      coord_addr[bank] = s3_present[bank] ? s3_index[bank][INDEX_W-1:1] : 8'd0;
      coord_wdata[bank] = s3_present[bank] ? {7'd0, s3_index[bank], s3_point[bank]} : '0;
      count_valid[bank] = s3_present[bank];
      count_bucket[bank] = s3_present[bank] ? s3_key[bank][7:0] : 8'd0;
    end
  end

  // The first point's cell is taken a stage early, so that every offset
  // subtracts a register, and the offsets are registered before the minimum.
  assign first_now = s2_present[0] && s2_index[0] == '0;

  always_ff @(posedge clk) begin
    if (first_now) begin
      first_cell <= unmorton(key[0]);
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      offset[bank] = unmorton(s3_key[bank]);
      for (int a = 0; a < 3; a++) begin
        offset[bank][a] = offset[bank][a] - first_cell[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_opening <= 1'b0;
      o_present <= 2'b00;
    end else begin
      o_opening <= opening;
      o_present <= s3_present;
    end
  end

  always_ff @(posedge clk) begin
    o_offset <= offset;
  end

  // Offsets are signed 8-bit, so a tile across cells 255 and 0 keeps its order.
  always_comb begin
    low_base = o_opening ? '0 : low;
    for (int a = 0; a < 3; a++) begin
      logic below0;
      logic below1;
      below0 = o_present[0] && $signed(o_offset[0][a]) < $signed(low_base[a]);
      below1 = o_present[1] && $signed(o_offset[1][a]) < $signed(low_base[a]);
      if (below0 && (!below1 || $signed(o_offset[0][a]) < $signed(o_offset[1][a]))) begin
        low_next[a] = o_offset[0][a];
      end else if (below1) begin
        low_next[a] = o_offset[1][a];
      end else begin
        low_next[a] = low_base[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (o_present != 2'b00) begin
      low <= low_next;
    end
  end

  // move down to the lowest cell, rounded so that digit 0 stays
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      bottom[a] = first_cell[a] + low[a];
    end
  end

  // the last offsets reach the minimum with done, so the move follows a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= 1'b0;
    end else begin
      moved <= s4_last;
    end
  end

  always_ff @(posedge clk) begin
    if (moved) begin
      cell_move[0] <= {bottom[0][7:3], 3'd0};
      cell_move[1] <= {bottom[1][7:3], 3'd0};
      cell_move[2] <= {bottom[2][7:2], 2'd0};
    end
  end

  // done one cycle after the last writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_last <= 1'b0;
    end else begin
      s4_last <= s3_last;
    end
  end

  assign done = s4_last;
  assign point_count = next_index;
  assign dropped_count = drops;

endmodule
