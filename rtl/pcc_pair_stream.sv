module pcc_pair_stream
  import pcc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [9:0]       point_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]       run_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [33:0]      cfg_threshold,
  output logic             done,

  input  logic             cand_valid,
  output logic             cand_ready,
  input  logic             cand_batch_end,
  input  logic [23:0]      cand_key,
  input  logic [8:0]       cand_start,
  input  logic [9:0]       cand_end,

  output logic             req_valid,
  input  logic             req_ready,
  output logic [8:0]       req_a,
  output logic [8:0]       req_b,

  input  logic             wb_valid,
  input  logic [8:0]       wb_child,
  input  logic [8:0]       wb_parent,

  output logic [1:0]       key_b_ce,
  output logic [1:0]       key_b_we,
  output logic [1:0][7:0]  key_b_addr,
  output logic [1:0][33:0] key_b_wdata,
  input  logic [1:0][33:0] key_b_rdata,

  output logic [1:0]       coord_ce,
  output logic [1:0]       coord_we,
  output logic [1:0][7:0]  coord_addr,
  output logic [1:0][63:0] coord_wdata,
  input  logic [1:0][63:0] coord_rdata
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int DEPTH = 12;
  localparam int DEPTH_W = $clog2(DEPTH + 1);
  localparam int LATENCY = 4;

  typedef logic [LANES-1:0] mask_t;

  // group queue entry: a streamed point with its close lanes, or the end of a batch
  typedef struct packed {
    logic              slot;
    logic              last;
    logic [8:0]        hint;
    logic [8:0]        index;
    mask_t             close;
    mask_t             member;
  } group_t;

  logic [9:0]  point_total;
  logic [33:0] threshold;
  logic        running;

  // lane slots, one batch in each
  logic [1:0][LANES-1:0][23:0]        lane_key;
  logic [1:0][LANES-1:0][8:0]         lane_index;
  logic [1:0][LANES-1:0][POINT_W-1:0] lane_point;
  logic [1:0][LANES-1:0][8:0]         lane_root;
  logic [1:0]                         slot_busy;
  logic [1:0]                         slot_loaded;
  logic [1:0][9:0]                    slot_batch;
  logic [1:0][9:0]                    slot_base;
  logic [1:0][LANES-1:0]              slot_present;
  logic [1:0]                         slot_release;

  // loader
  logic [9:0]  load_batch;
  logic [9:0]  load_base;
  logic        loading;
  logic        load_slot;
  mask_t       load_valid;
  mask_t       key_requested;
  mask_t       key_returned;
  mask_t       coord_requested;
  mask_t       coord_returned;
  logic [1:0]  key_load_issue;
  logic [1:0][LANE_W-1:0] key_load_lane;
  logic [1:0]  key_load_back;
  logic [1:0][LANE_W-1:0] key_load_back_lane;
  logic [1:0]  coord_load_issue;
  logic [1:0][LANE_W-1:0] coord_load_lane;
  logic [1:0]  coord_load_back;
  logic [1:0][LANE_W-1:0] coord_load_back_lane;
  logic        load_start;
  logic        load_finish;

  // candidate, prepared candidate and the run being streamed
  logic        c_valid;
  logic        c_batch_end;
  logic [23:0] c_key;
  logic [8:0]  c_start;
  logic [9:0]  c_end;
  logic [9:0]  c_batch;
  logic        c_slot;
  logic        c_ready_slot;
  logic        c_run_move;
  logic        c_marker;
  logic        c_consume;
  logic        attach_p;
  logic        attach_through;
  logic        attach_s;
  mask_t       c_forward;
  mask_t       c_same;
  logic [9:0]  c_from;

  logic        p_valid;
  logic        p_batch_end;
  logic        p_slot;
  logic [9:0]  p_base;
  logic [9:0]  p_from;
  logic [9:0]  p_to;
  mask_t       p_forward;
  mask_t       p_same;
  logic        p_take;
  logic        p_free;
  logic        p_last;

  logic        s_active;
  logic        s_slot;
  logic [9:0]  s_base;
  logic [9:0]  s_position;
  logic [9:0]  s_to;
  mask_t       s_forward;
  mask_t       s_same;
  logic        s_last;
  logic        s_last_point;
  logic        credit;
  logic        issue_point;
  logic        issue_marker;
  logic        issue_last;
  mask_t       issue_enable;
  logic        issue_own;
  logic [9:0]  issue_offset;

  // point pipeline
  logic        i1_valid;
  logic        i1_marker;
  logic        i1_bank;
  logic        i1_slot;
  logic        i1_last;
  logic        i1_own;
  logic [LANE_W-1:0] i1_own_lane;
  mask_t       i1_enable;
  logic [8:0]  i1_index;
  logic        i2_valid;
  logic        i2_marker;
  logic        i2_bank;
  logic [8:0]  i2_index;
  logic        i2_slot;
  logic        i2_last;
  logic        i2_own;
  logic [LANE_W-1:0] i2_own_lane;
  mask_t       i2_enable;
  logic        i3_valid;
  logic        i3_slot;
  logic [LANES-1:0] i3_home_slot;
  logic        i3_last;
  logic        i3_own;
  logic [LANE_W-1:0] i3_own_lane;
  mask_t       i3_enable;
  logic [8:0]  i3_hint;
  logic [8:0]  i3_index;
  logic [POINT_W-1:0] i3_point;
  logic [LATENCY-1:0] t_valid;
  logic [LATENCY-1:0] t_slot;
  logic [LATENCY-1:0] t_last;
  logic [LATENCY-1:0] t_own;
  logic [LATENCY-1:0][LANE_W-1:0] t_own_lane;
  logic [LATENCY-1:0][8:0] t_hint;
  logic [LATENCY-1:0][8:0] t_index;
  mask_t       close;
  logic [DEPTH_W-1:0] inflight;

  // group queue and grouping
  group_t [DEPTH-1:0] group_queue;
  logic [$clog2(DEPTH)-1:0] group_head;
  logic [$clog2(DEPTH)-1:0] group_tail;
  logic [DEPTH_W-1:0] group_count;
  logic        group_push;
  group_t      group_entry;
  group_t      head;
  logic [LANES-1:0][LANES-1:0] joined;
  logic        pending_mode;
  mask_t       pending;
  mask_t       representative;
  mask_t       request_set;
  mask_t       request_first;
  mask_t       merge;
  logic        advance;
  logic        group_pop;
  logic        request_now;
  logic [8:0]  request_root;
  logic        request_send;
  logic        head_sent;
  logic        req_first;
  logic [8:0]  req_index;
  logic [9:0]  batches_grouped;
  logic [9:0]  grouped_base;

  // root hints written back after a batch
  logic [1:0][LANES-1:0] hint_pending;
  logic [1:0]  hint_issue;
  logic [1:0]  hint_take;
  logic [1:0]  hint_take_slot;
  logic [1:0][LANE_W-1:0] hint_take_lane;
  logic [1:0]  hint_staged;
  logic [1:0][7:0]  hint_address;
  logic [1:0][63:0] hint_word;

  // hints of streamed points, read and rewritten with the root of their first request
  localparam int FIX_DEPTH = 4;
  logic [FIX_DEPTH-1:0][8:0] fix_index;
  logic [FIX_DEPTH-1:0][8:0] fix_root;
  logic [$clog2(FIX_DEPTH+1)-1:0] fix_count;
  logic        fix_push;
  logic [1:0]  fix_read;
  logic [1:0]  fix_back;
  logic [7:0]  fix_address;
  logic [8:0]  fix_value;
  logic [1:0]  hint_found;

  logic [1:0]  stream_key_bank;
  logic [1:0]  stream_coord_bank;
  logic        done_sent;

  function automatic logic [LANE_W-1:0] lowest(input mask_t bits);
    for (int l = 0; l < LANES; l++) begin
      if (bits[l]) begin
        return LANE_W'(l);
      end
    end
    return '0;
  endfunction

  function automatic logic [2:0][7:0] cell_axes(input logic [23:0] key);
    logic [2:0][7:0] axis;
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 3; a++) begin
        axis[a][b] = key[3*b+a];
      end
    end
    return axis;
  endfunction

  // the cell of key x is one of the 13 forward neighbors of key h; x - 1 and
  // x + 1 come precomputed, so that only equality compares depend on h
  function automatic logic forward_of(input logic [2:0][7:0] x, input logic [2:0][7:0] below,
                                      input logic [1:0][7:0] above, input logic [23:0] h);
    logic [2:0][7:0] ch;
    logic [2:0]      zero;
    logic [2:0]      plus;
    logic [1:0]      minus;
    ch = cell_axes(h);
    for (int a = 0; a < 3; a++) begin
      zero[a] = ch[a] == x[a];
      plus[a] = ch[a] == below[a];
    end
    minus[0] = ch[0] == above[0];
    minus[1] = ch[1] == above[1];
    return (zero[0] || plus[0] || minus[0]) && (zero[1] || plus[1] || minus[1])
        && (plus[2] || (zero[2] && (plus[1] || (zero[1] && plus[0]))));
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      point_total <= point_count;
      threshold <= cfg_threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (done) begin
      running <= 1'b0;
    end
  end

  assign key_b_we = '0;
  assign key_b_wdata = '0;

  // stream reads take their banks first
  assign stream_key_bank[0] = issue_point && !s_position[0];
  assign stream_key_bank[1] = issue_point && s_position[0];
  assign stream_coord_bank[0] = i1_valid && !i1_marker && !i1_index[0];
  assign stream_coord_bank[1] = i1_valid && !i1_marker && i1_index[0];

  // loader: next batch into its slot once the batch two back has left it
  assign load_slot = load_batch[0];
  assign load_start = running && !loading && load_base < point_total && !slot_busy[load_slot];
  assign load_finish = loading && (coord_returned & load_valid) == load_valid;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      mask_t wanted;
      for (int l = 0; l < LANES; l++) begin
        wanted[l] = load_valid[l] && !key_requested[l] && !hint_pending[load_slot][l] && (load_base[0] ^ l[0]) == b[0];
      end
      key_load_issue[b] = loading && wanted != '0 && !stream_key_bank[b];
      key_load_lane[b] = lowest(wanted);
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      mask_t wanted;
      for (int l = 0; l < LANES; l++) begin
        wanted[l] = key_returned[l] && !coord_requested[l] && lane_index[load_slot][l][0] == b[0];
      end
      coord_load_issue[b] = loading && wanted != '0 && !stream_coord_bank[b] && !hint_issue[b];
      coord_load_lane[b] = lowest(wanted);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_batch <= '0;
      load_base <= '0;
      key_load_back <= '0;
      coord_load_back <= '0;
    end else if (start) begin
      loading <= 1'b0;
      load_batch <= '0;
      load_base <= '0;
      key_load_back <= '0;
      coord_load_back <= '0;
    end else begin
      key_load_back <= key_load_issue;
      coord_load_back <= coord_load_issue;
      if (load_start) begin
        loading <= 1'b1;
      end else if (load_finish) begin
        loading <= 1'b0;
        load_batch <= load_batch + 10'd1;
        load_base <= load_base + 10'(LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    key_load_back_lane <= key_load_lane;
    coord_load_back_lane <= coord_load_lane;
    if (load_start) begin
      for (int l = 0; l < LANES; l++) begin
        load_valid[l] <= load_base + 10'(l) < point_total;
      end
      key_requested <= '0;
      key_returned <= '0;
      coord_requested <= '0;
      coord_returned <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (key_load_issue[b]) begin
          key_requested[key_load_lane[b]] <= 1'b1;
        end
        if (key_load_back[b]) begin
          key_returned[key_load_back_lane[b]] <= 1'b1;
        end
        if (coord_load_issue[b]) begin
          coord_requested[coord_load_lane[b]] <= 1'b1;
        end
        if (coord_load_back[b]) begin
          coord_returned[coord_load_back_lane[b]] <= 1'b1;
        end
      end
    end
  end

  // slot contents; roots follow the union writeback
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < LANES; l++) begin
        logic loaded_root;
        loaded_root = 1'b0;
        for (int b = 0; b < 2; b++) begin
          if (key_load_back[b] && load_slot == s[0] && key_load_back_lane[b] == LANE_W'(l)) begin
            lane_key[s][l] <= key_b_rdata[b][32:9];
            lane_index[s][l] <= key_b_rdata[b][8:0];
          end
          if (coord_load_back[b] && load_slot == s[0] && coord_load_back_lane[b] == LANE_W'(l)) begin
            lane_point[s][l] <= coord_rdata[b][POINT_W-1:0];
            lane_root[s][l] <= coord_rdata[b][56:48];
            loaded_root = 1'b1;
          end
        end
        if (!loaded_root && wb_valid && lane_root[s][l] == wb_child) begin
          lane_root[s][l] <= wb_parent;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_loaded <= '0;
    end else if (start) begin
      slot_busy <= '0;
      slot_loaded <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (load_start && load_slot == s[0]) begin
          slot_busy[s] <= 1'b1;
          slot_loaded[s] <= 1'b0;
        end else if (load_finish && load_slot == s[0]) begin
          slot_loaded[s] <= 1'b1;
        end else if (slot_release[s]) begin
          slot_busy[s] <= 1'b0;
          slot_loaded[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      slot_batch[load_slot] <= load_batch;
      slot_base[load_slot] <= load_base;
      for (int l = 0; l < LANES; l++) begin
        slot_present[load_slot][l] <= load_base + 10'(l) < point_total;
      end
    end
  end

  // candidates: hold one, prepare its lane masks against its batch
  assign c_slot = c_batch[0];
  assign c_ready_slot = slot_loaded[c_slot] && slot_batch[c_slot] == c_batch;

  always_comb begin
    logic [9:0]      first_lane;
    logic [2:0][7:0] axes;
    logic [2:0][7:0] below;
    logic [1:0][7:0] above;
    axes = cell_axes(c_key);
    for (int a = 0; a < 3; a++) begin
      below[a] = axes[a] - 8'd1;
    end
    above[0] = axes[0] + 8'd1;
    above[1] = axes[1] + 8'd1;
    for (int l = 0; l < LANES; l++) begin
      c_forward[l] = slot_present[c_slot][l] && forward_of(axes, below, above, lane_key[c_slot][l]);
      c_same[l] = slot_present[c_slot][l] && c_key == lane_key[c_slot][l];
    end
    first_lane = ({1'b0, c_start} > slot_base[c_slot]) ? {1'b0, c_start} : slot_base[c_slot];
    c_from = (c_forward != '0) ? {1'b0, c_start} : first_lane + 10'd1;
  end

  // a batch end rides on the last run of its batch where it can, to avoid a gap
  assign p_free = !p_valid || p_take;
  assign c_run_move = c_valid && !c_batch_end && c_ready_slot && p_free;
  assign attach_p = c_valid && c_batch_end && p_valid && !p_batch_end && !p_last && !p_take;
  assign attach_through = c_valid && c_batch_end && p_valid && !p_batch_end && !p_last && p_take;
  assign attach_s = c_valid && c_batch_end && !p_valid && s_active && !s_last && !(issue_point && s_last_point);
  assign c_marker = c_valid && c_batch_end && !attach_p && !attach_through && !attach_s && p_free;
  assign c_consume = c_run_move || attach_p || attach_through || attach_s || c_marker;
  assign cand_ready = running && (!c_valid || c_consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_batch <= '0;
    end else if (start) begin
      c_valid <= 1'b0;
      c_batch <= '0;
    end else begin
      if (cand_valid && cand_ready) begin
        c_valid <= 1'b1;
      end else if (c_consume) begin
        c_valid <= 1'b0;
      end
      if (c_consume && c_batch_end) begin
        c_batch <= c_batch + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid && cand_ready) begin
      c_batch_end <= cand_batch_end;
      c_key <= cand_key;
      c_start <= cand_start;
      c_end <= cand_end;
    end
  end

  // empty ranges are dropped here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_last <= 1'b0;
    end else if (start) begin
      p_valid <= 1'b0;
      p_last <= 1'b0;
    end else if (c_run_move) begin
      p_valid <= c_from < c_end;
      p_last <= 1'b0;
    end else if (c_marker) begin
      p_valid <= 1'b1;
      p_last <= 1'b0;
    end else if (p_take) begin
      p_valid <= 1'b0;
    end else if (attach_p) begin
      p_last <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (c_run_move || c_marker) begin
      p_batch_end <= c_marker;
      p_slot <= c_slot;
      p_base <= slot_base[c_slot];
      p_forward <= c_marker ? '0 : c_forward;
      p_same <= c_marker ? '0 : c_same;
      p_from <= c_from;
      p_to <= c_end;
    end
  end

  // streaming, one point a cycle with no gap between runs
  assign credit = {1'b0, inflight} + {1'b0, group_count} < (DEPTH_W + 1)'(DEPTH);
  assign issue_point = s_active && credit;
  assign s_last_point = s_position + 10'd1 >= s_to;
  assign issue_marker = !s_active && credit && p_valid && p_batch_end;
  assign issue_last = issue_point && s_last_point && (s_last || (p_valid && p_batch_end));
  assign p_take = (p_valid && p_batch_end) ? (issue_marker || (issue_point && s_last_point && !s_last))
                : (p_valid && (!s_active || issue_point && s_last_point));
  assign issue_offset = s_position - s_base;
  assign issue_own = issue_offset < 10'(LANES);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      issue_enable[l] = s_forward[l] || (s_same[l] && 10'(l) < issue_offset);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_active <= 1'b0;
      s_last <= 1'b0;
    end else if (start) begin
      s_active <= 1'b0;
      s_last <= 1'b0;
    end else if (p_take && !p_batch_end) begin
      s_active <= 1'b1;
      s_last <= p_last || attach_through;
    end else if (issue_point && s_last_point) begin
      s_active <= 1'b0;
      s_last <= 1'b0;
    end else if (attach_s) begin
      s_last <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (p_take && !p_batch_end) begin
      s_slot <= p_slot;
      s_base <= p_base;
      s_position <= p_from;
      s_to <= p_to;
      s_forward <= p_forward;
      s_same <= p_same;
    end else if (issue_point) begin
      s_position <= s_position + 10'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      key_b_ce[b] = stream_key_bank[b] || key_load_issue[b];
      if (stream_key_bank[b]) begin
        key_b_addr[b] = s_position[8:1];
      end else if (key_load_issue[b]) begin
        key_b_addr[b] = 8'((load_base + 10'(key_load_lane[b])) >> 1);
      end else begin
        key_b_addr[b] = '0;
      end
    end
  end

  // point pipeline: key buffer, coordinates, lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
      i2_valid <= 1'b0;
      i3_valid <= 1'b0;
      t_valid <= '0;
      inflight <= '0;
    end else if (start) begin
      i1_valid <= 1'b0;
      i2_valid <= 1'b0;
      i3_valid <= 1'b0;
      t_valid <= '0;
      inflight <= '0;
    end else begin
      i1_valid <= issue_point || issue_marker;
      i2_valid <= i1_valid;
      i3_valid <= i2_valid;
      t_valid <= {t_valid[LATENCY-2:0], i3_valid};
      inflight <= inflight + DEPTH_W'(issue_point || issue_marker) - DEPTH_W'(t_valid[LATENCY-1]);
    end
  end

  always_ff @(posedge clk) begin
    i1_marker <= issue_marker;
    i1_bank <= s_position[0];
    i1_slot <= issue_marker ? p_slot : s_slot;
    i1_last <= issue_marker || issue_last;
    i1_own <= issue_point && issue_own;
    i1_own_lane <= LANE_W'(issue_offset);
    i1_enable <= issue_point ? issue_enable : '0;

    i2_marker <= i1_marker;
    i2_bank <= i1_index[0];
    i2_index <= i1_index;
    i2_slot <= i1_slot;
    i2_last <= i1_last;
    i2_own <= i1_own;
    i2_own_lane <= i1_own_lane;
    i2_enable <= i1_enable;

    i3_slot <= i2_slot;
    // each lane gets its own copy of the slot select, which would otherwise drive every home bit
    i3_home_slot <= {LANES{i2_slot}};
    i3_last <= i2_last;
    i3_own <= i2_own;
    i3_own_lane <= i2_own_lane;
    i3_enable <= i2_marker ? '0 : i2_enable;
    i3_hint <= i2_marker ? '0 : coord_rdata[i2_bank][56:48];
    i3_index <= i2_index;
    i3_point <= i2_marker ? '0 : coord_rdata[i2_bank][POINT_W-1:0];

    t_slot <= {t_slot[LATENCY-2:0], i3_slot};
    t_last <= {t_last[LATENCY-2:0], i3_last};
    t_own <= {t_own[LATENCY-2:0], i3_own};
    t_own_lane <= {t_own_lane[LATENCY-2:0], i3_own_lane};
    t_hint <= {t_hint[LATENCY-2:0], i3_hint};
    t_index <= {t_index[LATENCY-2:0], i3_index};
  end

  assign i1_index = i1_marker ? '0 : key_b_rdata[i1_bank][8:0];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pcc_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (i3_valid && i3_enable[l]),
      .home      (lane_point[i3_home_slot[l]][l]),
      .point     (i3_point),
      .threshold (threshold),
      .close     (close[l])
    );
  end

  // close lanes with what is known joined, into the group queue
  always_comb begin
    group_entry.slot = t_slot[LATENCY-1];
    group_entry.last = t_last[LATENCY-1];
    group_entry.hint = t_hint[LATENCY-1];
    group_entry.index = t_index[LATENCY-1];
    group_entry.close = close;
    for (int l = 0; l < LANES; l++) begin
      group_entry.member[l] = (t_own[LATENCY-1] && t_own_lane[LATENCY-1] == LANE_W'(l))
                           || (slot_present[t_slot[LATENCY-1]][l]
                           && (lane_root[t_slot[LATENCY-1]][l] == t_hint[LATENCY-1]
                           || lane_index[t_slot[LATENCY-1]][l] == t_hint[LATENCY-1]));
    end
  end

  assign group_push = t_valid[LATENCY-1] && (close != '0 || t_last[LATENCY-1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_head <= '0;
      group_tail <= '0;
      group_count <= '0;
    end else if (start) begin
      group_head <= '0;
      group_tail <= '0;
      group_count <= '0;
    end else begin
      if (group_push) begin
        group_tail <= (group_tail == $clog2(DEPTH)'(DEPTH - 1)) ? '0 : group_tail + 1'b1;
      end
      if (group_pop) begin
        group_head <= (group_head == $clog2(DEPTH)'(DEPTH - 1)) ? '0 : group_head + 1'b1;
      end
      group_count <= group_count + DEPTH_W'(group_push) - DEPTH_W'(group_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (group_push) begin
      group_queue[group_tail] <= group_entry;
    end
  end

  // grouping: one request for each class of close lanes not yet joined
  // the head entry is kept in its own register, off the queue's read mux
  always_ff @(posedge clk) begin
    group_t following;
    group_t current;
    following = (group_count == DEPTH_W'(1)) ? group_entry
              : group_queue[(group_head == $clog2(DEPTH)'(DEPTH - 1)) ? '0 : group_head + 1'b1];
    current = (group_count == '0) ? group_entry : head;
    head <= group_pop ? following : current;
  end

  assign advance = !req_valid || req_ready;

  // the lowest close lane of each class that no lane of it already joins
  always_comb begin
    mask_t known;
    mask_t alone;
    for (int l = 0; l < LANES; l++) begin
      mask_t lower;
      lower = mask_t'((1 << l) - 1);
      known[l] = (joined[l] & head.member) != '0;
      alone[l] = (joined[l] & head.close & lower) == '0;
    end
    representative = head.close & ~known & alone;
    merge = '0;
    for (int l = 0; l < LANES; l++) begin
      if (head.close[l] || head.member[l]) begin
        merge = merge | joined[l];
      end
    end
    request_set = pending_mode ? pending : representative;
    request_first = request_set & (~request_set + 1'b1);
    request_root = lane_root[head.slot][lowest(request_set)];
  end

  assign request_now = group_count != 0 && advance && request_set != '0;
  assign request_send = request_now && request_root != head.hint;
  assign group_pop = group_count != 0 && advance && (request_set & ~request_first) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_first <= 1'b0;
      head_sent <= 1'b0;
      pending_mode <= 1'b0;
      batches_grouped <= '0;
      grouped_base <= '0;
    end else if (start) begin
      req_valid <= 1'b0;
      req_first <= 1'b0;
      head_sent <= 1'b0;
      pending_mode <= 1'b0;
      batches_grouped <= '0;
      grouped_base <= '0;
    end else begin
      if (advance) begin
        req_valid <= request_send;
        req_first <= request_send && !head_sent;
      end
      if (group_pop) begin
        head_sent <= 1'b0;
      end else if (request_send) begin
        head_sent <= 1'b1;
      end
      if (group_count != 0 && advance) begin
        pending_mode <= !group_pop;
      end
      if (group_pop && head.last) begin
        batches_grouped <= batches_grouped + 10'd1;
        grouped_base <= grouped_base + 10'(LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_now) begin
      req_a <= head.hint;
      req_b <= request_root;
      req_index <= head.index;
    end
    if (group_count != 0 && advance) begin
      pending <= request_set & ~request_first;
    end
  end

  // lanes joined within the batch, cleared as its last entry leaves
  always_ff @(posedge clk) begin
    if (!rst_n || start || (group_pop && head.last)) begin
      for (int l = 0; l < LANES; l++) begin
        joined[l] <= mask_t'(1 << l);
      end
    end else if (group_count != 0 && advance && !pending_mode) begin
      for (int l = 0; l < LANES; l++) begin
        if (merge[l]) begin
          joined[l] <= merge;
        end
      end
    end
  end

  // hint writeback of a finished batch, each lane before it is reloaded
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_release[s] = slot_busy[s] && slot_loaded[s] && batches_grouped > slot_batch[s];
    end
  end

  // a hint word is staged in a register for each bank and written in the next idle cycle
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic found;
      found = 1'b0;
      hint_take_slot[b] = 1'b0;
      hint_take_lane[b] = '0;
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < LANES; l++) begin
          if (!found && hint_pending[s][l] && lane_index[s][l][0] == b[0]) begin
            found = 1'b1;
            hint_take_slot[b] = s[0];
            hint_take_lane[b] = LANE_W'(l);
          end
        end
      end
      hint_found[b] = found;
      hint_issue[b] = hint_staged[b] && !stream_coord_bank[b];
      hint_take[b] = found && !hint_staged[b] && !fix_back[b];
    end
  end

  // A streamed point's hint goes into a short queue when its first request is
  // taken, and is dropped when the queue is full. Any former root of the point's
  // set is a valid hint, so a lost or late write costs only redundant requests.
  assign fix_push = req_valid && req_ready && req_first;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fix_read[b] = fix_count != 0 && fix_index[0][0] == b[0] && !stream_coord_bank[b] && !coord_load_issue[b]
                    && !hint_staged[b] && !hint_found[b] && !fix_back[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_count <= '0;
      fix_back <= '0;
    end else if (start) begin
      fix_count <= '0;
      fix_back <= '0;
    end else begin
      fix_count <= fix_count - ($clog2(FIX_DEPTH+1))'(fix_read != '0)
                 + ($clog2(FIX_DEPTH+1))'(fix_push && (fix_count != ($clog2(FIX_DEPTH+1))'(FIX_DEPTH) || fix_read != '0));
      fix_back <= fix_read;
    end
  end

  always_ff @(posedge clk) begin
    logic [$clog2(FIX_DEPTH+1)-1:0] place;
    place = fix_count;
    if (fix_read != '0) begin
      for (int i = 0; i < FIX_DEPTH - 1; i++) begin
        fix_index[i] <= fix_index[i+1];
        fix_root[i] <= fix_root[i+1];
      end
      place = place - 1'b1;
    end
    if (fix_push && place != ($clog2(FIX_DEPTH+1))'(FIX_DEPTH)) begin
      fix_index[place[$clog2(FIX_DEPTH)-1:0]] <= req_index;
      fix_root[place[$clog2(FIX_DEPTH)-1:0]] <= req_b;
    end
    if (fix_read != '0) begin
      fix_address <= fix_index[0][8:1];
      fix_value <= fix_root[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_pending <= '0;
      hint_staged <= '0;
    end else if (start) begin
      hint_pending <= '0;
      hint_staged <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (hint_take[b]) begin
          hint_pending[hint_take_slot[b]][hint_take_lane[b]] <= 1'b0;
        end
        hint_staged[b] <= hint_take[b] || fix_back[b] || (hint_staged[b] && !hint_issue[b]);
      end
      if (group_pop && head.last) begin
        hint_pending[head.slot] <= slot_present[head.slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (fix_back[b]) begin
        hint_address[b] <= fix_address;
        hint_word[b] <= {7'd0, fix_value, coord_rdata[b][POINT_W-1:0]};
      end else if (hint_take[b]) begin
        hint_address[b] <= lane_index[hint_take_slot[b]][hint_take_lane[b]][8:1];
        hint_word[b] <= {7'd0, lane_root[hint_take_slot[b]][hint_take_lane[b]],
                         lane_point[hint_take_slot[b]][hint_take_lane[b]]};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      coord_ce[b] = stream_coord_bank[b] || coord_load_issue[b] || hint_issue[b] || fix_read[b];
      coord_we[b] = hint_issue[b];
      coord_wdata[b] = hint_issue[b] ? hint_word[b] : '0;
      if (stream_coord_bank[b]) begin
        coord_addr[b] = i1_index[8:1];
      end else if (hint_issue[b]) begin
        coord_addr[b] = hint_address[b];
      end else if (coord_load_issue[b]) begin
        coord_addr[b] = lane_index[load_slot][coord_load_lane[b]][8:1];
      end else if (fix_read[b]) begin
        coord_addr[b] = fix_index[0][8:1];
      end else begin
        coord_addr[b] = '0;
      end
    end
  end

  // finish once every batch is grouped, every request taken and every hint written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_sent <= 1'b0;
    end else if (start) begin
      done_sent <= 1'b0;
    end else if (done) begin
      done_sent <= 1'b1;
    end
  end

  assign done = running && !start && !done_sent && grouped_base >= point_total && !req_valid
             && hint_pending == '0 && hint_staged == '0 && fix_count == '0 && fix_back == '0;

endmodule
