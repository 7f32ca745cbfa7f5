module pcc_perf_tiles;

  import pcc_slice_ref::*;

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

  initial begin
    union_port.rst_n = 1'b0;
    union_port.req_valid = 1'b0;
    union_port.req_a = '0;
    union_port.req_b = '0;
    union_port.parent_rdata = '0;
  end

  int count;
  int shift;
  longint threshold;
  logic signed [15:0] tile_x [POINTS];
  logic signed [15:0] tile_y [POINTS];
  logic signed [15:0] tile_z [POINTS];
  logic [15:0] expected [POINTS];
  int expected_pairs;
  int failures;
  int checks;
  int unsigned seed;

  function automatic int unsigned draw();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int below(input int limit);
    return int'(draw() % unsigned'(limit));
  endfunction

  // draws happen in x, y, z order, because argument order is not defined
  function automatic void add_random(input int base_x, input int span_x, input int base_y, input int span_y,
                                     input int base_z, input int span_z);
    int x;
    int y;
    int z;
    x = base_x + below(span_x);
    y = base_y + below(span_y);
    z = base_z + below(span_z);
    add_point(x, y, z);
  endfunction

  function automatic void add_point(input int x, input int y, input int z);
    tile_x[count] = 16'(x);
    tile_y[count] = 16'(y);
    tile_z[count] = 16'(z);
    count++;
  endfunction

  // arrival order is not the sorted order
  function automatic void shuffle();
    int j;
    logic signed [15:0] swap;
    for (int i = count - 1; i > 0; i--) begin
      j = below(i + 1);
      swap = tile_x[i];
      tile_x[i] = tile_x[j];
      tile_x[j] = swap;
      swap = tile_y[i];
      tile_y[i] = tile_y[j];
      tile_y[j] = swap;
      swap = tile_z[i];
      tile_z[i] = tile_z[j];
      tile_z[j] = swap;
    end
  endfunction

  // points at random inside cells of 16 units
  function automatic void fill_cell(input int cx, input int cy, input int cz, input int points);
    for (int p = 0; p < points; p++) begin
      add_random(16 * cx, 16, 16 * cy, 16, 16 * cz, 16);
    end
  endfunction

  function automatic void make_wall();
    count = 0;
    shift = 4;
    threshold = 256;
    for (int cz = 0; cz < 8; cz++) begin
      for (int cx = 0; cx < 8; cx++) begin
        fill_cell(100 + cx, 60, 20 + cz, 8);
      end
    end
    shuffle();
  endfunction

  function automatic void make_cube();
    int cells;
    count = 0;
    shift = 4;
    threshold = 256;
    cells = 0;
    for (int p = 0; p < POINTS; p++) begin
      cells = p % 125;
      fill_cell(100 + cells % 5, 60 + (cells / 5) % 5, 20 + cells / 25, 1);
    end
    shuffle();
  endfunction

  // four tilted planes, 128 points each, over 56 x 56 units
  function automatic void make_patches();
    int u;
    int v;
    count = 0;
    shift = 4;
    threshold = 256;
    for (int p = 0; p < 128; p++) begin
      u = below(56);
      v = below(56);
      add_point(1600 + u, 960 + v, 320 + (u * 3) / 8 + (v * 2) / 8);
    end
    for (int p = 0; p < 128; p++) begin
      u = below(56);
      v = below(56);
      add_point(1700 + u, 1060 + (u * 1) / 4, 320 + v);
    end
    for (int p = 0; p < 128; p++) begin
      u = below(56);
      v = below(56);
      add_point(1500 + (v * 5) / 8, 1100 + u, 300 + v);
    end
    for (int p = 0; p < 128; p++) begin
      u = below(56);
      v = below(56);
      add_point(1800 + u, 900 + v, 400 - (u * 4) / 8 + (v * 4) / 8);
    end
    shuffle();
  endfunction

  // uniform runs: cells filled in raster order of an X x Y x Z block
  function automatic void make_runs(input int members, input int size_x, input int size_y);
    int cells;
    count = 0;
    shift = 4;
    threshold = 256;
    cells = POINTS / members;
    for (int c = 0; c < cells; c++) begin
      fill_cell(100 + c % size_x, 60 + (c / size_x) % size_y, 20 + c / (size_x * size_y), members);
    end
    shuffle();
  endfunction

  // the slice bench's workload: 512 points uniform over a block of cells
  function automatic void make_block(input int size_x, input int size_y, input int size_z);
    count = 0;
    shift = 4;
    threshold = 256;
    for (int p = 0; p < POINTS; p++) begin
      add_random(1600, 16 * size_x, 960, 16 * size_y, 320, 16 * size_z);
    end
  endfunction

  // plain connected components over every close candidate pair
  function automatic bit neighbor_axis(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [15:0] sa;
    logic signed [15:0] sb;
    logic [7:0] gap;
    sa = a >>> shift;
    sb = b >>> shift;
    gap = sa[7:0] - sb[7:0];
    return gap == 8'd0 || gap == 8'd1 || gap == 8'd255;
  endfunction

  function automatic void reference_labels();
    int root [POINTS];
    int members [POINTS];
    int a;
    int b;
    longint dx;
    longint dy;
    longint dz;
    expected_pairs = 0;
    for (int i = 0; i < count; i++) begin
      root[i] = i;
      members[i] = 0;
    end
    for (int i = 0; i < count; i++) begin
      for (int j = i + 1; j < count; j++) begin
        if (neighbor_axis(tile_x[i], tile_x[j]) && neighbor_axis(tile_y[i], tile_y[j]) && neighbor_axis(tile_z[i], tile_z[j])) begin
          expected_pairs++;
          dx = longint'(tile_x[i]) - longint'(tile_x[j]);
          dy = longint'(tile_y[i]) - longint'(tile_y[j]);
          dz = longint'(tile_z[i]) - longint'(tile_z[j]);
          if (dx * dx + dy * dy + dz * dz <= threshold) begin
            a = i;
            while (root[a] != a) begin
              a = root[a];
            end
            b = j;
            while (root[b] != b) begin
              b = root[b];
            end
            if (a < b) begin
              root[b] = a;
            end else if (b < a) begin
              root[a] = b;
            end
          end
        end
      end
    end
    for (int i = 0; i < count; i++) begin
      a = i;
      while (root[a] != a) begin
        a = root[a];
      end
      root[i] = a;
      members[a]++;
    end
    for (int i = 0; i < count; i++) begin
      expected[i] = {(members[root[i]] > 127 ? 7'd127 : 7'(members[root[i]])), 9'(root[i])};
    end
  endfunction

  task automatic run_model(input int lanes);
    model.lanes = lanes;
    model.count = count;
    model.shift = shift;
    model.threshold = threshold;
    for (int i = 0; i < count; i++) begin
      model.set_point(i, tile_x[i], tile_y[i], tile_z[i]);
    end
    model.run_tile();
  endtask

  function automatic void check(input string name);
    int wrong;
    reference_labels();
    wrong = 0;
    for (int i = 0; i < count; i++) begin
      if (model.label[i] !== expected[i]) begin
        if (wrong < 4) begin
          $display("MISMATCH %s point %0d label %h expected %h", name, i, model.label[i], expected[i]);
        end
        wrong++;
      end
    end
    if (model.pairs_tested != expected_pairs || model.candidate_pairs != expected_pairs) begin
      $display("MISMATCH %s tested %0d pairs, runs give %0d, expected %0d", name, model.pairs_tested, model.candidate_pairs,
               expected_pairs);
      wrong++;
    end
    checks++;
    if (wrong > 0) begin
      failures++;
    end
  endfunction

  function automatic void report(input string name);
    $display("%-10s %2d %6d %5d %5.3f %5d %4d %4d %4d %4d %3d %3d %3d %5.2f %0d  %4.2f %4.2f %0d  %3d %5d %5d %4d %3d %3d",
             name, model.lanes, model.tests, model.cycles_pairs, model.lane_efficiency, model.requests,
             model.stall_requests, model.stall_backpressure, model.stall_lookup, model.stall_load, model.redundant,
             model.replays, model.cycles_drain,
             real'(model.parent_accesses) / real'(model.cycles_pairs + model.cycles_drain), model.parent_peak,
             real'(model.lookup_rf_reads) / real'(model.lookup_cycles > 0 ? model.lookup_cycles : 1),
             real'(model.lookup_run_reads) / real'(model.lookup_cycles > 0 ? model.lookup_cycles : 1),
             model.lookup_rf_peak, model.runs, model.cycles_run_scan, model.cycles_interval, model.cycles_labels,
             model.candidate_peak, model.lookup_queue_peak);
  endfunction

  task automatic figure(input string name, input int lanes);
    run_model(lanes);
    check(name);
    report(name);
    if ($test$plusargs("detail") && model.row_scheme) begin
      $display("  segments %0d passes %0d windows %0d loads %0d broadcasts %0d idle %0d stalls window %0d home %0d requests %0d key %0d hints %0d dropped %0d sort %0d one value %0d",
               model.row_segments, model.row_passes, model.row_windows_q.size(), model.row_loads, model.row_broadcasts,
               model.row_idle_broadcasts, model.row_stall_window, model.row_stall_home, model.row_stall_requests,
               model.row_key_stalls, model.hints_written, model.hints_dropped, model.cycles_scatter, model.row_one_value);
    end else if ($test$plusargs("detail")) begin
      $display("  batches %0d home runs a batch %0.2f streamed %0d structural %0.3f entries %0d", model.batches,
               real'(model.home_runs) / real'(model.batches), model.streamed,
               real'(model.tests) / real'(model.lanes * model.streamed), model.batch_entry_first[model.batches]);
      $display("  replays with the table full %0d dual-issue bound %0d cycles, structural %0.3f", model.replays_full,
               model.dual_bound, real'(model.tests) / real'(model.lanes * model.dual_bound));
      $display("  streamed %0d, %0d of them by the second stream, in %0d cycles, queue stalls %0d, deepest read queue %0d, hint writes %0d dropped %0d",
               model.streamed, model.side_streamed, model.issue_cycles, model.stall_queue, model.queue_peak, model.hints_written,
               model.hints_dropped);
      $display("  links %0d forwards %0d reads skipped %0d writes skipped %0d halving dropped %0d hints %0d dropped %0d",
               model.links, model.forwards, model.reads_skipped, model.writes_skipped, model.halves_dropped,
               model.hints_written, model.hints_dropped);
    end
  endtask

  function automatic void heading();
    $display("%-10s %2s %6s %5s %5s %5s %4s %4s %4s %4s %3s %3s %3s %5s %2s %4s %4s %2s %3s %5s %5s %4s %3s %3s",
             "tile", "L", "tests", "pair", "eff", "req", "xreq", "bp", "lkup", "load", "red", "rep", "drn",
             "par/c", "pk", "rf/c", "rt/c", "pk", "run", "scan", "intvl", "lbl", "cnd", "que");
  endfunction

  // small shapes for the label check
  function automatic void make_review_case(input int sign);
    count = 0;
    shift = 4;
    threshold = 121;
    add_point(sign * 6, sign * 15, 0);
    add_point(sign * 15, sign * 6, 0);
    add_point(sign * 16, sign * 16, 0);
  endfunction

  function automatic void make_random(input int points, input int span, input int new_shift, input longint new_threshold);
    count = 0;
    shift = new_shift;
    threshold = new_threshold;
    for (int p = 0; p < points; p++) begin
      add_random(-span / 2, span, -span / 2, span, -span / 8, span / 4 + 1);
    end
  endfunction

  // a chain or a ring of points just inside the threshold
  function automatic void make_chain(input bit ring);
    int angle;
    count = 0;
    shift = 3;
    threshold = 100;
    for (int p = 0; p < 200; p++) begin
      if (ring) begin
        angle = p;
        add_point(300 + (p < 100 ? 9 * p : 9 * (200 - p)), 40 + (p < 100 ? 0 : 10), 7);
      end else begin
        add_point(9 * p - 900, (p % 3) * 2, -(p % 2));
      end
    end
    shuffle();
  endfunction

  function automatic void make_wrap();
    count = 0;
    shift = 4;
    threshold = 400;
    for (int p = 0; p < 300; p++) begin
      add_random(4096 - 24, 48, -24, 48, 2040, 40);
    end
    shuffle();
  endfunction

  function automatic void make_one_cell(input int points);
    count = 0;
    shift = 6;
    threshold = 300;
    for (int p = 0; p < points; p++) begin
      add_random(0, 64, 0, 64, 0, 64);
    end
  endfunction

  task automatic label_checks();
    int lanes_list [5];
    lanes_list = '{2, 6, 8, 10, 3};
    foreach (lanes_list[n]) begin
      make_review_case(1);
      figure("review", lanes_list[n]);
      make_review_case(-1);
      figure("mirror", lanes_list[n]);
      make_chain(1'b0);
      figure("chain", lanes_list[n]);
      make_chain(1'b1);
      figure("ring", lanes_list[n]);
      make_wrap();
      figure("wrap", lanes_list[n]);
      make_one_cell(512);
      figure("one-cell", lanes_list[n]);
      make_random(512, 4000, 4, 2000);
      figure("sparse", lanes_list[n]);
      make_random(512, 300, 4, 300);
      figure("dense", lanes_list[n]);
      make_random(512, 60000, 8, 40000);
      figure("spread", lanes_list[n]);
      count = 0;
      figure("empty", lanes_list[n]);
      make_random(1, 100, 4, 100);
      figure("single", lanes_list[n]);
    end
  endtask

  // random shapes, lanes and thresholds
  task automatic soak(input int tiles);
    int shape;
    int lanes;
    int points;
    int span;
    int new_shift;
    for (int n = 0; n < tiles; n++) begin
      shape = below(5);
      lanes = 2 + below(9);
      case (shape)
        0: begin
          points = 64 + below(449);
          span = 100 + below(2000);
          new_shift = 2 + below(5);
          make_random(points, span, new_shift, 0);
        end
        1: make_patches();
        2: begin
          points = 1 + below(12);
          span = 4 + below(12);
          make_runs(points, span, 1 + below(6));
        end
        3: make_wrap();
        default: make_cube();
      endcase
      threshold = longint'(below(1200));
      run_model(lanes);
      check("soak");
    end
  endtask

  task automatic main_figures(input int lanes);
    make_wall();
    figure("wall", lanes);
    make_cube();
    figure("cube", lanes);
    make_patches();
    figure("patches", lanes);
    make_runs(4, 12, 4);
    figure("runs-4", lanes);
    make_runs(6, 15, 4);
    figure("runs-6", lanes);
    make_runs(8, 18, 3);
    figure("runs-8", lanes);
    make_runs(12, 24, 2);
    figure("runs-12", lanes);
    if ($test$plusargs("blocks")) begin
      make_block(9, 4, 4);
      figure("block-944", lanes);
      make_block(6, 6, 4);
      figure("block-664", lanes);
      make_block(12, 4, 3);
      figure("block-1243", lanes);
      make_block(6, 5, 5);
      figure("block-655", lanes);
    end
  endtask

  // the tiles that the accounting probes recorded, each with its pair cycles by cause
  task automatic recorded_tiles(input string path, input int lanes);
    int file;
    int tile;
    int points;
    int x;
    int y;
    int z;
    string slice;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fscanf(file, "tile %s %d points %d shift %d threshold %d\n", slice, tile, points, shift, threshold) == 5) begin
      count = 0;
      for (int p = 0; p < points; p++) begin
        void'($fscanf(file, "%d %d %d\n", x, y, z));
        add_point(x, y, z);
      end
      run_model(lanes);
      check($sformatf("%s tile %0d", slice, tile));
      $display("MODEL %s tile %0d points %0d pairs %0d drain %0d total %0d tests %0d streamed %0d lane_limit %0d structural %0d union %0d requests %0d lookup %0d slot_held %0d load %0d restart %0d other %0d tail %0d union_requests %0d hint_writes %0d hints_dropped %0d",
               slice, tile, points, model.cycles_pairs, model.cycles_drain, model.cycles_pairs + model.cycles_drain,
               model.account_tests, model.account_streamed, (model.account_tests + lanes / 2) / lanes,
               model.account_streamed - (model.account_tests + lanes / 2) / lanes,
               model.account_stall[CAUSE_UNION], model.account_stall[CAUSE_REQUESTS], model.account_stall[CAUSE_LOOKUP],
               model.account_stall[CAUSE_SLOT_HELD], model.account_stall[CAUSE_LOAD], model.account_stall[CAUSE_RESTART],
               model.account_stall[CAUSE_OTHER], model.account_tail, model.account_requests, model.account_hint_writes,
               model.account_hints_dropped);
    end
    $fclose(file);
  endtask

  initial begin
    string mode;
    int lanes;
    model = new();
    seed = 32'h2545_f491;
    failures = 0;
    checks = 0;
    if ($value$plusargs("seed=%d", lanes)) begin
      seed = lanes;
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "figures";
    end
    if ($value$plusargs("contexts=%d", lanes)) begin
      model.contexts = lanes;
    end
    if ($test$plusargs("noforward")) begin
      model.forward = 1'b0;
    end
    if ($value$plusargs("buffers=%d", lanes)) begin
      model.lane_buffers = lanes;
    end
    if ($test$plusargs("nosnoop")) begin
      model.snoop = 1'b0;
    end
    if ($test$plusargs("idealunion")) begin
      model.ideal_union = 1'b1;
    end
    if ($test$plusargs("nofilter")) begin
      model.filter = 1'b0;
    end
    if ($test$plusargs("lanehints")) begin
      model.hint_lanes = 1'b1;
      model.hint_requesters = 1'b0;
    end
    if ($test$plusargs("requesthints")) begin
      model.hint_lanes = 1'b1;
      model.hint_requesters = 1'b0;
      model.hint_at_request = 1'b1;
    end
    if ($test$plusargs("bothhints")) begin
      model.hint_lanes = 1'b1;
    end
    if ($test$plusargs("lookahead")) begin
      model.bounded_lookup = 1'b0;
    end
    if ($test$plusargs("trace")) begin
      model.trace = 1'b1;
    end
    if ($test$plusargs("overlap")) begin
      model.overlap_scan = 1'b1;
    end
    if ($test$plusargs("later")) begin
      model.later_runs = 1'b1;
    end
    if ($test$plusargs("perrun")) begin
      model.per_run_batches = 1'b1;
    end
    if ($test$plusargs("dual")) begin
      model.dual_issue = 1'b1;
    end
    if ($test$plusargs("sortbuilt")) begin
      model.sort_as_built = 1'b1;
    end
    if ($test$plusargs("sortskip")) begin
      model.sort_as_built = 1'b1;
      model.sort_skip = 1'b1;
    end
    if ($value$plusargs("ahead=%d", lanes)) begin
      model.lookup_ahead = lanes;
    end
    if ($value$plusargs("groups=%d", lanes)) begin
      model.group_queue = lanes;
    end
    if ($value$plusargs("queue=%d", lanes)) begin
      model.read_queue = lanes;
    end
    if ($test$plusargs("broadcast")) begin
      model.row_scheme = 1'b1;
      model.hint_lanes = 1'b0;
      model.hint_requesters = 1'b0;
      model.hint_at_request = 1'b0;
    end
    if ($value$plusargs("windows=%d", lanes)) begin
      model.engine_windows = lanes;
    end
    if ($value$plusargs("coordqueue=%d", lanes)) begin
      model.coord_queue_depth = lanes;
    end
    if ($test$plusargs("rowsort")) begin
      model.row_morton = 1'b0;
    end
    if ($test$plusargs("slidingpasses")) begin
      model.row_whole_passes = 1'b0;
    end
    if ($test$plusargs("noacceptsnoop")) begin
      model.row_accept_snoop = 1'b0;
    end
    if ($test$plusargs("requestsnoop")) begin
      model.row_request_snoop = 1'b1;
    end
    if ($test$plusargs("noqueuesnoop")) begin
      model.row_queue_snoop = 1'b0;
    end
    if ($test$plusargs("noresolve")) begin
      model.row_resolve = 1'b0;
    end
    if ($value$plusargs("homes=%d", lanes)) begin
      model.home_depth = lanes;
    end
    if ($value$plusargs("engines=%d", lanes)) begin
      model.engine_count = lanes;
      model.engine_lanes = 8 / lanes;
    end
    if ($value$plusargs("requestqueue=%d", lanes)) begin
      model.request_depth = lanes;
    end
    if ($test$plusargs("onerequest")) begin
      model.one_request = 1'b1;
    end
    if ($test$plusargs("pairsbuilt")) begin
      model.pairs_as_built = 1'b1;
    end
    model.union_port = union_port;
    if ($value$plusargs("tilefile=%s", mode)) begin
      if (!$value$plusargs("lanes=%d", lanes)) begin
        lanes = 8;
      end
      recorded_tiles(mode, lanes);
    end else if (mode == "labels") begin
      heading();
      label_checks();
      soak(300);
    end else begin
      heading();
      foreach (model.px[i]) begin
        if (i == 0) begin
          lanes = 0;
        end
      end
      if (!$value$plusargs("lanes=%d", lanes)) begin
        lanes = 8;
      end
      main_figures(lanes);
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
