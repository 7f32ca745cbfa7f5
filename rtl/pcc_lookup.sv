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
  output logic [9:0]       list_split,
  output logic [1:0]       list_column,
  output logic             list_own,
  output logic             list_home,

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

  // list slot: a pass header, a cell of the list or the end of the list
  typedef struct packed {
    logic       header;
    logic       last;
    logic       probe;
    logic       done;
    logic [2:0] pending;
    logic       found;
    logic [9:0] first;
    logic [9:0] stop;
    logic [9:0] split;
    logic [1:0] column;
    logic       own;
    logic       home;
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
  logic [3:0][32:0] run_queue;
  logic [1:0]       run_head;
  logic [1:0]       run_tail;
  logic [2:0]       run_held;
  logic [9:0]       read_index;
  logic [1:0]       read_inflight;
  logic             read_issue;
  logic             read_return;
  logic             read_bank;
  logic             read_bank_q;
  logic [9:0]       segment_run;
  logic             segment_take;
  logic             segment_pair;

  assign read_bank = read_index[0];
  assign read_issue = running && read_index < run_total && {1'b0, run_held} + {2'b0, read_inflight} < 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_index <= '0;
      read_inflight <= '0;
      read_return <= 1'b0;
      run_head <= '0;
      run_tail <= '0;
      run_held <= '0;
    end else begin
      logic [2:0] taken;
      taken = segment_take ? (segment_pair ? 3'd2 : 3'd1) : 3'd0;
      read_return <= read_issue;
      if (read_issue) begin
        read_index <= read_index + 10'd1;
      end
      read_inflight <= read_inflight + {1'b0, read_issue} - {1'b0, read_return};
      if (read_return) begin
        run_tail <= run_tail + 2'd1;
      end
      run_head <= run_head + taken[1:0];
      run_held <= run_held + {2'd0, read_return} - taken;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
    if (read_return) begin
      run_queue[run_tail] <= run_rdata[read_bank_q][32:0];
    end
  end

  // segments: one run, or two runs of one row at columns x and x + 1 next to each other in run order
  logic [2:0][7:0] head_axes;
  logic [2:0][7:0] next_axes;
  logic [9:0]      runs_left;
  logic            segment_ready;
  logic            has_next;
  logic [9:0]      end_a;
  logic [9:0]      end_b;

  assign runs_left = run_total - segment_run;
  assign head_axes = cell_axes(run_queue[run_head][32:9]);
  assign next_axes = cell_axes(run_queue[run_head + 2'd1][32:9]);
  assign has_next = runs_left >= 10'd2;
  assign segment_ready = run_held >= 3'd3 || (runs_left != 10'd0 && {7'd0, run_held} >= runs_left);
  assign segment_pair = has_next && next_axes[1] == head_axes[1] && next_axes[2] == head_axes[2]
                     && head_axes[0] != 8'd255 && next_axes[0] == head_axes[0] + 8'd1;
  assign end_a = has_next ? {1'b0, run_queue[run_head + 2'd1][8:0]} : point_total;
  assign end_b = !segment_pair ? end_a : runs_left >= 10'd3 ? {1'b0, run_queue[run_head + 2'd2][8:0]} : point_total;

  // segment and pass under generation
  logic            segment_valid;
  logic [2:0][7:0] segment_axes;
  logic            pair;
  logic [9:0]      start_a;
  logic [9:0]      split;
  logic [9:0]      segment_end;
  logic [9:0]      pass_first;
  logic [9:0]      pass_stop;
  logic [4:0]      item;
  logic [4:0]      items;
  logic            finished;
  logic            end_sent;

  // slot ring
  slot_t [SLOTS-1:0] slot;
  logic [SLOT_W-1:0] slot_head;
  logic [SLOT_W-1:0] slot_tail;
  logic [SLOT_W:0]   slot_count;
  logic [1:0]  generate_count;
  logic [1:0]  generate_valid;
  slot_t [1:0] generate_slot;
  logic [1:0][23:0] generate_key;
  logic [1:0][7:0]  generate_bucket;
  logic [1:0][5:0]  generate_tag;
  logic [1:0]  generate_probe;
  logic        generate_step;
  logic        end_step;
  logic [SLOT_W:0]   consume_count;

  assign pass_stop = (pass_first + 10'(PASS_HOMES) < segment_end) ? pass_first + 10'(PASS_HOMES) : segment_end;
  assign items = pair ? 5'd20 : 5'd15;
  assign segment_take = running && (!segment_valid || (generate_step && item + {3'd0, generate_count} >= items
                        && pass_stop >= segment_end)) && segment_ready && !finished;

  // cell k of a pass: column groups of the own row's next cell and four rows, x from x0 - 1
  function automatic logic [4:0] cell_of(input logic [4:0] k, input logic two);
    logic [1:0] group;
    logic [1:0] row;
    logic       own;
    if (two && k >= 5'd15) begin
      group = 2'd3;
      row = 2'(k - 5'd15);
      own = 1'b0;
    end else if (!two && k >= 5'd10) begin
      group = 2'd2;
      row = 2'(k - 5'd10);
      own = 1'b0;
    end else begin
      group = 2'(k / 5'd5);
      own = k % 5'd5 == 5'd0;
      row = own ? 2'd0 : 2'(k % 5'd5 - 5'd1);
    end
    // {own, column offset, row}
    return {own, own ? group + 2'd1 : group, row};
  endfunction

  // neighbor rows (y - 1, z + 1), (y, z + 1), (y + 1, z + 1), (y + 1, z)
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic [4:0]  place;
      logic [4:0]  k;
      logic [7:0]  x;
      logic [7:0]  y;
      logic [7:0]  z;
      logic [1:0]  column;
      logic        own;
      k = item + 5'(g) - 5'd1;
      place = cell_of(k, pair);
      own = place[4];
      column = place[3:2];
      x = segment_axes[0] - 8'd1 + {6'd0, column};
      y = segment_axes[1];
      z = segment_axes[2];
      if (!own) begin
        case (place[1:0])
          2'd0: begin
            y = y - 8'd1;
            z = z + 8'd1;
          end
          2'd1: z = z + 8'd1;
          2'd2: begin
            y = y + 8'd1;
            z = z + 8'd1;
          end
          default: y = y + 8'd1;
        endcase
      end
      generate_valid[g] = segment_valid && item + 5'(g) < items;
      generate_key[g] = morton(x, y, z);
      generate_slot[g] = '0;
      generate_slot[g].header = item + 5'(g) == 5'd0;
      generate_slot[g].column = column;
      generate_slot[g].own = own;
      generate_slot[g].home = own && (column == 2'd1 || (pair && column == 2'd2));
      generate_slot[g].probe = item + 5'(g) != 5'd0 && !generate_slot[g].home;
      if (generate_slot[g].header) begin
        generate_slot[g].first = pass_first;
        generate_slot[g].stop = pass_stop;
        generate_slot[g].split = split;
      end else if (column == 2'd1) begin
        generate_slot[g].first = start_a;
        generate_slot[g].stop = split;
      end else begin
        generate_slot[g].first = split;
        generate_slot[g].stop = segment_end;
      end
      generate_slot[g].found = generate_slot[g].home;
      generate_probe[g] = generate_valid[g] && generate_slot[g].probe;
    end
  end

  // the index holds the cells as they were before the move
  for (genvar g = 0; g < 2; g++) begin : g_hash
    logic [2:0][7:0] axes;
    assign axes = cell_axes(generate_key[g]);
    pcc_run_hash u_hash (
      .key    (morton(axes[0] + move[0], axes[1] + move[1], axes[2] + move[2])),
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

  assign generate_step = running && segment_valid && slot_count <= (SLOT_W + 1)'(SLOTS - 2)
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

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      running <= start;
      segment_valid <= 1'b0;
      segment_run <= '0;
      finished <= 1'b0;
      end_sent <= 1'b0;
      item <= '0;
    end else begin
      if (segment_take) begin
        segment_valid <= 1'b1;
        segment_run <= segment_run + (segment_pair ? 10'd2 : 10'd1);
        item <= '0;
      end else if (generate_step) begin
        if (item + {3'd0, generate_count} >= items) begin
          item <= '0;
          if (pass_stop >= segment_end) begin
            segment_valid <= 1'b0;
          end
        end else begin
          item <= item + {3'd0, generate_count};
        end
      end
      if (!segment_valid && !segment_take && segment_run == run_total && running) begin
        finished <= 1'b1;
      end
      if (end_step) begin
        end_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (segment_take) begin
      segment_axes <= head_axes;
      pair <= segment_pair;
      start_a <= {1'b0, run_queue[run_head][8:0]};
      split <= end_a;
      segment_end <= end_b;
      pass_first <= {1'b0, run_queue[run_head][8:0]};
    end else if (generate_step && item + {3'd0, generate_count} >= items) begin
      pass_first <= pass_stop;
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
  assign list_split = out_slot[0].split;
  assign list_column = out_slot[0].column;
  assign list_own = out_slot[0].own;
  assign list_home = out_slot[0].home;

endmodule
