module pcc_pair_stream_tb;

  import pcc_pkg::*;

  parameter int LANES = 8;
  parameter int TILES = 40;
  parameter int MEASURE = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        scan_start = 1'b0;
  logic        pair_start = 1'b0;
  logic [9:0]  point_count = '0;
  logic [33:0] threshold = '0;
  logic        scan_done;
  logic        pair_done;
  logic [9:0]  run_count;

  logic        cand_valid;
  logic        cand_ready;
  logic        cand_batch_end;
  logic [23:0] cand_key;
  logic [8:0]  cand_start;
  logic [9:0]  cand_end;

  logic        req_valid;
  logic        req_ready = 1'b1;
  logic [8:0]  req_a;
  logic [8:0]  req_b;
  logic        wb_valid = 1'b0;
  logic [8:0]  wb_child = '0;
  logic [8:0]  wb_parent = '0;

  logic [1:0]       scan_key_b_ce;
  logic [1:0]       scan_key_b_we;
  logic [1:0][7:0]  scan_key_b_addr;
  logic [1:0][33:0] scan_key_b_wdata;
  logic [1:0]       pair_key_b_ce;
  logic [1:0]       pair_key_b_we;
  logic [1:0][7:0]  pair_key_b_addr;
  logic [1:0][33:0] pair_key_b_wdata;
  logic [1:0][33:0] key_b_rdata;

  logic [1:0]       scan_run_ce;
  logic [1:0]       scan_run_we;
  logic [1:0][7:0]  scan_run_addr;
  logic [1:0][33:0] scan_run_wdata;
  logic [1:0]       lookup_run_ce;
  logic [1:0]       lookup_run_we;
  logic [1:0][7:0]  lookup_run_addr;
  logic [1:0][33:0] lookup_run_wdata;
  logic [1:0][33:0] run_rdata;

  logic [1:0]       scan_hist_ren;
  logic [1:0][6:0]  scan_hist_raddr;
  logic [1:0]       lookup_hist_ren;
  logic [1:0][6:0]  lookup_hist_raddr;
  logic [1:0][63:0] hist_rdata;
  logic [1:0]       hist_wen;
  logic [1:0][6:0]  hist_waddr;
  logic [1:0][63:0] hist_wdata;
  logic [1:0][63:0] hist_wmask;

  logic [1:0]       coord_ce;
  logic [1:0]       coord_we;
  logic [1:0][7:0]  coord_addr;
  logic [1:0][63:0] coord_wdata;
  logic [1:0][63:0] coord_rdata;

  pcc_run_scan u_scan (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (scan_start),
    .point_count (point_count),
    .done        (scan_done),
    .run_count   (run_count),
    .key_b_ce    (scan_key_b_ce),
    .key_b_we    (scan_key_b_we),
    .key_b_addr  (scan_key_b_addr),
    .key_b_wdata (scan_key_b_wdata),
    .key_b_rdata (key_b_rdata),
    .run_ce      (scan_run_ce),
    .run_we      (scan_run_we),
    .run_addr    (scan_run_addr),
    .run_wdata   (scan_run_wdata),
    .run_rdata   (run_rdata),
    .hist_ren    (scan_hist_ren),
    .hist_raddr  (scan_hist_raddr),
    .hist_rdata  (hist_rdata),
    .hist_wen    (hist_wen),
    .hist_waddr  (hist_waddr),
    .hist_wdata  (hist_wdata),
    .hist_wmask  (hist_wmask)
  );

  pcc_lookup #(.LANES(LANES)) u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (pair_start),
    .point_count    (point_count),
    .run_count      (run_count),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_batch_end (cand_batch_end),
    .cand_key       (cand_key),
    .cand_start     (cand_start),
    .cand_end       (cand_end),
    .run_ce         (lookup_run_ce),
    .run_we         (lookup_run_we),
    .run_addr       (lookup_run_addr),
    .run_wdata      (lookup_run_wdata),
    .run_rdata      (run_rdata),
    .hist_ren       (lookup_hist_ren),
    .hist_raddr     (lookup_hist_raddr),
    .hist_rdata     (hist_rdata)
  );

  pcc_pair_stream #(.LANES(LANES)) u_pair (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (pair_start),
    .point_count    (point_count),
    .run_count      (run_count),
    .cfg_threshold  (threshold),
    .done           (pair_done),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_batch_end (cand_batch_end),
    .cand_key       (cand_key),
    .cand_start     (cand_start),
    .cand_end       (cand_end),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_a          (req_a),
    .req_b          (req_b),
    .wb_valid       (wb_valid),
    .wb_child       (wb_child),
    .wb_parent      (wb_parent),
    .key_b_ce       (pair_key_b_ce),
    .key_b_we       (pair_key_b_we),
    .key_b_addr     (pair_key_b_addr),
    .key_b_wdata    (pair_key_b_wdata),
    .key_b_rdata    (key_b_rdata),
    .coord_ce       (coord_ce),
    .coord_we       (coord_we),
    .coord_addr     (coord_addr),
    .coord_wdata    (coord_wdata),
    .coord_rdata    (coord_rdata)
  );

  pcc_sram_256x34 u_key_b0 (.clk(clk), .ce(scan_key_b_ce[0] | pair_key_b_ce[0]), .we(scan_key_b_we[0] | pair_key_b_we[0]),
                            .addr(scan_key_b_addr[0] | pair_key_b_addr[0]), .wdata(scan_key_b_wdata[0] | pair_key_b_wdata[0]), .rdata(key_b_rdata[0]));
  pcc_sram_256x34 u_key_b1 (.clk(clk), .ce(scan_key_b_ce[1] | pair_key_b_ce[1]), .we(scan_key_b_we[1] | pair_key_b_we[1]),
                            .addr(scan_key_b_addr[1] | pair_key_b_addr[1]), .wdata(scan_key_b_wdata[1] | pair_key_b_wdata[1]), .rdata(key_b_rdata[1]));
  pcc_sram_256x34 u_run0 (.clk(clk), .ce(scan_run_ce[0] | lookup_run_ce[0]), .we(scan_run_we[0] | lookup_run_we[0]),
                          .addr(scan_run_addr[0] | lookup_run_addr[0]), .wdata(scan_run_wdata[0] | lookup_run_wdata[0]), .rdata(run_rdata[0]));
  pcc_sram_256x34 u_run1 (.clk(clk), .ce(scan_run_ce[1] | lookup_run_ce[1]), .we(scan_run_we[1] | lookup_run_we[1]),
                          .addr(scan_run_addr[1] | lookup_run_addr[1]), .wdata(scan_run_wdata[1] | lookup_run_wdata[1]), .rdata(run_rdata[1]));
  pcc_rf_128x64 u_hist0 (.clk(clk), .ren(scan_hist_ren[0] | lookup_hist_ren[0]), .raddr(scan_hist_raddr[0] | lookup_hist_raddr[0]),
                         .rdata(hist_rdata[0]), .wen(hist_wen[0]), .waddr(hist_waddr[0]), .wdata(hist_wdata[0]), .wmask(hist_wmask[0]));
  pcc_rf_128x64 u_hist1 (.clk(clk), .ren(scan_hist_ren[1] | lookup_hist_ren[1]), .raddr(scan_hist_raddr[1] | lookup_hist_raddr[1]),
                         .rdata(hist_rdata[1]), .wen(hist_wen[1]), .waddr(hist_waddr[1]), .wdata(hist_wdata[1]), .wmask(hist_wmask[1]));
  pcc_sram_256x64 u_coord0 (.clk(clk), .ce(coord_ce[0]), .we(coord_we[0]), .addr(coord_addr[0]), .wdata(coord_wdata[0]), .rdata(coord_rdata[0]));
  pcc_sram_256x64 u_coord1 (.clk(clk), .ce(coord_ce[1]), .we(coord_we[1]), .addr(coord_addr[1]), .wdata(coord_wdata[1]), .rdata(coord_rdata[1]));

  // tile
  int points;
  int shift;
  int px [512];
  int py [512];
  int pz [512];
  int cell_key [512];
  int order [512];
  int errors = 0;

  // plain components over all close candidate pairs
  int reference [512];
  int pair_total;

  function automatic int find_reference(int i);
    while (reference[i] != i) begin
      i = reference[i];
    end
    return i;
  endfunction

  function automatic int cell_of_coordinate(int value);
    return (value >>> shift) & 255;
  endfunction

  function automatic bit candidate(int i, int j);
    int d;
    d = (cell_of_coordinate(px[i]) - cell_of_coordinate(px[j])) & 255;
    if (d != 0 && d != 1 && d != 255) return 1'b0;
    d = (cell_of_coordinate(py[i]) - cell_of_coordinate(py[j])) & 255;
    if (d != 0 && d != 1 && d != 255) return 1'b0;
    d = (cell_of_coordinate(pz[i]) - cell_of_coordinate(pz[j])) & 255;
    if (d != 0 && d != 1 && d != 255) return 1'b0;
    return 1'b1;
  endfunction

  task automatic plain_components();
    pair_total = 0;
    for (int i = 0; i < points; i++) begin
      reference[i] = i;
    end
    for (int i = 0; i < points; i++) begin
      for (int j = i + 1; j < points; j++) begin
        if (candidate(i, j)) begin
          longint dx = px[i] - px[j];
          longint dy = py[i] - py[j];
          longint dz = pz[i] - pz[j];
          pair_total++;
          if (dx * dx + dy * dy + dz * dz <= longint'(threshold)) begin
            int a = find_reference(i);
            int b = find_reference(j);
            if (a != b) begin
              reference[a > b ? a : b] = a < b ? a : b;
            end
          end
        end
      end
    end
  endtask

  // union stand-in: links at once, writes back a few cycles later
  int parent [512];
  int writeback_child [$];
  int writeback_parent [$];
  int writeback_due [$];
  int requests;
  int stall_ready;
  int cycle;

  function automatic int find_parent(int i);
    while (parent[i] != i) begin
      i = parent[i];
    end
    return i;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (req_valid && req_ready) begin
      int a;
      int b;
      a = find_parent(int'(req_a));
      b = find_parent(int'(req_b));
      requests++;
      if (find_reference(int'(req_a)) != find_reference(int'(req_b))) begin
        $error("request %0d with %0d joins points of different clusters", req_a, req_b);
        errors++;
      end
      if (a != b) begin
        parent[a > b ? a : b] = a < b ? a : b;
        writeback_child.push_back(a > b ? a : b);
        writeback_parent.push_back(a < b ? a : b);
        writeback_due.push_back(cycle + 2 + $urandom_range(0, 4));
      end
    end
    if (writeback_due.size() != 0 && writeback_due[0] <= cycle) begin
      wb_valid <= 1'b1;
      wb_child <= 9'(writeback_child.pop_front());
      wb_parent <= 9'(writeback_parent.pop_front());
      void'(writeback_due.pop_front());
    end else begin
      wb_valid <= 1'b0;
    end
    req_ready <= stall_ready != 0 ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // done pulses, seen at the edge that samples them
  int scan_seen;
  int pair_seen;

  always @(posedge clk) begin
    if (scan_done) begin
      scan_seen = 1;
    end
    if (pair_done) begin
      pair_seen = 1;
    end
  end

  // run scan and the shared memories never overlap with the pair phase
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!((scan_key_b_ce != 0) && (pair_key_b_ce != 0)))
        else $error("run scan and pair stream both read key buffer B");
      assert (!((scan_run_ce != 0 || scan_hist_ren != 0) && (lookup_run_ce != 0 || lookup_hist_ren != 0)))
        else $error("run scan and lookup both drive the shared memories");
    end
  end

  task automatic load_memories();
    longint keys [$];
    for (int i = 0; i < points; i++) begin
      cell_key[i] = int'(morton(8'(cell_of_coordinate(px[i])), 8'(cell_of_coordinate(py[i])), 8'(cell_of_coordinate(pz[i]))));
      keys.push_back((longint'(cell_key[i]) << 9) | longint'(i));
    end
    keys.sort();
    for (int w = 0; w < 256; w++) begin
      u_key_b0.u_macro.mem[w] = 'x;
      u_key_b1.u_macro.mem[w] = 'x;
      u_coord0.u_macro.mem[w] = 'x;
      u_coord1.u_macro.mem[w] = 'x;
    end
    for (int w = 0; w < 128; w++) begin
      u_hist0.u_macro.mem[w] = '0;
      u_hist1.u_macro.mem[w] = '0;
    end
    for (int p = 0; p < points; p++) begin
      logic [33:0] word = {1'b0, 24'(keys[p] >> 9), 9'(keys[p] & 511)};
      if (p % 2 == 0) u_key_b0.u_macro.mem[p / 2] = word;
      else u_key_b1.u_macro.mem[p / 2] = word;
    end
    for (int i = 0; i < points; i++) begin
      logic [63:0] word = {7'd0, 9'(i), 16'(pz[i]), 16'(py[i]), 16'(px[i])};
      if (i % 2 == 0) u_coord0.u_macro.mem[i / 2] = word;
      else u_coord1.u_macro.mem[i / 2] = word;
    end
  endtask

  // clusters, and every coordinate word unchanged but for a hint in its own set
  task automatic check_result(string name);
    int mismatches = 0;
    for (int i = 0; i < points; i++) begin
      for (int j = i + 1; j < points; j++) begin
        if ((find_parent(i) == find_parent(j)) != (find_reference(i) == find_reference(j))) begin
          if (mismatches < 5) begin
            $error("%s: points %0d and %0d joined %0d, expected %0d", name, i, j, find_parent(i) == find_parent(j), find_reference(i) == find_reference(j));
          end
          mismatches++;
        end
      end
    end
    for (int i = 0; i < points; i++) begin
      logic [63:0] word = (i % 2 == 0) ? u_coord0.u_macro.mem[i / 2] : u_coord1.u_macro.mem[i / 2];
      if (word[47:0] !== {16'(pz[i]), 16'(py[i]), 16'(px[i])} || word[63:57] !== 7'd0 || $isunknown(word[56:48])
          || find_parent(int'(word[56:48])) != find_parent(i)) begin
        if (mismatches < 5) begin
          $error("%s: coordinate word of point %0d is %h", name, i, word);
        end
        mismatches++;
      end
    end
    errors += mismatches;
  endtask

  task automatic run_tile(string name, int stall, bit report);
    int timeout;
    int pair_cycles;
    plain_components();
    load_memories();
    for (int i = 0; i < 512; i++) begin
      parent[i] = i;
    end
    requests = 0;
    stall_ready = stall;
    point_count <= 10'(points);
    @(posedge clk);
    scan_start <= 1'b1;
    @(posedge clk);
    scan_start <= 1'b0;
    timeout = 0;
    scan_seen = 0;
    while (!scan_seen && timeout < 2000) begin
      @(posedge clk);
      timeout++;
    end
    if (!scan_seen) begin
      $error("%s: run scan did not finish", name);
      errors++;
      return;
    end
    pair_start <= 1'b1;
    @(posedge clk);
    pair_start <= 1'b0;
    pair_seen = 0;
    pair_cycles = 0;
    while (!pair_seen && pair_cycles < 100000) begin
      @(posedge clk);
      pair_cycles++;
    end
    if (!pair_seen) begin
      $error("%s: pair stream did not finish", name);
      errors++;
      return;
    end
    repeat (12) @(posedge clk);
    check_result(name);
    if (report) begin
      $display("FIGURE %s lanes %0d points %0d runs %0d pairs %0d cycles %0d efficiency %0.3f requests %0d",
               name, LANES, points, run_count, pair_total, pair_cycles, real'(pair_total) / real'(LANES * pair_cycles), requests);
    end
  endtask

  // tiles
  task automatic three_points(bit mirror);
    points = 3;
    shift = 4;
    threshold = 34'd121;
    px[0] = 6;  py[0] = mirror ? 16 : 15; pz[0] = 0;
    px[1] = 15; py[1] = mirror ? 25 : 6;  pz[1] = 0;
    px[2] = 16; py[2] = mirror ? 15 : 16; pz[2] = 0;
  endtask

  // k points in each cell of an nx by ny by nz box
  task automatic block(int nx, int ny, int nz, int k, int limit, int origin);
    int cells [$];
    shift = 4;
    threshold = 34'd200;
    points = 0;
    for (int z = 0; z < nz; z++) begin
      for (int y = 0; y < ny; y++) begin
        for (int x = 0; x < nx; x++) begin
          cells.push_back((z << 16) | (y << 8) | x);
        end
      end
    end
    cells.shuffle();
    for (int c = 0; c < cells.size() && c < limit; c++) begin
      for (int n = 0; n < k && points < 512; n++) begin
        px[points] = ((origin + (cells[c] & 255)) << shift) + $urandom_range(0, 15);
        py[points] = ((origin + ((cells[c] >> 8) & 255)) << shift) + $urandom_range(0, 15);
        pz[points] = ((origin + (cells[c] >> 16)) << shift) + $urandom_range(0, 15);
        points++;
      end
    end
  endtask

  // tilted planar patches of lidar returns
  task automatic patches(int count, int size);
    shift = 4;
    threshold = 34'd200;
    points = 0;
    for (int patch = 0; patch < count; patch++) begin
      int slope_x = $urandom_range(0, 8) - 4;
      int slope_y = $urandom_range(0, 8) - 4;
      int base_x = 1600 + 200 * patch;
      for (int n = 0; n < 512 / count; n++) begin
        int u = $urandom_range(0, size);
        int v = $urandom_range(0, size);
        px[points] = base_x + u;
        py[points] = 1600 + v;
        pz[points] = 1600 + (slope_x * u + slope_y * v) / 8;
        points++;
      end
    end
  endtask

  // random points around the origin, so cells wrap from 255 to 0
  task automatic scatter(int count, int spread, int limit);
    points = count;
    shift = $urandom_range(1, 5);
    threshold = 34'($urandom_range(0, limit));
    for (int i = 0; i < points; i++) begin
      px[i] = $urandom_range(0, 2 * spread) - spread;
      py[i] = $urandom_range(0, 2 * spread) - spread;
      pz[i] = $urandom_range(0, spread / 4) - spread / 8;
    end
  endtask

  // a ring of points one step apart, so only a chain of requests closes it
  task automatic ring(int count);
    points = count;
    shift = 3;
    threshold = 34'd50;
    for (int i = 0; i < points; i++) begin
      real angle = 6.2831853 * i / count;
      px[i] = int'($floor(count * 1.0 * $cos(angle)));
      py[i] = int'($floor(count * 1.0 * $sin(angle)));
      pz[i] = 0;
    end
  endtask

  // far-apart coordinates whose cells are neighbors modulo 256
  task automatic far_wrap();
    points = 64;
    shift = 0;
    threshold = 34'h3_ffff_ffff;
    for (int i = 0; i < points; i++) begin
      px[i] = (i % 2 == 0) ? -32768 + $urandom_range(0, 1) : 32767 - $urandom_range(0, 1);
      py[i] = (i % 3 == 0) ? 255 : 256;
      pz[i] = -32768 + 256 * $urandom_range(0, 1);
    end
  endtask

  initial begin
    cycle = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    three_points(1'b0);
    run_tile("three points", 0, 1'b0);
    three_points(1'b1);
    run_tile("three points mirrored", 0, 1'b0);
    points = 0;
    run_tile("empty", 0, 1'b0);
    scatter(1, 10, 10);
    run_tile("one point", 0, 1'b0);
    ring(120);
    run_tile("ring", 1, 1'b0);
    far_wrap();
    run_tile("far wrap", 0, 1'b0);
    block(1, 1, 1, 512, 1, 100);
    run_tile("one cell", 1, 1'b0);
    for (int t = 0; t < TILES; t++) begin
      scatter($urandom_range(2, 512), $urandom_range(20, 400), 2000);
      run_tile($sformatf("scatter %0d", t), t % 3, 1'b0);
    end

    if (MEASURE != 0) begin
      block(8, 8, 1, 8, 64, 100);
      run_tile("wall 8x8 runs of 8", 0, 1'b1);
      block(5, 5, 5, 4, 125, 100);
      run_tile("cube 5x5x5 runs of 4", 0, 1'b1);
      block(7, 7, 2, 6, 85, 100);
      run_tile("slab runs of 6", 0, 1'b1);
      block(8, 8, 1, 8, 64, 100);
      run_tile("runs of 8", 0, 1'b1);
      block(21, 2, 1, 12, 42, 100);
      run_tile("runs of 12", 0, 1'b1);
      block(16, 16, 1, 2, 256, 100);
      run_tile("plane runs of 2", 0, 1'b1);
      patches(4, 70);
      run_tile("planar patches", 0, 1'b1);
    end

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
