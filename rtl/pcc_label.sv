module pcc_label (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 init_start,
  input  logic                 start,
  input  logic [9:0]           point_count,
  output logic                 read_done,
  output logic                 init_done,
  output logic                 busy,
  output logic                 table_busy,

  output logic                 label_valid,
  input  logic                 label_ready,
  output logic [127:0]         label_data,
  output logic [7:0]           label_keep,
  output logic                 label_last,

  output logic [1:0]           parent_ce,
  output logic [1:0]           parent_we,
  output logic [1:0][7:0]      parent_addr,
  output logic [1:0][31:0]     parent_wdata,
  input  logic [1:0][31:0]     parent_rdata,

  output logic [1:0]           table_ce,
  output logic [1:0]           table_we,
  output logic [1:0][7:0]      table_addr,
  output logic [1:0][33:0]     table_wdata,
  input  logic [1:0][33:0]     table_rdata
);

  // a point whose walk took more than two reads gets its word rewritten as
  // {direct, root size, root}, so that later walks through it stop there. The
  // direct bit is a spare bit of the parent word, and the reinitialization
  // after the tile clears it.
  localparam int DIRECT = 19;

  // {size, root} to a label, size saturated to 127
  function automatic logic [15:0] label_of(input logic [18:0] word);
    return {word[18:16] != 3'd0 ? 7'd127 : word[15:9], word[8:0]};
  endfunction

  // tile state
  logic       walking;
  logic [9:0] count;
  logic [5:0] last_beat;

  logic       initializing;
  logic [7:0] init_word;

  // two walkers, one for the even and one for the odd points, each in point order
  logic [9:0] issue_point [2];
  logic [1:0] pending;
  logic [1:0] own;
  logic [8:0] address [2];
  logic [1:0] chaining;
  logic [1:0] chain_want;
  logic [8:0] chain_address [2];
  logic [8:0] walk_point [2];
  logic [1:0] rewind;
  logic [1:0] far;
  logic [1:0] store;
  logic [8:0] store_address [2];
  logic [18:0] store_word [2];
  logic       turn;

  // nodes whose root is known in this tile, with the root's {size, root}
  localparam int KNOWN = 8;

  logic [KNOWN-1:0] known_valid;
  logic [8:0]       known_node [KNOWN];
  logic [18:0]      known_word [KNOWN];
  logic [2:0]       known_next;

  // follow parents until a word points to itself, straight to its root, or to a known node
  logic [1:0]  found;
  logic [1:0]  miss;
  logic [1:0]  known_hit;
  logic [1:0]  word_is_root;
  logic [1:0]  keep_word;
  logic [18:0] found_word [2];
  logic [18:0] next_hop [2];
  logic [8:0]  point [2];
  logic [9:0]  next_point [2];
  logic [1:0]  more;

  always_comb begin
    // the word's upper bits are zero but for the direct bit
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] word;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int w = 0; w < 2; w++) begin
      word = parent_rdata[address[w][0]];
      next_hop[w] = word[18:0];

      // a node is known at most once, or twice with the same word
      known_hit[w] = 1'b0;
      found_word[w] = '0;
      for (int e = 0; e < KNOWN; e++) begin
        if (known_valid[e] && word[8:0] == known_node[e]) begin
          known_hit[w] = 1'b1;
          found_word[w] = found_word[w] | known_word[e];
        end
      end
      if (word[8:0] == address[w] || word[DIRECT]) begin
        found_word[w] = word[18:0];
      end
      word_is_root[w] = word[8:0] == address[w];
      found[w] = pending[w] && (word_is_root[w] || word[DIRECT] || known_hit[w]);
      miss[w] = pending[w] && !found[w];
      keep_word[w] = found[w] && far[w];
      point[w] = own[w] ? address[w] : walk_point[w];
      next_point[w] = {1'b0, point[w]} + 10'd2;
      more[w] = next_point[w] < count;
    end
  end

  // Reads are issued from registers alone: a walker streams the own words of its
  // points, and a parent found in a word is read two cycles later. This keeps the
  // parent banks' read data off their address. An own word read behind a point
  // that needs its parent is discarded and read again.
  logic [1:0]  read_want;
  logic [1:0]  read_parent;
  logic [8:0]  read_address [2];
  logic [1:0]  access;
  logic        access_bank [2];
  logic        clash;
  logic [1:0]  grant;
  logic [1:0]  read_grant;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      // between the reads of a parent, the next own word is read ahead in case the walk ends
      read_parent[w] = chaining[w] && chain_want[w];
      if (read_parent[w]) begin
        read_want[w] = 1'b1;
        read_address[w] = chain_address[w];
      end else begin
        read_want[w] = walking && issue_point[w] < count && (!chaining[w] || pending[w]);
        read_address[w] = issue_point[w][8:0];
      end

      // one access a walker, a waiting store first
      access[w] = store[w] || read_want[w];
      access_bank[w] = store[w] ? store_address[w][0] : read_address[w][0];
    end

    // the walkers take turns on a bank that both want
    clash = access[0] && access[1] && access_bank[0] == access_bank[1];
    grant[0] = access[0] && !(clash && turn);
    grant[1] = access[1] && !(clash && !turn);
    read_grant = grant & ~store;
  end

  // parent banks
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
          parent_addr[access_bank[w]] = read_address[w][8:1];
        end
      end
    end
  end

  // remember a root, and a node read on the way whose parent turned out to be known,
  // a cycle later so that the read data meets only a register
  logic [1:0]  remember;
  logic [8:0]  remember_node [2];
  logic [18:0] remember_word [2];
  logic [2:0]  remember_entry [2];

  always_comb begin
    remember_entry[0] = known_next;
    remember_entry[1] = remember[0] ? known_next + 3'd1 : known_next;
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      remember_node[w] <= address[w];
      remember_word[w] <= found_word[w];
      if (remember[w]) begin
        known_node[remember_entry[w]] <= remember_node[w];
        known_word[remember_entry[w]] <= remember_word[w];
      end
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

  // walkers
  logic reads_over;

  always_comb begin
    reads_over = walking && pending == 2'b00 && chaining == 2'b00 && store == 2'b00;
    for (int w = 0; w < 2; w++) begin
      if (issue_point[w] < count) begin
        reads_over = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      pending <= '0;
      chaining <= '0;
      chain_want <= '0;
      rewind <= '0;
      store <= '0;
      known_valid <= '0;
      known_next <= 3'd0;
      remember <= '0;
      turn <= 1'b0;
    end else begin
      store <= (store & ~grant) | keep_word;
      if (clash) begin
        turn <= !turn;
      end

      if (start && !busy) begin
        walking <= 1'b1;
        count <= point_count;
        last_beat <= point_count == 10'd0 ? 6'd0 : 6'((point_count - 10'd1) >> 3);
        for (int w = 0; w < 2; w++) begin
          issue_point[w] <= 10'(w);
        end
        pending <= '0;
        chaining <= '0;
        chain_want <= '0;
        rewind <= '0;
        far <= '0;
        known_valid <= '0;
        remember <= '0;
      end else if (walking) begin
        for (int w = 0; w < 2; w++) begin
          if (remember[w]) begin
            known_valid[remember_entry[w]] <= 1'b1;
          end
        end
        known_next <= known_next + 3'(remember[0]) + 3'(remember[1]);
        for (int w = 0; w < 2; w++) begin
          remember[w] <= found[w] && (!own[w] || word_is_root[w]);
        end
        walking <= !reads_over;

        for (int w = 0; w < 2; w++) begin
          // issue
          // after a miss the walker reads the parent, so the own words it read ahead
          // are counted back a cycle later
          rewind[w] <= miss[w];
          if (rewind[w]) begin
            issue_point[w] <= {1'b0, walk_point[w]} + 10'd2;
          end

          pending[w] <= read_grant[w] && !miss[w];
          if (read_grant[w]) begin
            own[w] <= !read_parent[w];
            address[w] <= read_address[w];
            if (read_parent[w]) begin
              chain_want[w] <= 1'b0;
            end else begin
              issue_point[w] <= issue_point[w] + 10'd2;
            end
          end

          // read data; an own word read in the same cycle as a miss is dropped
          if (miss[w]) begin
            chaining[w] <= 1'b1;
            chain_want[w] <= 1'b1;
            chain_address[w] <= next_hop[w][8:0];
            far[w] <= !own[w];
            if (own[w]) begin
              walk_point[w] <= address[w];
            end
          end else if (found[w]) begin
            chaining[w] <= 1'b0;
            far[w] <= 1'b0;
          end
        end
      end
    end
  end

  // label table in the run table banks, which are free until the next tile's run scan.
  // Point i is in bank i[0], word i[8:2], half i[1], so each walker writes a bank of its own.
  logic [1:0]  table_write;
  logic [6:0]  table_write_word [2];
  logic [18:0] table_write_high [2];
  logic [18:0] table_write_low [2];
  logic [18:0] first_word [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        table_write[w] <= found[w] && (point[w][1] || !more[w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (found[w]) begin
        first_word[w] <= found_word[w];
        table_write_word[w] <= point[w][8:2];
        table_write_high[w] <= point[w][1] ? found_word[w] : 19'd0;
        table_write_low[w] <= point[w][1] ? first_word[w] : found_word[w];
      end
    end
  end

  // read back a beat in two cycles, words 2k and 2k + 1 of both banks, once every walk
  // is over, so that the tile leaves the slice at the rate of its link
  logic        draining;
  logic [5:0]  drain_beat;
  logic        drain_half;
  logic        issue;
  logic        accept;
  logic [1:0]  beats_out;
  logic        read_valid;
  logic        read_half;
  logic [63:0] half_labels;
  logic [63:0] first_half;
  logic [5:0]  complete_beat;
  logic        beat_done;
  logic [127:0] beat_labels;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        output_free;
  logic        spare_valid;
  logic [127:0] spare_data;
  logic [7:0]  spare_keep;
  logic        spare_last;

  // at most two beats between the first read and the output, which the output
  // register and the spare can hold
  assign accept = label_valid && label_ready;
  assign issue = draining && (drain_half || beats_out != 2'd2 || accept);

  always_comb begin
    table_ce = '0;
    table_we = '0;
    table_addr = '0;
    table_wdata = '0;
    for (int b = 0; b < 2; b++) begin
      if (table_write[b]) begin
        table_ce[b] = 1'b1;
        table_we[b] = 1'b1;
        table_addr[b] = {1'b0, table_write_word[b]};
        table_wdata[b] = {2'b00, label_of(table_write_high[b]), label_of(table_write_low[b])};
      end else if (issue) begin
        table_ce[b] = 1'b1;
        table_addr[b] = {1'b0, drain_beat, drain_half};
      end
    end
  end

  assign half_labels = {table_rdata[1][31:16], table_rdata[0][31:16], table_rdata[1][15:0], table_rdata[0][15:0]};
  assign beat_done = read_valid && read_half;
  assign beat_labels = {half_labels, first_half};
  assign beat_last = complete_beat == last_beat;
  assign output_free = !label_valid || label_ready;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      beat_keep[j] = {1'b0, complete_beat, 3'(j)} < count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      beats_out <= 2'd0;
      read_valid <= 1'b0;
      spare_valid <= 1'b0;
      label_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      read_half <= drain_half;
      beats_out <= beats_out + 2'(issue && !drain_half) - 2'(accept);

      if (start && !busy) begin
        drain_beat <= 6'd0;
        drain_half <= 1'b0;
        complete_beat <= 6'd0;
      end
      if (reads_over) begin
        draining <= 1'b1;
      end else if (issue) begin
        drain_half <= !drain_half;
        if (drain_half) begin
          drain_beat <= drain_beat + 6'd1;
          draining <= drain_beat != last_beat;
        end
      end
      if (beat_done) begin
        complete_beat <= complete_beat + 6'd1;
      end

      if (output_free) begin
        label_valid <= spare_valid || beat_done;
        spare_valid <= spare_valid && beat_done;
      end else if (beat_done) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && !read_half) begin
      first_half <= half_labels;
    end
    if (output_free && spare_valid) begin
      label_data <= spare_data;
      label_keep <= spare_keep;
      label_last <= spare_last;
    end else if (output_free && beat_done) begin
      label_data <= beat_labels;
      label_keep <= beat_keep;
      label_last <= beat_last;
    end
    if (beat_done && !(output_free && !spare_valid)) begin
      spare_data <= beat_labels;
      spare_keep <= beat_keep;
      spare_last <= beat_last;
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

  // the run scan of the next tile waits until the last beat has been read back
  assign table_busy = walking || draining;

  // busy from start until the last beat is taken and the banks are fresh
  logic next_busy;

  assign next_busy = walking || draining || read_valid || spare_valid || (label_valid && !label_ready)
                     || (initializing && init_word != 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start || init_start || next_busy;
    end
  end

  // checks wait for the first core reset, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!((start || init_start) && busy))
        else $error("%m: start while busy");
      assert ((store & keep_word) == 2'b00)
        else $error("%m: a store would replace one still waiting");
      assert (!(beat_done && spare_valid && !output_free))
        else $error("%m: a beat read back with the output and the spare full");
    end
  end

endmodule
