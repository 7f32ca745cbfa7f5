module pcc_lookup
  import pcc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [9:0]       point_count,
  input  logic [9:0]       run_count,
  input  logic [1:0][6:0]  spill,
  input  logic [2:0][7:0]  cell_move,

  output logic             list_valid,
  input  logic             list_ready,
  output logic             list_pass,
  output logic             list_last,
  output logic [9:0]       list_start,
  output logic [9:0]       list_end,
  output logic [2:0]       list_cell,
  output logic [7:0]       list_meets,
  output logic             list_own,

  output logic [1:0]       run_ce,
  output logic [1:0]       run_we,
  output logic [1:0][7:0]  run_addr,
  output logic [1:0][33:0] run_wdata,
  input  logic [1:0][33:0] run_rdata,

  output logic [1:0]       hist_ren,
  output logic [1:0][6:0]  hist_raddr,
  input  logic [1:0][63:0] hist_rdata
);

  localparam int SLOTS = 16;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int PROBE_DEPTH = 4;
  localparam int CONFIRM_DEPTH = 12;
  localparam int PASS_HOMES = 16;
  localparam int RUN_DEPTH = 4;
  localparam int RUN_W = $clog2(RUN_DEPTH);
  localparam int NEIGHBOURS = 28;
  localparam int ITEMS = 1 + 8 + NEIGHBOURS;

  // list slot: a pass header, an own run, a neighbour cell or the end of the list
  typedef struct packed {
    logic       header;
    logic       last;
    logic       probe;
    logic       done;
    logic [2:0] pending;
    logic       found;
    logic [9:0] first;
    logic [9:0] stop;
    logic       own;
    logic [2:0] cell_number;
    logic [7:0] meets;
  } slot_t;

  // one bucket probe; probes counts the words read past the home word
  typedef struct packed {
    logic        valid;
    logic [23:0] key;
    logic [6:0]  word;
    logic [5:0]  tag;
    logic [3:0]  ignore;
    logic [6:0]  probes;
    logic [SLOT_W-1:0] slot;
  } probe_t;

  typedef struct packed {
    logic [23:0] key;
    logic [6:0]  word;
    logic [5:0]  tag;
    logic [SLOT_W-1:0] slot;
  } queued_t;

  typedef struct packed {
    logic [8:0]  run;
    logic [23:0] key;
    logic [SLOT_W-1:0] slot;
  } confirm_t;

  // neighbour cell of a block: offsets from the block origin plus one, and the block cells it meets
  typedef struct packed {
    logic [2:0][1:0] offset;
    logic [7:0]      meets;
  } neighbour_t;

  // The 28 cells of the forward neighbour blocks that touch the block: the layer
  // z = 2 by y and x, then the row y = 2 by z and x, then the column x = 2 by z and y.
  function automatic neighbour_t [NEIGHBOURS-1:0] neighbour_table();
    neighbour_t [NEIGHBOURS-1:0] table_out;
    int k;
    int d [3];
    k = 0;
    for (int outer = 0; outer < 7; outer++) begin
      for (int inner = 0; inner < 4; inner++) begin
        if (outer < 4) begin
          d = '{inner - 1, outer - 1, 2};
        end else if (outer < 6) begin
          d = '{inner - 1, 2, outer - 4};
        end else begin
          d = '{2, inner % 2, inner / 2};
        end
        for (int a = 0; a < 3; a++) begin
          table_out[k].offset[a] = 2'(d[a] + 1);
        end
        for (int c = 0; c < 8; c++) begin
          int corner [3];
          corner = '{c % 2, c / 2 % 2, c / 4};
          table_out[k].meets[c] = 1'b1;
          for (int a = 0; a < 3; a++) begin
            if (d[a] - corner[a] > 1 || corner[a] - d[a] > 1) begin
              table_out[k].meets[c] = 1'b0;
            end
          end
        end
        k++;
      end
    end
    return table_out;
  endfunction

  localparam neighbour_t [NEIGHBOURS-1:0] NEIGHBOUR = neighbour_table();

  logic [9:0]      point_total;
  logic [9:0]      run_total;
  logic [1:0][6:0] spill_limit;
  logic [2:0][7:0] move;
  logic            running;

  assign run_we = '0;
  assign run_wdata = '0;

  always_ff @(posedge clk) begin
    if (start) begin
      point_total <= point_count;
      run_total <= run_count;
      spill_limit <= spill;
      move <= cell_move;
    end
  end

  function automatic logic [2:0][7:0] cell_axes(input logic [23:0] key);
    logic [2:0][7:0] axis;
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 3; a++) begin
        axis[a][b] = key[3*b+a];
      end
    end
    return axis;
  endfunction

  // run reader, one entry a cycle in run order
  logic [RUN_DEPTH-1:0][32:0] run_queue;
  logic [RUN_W-1:0] run_head;
  logic [RUN_W-1:0] run_tail;
  logic [RUN_W:0]   run_held;
  logic [9:0]       read_index;
  logic [1:0]       read_inflight;
  logic             read_issue;
  logic             read_return;
  logic             read_bank;
  logic             read_bank_q;
  logic [9:0]       taken_runs;
  logic             gather_pop;

  assign read_bank = read_index[0];
  assign read_issue = running && read_index < run_total
                   && {1'b0, run_held} + (RUN_W + 2)'(read_inflight) < (RUN_W + 2)'(RUN_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_index <= '0;
      read_inflight <= '0;
      read_return <= 1'b0;
      run_head <= '0;
      run_tail <= '0;
      run_held <= '0;
    end else begin
      read_return <= read_issue;
      if (read_issue) begin
        read_index <= read_index + 10'd1;
      end
      read_inflight <= read_inflight + {1'b0, read_issue} - {1'b0, read_return};
      if (read_return) begin
        run_tail <= run_tail + RUN_W'(1);
      end
      if (gather_pop) begin
        run_head <= run_head + RUN_W'(1);
      end
      run_held <= run_held + (RUN_W + 1)'(read_return) - (RUN_W + 1)'(gather_pop);
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
    if (read_return) begin
      run_queue[run_tail] <= run_rdata[read_bank_q][32:0];
    end
  end

  // block gather: runs whose keys agree above bit 2, one a cycle. The run behind
  // the head gives the stop of the head run, and shows whether the block goes on.
  logic [32:0]       head_run;
  logic [20:0]       behind_block;
  logic [8:0]        behind_start;
  logic              head_final;
  logic [9:0]        head_stop;
  logic              head_closes;
  logic [2:0]        gather_index;
  logic              gather_done;
  logic [3:0]        gather_count;
  logic [20:0]       gather_key;
  logic [7:0][2:0]   gather_cell;
  logic [7:0][9:0]   gather_start;
  logic [9:0]        gather_end;
  logic [7:0]        gather_runs;
  logic [7:0]        gather_occupied;
  logic [20:0]       gather_after;
  logic              gather_final;
  logic              transfer;

  assign head_run = run_queue[run_head];
  assign behind_block = run_queue[run_head + RUN_W'(1)][32:12];
  assign behind_start = run_queue[run_head + RUN_W'(1)][8:0];
  assign head_final = taken_runs + 10'd1 == run_total;
  assign head_stop = head_final ? point_total : {1'b0, behind_start};
  assign head_closes = head_final || behind_block != head_run[32:12];
  assign gather_pop = running && run_held != '0 && (run_held >= (RUN_W + 1)'(2) || head_final)
                   && (!gather_done || transfer);
  assign gather_index = gather_done ? 3'd0 : gather_count[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      taken_runs <= '0;
      gather_count <= '0;
      gather_done <= 1'b0;
    end else begin
      if (gather_pop) begin
        taken_runs <= taken_runs + 10'd1;
        gather_count <= {1'b0, gather_index} + 4'd1;
        gather_done <= head_closes;
      end else if (transfer) begin
        gather_count <= '0;
        gather_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_pop) begin
      gather_key <= head_run[32:12];
      gather_cell[gather_index] <= head_run[11:9];
      gather_start[gather_index] <= {1'b0, head_run[8:0]};
      gather_end <= head_stop;
      gather_after <= behind_block;
      gather_final <= head_final;
      gather_runs <= (gather_index == 3'd0 ? 8'd0 : gather_runs) | (8'd1 << gather_index);
      gather_occupied <= (gather_index == 3'd0 ? 8'd0 : gather_occupied) | (8'd1 << head_run[11:9]);
    end
  end

  // slot ring
  slot_t [SLOTS-1:0] slot;
  logic [SLOT_W-1:0] slot_head;
  logic [SLOT_W-1:0] slot_tail;
  logic [SLOT_W:0]   slot_count;
  logic [1:0]  generate_count;
  logic [1:0]  generate_valid;
  slot_t [1:0] generate_slot;
  logic [1:0][23:0] generate_key;
  logic [1:0][23:0] generate_unmoved;
  logic [1:0][7:0]  generate_bucket;
  logic [1:0][5:0]  generate_tag;
  logic [1:0]  generate_probe;
  logic        generate_step;
  logic        end_step;
  logic [SLOT_W:0]   consume_count;

  // block under generation
  logic              block_valid;
  logic [20:0]       block_key;
  logic [7:0][2:0]   block_cell;
  logic [7:0][9:0]   block_start;
  logic [7:0][9:0]   block_stop;
  logic [9:0]        block_end;
  logic [7:0]        block_runs;
  logic [7:0]        block_occupied;
  logic [9:0]        pass_first;
  logic [9:0]        pass_stop;
  logic              header_left;
  logic [7:0]        own_left;
  logic [NEIGHBOURS-1:0] neighbour_left;
  logic [NEIGHBOURS-1:0] block_wanted;
  logic [NEIGHBOURS-1:0] gather_wanted;
  logic [7:1]        gather_empty;
  logic [7:0]        own_clipped;
  logic [7:0]        own_next;
  logic [ITEMS-1:0]  item_left;
  logic [1:0][ITEMS-1:0] pick;
  logic              pass_end;
  logic              block_end_step;
  logic              finished;
  logic              end_sent;

  function automatic logic [NEIGHBOURS-1:0] wanted_of(input logic [7:0] occupied);
    logic [NEIGHBOURS-1:0] wanted;
    for (int k = 0; k < NEIGHBOURS; k++) begin
      wanted[k] = (NEIGHBOUR[k].meets & occupied) != 8'd0;
    end
    return wanted;
  endfunction

  function automatic logic [9:0] pass_limit(input logic [9:0] first, input logic [9:0] last);
    return (first + 10'(PASS_HOMES) < last) ? first + 10'(PASS_HOMES) : last;
  endfunction

  // A neighbour block at offsets of 0 or +1 on each axis has a larger key than
  // the block unless an axis wraps. Runs come in key order, so such a block is
  // empty when its key lies below the next run's block, or when no run follows,
  // and its cells are left out without a probe.
  always_comb begin
    logic [2:0][7:0] axes;
    logic [2:0][7:0] ahead;
    logic            wraps;
    axes = cell_axes({gather_key, 3'b000});
    for (int o = 1; o < 8; o++) begin
      wraps = 1'b0;
      for (int a = 0; a < 3; a++) begin
        ahead[a] = axes[a] + {6'd0, o[a], 1'b0};
        wraps = wraps | (o[a] && axes[a][7:1] == 7'd127);
      end
      gather_empty[o] = !wraps && (gather_final || morton(ahead[0], ahead[1], ahead[2]) >> 3 < 24'(gather_after));
    end
    gather_wanted = wanted_of(gather_occupied);
    for (int k = 0; k < NEIGHBOURS; k++) begin
      logic [2:0] forward;
      logic       behind;
      behind = 1'b0;
      for (int a = 0; a < 3; a++) begin
        forward[a] = NEIGHBOUR[k].offset[a] == 2'd3;
        behind = behind | NEIGHBOUR[k].offset[a] == 2'd0;
      end
      if (!behind && gather_empty[forward]) begin
        gather_wanted[k] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      block_stop[r] = (r < 7 && block_runs[(r + 1) % 8]) ? block_start[(r + 1) % 8] : block_end;
      own_clipped[r] = block_start[r] < pass_first;
      own_next[r] = block_runs[r] && block_stop[r] > pass_stop;
    end
  end

  // list order within a pass: the header, the own runs, then the neighbour cells
  assign item_left = {neighbour_left, own_left, header_left};

  // The first two items left come from a prefix count that saturates at two,
  // formed in log2(ITEMS) steps, so that no priority encoder follows another.
  // The pass ends once at most two items are left.
  always_comb begin
    logic [ITEMS-1:0] one_up;
    logic [ITEMS-1:0] two_up;
    logic [ITEMS-1:0] one_below;
    logic [ITEMS-1:0] two_below;
    one_up = item_left;
    two_up = '0;
    for (int step = 1; step < ITEMS; step *= 2) begin
      logic [ITEMS-1:0] one_prior;
      logic [ITEMS-1:0] two_prior;
      one_prior = one_up;
      two_prior = two_up;
      for (int i = step; i < ITEMS; i++) begin
        one_up[i] = one_prior[i] | one_prior[i-step];
        two_up[i] = two_prior[i] | two_prior[i-step] | (one_prior[i] & one_prior[i-step]);
      end
    end
    one_below = {one_up[ITEMS-2:0], 1'b0};
    two_below = {two_up[ITEMS-2:0], 1'b0};
    pick[0] = item_left & ~one_below;
    pick[1] = item_left & one_below & ~two_below;
    pass_end = generate_step && (item_left & two_below) == '0;
  end

  assign block_end_step = pass_end && pass_stop == block_end;
  assign transfer = running && gather_done && (!block_valid || block_end_step);

  // neighbour axes around the block origin at offsets -1 to 2, as stored and unmoved
  logic [2:0][7:0]      origin;
  logic [2:0][3:0][7:0] near;
  logic [2:0][3:0][7:0] near_unmoved;

  assign origin = cell_axes({block_key, 3'b000});

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int o = 0; o < 4; o++) begin
        near[a][o] = origin[a] + 8'(o) - 8'd1;
        near_unmoved[a][o] = near[a][o] + move[a];
      end
    end
  end

  // two list items a cycle
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic [7:0]            own_pick;
      logic [NEIGHBOURS-1:0] neighbour_pick;
      logic [2:0][1:0]       offset;
      logic [7:0]            meets;
      logic [2:0][7:0]       axes;
      logic [2:0][7:0]       unmoved;
      own_pick = pick[g][8:1];
      neighbour_pick = pick[g][ITEMS-1:9];
      offset = '0;
      meets = '0;
      for (int k = 0; k < NEIGHBOURS; k++) begin
        if (neighbour_pick[k]) begin
          offset = offset | NEIGHBOUR[k].offset;
          meets = meets | NEIGHBOUR[k].meets;
        end
      end
      for (int a = 0; a < 3; a++) begin
        axes[a] = near[a][offset[a]];
        unmoved[a] = near_unmoved[a][offset[a]];
      end
      generate_key[g] = morton(axes[0], axes[1], axes[2]);
      generate_unmoved[g] = morton(unmoved[0], unmoved[1], unmoved[2]);
      generate_valid[g] = block_valid && pick[g] != '0;
      generate_slot[g] = '0;
      generate_slot[g].header = pick[g][0];
      generate_slot[g].probe = neighbour_pick != '0;
      generate_slot[g].own = own_pick != '0;
      generate_slot[g].found = own_pick != '0;
      generate_slot[g].meets = meets & block_occupied;
      if (pick[g][0]) begin
        generate_slot[g].first = pass_first;
        generate_slot[g].stop = pass_stop;
      end
      for (int r = 0; r < 8; r++) begin
        if (own_pick[r]) begin
          generate_slot[g].cell_number = generate_slot[g].cell_number | block_cell[r];
          generate_slot[g].first = generate_slot[g].first | (own_clipped[r] ? pass_first : block_start[r]);
          generate_slot[g].stop = generate_slot[g].stop | block_stop[r];
        end
      end
      generate_probe[g] = generate_valid[g] && generate_slot[g].probe;
    end
  end

  // the index holds the cells as they were before the move
  for (genvar g = 0; g < 2; g++) begin : g_hash
    pcc_run_hash u_hash (
      .key    (generate_unmoved[g]),
      .bucket (generate_bucket[g]),
      .tag    (generate_tag[g])
    );
  end

  // probe queues and retries, one of each for every register file
  queued_t [1:0][PROBE_DEPTH-1:0] probe_queue;
  logic [1:0][1:0]   probe_head;
  logic [1:0][1:0]   probe_tail;
  logic [1:0][2:0]   probe_count;
  logic [1:0][1:0]   probe_push;
  probe_t [1:0][1:0] retry_queue;
  logic [1:0]        retry_head;
  logic [1:0]        retry_tail;
  logic [1:0][1:0]   retry_count;
  logic [1:0]        issue_retry;
  logic [1:0]        issue_pop;
  probe_t [1:0]      issued;
  probe_t [1:0]      r_probe;
  logic [1:0]        push_valid;
  confirm_t [1:0]    push_entry;
  probe_t [1:0]      retry_next;
  logic [1:0]        retry_set;
  logic [1:0]        q_push_valid;
  confirm_t [1:0]    q_push_entry;
  logic [4:0]        inflight;
  logic              credit;

  confirm_t [CONFIRM_DEPTH-1:0] confirm_queue;
  logic [3:0]  confirm_head;
  logic [3:0]  confirm_tail;
  logic [3:0]  confirm_count;
  confirm_t    confirm_entry;
  logic        confirm_issue;
  logic [7:0]  confirm_next_word;
  logic        confirm_single;

  logic        k_valid;
  logic        k_single;
  logic        k_bank;
  logic [23:0] k_key;
  logic [SLOT_W-1:0] k_slot;
  logic        k_found;

  // Every read may push one confirm two cycles later, so reads are issued only
  // while the confirm queue has room for all pushes in flight.
  assign inflight = {1'b0, confirm_count} + 5'(q_push_valid[0]) + 5'(q_push_valid[1])
                  + 5'(r_probe[0].valid) + 5'(r_probe[1].valid);
  assign credit = inflight <= 5'(CONFIRM_DEPTH - 2);

  assign generate_step = running && block_valid && slot_count <= (SLOT_W + 1)'(SLOTS - 2)
                      && probe_count[0] <= 3'(PROBE_DEPTH - 2) && probe_count[1] <= 3'(PROBE_DEPTH - 2);
  assign generate_count = generate_step ? 2'(generate_valid[0]) + 2'(generate_valid[1]) : 2'd0;
  assign end_step = running && finished && !end_sent && slot_count < (SLOT_W + 1)'(SLOTS);

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int g = 0; g < 2; g++) begin
        probe_push[f][g] = generate_step && generate_probe[g] && generate_bucket[g][0] == f[0];
      end
    end
  end

  // block and pass sequence
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      running <= start;
      block_valid <= 1'b0;
      header_left <= 1'b0;
      own_left <= '0;
      neighbour_left <= '0;
      finished <= 1'b0;
      end_sent <= 1'b0;
    end else begin
      if (generate_step) begin
        {neighbour_left, own_left, header_left} <= item_left & ~pick[0] & ~pick[1];
      end
      if (transfer) begin
        block_valid <= 1'b1;
        header_left <= 1'b1;
        own_left <= gather_runs;
        neighbour_left <= gather_wanted;
      end else if (block_end_step) begin
        block_valid <= 1'b0;
      end else if (pass_end) begin
        header_left <= 1'b1;
        own_left <= own_next;
        neighbour_left <= block_wanted;
      end
      if (running && !block_valid && gather_count == '0 && taken_runs == run_total) begin
        finished <= 1'b1;
      end
      if (end_step) begin
        end_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      block_key <= gather_key;
      block_cell <= gather_cell;
      block_start <= gather_start;
      block_end <= gather_end;
      block_runs <= gather_runs;
      block_occupied <= gather_occupied;
      block_wanted <= gather_wanted;
      pass_first <= gather_start[0];
      pass_stop <= pass_limit(gather_start[0], gather_end);
    end else if (pass_end) begin
      pass_first <= pass_stop;
      pass_stop <= pass_limit(pass_stop, block_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      probe_head <= '0;
      probe_tail <= '0;
      probe_count <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        probe_tail[f] <= probe_tail[f] + {1'b0, probe_push[f][0]} + {1'b0, probe_push[f][1]};
        probe_head[f] <= probe_head[f] + {1'b0, issue_pop[f]};
        probe_count[f] <= probe_count[f] + {2'd0, probe_push[f][0]} + {2'd0, probe_push[f][1]} - {2'd0, issue_pop[f]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      if (probe_push[f][0]) begin
        probe_queue[f][probe_tail[f]] <= '{key: generate_key[0], word: generate_bucket[0][7:1], tag: generate_tag[0],
                                           slot: slot_tail};
      end
      if (probe_push[f][1]) begin
        probe_queue[f][probe_tail[f] + {1'b0, probe_push[f][0]}] <= '{key: generate_key[1], word: generate_bucket[1][7:1],
                                                                      tag: generate_tag[1], slot: slot_tail + SLOT_W'(1)};
      end
    end
  end

  // bucket reads; a retry goes first, and a file takes new probes only with no retry waiting
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      issue_retry[f] = credit && retry_count[f] != 0;
      issue_pop[f] = credit && retry_count[f] == 0 && probe_count[f] != 0;
      issued[f] = retry_queue[f][retry_head[f]];
      if (!issue_retry[f]) begin
        issued[f] = '{valid: 1'b0, key: probe_queue[f][probe_head[f]].key, word: probe_queue[f][probe_head[f]].word,
                      tag: probe_queue[f][probe_head[f]].tag, ignore: 4'd0, probes: 7'd0,
                      slot: probe_queue[f][probe_head[f]].slot};
      end
      issued[f].valid = issue_retry[f] || issue_pop[f];
      hist_ren[f] = issued[f].valid;
      hist_raddr[f] = issued[f].valid ? issued[f].word : '0;
    end
  end

  always_ff @(posedge clk) begin
    r_probe <= issued;
    if (!rst_n || start) begin
      r_probe[0].valid <= 1'b0;
      r_probe[1].valid <= 1'b0;
    end
  end

  // tag match; a second match or a full bucket reads the bucket again
  always_comb begin
    push_valid = '0;
    push_entry = '0;
    retry_set = '0;
    retry_next = '0;
    for (int f = 0; f < 2; f++) begin
      logic [3:0] match;
      logic [3:0] first;
      logic       full;
      full = 1'b1;
      for (int s = 0; s < 4; s++) begin
        match[s] = hist_rdata[f][16*s+15] && hist_rdata[f][16*s +: 6] == r_probe[f].tag && !r_probe[f].ignore[s];
        full = full && hist_rdata[f][16*s+15];
      end
      first = match & (~match + 4'd1);
      push_entry[f].key = r_probe[f].key;
      push_entry[f].slot = r_probe[f].slot;
      push_entry[f].run = '0;
      for (int s = 0; s < 4; s++) begin
        if (first[s]) begin
          push_entry[f].run = hist_rdata[f][16*s+6 +: 9];
        end
      end
      push_valid[f] = r_probe[f].valid && match != '0;
      retry_next[f] = r_probe[f];
      if (match != first) begin
        retry_set[f] = r_probe[f].valid;
        retry_next[f].ignore = r_probe[f].ignore | first;
      end else if (full && r_probe[f].probes != spill_limit[f]) begin
        retry_set[f] = r_probe[f].valid;
        retry_next[f].word = r_probe[f].word + 7'd1;
        retry_next[f].ignore = '0;
        retry_next[f].probes = r_probe[f].probes + 7'd1;
      end
    end
  end

  // at most one read of a file is in flight while a retry waits, so two entries suffice
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      retry_head <= '0;
      retry_tail <= '0;
      retry_count <= '0;
    end else begin
      for (int f = 0; f < 2; f++) begin
        retry_tail[f] <= retry_tail[f] ^ retry_set[f];
        retry_head[f] <= retry_head[f] ^ issue_retry[f];
        retry_count[f] <= retry_count[f] + {1'b0, retry_set[f]} - {1'b0, issue_retry[f]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      if (retry_set[f]) begin
        retry_queue[f][retry_tail[f]] <= retry_next[f];
      end
    end
  end

  // matches are registered before the confirm queue, off the register file's output path
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      q_push_valid <= '0;
    end else begin
      q_push_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    q_push_entry <= push_entry;
  end

  function automatic logic [3:0] queue_step(input logic [3:0] index, input logic [1:0] count);
    logic [4:0] sum;
    sum = {1'b0, index} + {3'd0, count};
    return (sum >= 5'(CONFIRM_DEPTH)) ? 4'(sum - 5'(CONFIRM_DEPTH)) : sum[3:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      confirm_head <= '0;
      confirm_tail <= '0;
      confirm_count <= '0;
    end else begin
      logic [1:0] pushes;
      pushes = {1'b0, q_push_valid[0]} + {1'b0, q_push_valid[1]};
      confirm_tail <= queue_step(confirm_tail, pushes);
      confirm_head <= queue_step(confirm_head, {1'b0, confirm_issue});
      confirm_count <= confirm_count + {2'd0, pushes} - {3'd0, confirm_issue};
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] offset;
    offset = '0;
    for (int e = 0; e < 2; e++) begin
      if (q_push_valid[e]) begin
        confirm_queue[queue_step(confirm_tail, offset)] <= q_push_entry[e];
        offset = offset + 2'd1;
      end
    end
  end

  // run table confirm, reading run r and r + 1 for the key and the range
  assign confirm_entry = confirm_queue[confirm_head];
  assign confirm_next_word = 8'(({1'b0, confirm_entry.run} + 10'd1) >> 1);
  assign confirm_single = {1'b0, confirm_entry.run} + 10'd1 == run_total;
  assign confirm_issue = confirm_count != 0 && (!read_issue || (confirm_single && read_bank != confirm_entry.run[0]));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic own;
      logic other;
      own = confirm_issue && confirm_entry.run[0] == b[0];
      other = confirm_issue && !confirm_single && confirm_entry.run[0] != b[0];
      run_ce[b] = (read_issue && read_bank == b[0]) || own || other;
      run_addr[b] = (read_issue && read_bank == b[0]) ? read_index[8:1]
                  : own ? confirm_entry.run[8:1] : other ? confirm_next_word : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      k_valid <= 1'b0;
    end else begin
      k_valid <= confirm_issue;
    end
  end

  always_ff @(posedge clk) begin
    k_single <= confirm_single;
    k_bank <= confirm_entry.run[0];
    k_key <= confirm_entry.key;
    k_slot <= confirm_entry.slot;
  end

  assign k_found = k_valid && run_rdata[k_bank][32:9] == k_key;

  // slots: allocated in list order, resolved out of order, handed on in order
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      slot_head <= '0;
      slot_tail <= '0;
      slot_count <= '0;
    end else begin
      slot_tail <= slot_tail + SLOT_W'(generate_count) + SLOT_W'(end_step);
      slot_head <= slot_head + consume_count[SLOT_W-1:0];
      slot_count <= slot_count + (SLOT_W + 1)'(generate_count) + (SLOT_W + 1)'(end_step) - consume_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic matched;
      logic confirmed;
      logic ended;
      matched = 1'b0;
      ended = 1'b0;
      for (int f = 0; f < 2; f++) begin
        if (r_probe[f].valid && r_probe[f].slot == SLOT_W'(s)) begin
          matched = matched | push_valid[f];
          ended = ended | !retry_set[f];
        end
      end
      confirmed = k_valid && k_slot == SLOT_W'(s);
      slot[s].pending <= slot[s].pending + 3'(matched) - 3'(confirmed);
      if (ended) begin
        slot[s].done <= 1'b1;
      end
      if (confirmed && k_found) begin
        slot[s].found <= 1'b1;
        slot[s].first <= {1'b0, run_rdata[k_bank][8:0]};
        slot[s].stop <= k_single ? point_total : {1'b0, run_rdata[!k_bank][8:0]};
      end
    end
    for (int g = 0; g < 2; g++) begin
      if (generate_step && generate_valid[g]) begin
        slot[slot_tail + SLOT_W'(g)] <= generate_slot[g];
      end
    end
    if (end_step) begin
      slot[slot_tail] <= '{header: 1'b1, last: 1'b1, default: '0};
    end
  end

  // hand-on: up to three resolved empty cells are passed over in a cycle, into an
  // output buffer of two whose room is known from registers
  slot_t [1:0] out_slot;
  logic [1:0]  out_count;
  logic        out_free;
  logic        out_pop;
  logic [3:0]  skip;
  logic [3:0]  show;

  assign out_free = out_count != 2'd2;
  assign out_pop = out_count != 2'd0 && list_ready;

  always_comb begin
    logic stop;
    stop = 1'b0;
    consume_count = '0;
    skip = '0;
    show = '0;
    for (int j = 0; j < 4; j++) begin
      slot_t s;
      logic  present;
      logic  resolved;
      s = slot[slot_head + SLOT_W'(j)];
      present = slot_count > (SLOT_W + 1)'(j);
      resolved = !s.probe || (s.done && s.pending == 3'd0);
      if (!stop && present && resolved && !s.header && !s.found) begin
        skip[j] = 1'b1;
      end else if (!stop) begin
        stop = 1'b1;
        show[j] = present && resolved && out_free;
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (skip[j] || show[j]) begin
        consume_count = (SLOT_W + 1)'(j + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + 2'(show != '0) - 2'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] place;
    place = out_count - 2'(out_pop);
    if (out_pop) begin
      out_slot[0] <= out_slot[1];
    end
    for (int j = 0; j < 4; j++) begin
      if (show[j]) begin
        out_slot[place[0]] <= slot[slot_head + SLOT_W'(j)];
      end
    end
  end

  assign list_valid = out_count != 2'd0;
  assign list_pass = out_slot[0].header;
  assign list_last = out_slot[0].last;
  assign list_start = out_slot[0].first;
  assign list_end = out_slot[0].stop;
  assign list_cell = out_slot[0].cell_number;
  assign list_meets = out_slot[0].meets;
  assign list_own = out_slot[0].own;

endmodule
