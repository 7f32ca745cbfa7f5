module pcc_pair_stream
  import pcc_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [33:0]      cfg_threshold,
  output logic             done,

  input  logic             list_valid,
  output logic             list_ready,
  input  logic             list_pass,
  input  logic             list_last,
  input  logic [9:0]       list_start,
  input  logic [9:0]       list_end,
  input  logic             list_own,
  input  logic [2:0]       list_cell,
  input  logic [7:0]       list_meets,

  output logic             req_valid,
  input  logic             req_ready,
  output logic [8:0]       req_a,
  output logic [8:0]       req_b,

  input  logic             wb_valid,
  input  logic [8:0]       wb_child,
  input  logic [8:0]       wb_parent,
  input  logic             result_valid,
  input  logic [8:0]       result_a,
  input  logic [8:0]       result_b,
  input  logic [8:0]       result_root,

  output logic [1:0]       key_ce,
  output logic [1:0][8:0]  key_position,
  input  logic [1:0][33:0] key_rdata,

  output logic [1:0]       coord_ce,
  output logic [1:0]       coord_we,
  output logic [1:0][7:0]  coord_addr,
  output logic [1:0][63:0] coord_wdata,
  input  logic [1:0][63:0] coord_rdata
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int SLOTS = 4;
  localparam int SLOT_W = 2;
  localparam int HOMES = 32;
  localparam int RING_W = 5;
  localparam int PASS_HOMES = 16;
  localparam int RECORDS = 8;
  localparam int RECORD_W = 3;
  localparam int COORD_DEPTH = 8;
  localparam int FOUND = 8;
  localparam int FOUND_W = 3;
  localparam int REQUESTS = 40;
  localparam int HINTS = 8;
  localparam int LATENCY = 4;

  typedef logic [PASS_HOMES-1:0] homes_t;

  logic [33:0] threshold;
  logic        running;

  always_ff @(posedge clk) begin
    if (start) begin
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

  // the list's next two items, so that the lookup sees a ready signal from registers
  typedef struct packed {
    logic       pass;
    logic       last;
    logic [9:0] start;
    logic [9:0] stop;
    logic       own;
    logic [2:0] block_cell;
    logic [7:0] meets;
  } item_t;

  item_t [1:0] item;
  logic [1:0]  item_count;
  logic        item_take;
  logic        item_valid;
  logic        item_pass;
  logic        item_last;
  logic [9:0]  item_start;
  logic [9:0]  item_end;
  logic        item_own;
  logic [2:0]  item_cell;
  logic [7:0]  item_meets;

  assign list_ready = item_count != 2'd2;
  assign item_valid = item_count != 2'd0;
  assign item_pass = item[0].pass;
  assign item_last = item[0].last;
  assign item_start = item[0].start;
  assign item_end = item[0].stop;
  assign item_own = item[0].own;
  assign item_cell = item[0].block_cell;
  assign item_meets = item[0].meets;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      item_count <= '0;
    end else begin
      item_count <= item_count + 2'(list_valid && list_ready) - 2'(item_take);
    end
  end

  always_ff @(posedge clk) begin
    logic place;
    place = 1'(item_count - 2'(item_take));
    if (item_take) begin
      item[0] <= item[1];
    end
    if (list_valid && list_ready) begin
      item[place] <= '{pass: list_pass, last: list_last, start: list_start, stop: list_end, own: list_own,
                          block_cell: list_cell, meets: list_meets};
    end
  end

  // union reports, registered before they reach the roots held here
  logic       snoop_wb;
  logic [8:0] snoop_child;
  logic [8:0] snoop_parent;
  logic       snoop_result;
  logic [8:0] snoop_a;
  logic [8:0] snoop_b;
  logic [8:0] snoop_root;
  logic       snoop_take;
  logic [8:0] snoop_lane;
  logic [8:0] snoop_home;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      snoop_wb <= 1'b0;
      snoop_result <= 1'b0;
      snoop_take <= 1'b0;
    end else begin
      snoop_wb <= wb_valid;
      snoop_result <= result_valid;
      snoop_take <= req_valid && req_ready;
    end
  end

  always_ff @(posedge clk) begin
    snoop_child <= wb_child;
    snoop_parent <= wb_parent;
    snoop_a <= result_a;
    snoop_b <= result_b;
    snoop_root <= result_root;
    snoop_lane <= req_b;
    snoop_home <= req_a;
  end

  // a held root follows every report that names it
  function automatic logic [8:0] snooped(input logic [8:0] node);
    if (snoop_result && (node == snoop_a || node == snoop_b)) begin
      return snoop_root;
    end
    if (snoop_wb && node == snoop_child) begin
      return snoop_parent;
    end
    if (snoop_take && node == snoop_lane) begin
      return snoop_home;
    end
    return node;
  endfunction

  // Queued requests and held roots follow the union unit's results only, which keeps
  // them near their roots at a fraction of the compares of every report.
  function automatic logic [8:0] reported(input logic [8:0] node);
    if (snoop_result && (node == snoop_a || node == snoop_b)) begin
      return snoop_root;
    end
    return node;
  endfunction

  // The request committed in this cycle names the lower of its two roots first, and
  // every held root equal to the higher one takes the lower, which the base rule's link
  // keeps. The union unit links in request order, so a later request that names the
  // lower root is linked after this one.
  logic       commit;
  logic [8:0] commit_low;
  logic [8:0] commit_high;

  function automatic logic [8:0] followed(input logic [8:0] node);
    logic [8:0] value;
    value = reported(node);
    if (commit && value == commit_high) begin
      value = commit_low;
    end
    return value;
  endfunction

  // homes of the pass below a position, as a mask of the pass's homes
  function automatic homes_t below(input logic [4:0] count);
    homes_t mask;
    for (int h = 0; h < PASS_HOMES; h++) begin
      mask[h] = 5'(h) < count;
    end
    return mask;
  endfunction

  function automatic logic [4:0] first_home(input homes_t mask);
    logic [4:0] found;
    found = 5'd0;
    for (int h = PASS_HOMES - 1; h >= 0; h--) begin
      if (mask[h]) begin
        found = 5'(h);
      end
    end
    return found;
  endfunction

  function automatic logic [4:0] home_count(input homes_t mask);
    logic [4:0] count;
    count = '0;
    for (int h = 0; h < PASS_HOMES; h++) begin
      count = count + 5'(mask[h]);
    end
    return count;
  endfunction

  // the loader's pass and the homes of each block cell within it
  logic                  pass_open;
  logic [9:0]            pass_first;
  logic [9:0]            pass_stop;
  logic [RING_W-1:0]     pass_base;
  logic [RECORD_W-1:0]   pass_record;
  logic [7:0][PASS_HOMES-1:0] cell_homes;
  logic                  list_finished;

  // passes whose homes are in the ring
  logic [RECORDS-1:0][4:0] record_size;
  logic [RECORDS-1:0][4:0] record_homes;
  logic [RECORDS-1:0]      record_complete;
  logic [RECORD_W-1:0]     record_head;
  logic [RECORD_W-1:0]     record_tail;
  logic [RECORD_W:0]       record_count;
  logic                    release_pass;

  logic                    head_busy;

  assign release_pass = record_count != '0 && record_complete[record_head] && record_homes[record_head] == '0 && !head_busy;

  // home ring
  logic [HOMES-1:0]              home_valid;
  logic [HOMES-1:0][POINT_W-1:0] home_point;
  logic [HOMES-1:0][8:0]         home_index;
  logic [HOMES-1:0][8:0]         home_root;
  logic [RING_W-1:0]             ring_head;
  logic [RING_W-1:0]             ring_tail;
  logic [RING_W:0]               ring_used;

  // lanes: each holds SLOTS candidates in order, walks the oldest through its homes,
  // and frees a candidate once every result of it has been grouped
  logic [LANES-1:0][SLOTS-1:0][POINT_W-1:0]  slot_point;
  logic [LANES-1:0][SLOTS-1:0][8:0]          slot_index;
  logic [LANES-1:0][SLOTS-1:0][8:0]          slot_root;
  logic [LANES-1:0][SLOTS-1:0][8:0]          slot_hint;
  logic [LANES-1:0][SLOTS-1:0][PASS_HOMES-1:0] slot_mask;
  logic [LANES-1:0][SLOTS-1:0][RING_W-1:0]   slot_base;
  logic [LANES-1:0][SLOTS-1:0][RECORD_W-1:0] slot_record;
  logic [LANES-1:0][SLOTS-1:0]               slot_loaded;
  logic [LANES-1:0][SLOTS-1:0]               slot_live;

  // The home root of a candidate's last waiting close pair. That pair joins the
  // candidate to the home's set, so a later close pair with a home of that set is dropped.
  logic [LANES-1:0][SLOTS-1:0]               slot_queued;
  logic [LANES-1:0][SLOTS-1:0][8:0]          slot_last;
  logic [LANES-1:0][SLOT_W-1:0]              alloc_ptr;
  logic [LANES-1:0][SLOT_W-1:0]              walk_ptr;
  logic [LANES-1:0][SLOT_W-1:0]              free_ptr;
  logic [LANES-1:0][2:0]                     alloc_count;
  logic [LANES-1:0][2:0]                     walk_count;
  logic [LANES-1:0][6:0]                     work;

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] value);
    return value == SLOT_W'(SLOTS - 1) ? '0 : value + 1'b1;
  endfunction

  // loader: the list's current cell
  logic        cell_valid;
  logic [9:0]  cell_position;
  logic [9:0]  cell_stop;
  logic        cell_own;
  homes_t      cell_mask;

  logic        cur_points;
  logic        cur_two;
  logic        head_cell;
  logic        head_skip;
  homes_t      head_mask;
  homes_t      head_own_homes;

  logic [1:0]        source_valid;
  logic [1:0]        source_head;
  logic [1:0][9:0]   source_position;
  logic [1:0]        source_home;
  logic [1:0]        source_candidate;
  homes_t [1:0]      source_mask;

  logic [LANES-1:0]  lane_eligible;
  logic [LANES-1:0][LANE_W:0] lane_rank;
  logic [LANE_W-1:0] lane_first;
  logic [LANE_W-1:0] lane_second;
  logic              have_first;
  logic              have_second;

  logic [2:0]        coord_room;
  logic [1:0]        load_issue;
  logic [1:0][LANE_W-1:0] load_lane;
  logic [1:0][RING_W-1:0] load_ring;
  logic              take_header;
  logic              take_cell;
  logic              take_skip;
  logic [1:0]        head_loads;
  logic [1:0]        cur_loads;

  // key reads in flight and the coordinate queues
  logic [1:0]        key_back;
  logic [1:0]        key_back_bank;
  logic [1:0]        key_back_home;
  logic [1:0]        key_back_candidate;
  logic [1:0][RING_W-1:0] key_back_ring;
  logic [1:0][LANE_W-1:0] key_back_lane;
  logic [1:0][SLOT_W-1:0] key_back_slot;
  homes_t [1:0]      key_back_mask;
  logic [RECORD_W-1:0] key_back_record;

  typedef struct packed {
    logic [8:0]          index;
    logic                home;
    logic                candidate;
    logic [RING_W-1:0]   ring;
    logic [LANE_W-1:0]   lane;
    logic [SLOT_W-1:0]   slot;
    logic [RECORD_W-1:0] record;
  } fetch_t;

  fetch_t [1:0][COORD_DEPTH-1:0] fetch_queue;
  logic [1:0][2:0]   fetch_head;
  logic [1:0][2:0]   fetch_tail;
  logic [1:0][3:0]   fetch_count;
  logic [1:0]        fetch_pop;
  logic [1:0][1:0]   fetch_push;
  fetch_t [1:0]      fetch_entry;
  logic [1:0]        fetch_back;
  fetch_t [1:0]      fetch_back_entry;

  // loads of the head item and of the current cell
  always_comb begin
    logic [4:0] low;
    logic [4:0] high;
    head_mask = '0;
    for (int c = 0; c < 8; c++) begin
      if (item_meets[c]) begin
        head_mask = head_mask | cell_homes[c];
      end
    end

    // homes of an own cell within the pass
    low = 5'(item_start - pass_first);
    high = 5'((item_end < pass_stop ? item_end : pass_stop) - pass_first);
    head_own_homes = (item_start >= pass_stop) ? '0 : below(high) & ~below(low);

    cur_points = cell_valid && cell_position < cell_stop;
    cur_two = cell_valid && cell_position + 10'd1 < cell_stop;
    head_cell = item_valid && !item_pass;
    head_skip = head_cell && !item_own && head_mask == '0;

    source_valid = '0;
    source_head = '0;
    source_position = '0;
    if (cur_points) begin
      source_valid[0] = 1'b1;
      source_position[0] = cell_position;
      if (cur_two) begin
        source_valid[1] = 1'b1;
        source_position[1] = cell_position + 10'd1;
      end else if (head_cell && !head_skip && item_start[0] != cell_position[0]) begin
        source_valid[1] = 1'b1;
        source_head[1] = 1'b1;
        source_position[1] = item_start;
      end
    end else if (head_cell && !head_skip) begin
      source_valid[0] = 1'b1;
      source_head[0] = 1'b1;
      source_position[0] = item_start;
      if (item_end - item_start >= 10'd2) begin
        source_valid[1] = 1'b1;
        source_head[1] = 1'b1;
        source_position[1] = item_start + 10'd1;
      end
    end

    for (int j = 0; j < 2; j++) begin
      logic own;
      logic [4:0] lower;
      own = source_head[j] ? item_own : cell_own;
      lower = 5'((source_position[j] < pass_stop ? source_position[j] : pass_stop) - pass_first);
      source_home[j] = source_valid[j] && own && source_position[j] < pass_stop;
      source_mask[j] = own ? below(lower) : source_head[j] ? head_mask : cell_mask;

      // a candidate cell is taken only with homes in the pass, and an own point has homes below it but at the pass's first
      source_candidate[j] = source_valid[j] && (!own || source_position[j] != pass_first);
    end
  end

  // candidates go to the lanes with the fewest tests waiting, one a lane a cycle
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_eligible[l] = alloc_count[l] < 3'(SLOTS);
    end
    for (int l = 0; l < LANES; l++) begin
      lane_rank[l] = '0;
      for (int m = 0; m < LANES; m++) begin
        if (m != l && lane_eligible[m] && (work[m] < work[l] || (work[m] == work[l] && m < l))) begin
          lane_rank[l] = lane_rank[l] + 1'b1;
        end
      end
    end
    have_first = 1'b0;
    have_second = 1'b0;
    lane_first = '0;
    lane_second = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_eligible[l] && lane_rank[l] == '0) begin
        have_first = 1'b1;
        lane_first = LANE_W'(l);
      end
      if (lane_eligible[l] && lane_rank[l] == (LANE_W + 1)'(1)) begin
        have_second = 1'b1;
        lane_second = LANE_W'(l);
      end
    end
  end

  always_comb begin
    logic [3:0] occupied [2];
    logic [5:0] size;

    // coordinate queue room, taking every key read in flight as bound for either bank
    coord_room = 3'd2;
    for (int b = 0; b < 2; b++) begin
      occupied[b] = fetch_count[b] + 4'(key_back[0]) + 4'(key_back[1]) - 4'(fetch_pop[b]);
      if (occupied[b] >= 4'(COORD_DEPTH)) begin
        coord_room = 3'd0;
      end else if (occupied[b] == 4'(COORD_DEPTH - 1) && coord_room > 3'd1) begin
        coord_room = 3'd1;
      end
    end

    load_issue = '0;
    load_lane = '0;
    if (running && source_valid[0] && coord_room != 3'd0 && (!source_candidate[0] || have_first)) begin
      load_issue[0] = 1'b1;
      load_lane[0] = lane_first;
    end
    if (load_issue[0] && source_valid[1] && coord_room == 3'd2
        && (!source_candidate[1] || (source_candidate[0] ? have_second : have_first))) begin
      load_issue[1] = 1'b1;
      load_lane[1] = source_candidate[0] ? lane_second : lane_first;
    end
    for (int j = 0; j < 2; j++) begin
      load_ring[j] = pass_base + RING_W'(source_position[j] - pass_first);
    end

    head_loads = 2'(load_issue[0] && source_head[0]) + 2'(load_issue[1] && source_head[1]);
    cur_loads = 2'(load_issue[0] && !source_head[0]) + 2'(load_issue[1] && !source_head[1]);

    // a header starts the next pass once the loader has finished the last one
    size = 6'(item_end - item_start);
    take_header = running && item_valid && item_pass && 10'(cur_loads) == (cur_points ? cell_stop - cell_position : 10'd0)
               && !list_finished
               && (item_last || (record_count < (RECORD_W + 1)'(RECORDS) && 6'(ring_used) + size <= 6'(HOMES)));
    take_cell = head_loads != 2'd0;
    take_skip = running && head_skip;
  end

  assign item_take = take_header || take_cell || take_skip;

  // key reads: the two positions of a cycle lie in different banks
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      key_ce[b] = 1'b0;
      key_position[b] = '0;
      for (int j = 0; j < 2; j++) begin
        if (load_issue[j] && source_position[j][0] == b[0]) begin
          key_ce[b] = 1'b1;
          key_position[b] = source_position[j][8:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      key_back <= '0;
    end else begin
      key_back <= load_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      key_back_bank[j] <= source_position[j][0];
      key_back_home[j] <= source_home[j];
      key_back_candidate[j] <= source_candidate[j];
      key_back_ring[j] <= load_ring[j];
      key_back_lane[j] <= load_lane[j];
      key_back_slot[j] <= alloc_ptr[load_lane[j]];
      key_back_mask[j] <= source_mask[j];
    end
    key_back_record <= pass_record;
  end

  // loader state
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      cell_valid <= 1'b0;
      pass_open <= 1'b0;
      list_finished <= 1'b0;
    end else begin
      if (take_header) begin
        cell_valid <= 1'b0;
        pass_open <= !item_last;
        list_finished <= item_last;
      end else if (take_cell) begin
        cell_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_cell) begin
      cell_position <= item_start + 10'(head_loads);
      cell_stop <= item_end;
      cell_own <= item_own;
      cell_mask <= head_mask;
    end else begin
      cell_position <= cell_position + 10'(cur_loads);
    end
    if (take_header) begin
      pass_first <= item_start;
      pass_stop <= item_end;
      pass_base <= ring_tail;
      pass_record <= record_tail;
    end
    for (int c = 0; c < 8; c++) begin
      if (take_header) begin
        cell_homes[c] <= '0;
      end else if (item_take && head_cell && item_own && item_cell == 3'(c)) begin
        cell_homes[c] <= head_own_homes;
      end
    end
  end

  // pass records and the ring
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      ring_head <= '0;
      ring_tail <= '0;
      ring_used <= '0;
    end else begin
      logic opened;
      logic [RING_W:0] used;
      opened = take_header && !item_last;
      record_tail <= record_tail + RECORD_W'(opened);
      record_head <= record_head + RECORD_W'(release_pass);
      record_count <= record_count + (RECORD_W + 1)'(opened) - (RECORD_W + 1)'(release_pass);
      used = ring_used;
      if (opened) begin
        ring_tail <= ring_tail + RING_W'(item_end - item_start);
        used = used + (RING_W + 1)'(item_end - item_start);
      end
      if (release_pass) begin
        ring_head <= ring_head + RING_W'(record_size[record_head]);
        used = used - (RING_W + 1)'(record_size[record_head]);
      end
      ring_used <= used;
    end
  end

  logic [LANES-1:0] retire;

  // a pass is freed once its homes are written and no slot holds one of its candidates
  always_comb begin
    head_busy = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < SLOTS; k++) begin
        head_busy = head_busy || (slot_live[l][k] && slot_record[l][k] == record_head);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      logic [4:0] homes;
      homes = record_homes[r];
      for (int j = 0; j < 2; j++) begin
        if (key_back[j] && key_back_home[j] && key_back_record == RECORD_W'(r)) begin
          homes = homes + 5'd1;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (fetch_back[b] && fetch_back_entry[b].home && fetch_back_entry[b].record == RECORD_W'(r)) begin
          homes = homes - 5'd1;
        end
      end
      record_homes[r] <= homes;
      if (take_header && !item_last && record_tail == RECORD_W'(r)) begin
        record_homes[r] <= '0;
        record_size[r] <= 5'(item_end - item_start);
        record_complete[r] <= 1'b0;
      end else if (take_header && pass_open && pass_record == RECORD_W'(r)) begin
        record_complete[r] <= 1'b1;
      end
    end
  end

  // coordinate queues: key data names the bank, queued reads take it before hint writes
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      fetch_entry[j].index = key_rdata[key_back_bank[j]][8:0];
      fetch_entry[j].home = key_back_home[j];
      fetch_entry[j].candidate = key_back_candidate[j];
      fetch_entry[j].ring = key_back_ring[j];
      fetch_entry[j].lane = key_back_lane[j];
      fetch_entry[j].slot = key_back_slot[j];
      fetch_entry[j].record = key_back_record;
    end
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < 2; j++) begin
        fetch_push[b][j] = key_back[j] && fetch_entry[j].index[0] == b[0];
      end
      fetch_pop[b] = fetch_count[b] != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_head <= '0;
      fetch_tail <= '0;
      fetch_count <= '0;
      fetch_back <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        fetch_tail[b] <= fetch_tail[b] + 3'(fetch_push[b][0]) + 3'(fetch_push[b][1]);
        fetch_head[b] <= fetch_head[b] + 3'(fetch_pop[b]);
        fetch_count[b] <= fetch_count[b] + 4'(fetch_push[b][0]) + 4'(fetch_push[b][1]) - 4'(fetch_pop[b]);
      end
      fetch_back <= fetch_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (fetch_push[b][0]) begin
        fetch_queue[b][fetch_tail[b]] <= fetch_entry[0];
      end
      if (fetch_push[b][1]) begin
        fetch_queue[b][fetch_tail[b] + 3'(fetch_push[b][0])] <= fetch_entry[1];
      end
      fetch_back_entry[b] <= fetch_queue[b][fetch_head[b]];
    end
  end

  // ring entries are written as their coordinates return and freed a pass at a time
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      home_valid <= '0;
    end else begin
      if (release_pass) begin
        for (int h = 0; h < HOMES; h++) begin
          logic [RING_W-1:0] behind;
          behind = RING_W'(h) - ring_head;
          if (5'(behind) < record_size[record_head]) begin
            home_valid[h] <= 1'b0;
          end
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (fetch_back[b] && fetch_back_entry[b].home) begin
          home_valid[fetch_back_entry[b].ring] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HOMES; h++) begin
      logic loaded;
      loaded = 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (fetch_back[b] && fetch_back_entry[b].home && fetch_back_entry[b].ring == RING_W'(h)) begin
          home_point[h] <= coord_rdata[b][POINT_W-1:0];
          home_index[h] <= fetch_back_entry[b].index;
          home_root[h] <= coord_rdata[b][56:48];
          loaded = 1'b1;
        end
      end
      if (!loaded) begin
        home_root[h] <= followed(home_root[h]);
      end
    end
  end

  // walk: the oldest unwalked candidate of each lane tests one home a cycle
  logic [LANES-1:0]               walk_issue;
  logic [LANES-1:0]               walk_last;
  logic [LANES-1:0][4:0]          walk_home;
  logic [LANES-1:0][RING_W-1:0]   walk_ring;
  logic [LANES-1:0][3:0]          inflight;
  logic [LANES-1:0][FOUND_W:0]    found_count;

  logic [LANES-1:0]               stage_valid;
  logic [LANES-1:0][RING_W-1:0]   stage_ring;
  logic [LANES-1:0][SLOT_W-1:0]   stage_slot;
  logic [LANES-1:0][LATENCY-1:0]  pipe_valid;
  logic [LANES-1:0][LATENCY-1:0][RING_W-1:0] pipe_ring;
  logic [LANES-1:0][LATENCY-1:0][SLOT_W-1:0] pipe_slot;
  logic [LANES-1:0]               close;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      homes_t mask;
      mask = slot_mask[l][walk_ptr[l]];
      walk_home[l] = first_home(mask);
      walk_ring[l] = slot_base[l][walk_ptr[l]] + RING_W'(walk_home[l]);
      mask[walk_home[l][3:0]] = 1'b0;
      walk_last[l] = mask == '0;
      inflight[l] = 4'(stage_valid[l]);
      for (int k = 0; k < LATENCY; k++) begin
        inflight[l] = inflight[l] + 4'(pipe_valid[l][k]);
      end
      walk_issue[l] = running && walk_count[l] != 3'd0 && slot_loaded[l][walk_ptr[l]] && home_valid[walk_ring[l]]
                   && 5'(found_count[l]) + 5'(inflight[l]) < 5'(FOUND);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      stage_valid <= '0;
      pipe_valid <= '0;
    end else begin
      stage_valid <= walk_issue;
      for (int l = 0; l < LANES; l++) begin
        pipe_valid[l] <= {pipe_valid[l][LATENCY-2:0], stage_valid[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      stage_ring[l] <= walk_ring[l];
      stage_slot[l] <= walk_ptr[l];
      pipe_ring[l] <= {pipe_ring[l][LATENCY-2:0], stage_ring[l]};
      pipe_slot[l] <= {pipe_slot[l][LATENCY-2:0], stage_slot[l]};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pcc_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (stage_valid[l]),
      .home      (home_point[stage_ring[l]]),
      .point     (slot_point[l][stage_slot[l]]),
      .threshold (threshold),
      .close     (close[l])
    );
  end

  // close pairs whose roots differ wait in a queue of each lane for the grouping stage
  logic [LANES-1:0]                           found_push;
  logic [LANES-1:0][8:0]                      found_home;
  logic [LANES-1:0]                           found_pop;
  logic [LANES-1:0][FOUND-1:0][SLOT_W-1:0]    found_slot;
  logic [LANES-1:0][FOUND-1:0][RING_W-1:0]    found_ring;
  logic [LANES-1:0][FOUND_W-1:0]              found_head;
  logic [LANES-1:0][FOUND_W-1:0]              found_tail;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [RING_W-1:0] ring;
      logic [SLOT_W-1:0] s;
      logic [8:0]        home;
      logic [8:0]        lane;
      ring = pipe_ring[l][LATENCY-1];
      s = pipe_slot[l][LATENCY-1];
      home = snooped(home_root[ring]);
      lane = snooped(slot_root[l][s]);
      found_push[l] = pipe_valid[l][LATENCY-1] && close[l]
                   && lane != home
                   && !(slot_queued[l][s] && snooped(slot_last[l][s]) == home);
      found_home[l] = home;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      found_head <= '0;
      found_tail <= '0;
      found_count <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        found_tail[l] <= found_tail[l] + FOUND_W'(found_push[l]);
        found_head[l] <= found_head[l] + FOUND_W'(found_pop[l]);
        found_count[l] <= found_count[l] + (FOUND_W + 1)'(found_push[l]) - (FOUND_W + 1)'(found_pop[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (found_push[l]) begin
        found_slot[l][found_tail[l]] <= pipe_slot[l][LATENCY-1];
        found_ring[l][found_tail[l]] <= pipe_ring[l][LATENCY-1];
      end
    end
  end

  // grouping: one close pair a cycle, taken from the lanes in turn, is read a cycle later
  logic                 pick_any;
  logic [LANE_W-1:0]    pick_lane;
  logic [LANE_W-1:0]    pick_from;
  logic                 read_valid;
  logic [LANE_W-1:0]    read_lane;
  logic [SLOT_W-1:0]    read_slot;
  logic [RING_W-1:0]    read_ring;
  logic                 read_move;
  logic                 group_valid;
  logic [LANE_W-1:0]    group_lane;
  logic [SLOT_W-1:0]    group_slot;
  logic [8:0]           group_home_root;
  logic [8:0]           group_home_index;
  logic [8:0]           group_lane_root;
  logic [8:0]           group_lane_index;
  logic                 group_free;
  logic                 group_joined;
  logic [8:0]           group_home_now;
  logic [8:0]           group_lane_now;
  logic [5:0]           queue_count;
  logic                 queue_pop;

  always_comb begin
    // the first lane with a close pair waiting at or after pick_from, else the first of all
    pick_any = 1'b0;
    pick_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (found_count[l] != '0) begin
        pick_any = 1'b1;
        pick_lane = LANE_W'(l);
      end
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (found_count[l] != '0 && LANE_W'(l) >= pick_from) begin
        pick_lane = LANE_W'(l);
      end
    end
    group_home_now = snooped(group_home_root);
    group_lane_now = snooped(group_lane_root);
    group_joined = group_lane_now == group_home_now || group_lane_now == group_home_index
                || group_lane_index == group_home_now;
    commit = group_valid && !group_joined && (queue_count - 6'(queue_pop) < 6'(REQUESTS));
    commit_low = group_home_now < group_lane_now ? group_home_now : group_lane_now;
    commit_high = group_home_now < group_lane_now ? group_lane_now : group_home_now;
    group_free = !group_valid || group_joined || commit;
    read_move = read_valid && group_free;
    for (int l = 0; l < LANES; l++) begin
      found_pop[l] = pick_any && pick_lane == LANE_W'(l) && (!read_valid || read_move);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_valid <= 1'b0;
      group_valid <= 1'b0;
      pick_from <= '0;
    end else begin
      if (found_pop != '0) begin
        read_valid <= 1'b1;
        pick_from <= (pick_lane == LANE_W'(LANES - 1)) ? '0 : pick_lane + 1'b1;
      end else if (read_move) begin
        read_valid <= 1'b0;
      end
      if (read_move) begin
        group_valid <= 1'b1;
      end else if (group_free) begin
        group_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found_pop != '0) begin
      read_lane <= pick_lane;
      read_slot <= found_slot[pick_lane][found_head[pick_lane]];
      read_ring <= found_ring[pick_lane][found_head[pick_lane]];
    end
    if (read_move) begin
      group_lane <= read_lane;
      group_slot <= read_slot;
      group_home_root <= followed(home_root[read_ring]);
      group_home_index <= home_index[read_ring];
      group_lane_root <= followed(slot_root[read_lane][read_slot]);
      group_lane_index <= slot_index[read_lane][read_slot];
    end else begin
      group_home_root <= followed(group_home_root);
      group_lane_root <= followed(group_lane_root);
    end
  end

  // a hint queue entry for a freed candidate whose root has moved
  logic [LANES-1:0] retire_ready;
  logic [LANES-1:0] retire_hint;
  logic [LANES-1:0] hint_want;
  logic             hint_grant_any;
  logic [LANE_W-1:0] hint_lane;
  logic [LANE_W-1:0] hint_from;
  logic [3:0]       hint_count;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [SLOT_W-1:0] s;
      logic              referenced;
      s = free_ptr[l];
      referenced = (stage_valid[l] && stage_slot[l] == s) || (read_valid && read_lane == LANE_W'(l) && read_slot == s)
                || (group_valid && group_lane == LANE_W'(l) && group_slot == s);
      for (int k = 0; k < LATENCY; k++) begin
        referenced = referenced || (pipe_valid[l][k] && pipe_slot[l][k] == s);
      end
      for (int e = 0; e < FOUND; e++) begin
        logic [FOUND_W-1:0] offset;
        offset = FOUND_W'(e) - found_head[l];
        referenced = referenced || ((FOUND_W + 1)'(offset) < found_count[l] && found_slot[l][e] == s);
      end
      retire_ready[l] = alloc_count[l] != walk_count[l] && !referenced;
      retire_hint[l] = retire_ready[l] && slot_root[l][s] != slot_hint[l][s];
    end
    // the grant follows the lanes that wanted a hint write in the cycle before, in turn
    hint_grant_any = 1'b0;
    hint_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (hint_want[l]) begin
        hint_grant_any = 1'b1;
        hint_lane = LANE_W'(l);
      end
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (hint_want[l] && LANE_W'(l) >= hint_from) begin
        hint_lane = LANE_W'(l);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      retire[l] = retire_ready[l] && (!retire_hint[l] || hint_count == 4'(HINTS)
                                      || (hint_grant_any && hint_lane == LANE_W'(l)));
    end
  end

  // lane slots, pointers and waiting work
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      alloc_ptr <= '0;
      walk_ptr <= '0;
      free_ptr <= '0;
      alloc_count <= '0;
      walk_count <= '0;
      work <= '0;
      slot_loaded <= '0;
      slot_live <= '0;
      slot_queued <= '0;
      hint_from <= '0;
      hint_want <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [2:0] allocated;
        logic [2:0] walking;
        logic [6:0] waiting;
        allocated = alloc_count[l];
        walking = walk_count[l];
        waiting = work[l];
        for (int j = 0; j < 2; j++) begin
          if (load_issue[j] && source_candidate[j] && load_lane[j] == LANE_W'(l)) begin
            slot_loaded[l][alloc_ptr[l]] <= 1'b0;
            slot_live[l][alloc_ptr[l]] <= 1'b1;
            slot_queued[l][alloc_ptr[l]] <= 1'b0;
            alloc_ptr[l] <= next_slot(alloc_ptr[l]);
            allocated = allocated + 3'd1;
            walking = walking + 3'd1;
          end
          if (key_back[j] && key_back_candidate[j] && key_back_lane[j] == LANE_W'(l)) begin
            waiting = waiting + 7'(home_count(key_back_mask[j]));
          end
        end
        for (int b = 0; b < 2; b++) begin
          if (fetch_back[b] && fetch_back_entry[b].candidate && fetch_back_entry[b].lane == LANE_W'(l)) begin
            slot_loaded[l][fetch_back_entry[b].slot] <= 1'b1;
          end
        end
        if (found_push[l]) begin
          slot_queued[l][pipe_slot[l][LATENCY-1]] <= 1'b1;
        end
        if (walk_issue[l]) begin
          waiting = waiting - 7'd1;
          if (walk_last[l]) begin
            walk_ptr[l] <= next_slot(walk_ptr[l]);
            walking = walking - 3'd1;
          end
        end
        if (retire[l]) begin
          slot_live[l][free_ptr[l]] <= 1'b0;
          free_ptr[l] <= next_slot(free_ptr[l]);
          allocated = allocated - 3'd1;
        end
        alloc_count[l] <= allocated;
        walk_count[l] <= walking;
        work[l] <= waiting;
      end
      if (hint_grant_any) begin
        hint_from <= (hint_lane == LANE_W'(LANES - 1)) ? '0 : hint_lane + 1'b1;
      end
      hint_want <= retire_hint & ~retire;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        logic loaded;
        loaded = 1'b0;
        // the pass is known when the slot is taken, and the mask a cycle later
        for (int j = 0; j < 2; j++) begin
          if (load_issue[j] && source_candidate[j] && load_lane[j] == LANE_W'(l) && alloc_ptr[l] == SLOT_W'(s)) begin
            slot_base[l][s] <= pass_base;
            slot_record[l][s] <= pass_record;
          end
          if (key_back[j] && key_back_candidate[j] && key_back_lane[j] == LANE_W'(l) && key_back_slot[j] == SLOT_W'(s)) begin
            slot_mask[l][s] <= key_back_mask[j];
          end
        end
        if (walk_issue[l] && walk_ptr[l] == SLOT_W'(s)) begin
          slot_mask[l][s][walk_home[l][3:0]] <= 1'b0;
        end
        for (int b = 0; b < 2; b++) begin
          if (fetch_back[b] && fetch_back_entry[b].candidate && fetch_back_entry[b].lane == LANE_W'(l)
              && fetch_back_entry[b].slot == SLOT_W'(s)) begin
            slot_point[l][s] <= coord_rdata[b][POINT_W-1:0];
            slot_index[l][s] <= fetch_back_entry[b].index;
            slot_root[l][s] <= coord_rdata[b][56:48];
            slot_hint[l][s] <= coord_rdata[b][56:48];
            loaded = 1'b1;
          end
        end
        if (!loaded) begin
          slot_root[l][s] <= followed(slot_root[l][s]);
        end
        if (found_push[l] && pipe_slot[l][LATENCY-1] == SLOT_W'(s)) begin
          slot_last[l][s] <= found_home[l];
        end else begin
          slot_last[l][s] <= followed(slot_last[l][s]);
        end
      end
    end
  end

  // request queue; the head goes to the union unit from registers
  logic [REQUESTS-1:0][8:0] queue_a;
  logic [REQUESTS-1:0][8:0] queue_b;
  logic                     head_send;
  logic                     head_drop;
  logic [REQUESTS-1:0][8:0] next_a;
  logic [REQUESTS-1:0][8:0] next_b;
  logic [5:0]               queue_next;
  logic                     queue_same;

  assign req_valid = head_send;
  assign req_a = queue_a[0];
  assign req_b = queue_b[0];
  assign queue_pop = head_drop || (req_valid && req_ready);

  always_comb begin
    logic [5:0] base;
    base = queue_count - 6'(queue_pop);
    queue_next = base + 6'(commit);

    // A request that enters an empty queue differs in its nodes when it is committed,
    // and a report in the next cycle that makes them equal leaves it to the union unit to drop.
    queue_same = queue_pop ? snooped(queue_a[1]) == snooped(queue_b[1]) : snooped(queue_a[0]) == snooped(queue_b[0]);
    if (base == 6'd0) begin
      queue_same = 1'b0;
    end

    for (int i = 0; i < REQUESTS; i++) begin
      next_a[i] = queue_a[i];
      next_b[i] = queue_b[i];
      if (queue_pop && i < REQUESTS - 1) begin
        next_a[i] = queue_a[(i + 1) % REQUESTS];
        next_b[i] = queue_b[(i + 1) % REQUESTS];
      end
      next_a[i] = reported(next_a[i]);
      next_b[i] = reported(next_b[i]);
      if (commit && base == 6'(i)) begin
        next_a[i] = commit_low;
        next_b[i] = commit_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_count <= '0;
      head_send <= 1'b0;
      head_drop <= 1'b0;
    end else begin
      queue_count <= queue_next;
      head_send <= queue_next != 6'd0 && !queue_same;
      head_drop <= queue_next != 6'd0 && queue_same;
    end
  end

  always_ff @(posedge clk) begin
    queue_a <= next_a;
    queue_b <= next_b;
  end

  // hints: a freed candidate writes its moved root back over its point's word
  typedef struct packed {
    logic [8:0]         index;
    logic [8:0]         root;
    logic [POINT_W-1:0] point;
  } hint_t;

  hint_t [HINTS-1:0] hint_queue;
  logic [1:0]        hint_write;
  logic [2:0]        hint_pick;
  logic              hint_any;
  logic              hint_push;
  logic              hint_stage;
  hint_t             hint_staged;

  // a granted lane's hint is staged for a cycle before it joins the queue
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      hint_stage <= 1'b0;
    end else begin
      hint_stage <= hint_grant_any && retire[hint_lane] && retire_hint[hint_lane];
    end
  end

  always_ff @(posedge clk) begin
    hint_staged <= '{index: slot_index[hint_lane][free_ptr[hint_lane]], root: slot_root[hint_lane][free_ptr[hint_lane]],
                     point: slot_point[hint_lane][free_ptr[hint_lane]]};
  end

  assign hint_push = hint_stage && hint_count < 4'(HINTS);

  always_comb begin
    hint_any = 1'b0;
    hint_pick = '0;
    for (int i = HINTS - 1; i >= 0; i--) begin
      if (4'(i) < hint_count && fetch_count[hint_queue[i].index[0]] == 4'd0) begin
        hint_any = 1'b1;
        hint_pick = 3'(i);
      end
    end
    hint_write = '0;
    if (hint_any) begin
      hint_write[hint_queue[hint_pick].index[0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      hint_count <= '0;
    end else begin
      hint_count <= hint_count - 4'(hint_any) + 4'(hint_push);
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] place;
    place = hint_count;
    if (hint_any) begin
      for (int i = 0; i < HINTS - 1; i++) begin
        if (3'(i) >= hint_pick) begin
          hint_queue[i] <= hint_queue[(i + 1) % HINTS];
        end
      end
      place = place - 4'd1;
    end
    if (hint_push) begin
      hint_queue[place[2:0]] <= hint_staged;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      coord_ce[b] = fetch_pop[b] || hint_write[b];
      coord_we[b] = !fetch_pop[b] && hint_write[b];
      coord_addr[b] = fetch_pop[b] ? fetch_queue[b][fetch_head[b]].index[8:1]
                    : hint_write[b] ? hint_queue[hint_pick].index[8:1] : '0;
      coord_wdata[b] = coord_we[b] ? {7'd0, hint_queue[hint_pick].root, hint_queue[hint_pick].point} : '0;
    end
  end

  // finish once the list is worked, every candidate freed, every request taken and every hint written
  logic done_sent;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done_sent <= 1'b0;
    end else if (done) begin
      done_sent <= 1'b1;
    end
  end

  assign done = running && !start && !done_sent && list_finished && !cur_points && record_count == '0
             && alloc_count == '0 && found_count == '0 && !read_valid && !group_valid && queue_count == 6'd0
             && hint_count == 4'd0 && !hint_stage && fetch_count == '0 && key_back == '0 && fetch_back == '0;


  // checks wait for the first core reset, because the state before it is arbitrary
  logic             checks_on = 1'b0;
  logic [HOMES-1:0] fresh_entries;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_comb begin
    for (int h = 0; h < HOMES; h++) begin
      logic [RING_W-1:0] ahead;
      ahead = RING_W'(h) - ring_tail;
      fresh_entries[h] = 6'(ahead) < 6'(item_end - item_start);
    end
  end

  // usage rules
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(take_header && !item_last && (home_valid & fresh_entries) != '0))
        else $error("%m: a new pass takes a ring entry that is still valid");
      for (int l = 0; l < LANES; l++) begin
        assert (!(found_push[l] && found_count[l] == (FOUND_W + 1)'(FOUND)))
          else $error("%m: a close pair finds the queue of lane %0d full", l);
      end
    end
  end

endmodule
