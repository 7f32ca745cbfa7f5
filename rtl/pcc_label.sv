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

  // a point whose walk took more than two reads gets its word rewritten as
  // {direct, root size, root}, so that later walks through it stop there. The
  // direct bit is a spare bit of the parent word, and the reinitialization
  // after the tile clears it.
  localparam int DIRECT = 19;

  // tile state
  logic       walking;
  logic       finishing;
  logic [9:0] count;
  logic [5:0] beat;
  logic [5:0] last_beat;
  logic [7:0] needed;

  logic [15:0] assembly [8];
  logic [7:0]  filled;
  logic        assembled;

  logic       initializing;
  logic [7:0] init_word;

  // two walkers, one for the even and one for the odd points of a beat
  logic [1:0] want;
  logic [1:0] pending;
  logic [8:0] address [2];
  logic [2:0] slot [2];
  logic [1:0] far;
  logic [1:0] store;
  logic [8:0] store_address [2];
  logic [18:0] store_word [2];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      needed[j] = {1'b0, beat, 3'(j)} < count;
    end
  end

  // follow parents until a word points to itself or straight to its root
  logic [1:0]  found;
  logic [1:0]  keep_word;
  logic [15:0] found_label [2];
  logic [18:0] found_word [2];
  logic [8:0]  point [2];
  logic [2:0]  next_slot [2];
  logic [1:0]  request;
  logic [8:0]  request_address [2];
  logic [1:0]  access;
  logic        access_bank [2];
  logic [1:0]  grant;
  logic [1:0]  read_grant;

  always_comb begin
    // the word's upper bits are zero but for the direct bit
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] word;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int w = 0; w < 2; w++) begin
      word = parent_rdata[address[w][0]];
      point[w] = {beat, slot[w]};
      found[w] = pending[w] && (word[8:0] == address[w] || word[DIRECT]);
      found_word[w] = word[18:0];
      found_label[w] = {word[18:16] != 3'd0 ? 7'd127 : word[15:9], word[8:0]};
      keep_word[w] = found[w] && far[w];
      next_slot[w] = slot[w] + 3'd2;
      if (pending[w] && !found[w]) begin
        request[w] = 1'b1;
        request_address[w] = word[8:0];
      end else if (found[w]) begin
        request[w] = !slot[w][2] || !slot[w][1] ? {1'b0, beat, next_slot[w]} < count : 1'b0;
        request_address[w] = {beat, next_slot[w]};
      end else begin
        request[w] = want[w];
        request_address[w] = address[w];
      end

      // one access a walker, a waiting store first
      access[w] = store[w] || request[w];
      access_bank[w] = store[w] ? store_address[w][0] : request_address[w][0];
    end
    grant[0] = access[0];
    grant[1] = access[1] && !(access[0] && access_bank[0] == access_bank[1]);
    read_grant = grant & ~store;
  end

  // banks
  always_comb begin
    parent_ce = '0;
    parent_we = '0;
    parent_addr = '0;
    parent_wdata = '0;
    if (initializing) begin
      parent_ce = 2'b11;
      parent_we = 2'b11;
      parent_addr[0] = init_word;
      parent_addr[1] = init_word;
      parent_wdata[0] = {13'd0, 10'd1, init_word, 1'b0};
      parent_wdata[1] = {13'd0, 10'd1, init_word, 1'b1};
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (grant[w] && store[w]) begin
          parent_ce[access_bank[w]] = 1'b1;
          parent_we[access_bank[w]] = 1'b1;
          parent_addr[access_bank[w]] = store_address[w][8:1];
          parent_wdata[access_bank[w]] = {12'd0, 1'b1, store_word[w]};
        end else if (grant[w]) begin
          parent_ce[access_bank[w]] = 1'b1;
          parent_addr[access_bank[w]] = request_address[w][8:1];
        end
      end
    end
  end

  // beat assembly
  logic [7:0] next_filled;
  logic       complete;
  logic       final_beat;
  logic       last_complete;
  logic       transfer;
  logic [1:0] next_store;
  logic       reads_over;

  always_comb begin
    next_filled = filled;
    for (int w = 0; w < 2; w++) begin
      if (found[w]) begin
        next_filled[slot[w]] = 1'b1;
      end
    end
    complete = walking && (next_filled & needed) == needed;
    final_beat = beat == last_beat;
    last_complete = complete && final_beat;
    transfer = (complete || assembled) && (!label_valid || label_ready);
    next_store = (store & ~grant) | keep_word;
    reads_over = (last_complete || finishing) && next_store == '0;
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (found[w]) begin
        assembly[slot[w]] <= found_label[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      for (int j = 0; j < 8; j++) begin
        label_data[16*j +: 16] <= assembly[j];
        if (found[0] && slot[0] == 3'(j)) begin
          label_data[16*j +: 16] <= found_label[0];
        end
        if (found[1] && slot[1] == 3'(j)) begin
          label_data[16*j +: 16] <= found_label[1];
        end
      end
      label_keep <= needed;
      label_last <= final_beat;
    end
  end

  // stores behind the walks
  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (keep_word[w]) begin
        store_address[w] <= point[w];
        store_word[w] <= found_word[w];
      end
    end
  end

  // walkers and beat order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      finishing <= 1'b0;
      assembled <= 1'b0;
      want <= '0;
      pending <= '0;
      store <= '0;
      filled <= '0;
      label_valid <= 1'b0;
    end else begin
      store <= next_store;
      finishing <= (last_complete || finishing) && !reads_over;

      if (start && !busy) begin
        walking <= 1'b1;
        count <= point_count;
        beat <= '0;
        last_beat <= point_count == 10'd0 ? 6'd0 : 6'((point_count - 10'd1) >> 3);
        filled <= '0;
        for (int w = 0; w < 2; w++) begin
          want[w] <= 10'(w) < point_count;
          address[w] <= 9'(w);
          slot[w] <= 3'(w);
        end
        pending <= '0;
        far <= '0;
      end else if (walking) begin
        for (int w = 0; w < 2; w++) begin
          address[w] <= request_address[w];
          pending[w] <= read_grant[w];
          want[w] <= request[w] && !read_grant[w];
          if (found[w]) begin
            slot[w] <= next_slot[w];
            far[w] <= 1'b0;
          end else if (pending[w] && address[w] != point[w]) begin
            far[w] <= 1'b1;
          end
        end
        filled <= next_filled;

        // the last beat may wait for the output while the banks are reinitialized
        if (last_complete) begin
          walking <= 1'b0;
          assembled <= !transfer;
        end else if (transfer) begin
          beat <= beat + 6'd1;
          filled <= '0;
          for (int w = 0; w < 2; w++) begin
            want[w] <= {1'b0, beat + 6'd1, 3'(w)} < count;
            address[w] <= {beat + 6'd1, 3'(w)};
            slot[w] <= 3'(w);
          end
        end
      end else if (transfer) begin
        assembled <= 1'b0;
      end

      if (transfer) begin
        label_valid <= 1'b1;
      end else if (label_ready) begin
        label_valid <= 1'b0;
      end
    end
  end

  // reinitialize the forest after the last read and store, or on request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initializing <= 1'b0;
      init_word <= '0;
      read_done <= 1'b0;
      init_done <= 1'b0;
    end else begin
      read_done <= reads_over;
      init_done <= initializing && init_word == 8'd255;
      if (reads_over || (init_start && !busy)) begin
        initializing <= 1'b1;
        init_word <= '0;
      end else if (initializing) begin
        initializing <= init_word != 8'd255;
        init_word <= init_word + 8'd1;
      end
    end
  end

  // busy from start until the last beat is taken and the banks are fresh
  logic next_busy;

  assign next_busy = walking || finishing || assembled || transfer || (label_valid && !label_ready)
                     || (initializing && init_word != 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start || init_start || next_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((start || init_start) && busy))
        else $error("%m: start while busy");
      assert ((store & keep_word) == 2'b00)
        else $error("%m: a store would replace one still waiting");
    end
  end

endmodule
