module pcc_run_scan
  import pcc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [9:0]       point_count,
  input  logic [2:0][7:0]  cell_move,
  output logic             done,
  output logic [9:0]       run_count,
  output logic [1:0][6:0]  spill,

  output logic [1:0]       key_ce,
  output logic [1:0][7:0]  key_addr,
  input  logic [1:0][33:0] key_rdata,

  output logic [1:0]       run_ce,
  output logic [1:0]       run_we,
  output logic [1:0][7:0]  run_addr,
  output logic [1:0][33:0] run_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][33:0] run_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [1:0]       hist_ren,
  output logic [1:0][6:0]  hist_raddr,
  input  logic [1:0][63:0] hist_rdata,
  output logic [1:0]       hist_wen,
  output logic [1:0][6:0]  hist_waddr,
  output logic [1:0][63:0] hist_wdata,
  output logic [1:0][63:0] hist_wmask
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [8:0] run;
    logic [6:0] word;
    logic [5:0] tag;
    logic [6:0] distance;
  } insert_t;

  logic        scanning;
  logic [9:0]  point_total;
  logic [8:0]  word;
  logic        issue;
  logic [1:0]  issue_lane;

  logic [1:0]       d_valid;
  logic [7:0]       d_word;
  logic [1:0]       e_valid;
  logic [7:0]       e_word;
  logic [1:0][23:0] e_key;
  logic [1:0][23:0] index_key;
  logic [1:0][7:0]  index_bucket;
  logic [1:0][5:0]  index_tag;
  logic [23:0]      last_key;
  logic             have_last;
  logic [9:0]       run_next;

  logic       new0;
  logic       new1;
  logic [8:0] run0;
  logic [8:0] run1;
  logic [1:0][7:0] bucket;
  logic [1:0][5:0] tag;

  logic [1:0][DEPTH-1:0][21:0] queue;
  logic [1:0][2:0]             queue_head;
  logic [1:0][2:0]             queue_tail;
  logic [1:0][3:0]             queue_count;
  logic [1:0]                  pop;
  logic [1:0][1:0]             take;
  logic [1:0][3:0]             queue_next;

  logic [1:0]   retry_valid;
  insert_t [1:0] retry;
  logic [1:0]   i_valid;
  insert_t [1:0] i_entry;
  logic [1:0][6:0]  read_word;
  logic [1:0]       match_data;
  logic [1:0]       match_write;
  logic [1:0][63:0] base;
  logic [1:0][63:0] insert_data;
  logic [1:0][63:0] insert_mask;
  logic [1:0]       insert_write;
  logic [1:0]       w_valid;
  logic [1:0][6:0]  w_word;
  logic [1:0][63:0] w_data;
  logic [1:0][63:0] w_mask;
  logic [1:0][63:0] h_data;

  logic busy;
  logic finished;

  // key read, two sorted positions a cycle
  // The keys read now and in the cycle before may add four runs to one queue.
  assign issue = scanning && ({word, 1'b0} < point_total) && queue_next[0] <= 4'd4 && queue_next[1] <= 4'd4;
  assign issue_lane[0] = issue;
  assign issue_lane[1] = issue && ({word, 1'b1} < point_total);
  assign key_ce = issue_lane;
  assign key_addr[0] = issue_lane[0] ? word[7:0] : '0;
  assign key_addr[1] = issue_lane[1] ? word[7:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      word <= '0;
      point_total <= '0;
    end else if (start) begin
      scanning <= 1'b1;
      word <= '0;
      point_total <= point_count;
    end else if (issue) begin
      word <= word + 9'd1;
    end else if (scanning && !busy) begin
      scanning <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= '0;
      e_valid <= '0;
    end else begin
      d_valid <= issue_lane;
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_word <= word[7:0];
    e_word <= d_word;
    e_key[0] <= key_rdata[0][32:9];
    e_key[1] <= key_rdata[1][32:9];
    bucket <= index_bucket;
    tag <= index_tag;
  end

  // the index hashes the unmoved cell, registered beside its key
  assign index_key[0] = unmoved_key(key_rdata[0][32:9], cell_move);
  assign index_key[1] = unmoved_key(key_rdata[1][32:9], cell_move);

  pcc_run_hash u_hash0 (
    .key    (index_key[0]),
    .bucket (index_bucket[0]),
    .tag    (index_tag[0])
  );

  pcc_run_hash u_hash1 (
    .key    (index_key[1]),
    .bucket (index_bucket[1]),
    .tag    (index_tag[1])
  );

  // run starts
  assign new0 = e_valid[0] && (!have_last || e_key[0] != last_key);
  assign new1 = e_valid[1] && e_key[1] != e_key[0];
  assign run0 = run_next[8:0];
  assign run1 = run_next[8:0] + {8'd0, new0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_last <= 1'b0;
      run_next <= '0;
    end else if (start) begin
      have_last <= 1'b0;
      run_next <= '0;
    end else if (e_valid[0]) begin
      have_last <= 1'b1;
      run_next <= run_next + {9'd0, new0} + {9'd0, new1};
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid[0]) begin
      last_key <= e_valid[1] ? e_key[1] : e_key[0];
    end
  end

  // run table writes, consecutive runs fall in opposite banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_ce <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        run_ce[b] <= (new0 && run0[0] == b[0]) || (new1 && run1[0] == b[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (new0 && run0[0] == b[0]) begin
        run_addr[b] <= run0[8:1];
        run_wdata[b] <= {1'b0, e_key[0], e_word[7:0], 1'b0};
      end else if (new1 && run1[0] == b[0]) begin
        run_addr[b] <= run1[8:1];
        run_wdata[b] <= {1'b0, e_key[1], e_word[7:0], 1'b1};
      end else begin
        run_addr[b] <= '0;
        run_wdata[b] <= '0;
      end
    end
  end

  assign run_we = run_ce;

  // insert queues, one for each register file, filled in run order
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      take[f][0] = new0 && bucket[0][0] == f[0];
      take[f][1] = new1 && bucket[1][0] == f[0];
      queue_next[f] = queue_count[f] + {3'd0, take[f][0]} + {3'd0, take[f][1]} - {3'd0, pop[f]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_tail <= '0;
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        queue_tail[f] <= queue_tail[f] + {2'd0, take[f][0]} + {2'd0, take[f][1]};
        queue_head[f] <= queue_head[f] + {2'd0, pop[f]};
        queue_count[f] <= queue_next[f];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      if (take[f][0]) begin
        queue[f][queue_tail[f]] <= {run0, bucket[0][7:1], tag[0]};
      end
      if (take[f][1]) begin
        queue[f][queue_tail[f] + {2'd0, take[f][0]}] <= {run1, bucket[1][7:1], tag[1]};
      end
    end
  end

  // bucket read, a spilled insert goes first
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      pop[f] = !retry_valid[f] && queue_count[f] != 0;
      hist_ren[f] = retry_valid[f] || pop[f];
      read_word[f] = retry_valid[f] ? retry[f].word : queue[f][queue_head[f]][12:6];
      hist_raddr[f] = hist_ren[f] ? read_word[f] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_valid <= '0;
    end else begin
      i_valid <= hist_ren;
    end
  end

  // the words of the insert in the data stage and of the write stage reach
  // the register file too late for this read, so the match is noted here
  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      i_entry[f] <= retry_valid[f] ? retry[f] : insert_t'({queue[f][queue_head[f]], 7'd0});
      match_data[f] <= i_valid[f] && i_entry[f].word == read_word[f];
      match_write[f] <= w_valid[f] && w_word[f] == read_word[f];
    end
  end

  // field insert into the first empty field, registered toward the write port
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic found;
      if (match_data[f] && w_valid[f]) begin
        base[f] = w_data[f];
      end else if (match_write[f]) begin
        base[f] = h_data[f];
      end else begin
        base[f] = hist_rdata[f];
      end
      found = 1'b0;
      insert_data[f] = base[f];
      insert_mask[f] = '0;
      for (int s = 0; s < 4; s++) begin
        if (!found && !base[f][16*s+15]) begin
          found = 1'b1;
          insert_data[f][16*s +: 16] = {1'b1, i_entry[f].run, i_entry[f].tag};
          insert_mask[f][16*s +: 16] = 16'hffff;
        end
      end
      insert_write[f] = i_valid[f] && found;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= '0;
      retry_valid <= '0;
    end else begin
      w_valid <= insert_write;
      for (int f = 0; f < 2; f++) begin
        retry_valid[f] <= i_valid[f] && !insert_write[f];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      w_word[f] <= insert_write[f] ? i_entry[f].word : '0;
      w_data[f] <= insert_write[f] ? insert_data[f] : '0;
      w_mask[f] <= insert_write[f] ? insert_mask[f] : '0;
      h_data[f] <= w_data[f];
      retry[f] <= '{run: i_entry[f].run, word: i_entry[f].word + 7'd1, tag: i_entry[f].tag, distance: i_entry[f].distance + 7'd1};
    end
  end

  // longest spill of each file, which bounds the lookup's probes
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      spill <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (insert_write[f] && i_entry[f].distance > spill[f]) begin
          spill[f] <= i_entry[f].distance;
        end
      end
    end
  end

  assign hist_wen = w_valid;
  assign hist_waddr = w_word;
  assign hist_wdata = w_data;
  assign hist_wmask = w_mask;

  // completion
  assign busy = issue || d_valid[0] || e_valid[0] || queue_count[0] != 0 || queue_count[1] != 0
             || i_valid != 0 || retry_valid != 0 || w_valid != 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else begin
      finished <= scanning && !busy && !start;
    end
  end

  assign done = finished;
  assign run_count = run_next;

endmodule
