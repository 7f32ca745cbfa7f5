module pcc_top_ref;

  import pcc_slice_ref::*;

  localparam int SLICES = 8;
  localparam int COLUMNS = 4;
  localparam int MAX_TILES = 16;
  localparam int CREDITS = 8;
  localparam int FIFO_DEPTH = 8;
  localparam int SKID_DEPTH = 8;
  localparam int READY_LIMIT = 2;
  localparam int LABEL_BUFFER = 4;
  localparam int MERGE_LATENCY = 6;
  localparam int CYCLE_LIMIT = 2000000;

  localparam int RELEASE = 0;
  localparam int INTERLEAVED = 1;

  localparam int IDLE = 0;
  localparam int INGEST = 1;
  localparam int SORT = 2;
  localparam int RUN_SCAN = 3;
  localparam int WAIT_LABEL = 4;
  localparam int PAIRS = 5;
  localparam int HANDOFF = 7;

  typedef struct {
    bit valid;
    int sensor;
    int tile;
    int index;
    bit last;
    int points;
  } beat_t;

  slice_model model;

  logic clk = 1'b0;
  always #5 clk = !clk;

  pcc_union_port union_port (.clk(clk));

  pcc_union_ref u_union (
    .clk          (clk),
    .rst_n        (union_port.rst_n),
    .req_valid    (union_port.req_valid),
    .req_ready    (union_port.req_ready),
    .req_a        (union_port.req_a),
    .req_b        (union_port.req_b),
    .wb_valid     (union_port.wb_valid),
    .wb_child     (union_port.wb_child),
    .wb_parent    (union_port.wb_parent),
    .result_valid (union_port.result_valid),
    .result_a     (union_port.result_a),
    .result_b     (union_port.result_b),
    .result_root  (union_port.result_root),
    .idle         (union_port.idle),
    .parent_ce    (union_port.parent_ce),
    .parent_we    (union_port.parent_we),
    .parent_addr  (union_port.parent_addr),
    .parent_wdata (union_port.parent_wdata),
    .parent_rdata (union_port.parent_rdata)
  );

  int unsigned seed;
  int unsigned seed_start;
  int tiles;
  int active;
  int tile_count [SLICES];
  int small_percent;
  int walk_cycles;
  int license_delay;
  bit most_sent;
  bit no_reserve;
  bit verbose;
  int trace_sensor;
  int trace_cycles;

  // tiles by sensor, index sensor * MAX_TILES + k
  int    tile_points [SLICES * MAX_TILES];
  int    tile_beats [SLICES * MAX_TILES];
  int    tile_candidates [SLICES * MAX_TILES];
  int    tile_sort [SLICES * MAX_TILES];
  int    tile_run_scan [SLICES * MAX_TILES];
  int    tile_pairs [SLICES * MAX_TILES];
  int    tile_own [SLICES * MAX_TILES];
  string tile_shape [SLICES * MAX_TILES];

  // one run of the top
  int first_beat_at [SLICES * MAX_TILES];
  int last_beat_at [SLICES * MAX_TILES];
  int start_at [SLICES * MAX_TILES];
  int ingested_at [SLICES * MAX_TILES];
  int handoff_at [SLICES * MAX_TILES];
  int read_back_at [SLICES * MAX_TILES];
  int labels_left_at [SLICES * MAX_TILES];
  int parents_free_at [SLICES * MAX_TILES];
  int done_at [SLICES * MAX_TILES];
  int beats_taken [SLICES * MAX_TILES];

  int checks;
  int failures;

  function automatic int unsigned draw();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int below(input int limit);
    return int'(draw() % unsigned'(limit));
  endfunction

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL %s", what);
    end
  endfunction

  // slice options, the same plusargs as the slice figures
  function automatic void configure_slice();
    int value;
    if ($value$plusargs("lanes=%d", value)) model.lanes = value;
    if ($value$plusargs("contexts=%d", value)) model.contexts = value;
    if ($value$plusargs("buffers=%d", value)) model.lane_buffers = value;
    if ($test$plusargs("noforward")) model.forward = 1'b0;
    if ($test$plusargs("nosnoop")) model.snoop = 1'b0;
    if ($test$plusargs("lanehints")) begin
      model.hint_lanes = 1'b1;
      model.hint_requesters = 1'b0;
    end
    if ($test$plusargs("requesthints")) begin
      model.hint_lanes = 1'b1;
      model.hint_requesters = 1'b0;
      model.hint_at_request = 1'b1;
    end
    if ($test$plusargs("dual")) model.dual_issue = 1'b1;
    if ($test$plusargs("sortbuilt")) model.sort_as_built = 1'b1;
    if ($test$plusargs("sortskip")) begin
      model.sort_as_built = 1'b1;
      model.sort_skip = 1'b1;
    end
    if ($value$plusargs("ahead=%d", value)) model.lookup_ahead = value;
    if ($value$plusargs("groups=%d", value)) model.group_queue = value;
    if ($value$plusargs("queue=%d", value)) model.read_queue = value;
    if ($test$plusargs("broadcast")) begin
      model.row_scheme = 1'b1;
      model.hint_lanes = 1'b0;
      model.hint_requesters = 1'b0;
      model.hint_at_request = 1'b0;
    end
  endfunction

  // candidate pairs of a tile at shift 4, by cell
  function automatic int count_candidates(input int count, input logic signed [15:0] x [POINTS],
                                          input logic signed [15:0] y [POINTS], input logic signed [15:0] z [POINTS]);
    int cells [int];
    int total;
    int own_total;
    int key;
    int other;
    logic signed [15:0] shifted;
    logic [7:0] cx;
    logic [7:0] cy;
    logic [7:0] cz;
    total = 0;
    for (int i = 0; i < count; i++) begin
      shifted = x[i] >>> 4;
      cx = shifted[7:0];
      shifted = y[i] >>> 4;
      cy = shifted[7:0];
      shifted = z[i] >>> 4;
      cz = shifted[7:0];
      key = {8'd0, cz, cy, cx};
      if (cells.exists(key)) begin
        cells[key] = cells[key] + 1;
      end else begin
        cells[key] = 1;
      end
    end
    foreach (cells[k]) begin
      total += cells[k] * (cells[k] - 1) / 2;
      for (int dz = -1; dz <= 1; dz++) begin
        for (int dy = -1; dy <= 1; dy++) begin
          for (int dx = -1; dx <= 1; dx++) begin
            // forward half of the 26 neighbors
            if (dz > 0 || (dz == 0 && dy > 0) || (dz == 0 && dy == 0 && dx > 0)) begin
              cx = 8'(k) + 8'(dx);
              cy = 8'(k >> 8) + 8'(dy);
              cz = 8'(k >> 16) + 8'(dz);
              other = {8'd0, cz, cy, cx};
              if (cells.exists(other)) begin
                total += cells[k] * cells[other];
              end
            end
          end
        end
      end
    end
    return total;
  endfunction

  // top bench workload tile
  task automatic make_workload_tile(input int g);
    int dims [4][3] = '{'{9, 4, 4}, '{6, 6, 4}, '{12, 4, 3}, '{6, 5, 5}};
    logic signed [15:0] x [POINTS];
    logic signed [15:0] y [POINTS];
    logic signed [15:0] z [POINTS];
    logic signed [15:0] best_x [POINTS];
    logic signed [15:0] best_y [POINTS];
    logic signed [15:0] best_z [POINTS];
    int shape;
    int best_shape;
    int best;
    int candidates;
    int x0;
    int y0;
    int z0;
    best = -1;
    best_shape = 0;
    for (int tries = 0; tries < 6; tries++) begin
      shape = below(4);
      x0 = (below(201) - 100) * 16;
      y0 = (below(201) - 100) * 16;
      z0 = (below(41) - 20) * 16;
      for (int i = 0; i < POINTS; i++) begin
        x[i] = 16'(x0 + below(dims[shape][0] * 16));
        y[i] = 16'(y0 + below(dims[shape][1] * 16));
        z[i] = 16'(z0 + below(dims[shape][2] * 16));
      end
      candidates = count_candidates(POINTS, x, y, z);
      if (best < 0 || (candidates - 16000) * (candidates - 16000) < (best - 16000) * (best - 16000)) begin
        best = candidates;
        best_shape = shape;
        best_x = x;
        best_y = y;
        best_z = z;
      end
      if (candidates >= 15200 && candidates <= 16800) begin
        break;
      end
    end
    model.count = POINTS;
    model.shift = 4;
    model.threshold = 256;
    for (int i = 0; i < POINTS; i++) begin
      model.set_point(i, best_x[i], best_y[i], best_z[i]);
    end
    model.run_tile();
    check(model.candidate_pairs == best && model.tests == best,
          $sformatf("tile %0d: the slice model found %0d candidate pairs and tested %0d, the cells give %0d", g,
                    model.candidate_pairs, model.tests, best));
    tile_points[g] = POINTS;
    tile_candidates[g] = best;
    tile_shape[g] = $sformatf("%0dx%0dx%0d", dims[best_shape][0], dims[best_shape][1], dims[best_shape][2]);
  endtask

  // empty or one-beat tile
  task automatic make_small_tile(input int g);
    int points;
    points = below(5);
    model.count = points;
    model.shift = 4;
    model.threshold = 256;
    for (int i = 0; i < points; i++) begin
      model.set_point(i, 16'(below(64)), 16'(below(64)), 16'(below(64)));
    end
    model.run_tile();
    tile_points[g] = points;
    tile_candidates[g] = model.candidate_pairs;
    tile_shape[g] = points == 0 ? "empty" : $sformatf("%0d points", points);
  endtask

  task automatic make_tiles();
    int g;
    for (int k = 0; k < tiles; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        g = s * MAX_TILES + k;
        if (k >= tile_count[s]) begin
          continue;
        end
        if (small_percent > 0 && below(100) < small_percent) begin
          make_small_tile(g);
        end else begin
          make_workload_tile(g);
        end
        tile_beats[g] = tile_points[g] == 0 ? 1 : (tile_points[g] + 3) / 4;
        tile_sort[g] = model.cycles_prefix + model.cycles_scatter;
        tile_run_scan[g] = model.cycles_run_scan;
        tile_pairs[g] = model.cycles_pairs + model.cycles_drain + model.cycles_latency;
        tile_own[g] = model.cycles_interval;
      end
    end
  endtask

  int now;

  // front end
  beat_t fe_beat;
  int    fe_order;
  int    fe_index;
  int    fe_current;
  bit    fe_tile_ended;
  int    fe_tile [SLICES];
  int    fe_beat_index [SLICES];
  bit    fe_licensed;

  // distributor
  bit         tready;
  beat_t      head;
  beat_t      spare;
  int         credit_count [SLICES];
  bit         credit_ok [SLICES];
  logic [7:0] return_stage [COLUMNS];
  beat_t      bus [COLUMNS];
  int         available [SLICES];
  bit         dest_ready [SLICES];
  bit         dest_ready_before [SLICES];

  // input FIFOs
  beat_t      fifo [SLICES][$];
  bit         ready_copy [SLICES];
  beat_t      link [SLICES];
  logic [7:0] credit_return;

  // slices
  beat_t  port_beat [SLICES];
  beat_t  skid [SLICES][$];
  bit     in_ready [SLICES];
  int     phase [SLICES];
  int phase_until [SLICES];
  int     current [SLICES];
  int     previous [SLICES];
  bit     split_valid [SLICES];
  bit     split_small [SLICES];
  bit     split_last [SLICES];
  bit     open [SLICES];
  bit     closing [SLICES];
  bit     last_stage [SLICES][4];
  int     taken_points [SLICES];
  int     next_tile [SLICES];

  // collector
  int     owner;
  int owner_until;
  int choose_at;
  int     last_owner;
  int     label_queue [SLICES][$];

  // figures of one run
  int stall_cycles;
  int licensed_stalls;
  int order_errors;
  int overflow_errors;
  int credit_errors;
  int available_low;
  int ingest_longest;
  int parked_most;
  int count_errors;

  function automatic int column_of(input int s);
    return s % COLUMNS;
  endfunction

  function automatic beat_t beat_of(input int s, input int k, input int b);
    beat_t beat;
    int g;
    g = s * MAX_TILES + k;
    beat.valid = 1'b1;
    beat.sensor = s;
    beat.tile = g;
    beat.index = b;
    beat.last = b == tile_beats[g] - 1;
    beat.points = tile_points[g] - 4 * b;
    if (beat.points > 4) begin
      beat.points = 4;
    end else if (beat.points < 0) begin
      beat.points = 0;
    end
    return beat;
  endfunction

  function automatic void reset_top();
    beat_t none;
    none = '{valid: 1'b0, sensor: 0, tile: 0, index: 0, last: 1'b0, points: 0};
    now = 0;
    fe_beat = none;
    fe_order = 0;
    fe_index = 0;
    fe_current = SLICES - 1;
    fe_tile_ended = 1'b1;
    fe_licensed = 1'b0;
    tready = 1'b1;
    head = none;
    spare = none;
    for (int c = 0; c < COLUMNS; c++) begin
      return_stage[c] = 8'd0;
      bus[c] = none;
    end
    credit_return = 8'd0;
    for (int s = 0; s < SLICES; s++) begin
      fe_tile[s] = 0;
      fe_beat_index[s] = 0;
      credit_count[s] = CREDITS;
      credit_ok[s] = 1'b1;
      available[s] = CREDITS;
      dest_ready[s] = 1'b1;
      dest_ready_before[s] = 1'b1;
      fifo[s].delete();
      ready_copy[s] = 1'b1;
      link[s] = none;
      port_beat[s] = none;
      skid[s].delete();
      in_ready[s] = 1'b1;
      phase[s] = IDLE;
      phase_until[s] = 0;
      current[s] = -1;
      previous[s] = -1;
      split_valid[s] = 1'b0;
      split_small[s] = 1'b0;
      split_last[s] = 1'b0;
      open[s] = 1'b0;
      closing[s] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        last_stage[s][i] = 1'b0;
      end
      taken_points[s] = 0;
      next_tile[s] = 0;
      label_queue[s].delete();
      for (int k = 0; k < MAX_TILES; k++) begin
        first_beat_at[s * MAX_TILES + k] = -1;
        last_beat_at[s * MAX_TILES + k] = -1;
        start_at[s * MAX_TILES + k] = -1;
        ingested_at[s * MAX_TILES + k] = -1;
        handoff_at[s * MAX_TILES + k] = -1;
        read_back_at[s * MAX_TILES + k] = -1;
        labels_left_at[s * MAX_TILES + k] = -1;
        parents_free_at[s * MAX_TILES + k] = -1;
        done_at[s * MAX_TILES + k] = -1;
        beats_taken[s * MAX_TILES + k] = 0;
      end
    end
    owner = -1;
    owner_until = 0;
    choose_at = 0;
    last_owner = SLICES - 1;
    stall_cycles = 0;
    licensed_stalls = 0;
    order_errors = 0;
    overflow_errors = 0;
    credit_errors = 0;
    available_low = CREDITS;
    ingest_longest = 0;
    parked_most = 0;
    count_errors = 0;
  endfunction

  // release contract: tiles contiguous in a fixed rotation over the sensors
  function automatic void present_release();
    int s;
    int k;
    while (fe_order < tiles * SLICES && fe_order / SLICES >= tile_count[fe_order % SLICES]) begin
      fe_order++;
    end
    if (fe_beat.valid || fe_order >= tiles * SLICES) begin
      return;
    end
    k = fe_order / SLICES;
    s = fe_order % SLICES;
    fe_beat = beat_of(s, k, fe_index);
    fe_licensed = 1'b0;
  endfunction

  // interleaved contract: the current sensor while its bit allows, otherwise the next one in
  // rotation whose bit is high and that has a tile waiting; with +mostsent, the sensor whose
  // tile has the most beats sent
  function automatic void present_interleaved();
    bit ready_seen [SLICES];
    int choice;
    int s;
    if (fe_beat.valid) begin
      return;
    end
    for (int i = 0; i < SLICES; i++) begin
      ready_seen[i] = license_delay > 0 ? dest_ready_before[i] : dest_ready[i];
    end
    choice = -1;
    if (most_sent) begin
      for (int i = 0; i < SLICES; i++) begin
        s = (fe_current + i) % SLICES;
        if (ready_seen[s] && fe_tile[s] < tile_count[s] && (choice < 0 || fe_beat_index[s] > fe_beat_index[choice])) begin
          choice = s;
        end
      end
    end else if (!fe_tile_ended && ready_seen[fe_current]) begin
      choice = fe_current;
    end else begin
      for (int i = 1; i <= SLICES; i++) begin
        s = (fe_current + i) % SLICES;
        if (choice < 0 && ready_seen[s] && fe_tile[s] < tile_count[s]) begin
          choice = s;
        end
      end
    end
    if (choice < 0) begin
      return;
    end
    fe_current = choice;
    fe_tile_ended = 1'b0;
    fe_beat = beat_of(choice, fe_tile[choice], fe_beat_index[choice]);
    fe_licensed = 1'b1;
  endfunction

  function automatic void after_accept(input int contract);
    int g;
    g = fe_beat.tile;
    if (first_beat_at[g] < 0) begin
      first_beat_at[g] = now;
    end
    if (fe_beat.last) begin
      last_beat_at[g] = now;
    end
    if (start_at[g] < 0 && fe_beat.index + 1 > parked_most) begin
      parked_most = fe_beat.index + 1;
    end
    if (contract == RELEASE) begin
      if (fe_beat.last) begin
        fe_order++;
        fe_index = 0;
      end else begin
        fe_index++;
      end
    end else begin
      if (fe_beat.last) begin
        fe_tile[fe_beat.sensor]++;
        fe_beat_index[fe_beat.sensor] = 0;
        fe_tile_ended = 1'b1;
      end else begin
        fe_beat_index[fe_beat.sensor]++;
      end
    end
    fe_beat.valid = 1'b0;
  endfunction

  // label read back of a finished tile through the collector, whole tiles in round robin
  function automatic void collect();
    int s;
    int g;
    int buffered;
    int beats;
    int finish;
    if (owner >= 0 && now >= owner_until) begin
      last_owner = owner;
      owner = -1;
      choose_at = now + 2;
    end
    if (owner >= 0 || now < choose_at) begin
      return;
    end
    for (int i = 1; i <= SLICES; i++) begin
      s = (last_owner + i) % SLICES;
      if (owner < 0 && label_queue[s].size() > 0 && read_back_at[label_queue[s][0]] + 2 <= now) begin
        g = label_queue[s].pop_front();
        beats = tile_points[g] == 0 ? 1 : (tile_points[g] + 7) / 8;
        buffered = (now - read_back_at[g]) / 2;
        if (buffered > LABEL_BUFFER) begin
          buffered = LABEL_BUFFER;
        end
        if (buffered > beats) begin
          buffered = beats;
        end
        finish = read_back_at[g] + 2 * beats;
        if (now + 2 * (beats - buffered) > finish) begin
          finish = now + 2 * (beats - buffered);
        end
        owner = s;
        owner_until = finish;
        labels_left_at[g] = finish;
        done_at[g] = finish + MERGE_LATENCY;
      end
    end
  endfunction

  // own phases of the slice after ingest
  function automatic void advance_slice(input int s);
    int g;
    int p;
    g = current[s];
    p = previous[s];
    case (phase[s])
      SORT: begin
        if (now >= phase_until[s]) begin
          phase[s] = RUN_SCAN;
          phase_until[s] = -1;
        end
      end
      RUN_SCAN: begin
        // the run table holds the previous tile's labels until they have left
        if (phase_until[s] < 0 && (p < 0 || (labels_left_at[p] >= 0 && labels_left_at[p] < now))) begin
          phase_until[s] = now + tile_run_scan[g];
        end else if (phase_until[s] >= 0 && now >= phase_until[s]) begin
          phase[s] = WAIT_LABEL;
        end
      end
      WAIT_LABEL: begin
        if (p < 0 || (parents_free_at[p] >= 0 && parents_free_at[p] <= now)) begin
          phase[s] = PAIRS;
          phase_until[s] = now + tile_pairs[g];
        end
      end
      PAIRS: begin
        if (now >= phase_until[s]) begin
          phase[s] = HANDOFF;
        end
      end
      HANDOFF: begin
        if (p < 0 || (labels_left_at[p] >= 0 && labels_left_at[p] < now)) begin
          phase[s] = IDLE;
          handoff_at[g] = now;
          read_back_at[g] = now + (tile_points[g] == 0 ? 0 : walk_cycles);
          parents_free_at[g] = read_back_at[g] + (tile_points[g] == 0 ? 0 : 256);
          label_queue[s].push_back(g);
          previous[s] = g;
          current[s] = -1;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void step(input int contract);
    bit         accept;
    bit         send;
    bit         advance;
    bit         spare_next;
    bit         write [SLICES];
    beat_t      arriving [SLICES];
    bit         pop [SLICES];
    bit         skid_pop [SLICES];
    bit         finishing [SLICES];
    logic [7:0] returned;
    beat_t      none;
    beat_t      taken;
    int         next_credit;
    int         g;
    none = '{valid: 1'b0, sensor: 0, tile: 0, index: 0, last: 1'b0, points: 0};

    // front end
    if (contract == RELEASE) begin
      present_release();
    end else begin
      present_interleaved();
    end
    accept = fe_beat.valid && tready;
    if (fe_beat.valid && !tready) begin
      stall_cycles++;
      if (fe_licensed) begin
        licensed_stalls++;
      end
    end

    // distributor
    send = head.valid && credit_ok[head.sensor];
    returned = return_stage[0];
    for (int s = 0; s < SLICES; s++) begin
      arriving[s] = bus[column_of(s)];
      write[s] = arriving[s].valid && arriving[s].sensor == s;
      pop[s] = fifo[s].size() > 0 && ready_copy[s];
    end

    for (int s = 0; s < SLICES; s++) begin
      next_credit = credit_count[s] + int'(returned[s]) - int'(send && head.sensor == s);
      if (next_credit < 0 || next_credit > CREDITS) begin
        credit_errors++;
      end
      credit_count[s] = next_credit;
      credit_ok[s] = next_credit != 0;

      // credits less the beats between s_axis and the credit check
      available[s] = available[s] + int'(returned[s]) - int'(accept && fe_beat.sensor == s);
      if (available[s] < available_low) begin
        available_low = available[s];
      end
      dest_ready_before[s] = dest_ready[s];
      // a high bit may be answered by a beat in the next cycle, which the bit's next value cannot
      // see yet, so that beat's credit is held back
      if (license_delay > 0 && !no_reserve) begin
        dest_ready[s] = available[s] - int'(dest_ready[s]) >= 1;
      end else begin
        dest_ready[s] = available[s] >= 1;
      end
    end

    return_stage[0] = return_stage[1] | (credit_return & 8'h11);
    return_stage[1] = return_stage[2] | (credit_return & 8'h22);
    return_stage[2] = return_stage[3] | (credit_return & 8'h44);
    return_stage[3] = credit_return & 8'h88;

    for (int c = COLUMNS - 1; c > 0; c--) begin
      bus[c] = bus[c - 1];
    end
    bus[0] = send ? head : none;

    // input register stage with its spare register
    spare_next = head.valid && !send && (spare.valid || accept);
    advance = !head.valid || send;
    if (advance) begin
      if (spare.valid) begin
        head = spare;
      end else if (accept) begin
        head = fe_beat;
      end else begin
        head = none;
      end
      spare = none;
    end else if (accept) begin
      spare = fe_beat;
    end
    tready = !spare_next;

    // the count needs no state of its own: the FIFO credits less the beats in the input stage
    for (int s = 0; s < SLICES; s++) begin
      if (available[s] != credit_count[s] - int'(head.valid && head.sensor == s) - int'(spare.valid && spare.sensor == s)) begin
        count_errors++;
      end
    end

    // input FIFOs
    for (int s = 0; s < SLICES; s++) begin
      credit_return[s] = pop[s];
    end
    for (int s = 0; s < SLICES; s++) begin
      if (write[s]) begin
        if (fifo[s].size() >= FIFO_DEPTH) begin
          overflow_errors++;
        end
        fifo[s].push_back(arriving[s]);
      end
    end

    // slices
    for (int s = 0; s < SLICES; s++) begin
      finishing[s] = split_valid[s] && split_small[s];
      skid_pop[s] = skid[s].size() > 0 && (phase[s] == IDLE || phase[s] == INGEST) && !closing[s]
                    && (!split_valid[s] || finishing[s]);
    end

    for (int s = 0; s < SLICES; s++) begin
      bit done;
      int held;
      held = skid[s].size();
      done = last_stage[s][3];
      last_stage[s][3] = last_stage[s][2];
      last_stage[s][2] = last_stage[s][1];
      last_stage[s][1] = last_stage[s][0];
      last_stage[s][0] = finishing[s] && split_last[s];

      if (skid_pop[s]) begin
        taken = skid[s].pop_front();
        g = taken.tile;
        if (!open[s]) begin
          if (taken.index != 0 || g != s * MAX_TILES + next_tile[s]) begin
            order_errors++;
          end
          open[s] = 1'b1;
          phase[s] = INGEST;
          current[s] = g;
          start_at[g] = now;
          taken_points[s] = 0;
          next_tile[s]++;
        end else if (g != current[s]) begin
          order_errors++;
        end
        beats_taken[g]++;
        taken_points[s] += taken.points;
        split_valid[s] = 1'b1;
        split_small[s] = taken.points <= 2;
        split_last[s] = taken.last;
        if (taken.last) begin
          closing[s] = 1'b1;
        end
      end else begin
        if (finishing[s]) begin
          split_valid[s] = 1'b0;
        end
        split_small[s] = 1'b1;
      end

      if (done) begin
        g = current[s];
        open[s] = 1'b0;
        closing[s] = 1'b0;
        ingested_at[g] = now;
        if (now - start_at[g] + 1 > ingest_longest && tile_points[g] == POINTS) begin
          ingest_longest = now - start_at[g] + 1;
        end
        if (taken_points[s] != tile_points[g] || beats_taken[g] != tile_beats[g]) begin
          order_errors++;
        end
        if (tile_points[g] == 0) begin
          phase[s] = HANDOFF;
        end else begin
          phase[s] = SORT;
          phase_until[s] = now + tile_sort[g];
        end
      end else if (phase[s] != IDLE && phase[s] != INGEST) begin
        advance_slice(s);
      end

      // skid buffer
      ready_copy[s] = in_ready[s];
      in_ready[s] = held + int'(port_beat[s].valid) <= READY_LIMIT;
      if (port_beat[s].valid) begin
        if (skid[s].size() >= SKID_DEPTH) begin
          overflow_errors++;
        end
        skid[s].push_back(port_beat[s]);
      end
      port_beat[s] = link[s];

      // link to the slice
      if (pop[s]) begin
        link[s] = fifo[s].pop_front();
      end else begin
        link[s] = none;
      end
    end
    collect();

    if (trace_sensor >= 0 && now < trace_cycles) begin
      $display("TRACE %0d accept %0d dest %0d tready %0d head %0d spare %0d credits %0d room %0d bit %0d fifo %0d ready_copy %0d skid %0d phase %0d",
               now, accept, fe_beat.sensor, tready, head.valid && head.sensor == trace_sensor,
               spare.valid && spare.sensor == trace_sensor, credit_count[trace_sensor], available[trace_sensor],
               dest_ready[trace_sensor], fifo[trace_sensor].size(), ready_copy[trace_sensor], skid[trace_sensor].size(),
               phase[trace_sensor]);
    end

    if (accept) begin
      after_accept(contract);
    end
    now++;
  endfunction

  function automatic bit all_done();
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < tile_count[s]; k++) begin
        if (done_at[s * MAX_TILES + k] < 0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void run_top(input int contract);
    string name;
    string line;
    int g;
    int interval;
    int wait_cycles;
    int worst;
    int worst_second;
    int worst_steady;
    int worst_excess;
    int worst_wait;
    int total;
    int own_total;
    int own_most;
    int worst_slice;
    int worst_tile;
    int intervals;
    name = contract == RELEASE ? "release" : "interleaved";
    reset_top();
    while (!all_done() && now < CYCLE_LIMIT) begin
      step(contract);
    end
    check(all_done(), $sformatf("%s: every tile labelled within %0d cycles", name, CYCLE_LIMIT));
    check(order_errors == 0, $sformatf("%s: every slice takes its own tiles in order and whole (%0d errors)", name,
                                       order_errors));
    check(overflow_errors == 0, $sformatf("%s: no FIFO or skid buffer overflows (%0d)", name, overflow_errors));
    check(credit_errors == 0, $sformatf("%s: credits stay within 0 to %0d (%0d errors)", name, CREDITS, credit_errors));
    check(count_errors == 0, $sformatf("%s: credits less beats in flight equal the FIFO credits less the input stage's beats (%0d cycles differ)",
                                       name, count_errors));
    if (contract == INTERLEAVED) begin
      check(licensed_stalls == 0 && stall_cycles == 0,
            $sformatf("%s: no beat presented against a high bit waits (%0d stalled cycles, %0d of them licensed)", name,
                      stall_cycles, licensed_stalls));
      check(available_low >= 0, $sformatf("%s: credits less beats in flight never below 0 (lowest %0d)", name,
                                          available_low));
    end

    worst = 0;
    worst_second = 0;
    worst_steady = 0;
    worst_excess = 0;
    worst_wait = 0;
    worst_slice = 0;
    worst_tile = 0;
    total = 0;
    own_total = 0;
    own_most = 0;
    intervals = 0;
    for (int s = 0; s < SLICES; s++) begin
      line = $sformatf("%-11s seed %0d slice %0d", name, seed_start, s);
      for (int k = 0; k < tile_count[s]; k++) begin
        g = s * MAX_TILES + k;
        if (k == 0) begin
          line = {line, $sformatf(" | own %0d ingest %0d labels %0d done %0d", tile_own[g],
                                  ingested_at[g] - start_at[g] + 1, done_at[g] - handoff_at[g], done_at[g])};
          continue;
        end
        interval = done_at[g] - done_at[g - 1];
        wait_cycles = start_at[g] - handoff_at[g - 1] - 1;
        line = {line, $sformatf(" | own %0d wait %0d ingest %0d labels %0d interval %0d", tile_own[g], wait_cycles,
                                ingested_at[g] - start_at[g] + 1, done_at[g] - handoff_at[g], interval)};
        if (tile_points[g] == POINTS && tile_points[g - 1] == POINTS) begin
          total += interval;
          own_total += tile_own[g];
          if (tile_own[g] > own_most) begin
            own_most = tile_own[g];
          end
          intervals++;
          if (interval > worst) begin
            worst = interval;
            worst_slice = s;
            worst_tile = k;
          end
          if (k == 1 && interval > worst_second) begin
            worst_second = interval;
          end
          if (k > 1 && interval > worst_steady) begin
            worst_steady = interval;
          end
          if (interval - tile_own[g] > worst_excess) begin
            worst_excess = interval - tile_own[g];
          end
          if (wait_cycles > worst_wait) begin
            worst_wait = wait_cycles;
          end
        end
      end
      if (verbose && tile_count[s] > 0) begin
        $display("%s", line);
      end
    end
    line = "";
    for (int s = 0; s < SLICES; s++) begin
      g = s * MAX_TILES + 1;
      if (tile_count[s] > 1) begin
        line = {line, $sformatf(" %0d", start_at[g] - handoff_at[g - 1] - 1)};
      end
    end
    $display("SUMMARY %-11s seed %0d tiles %0d worst %0d (slice %0d tile %0d) second %0d later %0d mean %0d own %0d own_most %0d excess %0d longest_wait %0d second_waits%s ingest_longest %0d parked %0d stalls %0d cycles %0d",
             name, seed_start, tiles, worst, worst_slice, worst_tile + 1, worst_second, worst_steady,
             intervals > 0 ? total / intervals : 0, intervals > 0 ? own_total / intervals : 0, own_most, worst_excess, worst_wait, line, ingest_longest, parked_most, stall_cycles, now);
  endfunction

  initial begin
    model = new();
    model.union_port = union_port;
    union_port.rst_n = 1'b0;
    union_port.req_valid = 1'b0;
    configure_slice();
    if (!$value$plusargs("seed=%d", seed_start)) begin
      seed_start = 1;
    end
    if (!$value$plusargs("tiles=%d", tiles)) begin
      tiles = 6;
    end
    if (tiles < 2 || tiles > MAX_TILES) begin
      $fatal(1, "tiles %0d, 2 to %0d allowed", tiles, MAX_TILES);
    end
    if (!$value$plusargs("active=%h", active)) begin
      active = 'hff;
    end
    for (int s = 0; s < SLICES; s++) begin
      tile_count[s] = active[s] ? tiles : 0;
    end
    if (!$value$plusargs("small=%d", small_percent)) begin
      small_percent = 0;
    end
    // the label unit's walks, 300 to 390 cycles on the workload tiles in the RTL
    if (!$value$plusargs("walk=%d", walk_cycles)) begin
      walk_cycles = 345;
    end
    if (!$value$plusargs("license=%d", license_delay)) begin
      license_delay = 1;
    end
    most_sent = $test$plusargs("mostsent");
    no_reserve = $test$plusargs("noreserve");
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("trace=%d", trace_sensor)) begin
      trace_sensor = -1;
    end
    if (!$value$plusargs("tracecycles=%d", trace_cycles)) begin
      trace_cycles = 400;
    end

    // a seed of zero would stop the generator
    seed = 32'h9e37_79b9 * (seed_start + 1);
    void'(draw());
    failures = 0;
    checks = 0;
    make_tiles();
    if (verbose) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < tile_count[s]; k++) begin
          $display("TILE seed %0d slice %0d tile %0d %s points %0d candidates %0d sort %0d scan %0d pairs %0d own %0d",
                   seed_start, s, k + 1, tile_shape[s * MAX_TILES + k], tile_points[s * MAX_TILES + k],
                   tile_candidates[s * MAX_TILES + k], tile_sort[s * MAX_TILES + k], tile_run_scan[s * MAX_TILES + k],
                   tile_pairs[s * MAX_TILES + k], tile_own[s * MAX_TILES + k]);
        end
      end
    end
    if (!$test$plusargs("interleaved")) begin
      run_top(RELEASE);
    end
    if (!$test$plusargs("release")) begin
      run_top(INTERLEAVED);
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
