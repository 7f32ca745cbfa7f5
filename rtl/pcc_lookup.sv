module pcc_lookup
  import pcc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [9:0]       point_count,
  input  logic [9:0]       run_count,
  input  logic [1:0][6:0]  spill,

  output logic             cand_valid,
  input  logic             cand_ready,
  output logic             cand_batch_end,
  output logic [23:0]      cand_key,
  output logic [8:0]       cand_start,
  output logic [9:0]       cand_end,

  output logic [1:0]       run_ce,
  output logic [1:0]       run_we,
  output logic [1:0][7:0]  run_addr,
  output logic [1:0][33:0] run_wdata,
  input  logic [1:0][33:0] run_rdata,

  output logic [1:0]       hist_ren,
  output logic [1:0][6:0]  hist_raddr,
  input  logic [1:0][63:0] hist_rdata
);

  localparam int PREVIOUS = LANES - 1;
  localparam int CONFIRM_DEPTH = 12;
  localparam int OUT_DEPTH = 8;
  localparam int PROBE_DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    HOME_WAIT,
    HOME_LOAD,
    GENERATE,
    DRAIN,
    FINISHED
  } state_t;

  // one bucket probe; probes counts the words read past the home word
  typedef struct packed {
    logic       valid;
    logic [23:0] key;
    logic [6:0] word;
    logic [5:0] tag;
    logic [3:0] ignore;
    logic [6:0] probes;
  } probe_t;

  typedef struct packed {
    logic [23:0] key;
    logic [6:0]  word;
    logic [5:0]  tag;
  } queued_t;

  // confirm queue entry, a candidate run or the end of a batch
  typedef struct packed {
    logic        batch_end;
    logic [8:0]  run;
    logic [23:0] key;
  } confirm_t;

  typedef struct packed {
    logic        batch_end;
    logic [23:0] key;
    logic [8:0]  start;
    logic [9:0]  stop;
  } candidate_t;

  logic [9:0] point_total;
  logic [9:0] run_total;
  logic [1:0][6:0] spill_limit;
  state_t     state;

  // home queue
  logic [3:0][32:0] home_queue;
  logic [1:0]       home_head;
  logic [1:0]       home_tail;
  logic [2:0]       home_count;
  logic [9:0]       read_index;
  logic [1:0]       read_inflight;
  logic             read_issue;
  logic             read_return;
  logic             read_bank;
  logic             read_bank_q;
  logic [9:0]       home_index;
  logic             home_pop;
  logic             home_ready;
  logic [9:0]       home_stop_next;
  logic [23:0]      home_head_key;
  logic [8:0]       home_next_start;

  // home under lookup
  logic [9:0]  batch_base;
  logic [23:0] home_key;
  logic [8:0]  home_run;
  logic [9:0]  home_stop;
  logic [2:0]  slot;
  logic [PREVIOUS-1:0]          previous_valid;
  logic [PREVIOUS-1:0][23:0]    previous_key;
  logic [PREVIOUS-1:0][2:0][2:0] previous_delta;

  // probe pipeline
  logic [1:0]       generated_valid;
  logic [1:0][23:0] generated_key;
  logic [1:0][7:0]  generated_bucket;
  logic [1:0][5:0]  generated_tag;
  logic             generated_self;
  logic             generated_token;
  logic             g_self;
  logic [8:0]       g_self_run;
  logic [23:0]      g_self_key;
  logic             g_token;
  probe_t [1:0]     r_probe;
  logic             r_self;
  logic [8:0]       r_self_run;
  logic [23:0]      r_self_key;
  logic             r_token;
  logic             generate_step;
  logic             pipeline_empty;
  logic [4:0]       pending;
  logic             credit;

  // probe queues and retries, one of each for every register file
  queued_t [1:0][PROBE_DEPTH-1:0] probe_queue;
  logic [1:0][1:0]  probe_head;
  logic [1:0][1:0]  probe_tail;
  logic [1:0][2:0]  probe_count;
  logic [1:0][1:0]  probe_push;
  probe_t [1:0][1:0] retry_queue;
  logic [1:0]       retry_head;
  logic [1:0]       retry_tail;
  logic [1:0][1:0]  retry_count;
  logic [1:0]       issue_retry;
  logic [1:0]       issue_pop;
  probe_t [1:0]     issued;

  logic [2:0]            push_valid;
  confirm_t [2:0]        push_entry;
  probe_t [1:0]          retry_next;
  logic [1:0]            retry_set;

  logic [2:0]            q_push_valid;
  confirm_t [2:0]        q_push_entry;

  confirm_t [CONFIRM_DEPTH-1:0] confirm_queue;
  logic [3:0]  confirm_head;
  logic [3:0]  confirm_tail;
  logic [3:0]  confirm_count;
  confirm_t    confirm_entry;
  logic        confirm_issue;
  logic [7:0]  confirm_next_word;
  logic        confirm_single;

  logic        k_valid;
  logic        k_token;
  logic        k_single;
  logic        k_bank;
  logic [23:0] k_key;

  candidate_t [OUT_DEPTH-1:0] out_queue;
  logic [2:0]  out_head;
  logic [2:0]  out_tail;
  logic [3:0]  out_count;
  logic        out_push;
  candidate_t  out_entry;

  // the 13 forward offsets, two for each slot and one for the last
  function automatic logic [2:0][1:0] first_offset(input logic [2:0] index);
    case (index)
      3'd0: return {2'sd1, 2'sd0, 2'sd0};
      3'd1: return {2'sd1, -2'sd1, -2'sd1};
      3'd2: return {2'sd1, -2'sd1, 2'sd1};
      3'd3: return {2'sd1, 2'sd1, -2'sd1};
      3'd4: return {2'sd1, 2'sd1, 2'sd1};
      3'd5: return {2'sd0, 2'sd1, 2'sd0};
      default: return {2'sd0, 2'sd0, 2'sd1};
    endcase
  endfunction

  function automatic logic [2:0][1:0] second_offset(input logic [2:0] index);
    case (index)
      3'd0: return {2'sd1, 2'sd0, -2'sd1};
      3'd1: return {2'sd1, 2'sd0, 2'sd1};
      3'd2: return {2'sd1, -2'sd1, 2'sd0};
      3'd3: return {2'sd1, 2'sd1, 2'sd0};
      3'd4: return {2'sd0, 2'sd1, -2'sd1};
      default: return {2'sd0, 2'sd1, 2'sd1};
    endcase
  endfunction

  function automatic logic [7:0] widen(input logic [1:0] offset);
    return {{6{offset[1]}}, offset};
  endfunction

  // offsets are {dz, dy, dx}, each -1, 0 or +1 in two bits
  function automatic logic [23:0] offset_key(input logic [23:0] key, input logic [2:0][1:0] offset);
    logic [7:0] x;
    logic [7:0] y;
    logic [7:0] z;
    for (int b = 0; b < 8; b++) begin
      x[b] = key[3*b];
      y[b] = key[3*b+1];
      z[b] = key[3*b+2];
    end
    return morton(x + widen(offset[0]), y + widen(offset[1]), z + widen(offset[2]));
  endfunction

  // axis distance from an earlier home: 0 far, else 4 + (-2 .. 2)
  function automatic logic [2:0] axis_delta(input logic [7:0] home, input logic [7:0] other);
    logic [7:0] difference;
    difference = home - other;
    case (difference)
      8'd254: return 3'd2;
      8'd255: return 3'd3;
      8'd0: return 3'd4;
      8'd1: return 3'd5;
      8'd2: return 3'd6;
      default: return 3'd0;
    endcase
  endfunction

  // the cell home + offset lies in the earlier home's own or forward cells
  function automatic logic covered(input logic [2:0][2:0] delta, input logic [2:0][1:0] offset);
    logic [2:0][2:0] sum;
    logic            near;
    logic [2:0]      minus;
    logic [2:1]      plus;
    near = 1'b1;
    for (int a = 0; a < 3; a++) begin
      sum[a] = delta[a] + {offset[a][1], offset[a]};
      near = near && delta[a] != 3'd0 && sum[a] >= 3'd3 && sum[a] <= 3'd5;
      minus[a] = sum[a] == 3'd3;
    end
    plus[1] = sum[1] == 3'd5;
    plus[2] = sum[2] == 3'd5;
    return near && (plus[2] || (!minus[2] && !plus[2] && (plus[1] || (!minus[1] && !plus[1] && !minus[0]))));
  endfunction

  function automatic logic [2:0][2:0] key_delta(input logic [23:0] home, input logic [23:0] other);
    logic [2:0][7:0] h;
    logic [2:0][7:0] o;
    logic [2:0][2:0] delta;
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 3; a++) begin
        h[a][b] = home[3*b+a];
        o[a][b] = other[3*b+a];
      end
    end
    for (int a = 0; a < 3; a++) begin
      delta[a] = axis_delta(h[a], o[a]);
    end
    return delta;
  endfunction

  assign run_we = '0;
  assign run_wdata = '0;

  always_ff @(posedge clk) begin
    if (start) begin
      point_total <= point_count;
      run_total <= run_count;
      spill_limit <= spill;
    end
  end

  // run reader, one entry a cycle in run order, ahead of the homes
  assign read_bank = read_index[0];
  assign read_issue = state != IDLE && state != FINISHED && read_index < run_total
                   && {1'b0, home_count} + {1'b0, read_inflight} < 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      read_inflight <= '0;
      read_return <= 1'b0;
      home_head <= '0;
      home_tail <= '0;
      home_count <= '0;
    end else if (start) begin
      read_index <= '0;
      read_inflight <= '0;
      read_return <= 1'b0;
      home_head <= '0;
      home_tail <= '0;
      home_count <= '0;
    end else begin
      read_return <= read_issue;
      if (read_issue) begin
        read_index <= read_index + 10'd1;
      end
      read_inflight <= read_inflight + {1'b0, read_issue} - {1'b0, read_return};
      if (read_return) begin
        home_tail <= home_tail + 2'd1;
      end
      if (home_pop) begin
        home_head <= home_head + 2'd1;
      end
      home_count <= home_count + {2'd0, read_return} - {2'd0, home_pop};
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
    if (read_return) begin
      home_queue[home_tail] <= run_rdata[read_bank_q][32:0];
    end
  end

  assign home_head_key = home_queue[home_head][32:9];
  assign home_next_start = home_queue[home_head + 2'd1][8:0];
  assign home_ready = home_count >= 3'd2 || (home_count == 3'd1 && home_index + 10'd1 == run_total);
  assign home_stop_next = (home_index + 10'd1 == run_total) ? point_total : {1'b0, home_next_start};

  // batch and home sequencing
  assign pipeline_empty = probe_count == '0 && retry_count == '0 && !g_self && !g_token
                       && !r_probe[0].valid && !r_probe[1].valid && !r_self && !r_token && q_push_valid == '0;
  assign generate_step = state == GENERATE && credit
                      && probe_count[0] <= 3'(PROBE_DEPTH - 2) && probe_count[1] <= 3'(PROBE_DEPTH - 2);
  assign home_pop = generate_step && slot == 3'd6 && home_stop <= batch_base + 10'(LANES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start) begin
      state <= HOME_WAIT;
    end else begin
      case (state)
        HOME_WAIT: begin
          if (batch_base >= point_total) begin
            state <= FINISHED;
          end else if (home_ready) begin
            state <= HOME_LOAD;
          end
        end
        HOME_LOAD: state <= GENERATE;
        GENERATE: begin
          if (generate_step && slot == 3'd6) begin
            if (home_stop >= batch_base + 10'(LANES) || home_stop == point_total) begin
              state <= DRAIN;
            end else begin
              state <= HOME_WAIT;
            end
          end
        end
        DRAIN: begin
          if (pipeline_empty && confirm_count <= 4'd4) begin
            state <= HOME_WAIT;
          end
        end
        default: state <= state;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home_index <= '0;
      batch_base <= '0;
      previous_valid <= '0;
      slot <= '0;
    end else if (start) begin
      home_index <= '0;
      batch_base <= '0;
      previous_valid <= '0;
      slot <= '0;
    end else begin
      if (home_pop) begin
        home_index <= home_index + 10'd1;
      end
      if (state == HOME_LOAD) begin
        slot <= '0;
      end else if (generate_step) begin
        slot <= slot + 3'd1;
      end
      if (generate_step && slot == 3'd6) begin
        previous_valid <= PREVIOUS'({previous_valid, 1'b1});
      end
      if (state == DRAIN && pipeline_empty && confirm_count <= 4'd4) begin
        batch_base <= batch_base + 10'(LANES);
        previous_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == HOME_WAIT) begin
      home_key <= home_head_key;
      home_run <= home_index[8:0];
      home_stop <= home_stop_next;
    end
    if (state == HOME_LOAD) begin
      for (int j = 0; j < PREVIOUS; j++) begin
        previous_delta[j] <= key_delta(home_key, previous_key[j]);
      end
    end
    if (generate_step && slot == 3'd6) begin
      previous_key <= (PREVIOUS*24)'({previous_key, home_key});
    end
  end

  // probe generation, two neighbor cells a cycle
  always_comb begin
    logic [2:0][1:0] first;
    logic [2:0][1:0] second;
    logic            first_covered;
    logic            second_covered;
    logic            self_covered;
    first = first_offset(slot);
    second = second_offset(slot);
    first_covered = 1'b0;
    second_covered = 1'b0;
    self_covered = 1'b0;
    for (int j = 0; j < PREVIOUS; j++) begin
      first_covered = first_covered || (previous_valid[j] && covered(previous_delta[j], first));
      second_covered = second_covered || (previous_valid[j] && covered(previous_delta[j], second));
      self_covered = self_covered || (previous_valid[j] && covered(previous_delta[j], '0));
    end
    generated_valid[0] = !first_covered;
    generated_valid[1] = slot != 3'd6 && !second_covered;
    generated_key[0] = offset_key(home_key, first);
    generated_key[1] = offset_key(home_key, second);
    generated_self = slot == 3'd6 && !self_covered;
    generated_token = state == DRAIN && pipeline_empty && confirm_count <= 4'd4;
  end

  pcc_run_hash u_hash0 (
    .key    (generated_key[0]),
    .bucket (generated_bucket[0]),
    .tag    (generated_tag[0])
  );

  pcc_run_hash u_hash1 (
    .key    (generated_key[1]),
    .bucket (generated_bucket[1]),
    .tag    (generated_tag[1])
  );

  // the hash picks the register file, so both probes of a slot may queue for one file
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int p = 0; p < 2; p++) begin
        probe_push[f][p] = generate_step && generated_valid[p] && generated_bucket[p][0] == f[0];
      end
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
        probe_queue[f][probe_tail[f]] <= '{key: generated_key[0], word: generated_bucket[0][7:1], tag: generated_tag[0]};
      end
      if (probe_push[f][1]) begin
        probe_queue[f][probe_tail[f] + {1'b0, probe_push[f][0]}] <= '{key: generated_key[1], word: generated_bucket[1][7:1], tag: generated_tag[1]};
      end
    end
  end

  // self run and batch end, beside the probes
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      g_self <= 1'b0;
      g_token <= 1'b0;
      r_self <= 1'b0;
      r_token <= 1'b0;
    end else begin
      g_self <= generate_step && generated_self;
      g_token <= !generate_step && generated_token;
      r_self <= g_self;
      r_token <= g_token;
    end
  end

  always_ff @(posedge clk) begin
    if (generate_step) begin
      g_self_run <= home_run;
      g_self_key <= home_key;
    end
    r_self_run <= g_self_run;
    r_self_key <= g_self_key;
  end

  // Every read may push one confirm two cycles later, so a read or a slot is
  // issued only while the confirm queue has room for all pushes in flight.
  always_comb begin
    pending = {1'b0, confirm_count};
    for (int e = 0; e < 3; e++) begin
      pending = pending + {4'd0, q_push_valid[e]};
    end
    pending = pending + {4'd0, r_probe[0].valid} + {4'd0, r_probe[1].valid} + {4'd0, r_self || r_token} + {4'd0, g_self || g_token};
  end

  assign credit = pending <= 5'(CONFIRM_DEPTH - 3);

  // bucket reads; a retry goes first, and a file takes new probes only with no retry waiting
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      issue_retry[f] = credit && retry_count[f] != 0;
      issue_pop[f] = credit && retry_count[f] == 0 && probe_count[f] != 0;
      issued[f] = retry_queue[f][retry_head[f]];
      if (!issue_retry[f]) begin
        issued[f] = '{valid: 1'b0, key: probe_queue[f][probe_head[f]].key, word: probe_queue[f][probe_head[f]].word,
                      tag: probe_queue[f][probe_head[f]].tag, ignore: 4'd0, probes: 7'd0};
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
      push_entry[f].batch_end = 1'b0;
      push_entry[f].key = r_probe[f].key;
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
    push_valid[2] = r_self || r_token;
    push_entry[2].batch_end = r_token;
    push_entry[2].run = r_self_run;
    push_entry[2].key = r_self_key;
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
    if (!rst_n) begin
      q_push_valid <= '0;
    end else if (start) begin
      q_push_valid <= '0;
    end else begin
      q_push_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    q_push_entry <= push_entry;
  end

  // confirm queue
  function automatic logic [3:0] queue_step(input logic [3:0] index, input logic [1:0] count);
    logic [4:0] sum;
    sum = {1'b0, index} + {3'd0, count};
    return (sum >= 5'(CONFIRM_DEPTH)) ? 4'(sum - 5'(CONFIRM_DEPTH)) : sum[3:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirm_head <= '0;
      confirm_tail <= '0;
      confirm_count <= '0;
    end else if (start) begin
      confirm_head <= '0;
      confirm_tail <= '0;
      confirm_count <= '0;
    end else begin
      logic [1:0] pushes;
      pushes = {1'b0, q_push_valid[0]} + {1'b0, q_push_valid[1]} + {1'b0, q_push_valid[2]};
      confirm_tail <= queue_step(confirm_tail, pushes);
      confirm_head <= queue_step(confirm_head, {1'b0, confirm_issue});
      confirm_count <= confirm_count + {2'd0, pushes} - {3'd0, confirm_issue};
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] offset;
    offset = '0;
    for (int e = 0; e < 3; e++) begin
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
  assign confirm_issue = confirm_count != 0 && out_count <= 4'(OUT_DEPTH - 2)
                      && (confirm_entry.batch_end || !read_issue || (confirm_single && read_bank != confirm_entry.run[0]));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic own;
      logic other;
      own = confirm_issue && !confirm_entry.batch_end && confirm_entry.run[0] == b[0];
      other = confirm_issue && !confirm_entry.batch_end && !confirm_single && confirm_entry.run[0] != b[0];
      run_ce[b] = (read_issue && read_bank == b[0]) || own || other;
      run_addr[b] = (read_issue && read_bank == b[0]) ? read_index[8:1]
                  : own ? confirm_entry.run[8:1] : other ? confirm_next_word : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_valid <= 1'b0;
    end else if (start) begin
      k_valid <= 1'b0;
    end else begin
      k_valid <= confirm_issue;
    end
  end

  always_ff @(posedge clk) begin
    k_token <= confirm_entry.batch_end;
    k_single <= confirm_single;
    k_bank <= confirm_entry.run[0];
    k_key <= confirm_entry.key;
  end

  assign out_entry.batch_end = k_token;
  assign out_entry.key = k_key;
  assign out_entry.start = k_token ? '0 : run_rdata[k_bank][8:0];
  assign out_entry.stop = k_token ? '0 : k_single ? point_total : {1'b0, run_rdata[!k_bank][8:0]};
  assign out_push = k_valid && (k_token || run_rdata[k_bank][32:9] == k_key);

  // candidate queue toward the pair stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head <= '0;
      out_tail <= '0;
      out_count <= '0;
    end else if (start) begin
      out_head <= '0;
      out_tail <= '0;
      out_count <= '0;
    end else begin
      if (out_push) begin
        out_tail <= out_tail + 3'd1;
      end
      if (cand_valid && cand_ready) begin
        out_head <= out_head + 3'd1;
      end
      out_count <= out_count + {3'd0, out_push} - {3'd0, cand_valid && cand_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_queue[out_tail] <= out_entry;
    end
  end

  assign cand_valid = out_count != 0;
  assign cand_batch_end = out_queue[out_head].batch_end;
  assign cand_key = out_queue[out_head].key;
  assign cand_start = out_queue[out_head].start;
  assign cand_end = out_queue[out_head].stop;

endmodule
