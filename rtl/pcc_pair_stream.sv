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
  input  logic [9:0]       list_split,
  input  logic [1:0]       list_column,
  input  logic             list_own,
  input  logic             list_home,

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

  localparam int WIDE = (LANES + 1) / 2;
  localparam int LANE_W = (WIDE > 1) ? $clog2(WIDE) : 1;
  localparam int WINDOWS = 3;
  localparam int SLOTS = 4;
  localparam int SLOT_W = 2;
  localparam int HOMES = 16;
  localparam int RECORDS = 16;
  localparam int COORD_DEPTH = 4;
  localparam int HELD = 6;
  localparam int REQUESTS = 12;
  localparam int HINTS = 8;
  localparam int LATENCY = 4;

  typedef logic [WIDE-1:0] mask_t;

  function automatic int width_of(input int engine);
    return engine == 0 ? (LANES + 1) / 2 : LANES / 2;
  endfunction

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

  // windows: SLOTS in each engine, WINDOWS of them loading or broadcasting
  logic [1:0][SLOTS-1:0]             window_alloc;
  logic [1:0][SLOTS-1:0]             window_closed;
  logic [1:0][SLOTS-1:0]             window_started;
  logic [1:0][SLOTS-1:0]             window_finished;
  logic [1:0][SLOTS-1:0][4:0]        window_first;
  logic [1:0][SLOTS-1:0][4:0]        window_last;
  logic [1:0][SLOTS-1:0][3:0]        window_record;
  logic [1:0][SLOTS-1:0]             window_ready;
  logic [1:0][SLOTS-1:0][WIDE-1:0]   lane_present;
  logic [1:0][SLOTS-1:0][WIDE-1:0]   lane_loaded;
  logic [1:0][SLOTS-1:0][WIDE-1:0][POINT_W-1:0] lane_point;
  logic [1:0][SLOTS-1:0][WIDE-1:0][8:0] lane_index;
  logic [1:0][SLOTS-1:0][WIDE-1:0][8:0] lane_root;
  logic [1:0][SLOTS-1:0][WIDE-1:0][8:0] lane_hint;
  logic [1:0][SLOTS-1:0][WIDE-1:0][4:0] lane_low;
  logic [1:0][SLOTS-1:0][WIDE-1:0][4:0] lane_high;

  // home ring
  logic [HOMES-1:0]              home_valid;
  logic [HOMES-1:0][POINT_W-1:0] home_point;
  logic [HOMES-1:0][8:0]         home_index;
  logic [HOMES-1:0][8:0]         home_root;
  logic [3:0]                    ring_head;
  logic [3:0]                    ring_tail;
  logic [4:0]                    homes_held;

  // passes whose homes are in the ring
  logic [RECORDS-1:0][4:0]       record_homes;
  logic [RECORDS-1:0][3:0]       record_open;
  logic [RECORDS-1:0]            record_complete;
  logic [RECORDS-1:0][3:0]       record_delta;
  logic [3:0]                    record_head;
  logic [3:0]                    record_tail;
  logic [4:0]                    record_count;
  logic [3:0]                    record_current;
  logic                          release_pass;

  assign record_current = record_tail - 4'd1;
  assign release_pass = record_count != 5'd0 && record_complete[record_head] && record_open[record_head] == 4'd0;

  // loader: the list's current cell and pass
  logic        cell_valid;
  logic [9:0]  cell_position;
  logic [9:0]  cell_stop;
  logic [1:0]  cell_column;
  logic        cell_own;
  logic        cell_home;
  logic [9:0]  pass_first;
  logic [9:0]  pass_stop;
  logic [9:0]  pass_split;
  logic        pass_open;
  logic        list_finished;

  logic        current_open;
  logic        current_engine;
  logic [SLOT_W-1:0] current_slot;
  logic [LANE_W:0]   current_count;

  logic [1:0][SLOT_W-1:0] alloc_slot;
  logic [1:0][SLOT_W-1:0] start_slot;
  logic [1:0][2:0]        assigned;

  logic [1:0]        load_issue;
  logic [1:0][9:0]   load_position;
  logic [1:0]        load_home;
  logic [1:0]        load_engine;
  logic [1:0][SLOT_W-1:0] load_slot;
  logic [1:0][LANE_W-1:0] load_lane;
  logic [1:0][9:0]   load_low;
  logic [1:0][9:0]   load_high;
  logic [1:0][4:0]   load_from;
  logic [1:0][4:0]   load_until;
  logic [1:0][3:0]   load_ring;
  logic              open_window;
  logic              open_engine;
  logic              can_open;
  logic [2:0]        coord_room;
  logic              take_item;
  logic              cell_exhausted;
  logic [1:0]        home_count;

  // key reads in flight and the coordinate queues
  logic [1:0]        key_back;
  logic [1:0]        key_back_bank;
  logic [1:0]        key_back_home;
  logic [1:0]        key_back_engine;
  logic [1:0][SLOT_W-1:0] key_back_slot;
  logic [1:0][LANE_W-1:0] key_back_lane;
  logic [1:0][3:0]   key_back_ring;
  logic [1:0][4:0]   key_back_low;
  logic [1:0][4:0]   key_back_high;

  typedef struct packed {
    logic [8:0]        index;
    logic              home;
    logic              engine;
    logic [SLOT_W-1:0] slot;
    logic [LANE_W-1:0] lane;
    logic [3:0]        ring;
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

  // lane ranges of the entry at a position
  function automatic logic [9:0] first_from(input logic [1:0] column, input logic [9:0] first, input logic [9:0] stop,
                                            input logic [9:0] split);
    if (column != 2'd3) begin
      return first;
    end
    if (split >= stop) begin
      return 10'd512;
    end
    return split > first ? split : first;
  endfunction

  function automatic logic [9:0] stop_at(input logic [1:0] column, input logic [9:0] stop, input logic [9:0] split);
    if (column == 2'd1) begin
      return split < stop ? split : stop;
    end
    return stop;
  endfunction

  always_comb begin
    logic [1:0] room;
    logic [3:0] occupied [2];
    logic       existing0;
    logic       placed0;
    logic       placed1;
    logic [4:0] best;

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

    // the engine with fewer windows takes the next one, engine 0 on a tie
    can_open = 1'b0;
    open_engine = 1'b0;
    best = 5'd31;
    for (int k = 0; k < 2; k++) begin
      if (width_of(k) > 0 && assigned[k] < 3'(WINDOWS) && !window_alloc[k][alloc_slot[k]] && 5'(assigned[k]) < best) begin
        can_open = 1'b1;
        open_engine = 1'(k);
        best = 5'(assigned[k]);
      end
    end

    room = '0;
    if (current_open) begin
      room = (LANE_W + 1)'(width_of(int'(current_engine))) - current_count > (LANE_W + 1)'(1) ? 2'd2
           : (LANE_W + 1)'(width_of(int'(current_engine))) - current_count == (LANE_W + 1)'(1) ? 2'd1 : 2'd0;
    end

    for (int j = 0; j < 2; j++) begin
      load_position[j] = cell_position + 10'(j);
      load_home[j] = cell_home && load_position[j] >= pass_first && load_position[j] < pass_stop;
      load_low[j] = first_from(cell_column, pass_first, pass_stop, pass_split);
      if (cell_home) begin
        load_high[j] = load_position[j] < pass_stop ? load_position[j] : pass_stop;
      end else if (cell_own) begin
        load_high[j] = stop_at(cell_column - 2'd1, pass_stop, pass_split);
      end else begin
        load_high[j] = stop_at(cell_column + 2'd1, pass_stop, pass_split);
      end

      // home positions within the pass, 31 where no home is tested
      load_from[j] = load_low[j] >= pass_stop ? 5'd31 : 5'(load_low[j] - pass_first);
      load_until[j] = load_high[j] > pass_first ? 5'(load_high[j] - pass_first) : 5'd0;
    end

    // slot 0 fills the open window or opens one, slot 1 follows it
    existing0 = room != 2'd0;
    placed0 = existing0 || can_open;
    open_window = 1'b0;
    load_issue = '0;
    load_engine = '0;
    load_slot = '0;
    load_lane = '0;
    if (running && cell_valid && cell_position < cell_stop && coord_room != 3'd0 && placed0
        && homes_held + 5'(load_home[0]) <= 5'(HOMES)) begin
      load_issue[0] = 1'b1;
      open_window = !existing0;
      load_engine[0] = existing0 ? current_engine : open_engine;
      load_slot[0] = existing0 ? current_slot : alloc_slot[open_engine];
      load_lane[0] = existing0 ? LANE_W'(current_count) : '0;
    end
    placed1 = existing0 ? (room == 2'd2 || can_open) : width_of(int'(open_engine)) >= 2;
    if (load_issue[0] && cell_position + 10'd1 < cell_stop && coord_room == 3'd2 && placed1
        && homes_held + 5'(load_home[0]) + 5'(load_home[1]) <= 5'(HOMES)) begin
      load_issue[1] = 1'b1;
      if (existing0 && room == 2'd1) begin
        open_window = 1'b1;
        load_engine[1] = open_engine;
        load_slot[1] = alloc_slot[open_engine];
        load_lane[1] = '0;
      end else begin
        load_engine[1] = load_engine[0];
        load_slot[1] = load_slot[0];
        load_lane[1] = load_lane[0] + LANE_W'(1);
      end
    end

    home_count = 2'(load_issue[0] && load_home[0]) + 2'(load_issue[1] && load_home[1]);
    load_ring[0] = ring_tail;
    load_ring[1] = ring_tail + 4'(load_issue[0] && load_home[0]);

    cell_exhausted = !cell_valid || cell_position + 10'(load_issue[0]) + 10'(load_issue[1]) >= cell_stop;
    take_item = running && list_valid && cell_exhausted && !list_finished
             && (!list_pass || list_last || record_count < 5'(RECORDS) || release_pass);
  end

  assign list_ready = take_item;

  // key reads: the two positions of a cycle lie in different banks
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      key_ce[b] = 1'b0;
      key_position[b] = '0;
      for (int j = 0; j < 2; j++) begin
        if (load_issue[j] && load_position[j][0] == b[0]) begin
          key_ce[b] = 1'b1;
          key_position[b] = load_position[j][8:0];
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
      key_back_bank[j] <= load_position[j][0];
      key_back_home[j] <= load_home[j];
      key_back_engine[j] <= load_engine[j];
      key_back_slot[j] <= load_slot[j];
      key_back_lane[j] <= load_lane[j];
      key_back_ring[j] <= load_ring[j];
      key_back_low[j] <= load_from[j];
      key_back_high[j] <= load_until[j];
    end
  end

  // the window being filled: slot 0 fills it or opens the next, slot 1 follows
  logic              next_open;
  logic              next_engine;
  logic [SLOT_W-1:0] next_window;
  logic [LANE_W:0]   next_count;
  logic              close_current;
  logic              close_next;

  always_comb begin
    next_open = current_open;
    next_engine = current_engine;
    next_window = current_slot;
    next_count = current_count + (LANE_W + 1)'(load_issue[0]) + (LANE_W + 1)'(load_issue[1]);
    close_current = 1'b0;
    close_next = 1'b0;
    if (open_window) begin
      close_current = current_open;
      next_open = 1'b1;
      next_engine = open_engine;
      next_window = alloc_slot[open_engine];
      next_count = current_open ? (LANE_W + 1)'(1) : (LANE_W + 1)'(1) + (LANE_W + 1)'(load_issue[1]);
    end
    if (next_open && (next_count >= (LANE_W + 1)'(width_of(int'(next_engine))) || (take_item && list_pass))) begin
      close_next = 1'b1;
      next_open = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      cell_valid <= 1'b0;
      list_finished <= 1'b0;
      pass_open <= 1'b0;
      current_open <= 1'b0;
    end else begin
      if (take_item) begin
        cell_valid <= !list_pass;
        if (list_pass) begin
          pass_open <= !list_last;
          list_finished <= list_last;
        end
      end else if (cell_exhausted) begin
        cell_valid <= 1'b0;
      end
      current_open <= next_open;
    end
  end

  always_ff @(posedge clk) begin
    current_engine <= next_engine;
    current_slot <= next_window;
    current_count <= next_count;
  end

  always_ff @(posedge clk) begin
    if (take_item) begin
      cell_position <= list_start;
      cell_stop <= list_end;
      cell_column <= list_column;
      cell_own <= list_own;
      cell_home <= list_home;
      if (list_pass) begin
        pass_first <= list_start;
        pass_stop <= list_end;
        pass_split <= list_split;
      end
    end else begin
      cell_position <= cell_position + 10'(load_issue[0]) + 10'(load_issue[1]);
    end
  end

  // window slots of each engine are taken and started in turn
  logic [1:0]              engine_active;
  logic [1:0][SLOT_W-1:0]  engine_slot;
  logic [1:0][4:0]         engine_position;
  logic [1:0][3:0]         engine_delta;
  logic [1:0]              engine_start;
  logic [1:0]              engine_skip;
  logic [1:0]              broadcast;
  logic [1:0]              broadcast_last;
  logic [1:0][SLOT_W-1:0]  broadcast_slot;
  logic [1:0][4:0]         broadcast_position;
  logic [1:0][3:0]         broadcast_ring;
  logic [1:0][3:0]         outstanding;

  // commits and the hint pushes of finished windows
  logic [1:0]              commit;
  logic [1:0]              commit_last;
  logic [1:0][SLOT_W-1:0]  commit_slot;
  logic [1:0]              hint_window;
  logic [1:0][SLOT_W-1:0]  hint_slot;
  logic                    hint_engine;
  logic                    hint_take;

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] value);
    return value == SLOT_W'(SLOTS - 1) ? '0 : value + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      window_alloc <= '0;
      window_closed <= '0;
      window_started <= '0;
      window_finished <= '0;
      alloc_slot <= '0;
      start_slot <= '0;
      assigned <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        logic [2:0] count;
        count = assigned[k];
        if (open_window && open_engine == 1'(k)) begin
          window_alloc[k][alloc_slot[k]] <= 1'b1;
          window_closed[k][alloc_slot[k]] <= 1'b0;
          window_started[k][alloc_slot[k]] <= 1'b0;
          window_finished[k][alloc_slot[k]] <= 1'b0;
          alloc_slot[k] <= next_slot(alloc_slot[k]);
          count = count + 3'd1;
        end
        if (engine_start[k] || engine_skip[k]) begin
          window_started[k][start_slot[k]] <= 1'b1;
          start_slot[k] <= next_slot(start_slot[k]);
        end
        if (engine_skip[k]) begin
          window_finished[k][start_slot[k]] <= 1'b1;
          count = count - 3'd1;
        end
        if (broadcast[k] && broadcast_last[k]) begin
          count = count - 3'd1;
        end
        if (commit[k] && commit_last[k]) begin
          window_finished[k][commit_slot[k]] <= 1'b1;
        end
        if (hint_take && hint_engine == 1'(k)) begin
          window_alloc[k][hint_slot[k]] <= 1'b0;
        end
        assigned[k] <= count;
      end

      // a window closes when it is full or its pass ends
      if (close_current) begin
        window_closed[current_engine][current_slot] <= 1'b1;
      end
      if (close_next) begin
        window_closed[next_engine][next_window] <= 1'b1;
      end
    end
  end

  // window ranges and lanes, written a cycle after the key read is issued
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (key_back[j]) begin
        lane_low[key_back_engine[j]][key_back_slot[j]][key_back_lane[j]] <= key_back_low[j];
        lane_high[key_back_engine[j]][key_back_slot[j]][key_back_lane[j]] <= key_back_high[j];
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        logic [4:0] first;
        logic [4:0] last;
        logic       fresh;
        fresh = open_window && open_engine == 1'(k) && alloc_slot[k] == SLOT_W'(s);
        first = fresh ? 5'd31 : window_first[k][s];
        last = fresh ? 5'd0 : window_last[k][s];
        for (int j = 0; j < 2; j++) begin
          if (key_back[j] && key_back_engine[j] == 1'(k) && key_back_slot[j] == SLOT_W'(s)) begin
            if (key_back_low[j] < first) begin
              first = key_back_low[j];
            end
            if (key_back_high[j] > last) begin
              last = key_back_high[j];
            end
          end
        end
        window_first[k][s] <= first;
        window_last[k][s] <= last;
        if (fresh) begin
          window_record[k][s] <= pass_open ? record_current : record_tail;
        end
      end
    end
  end

  // lane contents; roots follow the union's reports and the commits
  logic [1:0][8:0]         commit_root;
  logic [1:0][WIDE-1:0]    group_take;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      lane_present <= '0;
      lane_loaded <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (open_window && open_engine == 1'(k)) begin
          lane_present[k][alloc_slot[k]] <= '0;
          lane_loaded[k][alloc_slot[k]] <= '0;
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (load_issue[j]) begin
          lane_present[load_engine[j]][load_slot[j]][load_lane[j]] <= 1'b1;
          lane_loaded[load_engine[j]][load_slot[j]][load_lane[j]] <= 1'b0;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (fetch_back[b]) begin
          lane_loaded[fetch_back_entry[b].engine][fetch_back_entry[b].slot][fetch_back_entry[b].lane] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int l = 0; l < WIDE; l++) begin
          logic loaded;
          loaded = 1'b0;
          for (int b = 0; b < 2; b++) begin
            if (fetch_back[b] && fetch_back_entry[b].engine == 1'(k) && fetch_back_entry[b].slot == SLOT_W'(s)
                && fetch_back_entry[b].lane == LANE_W'(l)) begin
              lane_point[k][s][l] <= coord_rdata[b][POINT_W-1:0];
              lane_index[k][s][l] <= fetch_back_entry[b].index;
              lane_root[k][s][l] <= coord_rdata[b][56:48];
              lane_hint[k][s][l] <= coord_rdata[b][56:48];
              loaded = 1'b1;
            end
          end
          if (!loaded) begin
            if (commit[k] && commit_slot[k] == SLOT_W'(s) && group_take[k][l]) begin
              lane_root[k][s][l] <= commit_root[k];
            end else begin
              lane_root[k][s][l] <= snooped(lane_root[k][s][l]);
            end
          end
        end
      end
    end
  end

  // home ring: written as a home's coordinates return, released a pass at a time
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      home_valid <= '0;
      ring_head <= '0;
      ring_tail <= '0;
      homes_held <= '0;
    end else begin
      if (release_pass) begin
        for (int h = 0; h < HOMES; h++) begin
          logic [3:0] behind;
          behind = 4'(h) - ring_head;
          if ({1'b0, behind} < record_homes[record_head]) begin
            home_valid[h] <= 1'b0;
          end
        end
        ring_head <= ring_head + record_homes[record_head][3:0];
      end
      for (int b = 0; b < 2; b++) begin
        if (fetch_back[b] && fetch_back_entry[b].home) begin
          home_valid[fetch_back_entry[b].ring] <= 1'b1;
        end
      end
      ring_tail <= ring_tail + 4'(home_count);
      homes_held <= homes_held + 5'(home_count) - (release_pass ? record_homes[record_head] : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HOMES; h++) begin
      logic loaded;
      loaded = 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (fetch_back[b] && fetch_back_entry[b].home && fetch_back_entry[b].ring == 4'(h)) begin
          home_point[h] <= coord_rdata[b][POINT_W-1:0];
          home_index[h] <= fetch_back_entry[b].index;
          home_root[h] <= coord_rdata[b][56:48];
          loaded = 1'b1;
        end
      end
      if (!loaded) begin
        home_root[h] <= snooped(home_root[h]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
    end else begin
      logic opened;
      opened = take_item && list_pass && !list_last;
      record_tail <= record_tail + 4'(opened);
      record_head <= record_head + 4'(release_pass);
      record_count <= record_count + 5'(opened) - 5'(release_pass);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      logic [3:0] open;
      open = record_open[r];
      if (open_window && record_current == 4'(r) && pass_open) begin
        open = open + 4'd1;
      end
      if (hint_take && window_record[hint_engine][hint_slot[hint_engine]] == 4'(r)) begin
        open = open - 4'd1;
      end
      record_open[r] <= open;
      if (home_count != 2'd0 && record_current == 4'(r) && pass_open) begin
        if (record_homes[r] == 5'd0) begin
          record_delta[r] <= (load_issue[0] && load_home[0]) ? ring_tail - load_position[0][3:0] + pass_first[3:0]
                           : ring_tail - load_position[1][3:0] + pass_first[3:0];
        end
        record_homes[r] <= record_homes[r] + 5'(home_count);
      end
      if (take_item && list_pass && pass_open && record_current == 4'(r)) begin
        record_complete[r] <= 1'b1;
      end
      if (take_item && list_pass && !list_last && record_tail == 4'(r)) begin
        record_open[r] <= '0;
        record_homes[r] <= '0;
        record_complete[r] <= 1'b0;
      end
    end
  end

  // The lanes take the candidate's coordinates a cycle after the broadcast, so a
  // candidate whose coordinates return in this cycle counts as loaded.
  logic [1:0][SLOTS-1:0][WIDE-1:0] lane_arriving;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int l = 0; l < WIDE; l++) begin
          lane_arriving[k][s][l] = 1'b0;
          for (int b = 0; b < 2; b++) begin
            lane_arriving[k][s][l] = lane_arriving[k][s][l] || (fetch_back[b] && fetch_back_entry[b].engine == 1'(k)
                                     && fetch_back_entry[b].slot == SLOT_W'(s) && fetch_back_entry[b].lane == LANE_W'(l));
          end
        end
        window_ready[k][s] = window_alloc[k][s] && window_closed[k][s] && !window_started[k][s]
                          && (lane_present[k][s] & ~lane_loaded[k][s] & ~lane_arriving[k][s]) == '0;
      end
    end
  end

  // coordinate queues: key data names the bank, queued reads take it before hint writes
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      fetch_entry[j].index = key_rdata[key_back_bank[j]][8:0];
      fetch_entry[j].home = key_back_home[j];
      fetch_entry[j].engine = key_back_engine[j];
      fetch_entry[j].slot = key_back_slot[j];
      fetch_entry[j].lane = key_back_lane[j];
      fetch_entry[j].ring = key_back_ring[j];
    end
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < 2; j++) begin
        fetch_push[b][j] = key_back[j] && fetch_entry[j].index[0] == b[0];
      end
      fetch_pop[b] = fetch_count[b] != 4'd0;
    end
  end

  function automatic logic [2:0] fetch_step(input logic [2:0] index, input logic [1:0] count);
    logic [3:0] sum;
    sum = {1'b0, index} + {2'd0, count};
    return sum >= 4'(COORD_DEPTH) ? 3'(sum - 4'(COORD_DEPTH)) : sum[2:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_head <= '0;
      fetch_tail <= '0;
      fetch_count <= '0;
      fetch_back <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        fetch_tail[b] <= fetch_step(fetch_tail[b], 2'(fetch_push[b][0]) + 2'(fetch_push[b][1]));
        fetch_head[b] <= fetch_step(fetch_head[b], 2'(fetch_pop[b]));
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
        fetch_queue[b][fetch_step(fetch_tail[b], 2'(fetch_push[b][0]))] <= fetch_entry[1];
      end
      fetch_back_entry[b] <= fetch_queue[b][fetch_head[b]];
    end
  end

  // engines: one home a cycle from the window's first home to its last
  logic [1:0]              stage_valid;
  logic [1:0]              stage_last;
  logic [1:0][SLOT_W-1:0]  stage_slot;
  logic [1:0][3:0]         stage_ring;
  logic [1:0][8:0]         stage_index;
  logic [1:0][POINT_W-1:0] stage_home;
  logic [1:0][WIDE-1:0]    stage_enable;
  logic [1:0][WIDE-1:0][SLOT_W-1:0] stage_lane_slot;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [SLOT_W-1:0] s;
      logic [4:0]        position;
      logic [3:0]        delta;
      logic              present;
      engine_start[k] = 1'b0;
      engine_skip[k] = 1'b0;
      s = engine_active[k] ? engine_slot[k] : start_slot[k];
      position = engine_active[k] ? engine_position[k] : window_first[k][s];
      delta = engine_active[k] ? engine_delta[k] : record_delta[window_record[k][s]];
      present = engine_active[k];
      if (!engine_active[k] && window_ready[k][start_slot[k]]) begin
        if (window_first[k][s] >= window_last[k][s]) begin
          engine_skip[k] = 1'b1;
        end else begin
          present = 1'b1;
        end
      end
      broadcast_slot[k] = s;
      broadcast_position[k] = position;
      broadcast_ring[k] = position[3:0] + delta;
      broadcast[k] = running && present && home_valid[broadcast_ring[k]] && outstanding[k] < 4'(HELD + 1);
      broadcast_last[k] = position + 5'd1 >= window_last[k][s];
      engine_start[k] = !engine_active[k] && present && broadcast[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      engine_active <= '0;
      stage_valid <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (broadcast[k]) begin
          engine_active[k] <= !broadcast_last[k];
        end
        stage_valid[k] <= broadcast[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (broadcast[k]) begin
        engine_slot[k] <= broadcast_slot[k];
        engine_position[k] <= broadcast_position[k] + 5'd1;
        engine_delta[k] <= broadcast_ring[k] - broadcast_position[k][3:0];
      end
      stage_last[k] <= broadcast_last[k];
      stage_slot[k] <= broadcast_slot[k];
      stage_ring[k] <= broadcast_ring[k];
      stage_index[k] <= home_index[broadcast_ring[k]];
      stage_home[k] <= home_point[broadcast_ring[k]];
      for (int l = 0; l < WIDE; l++) begin
        stage_enable[k][l] <= broadcast[k] && lane_present[k][broadcast_slot[k]][l]
                           && lane_low[k][broadcast_slot[k]][l] <= broadcast_position[k]
                           && broadcast_position[k] < lane_high[k][broadcast_slot[k]][l];
        stage_lane_slot[k][l] <= broadcast_slot[k];
      end
    end
  end

  // lanes and the pipeline beside them
  logic [1:0][WIDE-1:0]             close;
  logic [1:0][LATENCY-1:0]          pipe_valid;
  logic [1:0][LATENCY-1:0]          pipe_last;
  logic [1:0][LATENCY-1:0][SLOT_W-1:0] pipe_slot;
  logic [1:0][LATENCY-1:0][3:0]     pipe_ring;
  logic [1:0][LATENCY-1:0][8:0]     pipe_index;

  for (genvar k = 0; k < 2; k++) begin : g_engine
    for (genvar l = 0; l < WIDE; l++) begin : g_lane
      if (l < width_of(k)) begin : g_used
        pcc_lane u_lane (
          .clk       (clk),
          .rst_n     (rst_n),
          .in_valid  (stage_valid[k] && stage_enable[k][l]),
          .home      (stage_home[k]),
          .point     (lane_point[k][stage_lane_slot[k][l]][l]),
          .threshold (threshold),
          .close     (close[k][l])
        );
      end else begin : g_unused
        assign close[k][l] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pipe_valid <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        pipe_valid[k] <= {pipe_valid[k][LATENCY-2:0], stage_valid[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      pipe_last[k] <= {pipe_last[k][LATENCY-2:0], stage_last[k]};
      pipe_slot[k] <= {pipe_slot[k][LATENCY-2:0], stage_slot[k]};
      pipe_ring[k] <= {pipe_ring[k][LATENCY-2:0], stage_ring[k]};
      pipe_index[k] <= {pipe_index[k][LATENCY-2:0], stage_index[k]};
    end
  end

  // held results: broadcasts that wait for the group stage
  typedef struct packed {
    logic              last;
    logic [SLOT_W-1:0] slot;
    logic [3:0]        ring;
    logic [8:0]        index;
    mask_t             close;
  } held_t;

  held_t [1:0][HELD-1:0] held;
  logic [1:0][2:0]       held_count;
  logic [1:0]            held_any;
  held_t [1:0]           arrive;
  held_t [1:0]           source;
  logic [1:0]            source_valid;
  logic [1:0]            source_take;
  logic [1:0]            hold_push;

  // group stage: the requests of one broadcast wait here until they fit the queue
  logic [1:0]                   group_valid;
  logic [1:0]                   group_last;
  logic [1:0][SLOT_W-1:0]       group_slot;
  logic [1:0][8:0]              group_root;
  logic [1:0][WIDE-1:0]         group_request;
  logic [1:0][WIDE-1:0][8:0]    group_lane;
  logic [1:0][WIDE-1:0][LANE_W:0] group_offset;
  logic [1:0][LANE_W+1:0]       group_count;
  logic [1:0][8:0]              group_root_now;
  logic [1:0][WIDE-1:0][8:0]    group_lane_now;
  logic [1:0]                   group_first_same;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      arrive[k].last = pipe_last[k][LATENCY-1];
      arrive[k].slot = pipe_slot[k][LATENCY-1];
      arrive[k].ring = pipe_ring[k][LATENCY-1];
      arrive[k].index = pipe_index[k][LATENCY-1];
      arrive[k].close = close[k];
      source_valid[k] = held_any[k] || pipe_valid[k][LATENCY-1];
      source[k] = held_any[k] ? held[k][0] : arrive[k];
      source_take[k] = source_valid[k] && (!group_valid[k] || commit[k]);
      hold_push[k] = pipe_valid[k][LATENCY-1] && (held_any[k] || !source_take[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      held_count <= '0;
      held_any <= '0;
      outstanding <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        logic [2:0] count;
        count = held_count[k] + 3'(hold_push[k]) - 3'(source_take[k] && held_any[k]);
        held_count[k] <= count;
        held_any[k] <= count != 3'd0;
        outstanding[k] <= outstanding[k] + 4'(broadcast[k]) - 4'(commit[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      logic [2:0] place;
      place = held_count[k];
      if (source_take[k] && held_any[k]) begin
        for (int i = 0; i < HELD - 1; i++) begin
          held[k][i] <= held[k][(i + 1) % HELD];
        end
        place = place - 3'd1;
      end
      if (hold_push[k]) begin
        held[k][place] <= arrive[k];
      end
    end
  end

  // grouping: one request for each lane root of the close lanes not yet joined to the home
  logic [1:0][WIDE-1:0]      request_lane;
  logic [1:0][WIDE-1:0][8:0] old_root;
  logic [1:0][8:0]           source_root;
  logic [1:0][WIDE-1:0]      take_lane;
  logic [4:0]                queue_count;
  logic                      queue_pop;
  logic [4:0]                queue_free;

  // A lane that the group stage is about to take to the home's root is read as taken,
  // since a source is grouped only in the cycle that the group stage commits.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [8:0] root;
      logic [8:0] point;
      root = home_root[source[k].ring];
      point = source[k].index;
      source_root[k] = root;
      for (int l = 0; l < WIDE; l++) begin
        old_root[k][l] = lane_root[k][source[k].slot][l];
        if (group_valid[k] && group_slot[k] == source[k].slot && group_take[k][l]) begin
          old_root[k][l] = group_root[k];
        end
      end
      for (int l = 0; l < WIDE; l++) begin
        logic joined;
        logic seen;
        joined = old_root[k][l] == root || old_root[k][l] == point || lane_index[k][source[k].slot][l] == root;
        seen = 1'b0;
        for (int m = 0; m < l; m++) begin
          seen = seen || (source[k].close[m] && old_root[k][m] == old_root[k][l]);
        end
        request_lane[k][l] = source[k].close[l] && !joined && !seen;
        take_lane[k][l] = 1'b0;
        for (int m = 0; m < WIDE; m++) begin
          take_lane[k][l] = take_lane[k][l] || (source[k].close[m] && old_root[k][m] == old_root[k][l]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      group_valid <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (source_take[k]) begin
          group_valid[k] <= 1'b1;
        end else if (commit[k]) begin
          group_valid[k] <= 1'b0;
        end
      end
    end
  end

  // group roots follow the union's reports while they wait
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic earlier;
      group_root_now[k] = snooped(group_root[k]);
      group_first_same[k] = 1'b0;
      earlier = 1'b0;
      for (int l = 0; l < WIDE; l++) begin
        group_lane_now[k][l] = snooped(group_lane[k][l]);
        if (group_request[k][l] && !earlier) begin
          group_first_same[k] = group_root[k] == group_lane[k][l];
        end
        earlier = earlier || group_request[k][l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (source_take[k]) begin
        group_last[k] <= source[k].last;
        group_slot[k] <= source[k].slot;
        group_root[k] <= source_root[k];
        group_request[k] <= request_lane[k];
        group_take[k] <= take_lane[k];
        group_lane[k] <= old_root[k];
      end else begin
        group_root[k] <= group_root_now[k];
        group_lane[k] <= group_lane_now[k];
      end
    end
  end

  // commit: the group's requests enter the queue, engine 0 first
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      group_count[k] = '0;
      for (int l = 0; l < WIDE; l++) begin
        group_offset[k][l] = group_count[k][LANE_W:0];
        group_count[k] = group_count[k] + (LANE_W + 2)'(group_request[k][l]);
      end
    end
    queue_free = 5'(REQUESTS) - queue_count + 5'(queue_pop);
    commit[0] = group_valid[0] && 5'(group_count[0]) <= queue_free;
    commit[1] = group_valid[1] && 5'(group_count[1]) + (commit[0] ? 5'(group_count[0]) : 5'd0) <= queue_free;
    for (int k = 0; k < 2; k++) begin
      commit_root[k] = group_root_now[k];
      commit_slot[k] = group_slot[k];
      commit_last[k] = group_last[k];
    end
  end

  // request queue; the head goes to the union unit from registers
  logic [REQUESTS-1:0][8:0] queue_a;
  logic [REQUESTS-1:0][8:0] queue_b;
  logic                     queue_drop;
  logic                     head_send;
  logic                     head_drop;
  logic [REQUESTS-1:0][8:0] next_a;
  logic [REQUESTS-1:0][8:0] next_b;
  logic [4:0]               queue_next;
  logic                     queue_same;

  assign queue_drop = head_drop;
  assign req_valid = head_send;
  assign req_a = queue_a[0];
  assign req_b = queue_b[0];
  assign queue_pop = queue_drop || (req_valid && req_ready);

  always_comb begin
    logic [4:0] base;
    logic [4:0] second;
    queue_next = queue_count - 5'(queue_pop) + (commit[0] ? 5'(group_count[0]) : 5'd0)
               + (commit[1] ? 5'(group_count[1]) : 5'd0);
    base = queue_count - 5'(queue_pop);
    second = base + (commit[0] ? 5'(group_count[0]) : 5'd0);

    // The head's compare is made on each input, ahead of the choice. A group that
    // enters an empty queue is compared before this cycle's reports, so a request
    // whose nodes a report has just made equal can be sent, and the union unit drops it.
    queue_same = queue_pop ? snooped(queue_a[1]) == snooped(queue_b[1]) : snooped(queue_a[0]) == snooped(queue_b[0]);
    if (base == 5'd0 && commit[0] && group_request[0] != '0) begin
      queue_same = group_first_same[0];
    end else if (base == 5'd0 && commit[1] && group_request[1] != '0) begin
      queue_same = group_first_same[1];
    end

    for (int i = 0; i < REQUESTS; i++) begin
      next_a[i] = queue_a[i];
      next_b[i] = queue_b[i];
      if (queue_pop && i < REQUESTS - 1) begin
        next_a[i] = queue_a[(i + 1) % REQUESTS];
        next_b[i] = queue_b[(i + 1) % REQUESTS];
      end
      next_a[i] = snooped(next_a[i]);
      next_b[i] = snooped(next_b[i]);
      for (int k = 0; k < 2; k++) begin
        for (int l = 0; l < WIDE; l++) begin
          if (commit[k] && group_request[k][l] && (k == 0 ? base : second) + 5'(group_offset[k][l]) == 5'(i)) begin
            next_a[i] = group_root_now[k];
            next_b[i] = group_lane_now[k][l];
          end
        end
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
      head_send <= queue_next != 5'd0 && !queue_same;
      head_drop <= queue_next != 5'd0 && queue_same;
    end
  end

  always_ff @(posedge clk) begin
    queue_a <= next_a;
    queue_b <= next_b;
  end

  // a finished window writes each changed lane root back as its point's hint
  typedef struct packed {
    logic [8:0]         index;
    logic [8:0]         root;
    logic [POINT_W-1:0] point;
  } hint_t;

  hint_t [HINTS-1:0] hint_queue;
  logic [3:0]        hint_count;
  logic [1:0]        hint_write;
  logic [2:0]        hint_pick;
  logic              hint_any;
  logic [1:0]        hint_direct;
  logic [WIDE-1:0][8:0] hint_root;
  logic [WIDE-1:0]   hint_change;
  logic [1:0][WIDE-1:0][8:0] engine_hint_root;
  logic [1:0][WIDE-1:0]      engine_hint_change;

  // A window whose last group commits in this cycle is taken at once, with the
  // roots that the commit writes, unless an older finished window of its engine waits.
  // The window is chosen from registers, and the commit only enables the take.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      hint_window[k] = 1'b0;
      hint_slot[k] = '0;
      hint_direct[k] = 1'b0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (window_alloc[k][s] && window_finished[k][s]) begin
          hint_window[k] = 1'b1;
          hint_slot[k] = SLOT_W'(s);
        end
      end
      if (!hint_window[k] && group_valid[k] && group_last[k]) begin
        hint_window[k] = 1'b1;
        hint_slot[k] = group_slot[k];
        hint_direct[k] = 1'b1;
      end
    end
    hint_engine = !hint_window[0];
    hint_take = hint_window[hint_engine] && (!hint_direct[hint_engine] || commit[hint_engine]);

    // the changed roots of both engines' windows are found ahead of the choice
    for (int k = 0; k < 2; k++) begin
      for (int l = 0; l < WIDE; l++) begin
        engine_hint_root[k][l] = lane_root[k][hint_slot[k]][l];
        if (hint_direct[k] && group_take[k][l]) begin
          engine_hint_root[k][l] = commit_root[k];
        end
        engine_hint_change[k][l] = lane_present[k][hint_slot[k]][l] && engine_hint_root[k][l] != lane_hint[k][hint_slot[k]][l];
      end
    end
    hint_root = engine_hint_root[hint_engine];
    hint_change = engine_hint_change[hint_engine];

    // one write a cycle, the oldest hint whose bank has no queued read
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
      logic [3:0] count;
      count = hint_count - 4'(hint_any);
      if (hint_take) begin
        for (int l = 0; l < WIDE; l++) begin
          if (hint_change[l] && count < 4'(HINTS)) begin
            count = count + 4'd1;
          end
        end
      end
      hint_count <= count;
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
    if (hint_take) begin
      for (int l = 0; l < WIDE; l++) begin
        if (hint_change[l] && place < 4'(HINTS)) begin
          hint_queue[place[2:0]] <= '{index: lane_index[hint_engine][hint_slot[hint_engine]][l],
                                      root: hint_root[l],
                                      point: lane_point[hint_engine][hint_slot[hint_engine]][l]};
          place = place + 4'd1;
        end
      end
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

  // finish once the list is worked, every window free, every request taken and every hint written
  logic done_sent;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done_sent <= 1'b0;
    end else if (done) begin
      done_sent <= 1'b1;
    end
  end

  assign done = running && !start && !done_sent && list_finished && !cell_valid && window_alloc == '0
             && record_count == 5'd0 && group_valid == '0 && queue_count == 5'd0 && hint_count == 4'd0 && fetch_count == '0
             && key_back == '0 && fetch_back == '0;

endmodule
