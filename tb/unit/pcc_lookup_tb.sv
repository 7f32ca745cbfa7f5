module pcc_lookup_tb;

  import pcc_pkg::*;

  parameter int TILES = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic       scan_start = 1'b0;
  logic       lookup_start = 1'b0;
  logic [9:0] point_count = '0;
  logic       scan_done;
  logic [9:0] run_count;
  logic [1:0][6:0] spill;
  logic       list_valid;
  logic       list_ready = 1'b0;
  logic       list_pass;
  logic       list_last;
  logic [9:0] list_start;
  logic [9:0] list_end;
  logic [2:0] list_cell;
  logic [7:0] list_meets;
  logic       list_own;

  logic [1:0]       key_b_ce;
  logic [1:0]       key_b_we;
  logic [1:0][7:0]  key_b_addr;
  logic [1:0][33:0] key_b_wdata;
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

  // the run scan only reads the sorted keys
  assign key_b_we = '0;
  assign key_b_wdata = '0;

  pcc_run_scan u_scan (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (scan_start),
    .point_count (point_count),
    .cell_move   ('0),
    .done        (scan_done),
    .run_count   (run_count),
    .spill       (spill),
    .key_ce      (key_b_ce),
    .key_addr    (key_b_addr),
    .key_rdata   (key_b_rdata),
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

  pcc_lookup u_lookup (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (lookup_start),
    .point_count (point_count),
    .run_count   (run_count),
    .spill       (spill),
    .cell_move   ('0),
    .list_valid  (list_valid),
    .list_ready  (list_ready),
    .list_pass   (list_pass),
    .list_last   (list_last),
    .list_start  (list_start),
    .list_end    (list_end),
    .list_cell   (list_cell),
    .list_meets  (list_meets),
    .list_own    (list_own),
    .run_ce      (lookup_run_ce),
    .run_we      (lookup_run_we),
    .run_addr    (lookup_run_addr),
    .run_wdata   (lookup_run_wdata),
    .run_rdata   (run_rdata),
    .hist_ren    (lookup_hist_ren),
    .hist_raddr  (lookup_hist_raddr),
    .hist_rdata  (hist_rdata)
  );

  // memories shared the way the slice shares them
  pcc_sram_256x34 u_key_b0 (.clk(clk), .ce(key_b_ce[0]), .we(key_b_we[0]), .addr(key_b_addr[0]), .wdata(key_b_wdata[0]), .rdata(key_b_rdata[0]));
  pcc_sram_256x34 u_key_b1 (.clk(clk), .ce(key_b_ce[1]), .we(key_b_we[1]), .addr(key_b_addr[1]), .wdata(key_b_wdata[1]), .rdata(key_b_rdata[1]));
  pcc_sram_256x34 u_run0 (.clk(clk), .ce(scan_run_ce[0] | lookup_run_ce[0]), .we(scan_run_we[0] | lookup_run_we[0]),
                          .addr(scan_run_addr[0] | lookup_run_addr[0]), .wdata(scan_run_wdata[0] | lookup_run_wdata[0]), .rdata(run_rdata[0]));
  pcc_sram_256x34 u_run1 (.clk(clk), .ce(scan_run_ce[1] | lookup_run_ce[1]), .we(scan_run_we[1] | lookup_run_we[1]),
                          .addr(scan_run_addr[1] | lookup_run_addr[1]), .wdata(scan_run_wdata[1] | lookup_run_wdata[1]), .rdata(run_rdata[1]));
  pcc_rf_128x64 u_hist0 (.clk(clk), .ren(scan_hist_ren[0] | lookup_hist_ren[0]), .raddr(scan_hist_raddr[0] | lookup_hist_raddr[0]),
                         .rdata(hist_rdata[0]), .wen(hist_wen[0]), .waddr(hist_waddr[0]), .wdata(hist_wdata[0]), .wmask(hist_wmask[0]));
  pcc_rf_128x64 u_hist1 (.clk(clk), .ren(scan_hist_ren[1] | lookup_hist_ren[1]), .raddr(scan_hist_raddr[1] | lookup_hist_raddr[1]),
                         .rdata(hist_rdata[1]), .wen(hist_wen[1]), .waddr(hist_waddr[1]), .wdata(hist_wdata[1]), .wmask(hist_wmask[1]));

  // one item of the candidate list
  typedef struct packed {
    logic       pass;
    logic       last;
    logic [9:0] first;
    logic [9:0] stop;
    logic       own;
    logic [2:0] cell_number;
    logic [7:0] meets;
  } list_item_t;

  // tile under test
  int          errors = 0;
  int          points;
  int          key_of [512];
  int          run_key [512];
  int          run_first [512];
  int          run_stop [512];
  int          runs;
  int          run_of_key [int];
  list_item_t  expected [$];
  list_item_t  received [$];
  int          candidate_pairs;
  int          scan_cycles;
  int          lookup_cycles;
  int          counting;
  int          run_reads;
  int          max_run_reads;

  function automatic int cell_key(int x, int y, int z);
    return int'(morton(8'(x), 8'(y), 8'(z)));
  endfunction

  function automatic int axis(int key, int a);
    int value = 0;
    for (int b = 0; b < 8; b++) begin
      value |= ((key >> (3 * b + a)) & 1) << b;
    end
    return value;
  endfunction

  // bucket and tag of a key, bit by bit from the hash masks
  function automatic int hash_of(int key);
    int value = 0;
    for (int i = 0; i < 14; i++) begin
      value |= int'(^(24'(key) & RUN_HASH_MASK[i])) << i;
    end
    return value;
  endfunction

  // neighbour cells of a block, as offsets from its origin, and the block cells each one meets
  int neighbour_offset [28][3];
  int neighbour_meets [28];

  task automatic make_neighbours();
    int k = 0;
    for (int dy = -1; dy <= 2; dy++) begin
      for (int dx = -1; dx <= 2; dx++) begin
        neighbour_offset[k++] = '{dx, dy, 2};
      end
    end
    for (int dz = 0; dz <= 1; dz++) begin
      for (int dx = -1; dx <= 2; dx++) begin
        neighbour_offset[k++] = '{dx, 2, dz};
      end
    end
    for (int dz = 0; dz <= 1; dz++) begin
      for (int dy = 0; dy <= 1; dy++) begin
        neighbour_offset[k++] = '{2, dy, dz};
      end
    end
    for (k = 0; k < 28; k++) begin
      neighbour_meets[k] = 0;
      for (int c = 0; c < 8; c++) begin
        int corner [3] = '{c & 1, (c >> 1) & 1, c >> 2};
        bit near = 1'b1;
        for (int a = 0; a < 3; a++) begin
          near &= neighbour_offset[k][a] - corner[a] <= 1 && corner[a] - neighbour_offset[k][a] <= 1;
        end
        neighbour_meets[k] |= int'(near) << c;
      end
    end
  endtask

  // Blocks are the runs whose keys agree above bit 2, and passes hold at most
  // 16 homes. Each pass lists its header, the block's runs that end past the
  // pass's first home, and then the neighbour cells that hold a run and meet
  // an occupied cell of the block.
  task automatic expect_list();
    int r;
    expected.delete();
    r = 0;
    while (r < runs) begin
      int last;
      int occupied;
      int origin [3];
      int block_end;
      int stop;
      last = r;
      while (last + 1 < runs && run_key[last+1] >> 3 == run_key[r] >> 3) begin
        last++;
      end
      occupied = 0;
      for (int i = r; i <= last; i++) begin
        occupied |= 1 << (run_key[i] & 7);
      end
      for (int a = 0; a < 3; a++) begin
        origin[a] = axis(run_key[r], a) & ~1;
      end
      block_end = run_stop[last];
      for (int first = run_first[r]; first < block_end; first = stop) begin
        stop = first + 16 < block_end ? first + 16 : block_end;
        expected.push_back('{pass: 1'b1, last: 1'b0, first: 10'(first), stop: 10'(stop), default: '0});
        for (int i = r; i <= last; i++) begin
          if (run_stop[i] > first) begin
            expected.push_back('{pass: 1'b0, last: 1'b0, first: 10'(run_first[i] > first ? run_first[i] : first),
                                 stop: 10'(run_stop[i]), own: 1'b1, cell_number: 3'(run_key[i] & 7), meets: 8'd0});
          end
        end
        for (int k = 0; k < 28; k++) begin
          int key;
          key = cell_key((origin[0] + neighbour_offset[k][0]) & 255, (origin[1] + neighbour_offset[k][1]) & 255,
                         (origin[2] + neighbour_offset[k][2]) & 255);
          if ((neighbour_meets[k] & occupied) != 0 && run_of_key.exists(key)) begin
            int other;
            other = run_of_key[key];
            expected.push_back('{pass: 1'b0, last: 1'b0, first: 10'(run_first[other]), stop: 10'(run_stop[other]),
                                 own: 1'b0, cell_number: 3'd0, meets: 8'(neighbour_meets[k] & occupied)});
          end
        end
      end
      r = last + 1;
    end
    expected.push_back('{pass: 1'b1, last: 1'b1, default: '0});
  endtask

  // The list, expanded, must meet every pair of points in neighbouring cells
  // exactly once and no other pair. An own point p meets the homes of its pass
  // below p, and a neighbour cell's points meet the homes in the cells of meets.
  task automatic check_pairs();
    int met [];
    int first = 0;
    int stop = 0;
    int wrong = 0;
    met = new[points * points];
    foreach (received[i]) begin
      list_item_t item = received[i];
      if (item.pass) begin
        first = item.first;
        stop = item.stop;
      end else if (item.own) begin
        for (int p = item.first; p < item.stop; p++) begin
          for (int h = first; h < p && h < stop; h++) begin
            met[h * points + p]++;
          end
        end
      end else begin
        for (int q = item.first; q < item.stop; q++) begin
          for (int h = first; h < stop; h++) begin
            if (item.meets[key_of[h] & 7]) begin
              met[(h < q) ? h * points + q : q * points + h]++;
            end
          end
        end
      end
    end
    candidate_pairs = 0;
    for (int i = 0; i < points; i++) begin
      for (int j = i + 1; j < points; j++) begin
        bit near = 1'b1;
        for (int a = 0; a < 3; a++) begin
          int step = (axis(key_of[j], a) - axis(key_of[i], a)) & 255;
          near &= step <= 1 || step == 255;
        end
        candidate_pairs += int'(near);
        if (met[i * points + j] != int'(near)) begin
          if (wrong < 4) begin
            $error("points %0d and %0d met %0d times, %s", i, j, met[i * points + j], near ? "neighbours" : "not neighbours");
          end
          wrong++;
        end
      end
    end
    if (wrong != 0) begin
      $error("%0d pairs met wrongly", wrong);
      errors++;
    end
  endtask

  task automatic make_tile(int kind);
    int cells [$];
    int size;
    int ox;
    int oy;
    int oz;
    int keys [$];
    points = (kind == 0) ? 0 : (kind == 1 || kind == 7 || kind == 8) ? ((kind == 1) ? 1 : 512) : (kind == 2) ? 512
           : (kind == 6) ? 1 + $urandom_range(0, 60) : 1 + $urandom_range(0, 511);
    size = 1 + $urandom_range(0, 9);
    ox = $urandom_range(0, 255);
    oy = $urandom_range(0, 255);
    oz = $urandom_range(0, 255);
    for (int p = 0; p < points; p++) begin
      if (kind == 6) begin
        // every cell in one bucket, so inserts meet on one word and spill
        int key;
        do begin
          key = cell_key($urandom_range(0, 255), $urandom_range(0, 255), $urandom_range(0, 255));
        end while ((hash_of(key) & 255) != ox);
        keys.push_back(key);
      end else if (kind == 7) begin
        // cells on lattices of power-of-two steps, as in the slice bench's ingest tiles
        int step = 1 << (size % 4);
        keys.push_back(cell_key((ox + step * 2 * $urandom_range(0, 15)) & 255, (oy + step * 2 * $urandom_range(0, 15)) & 255,
                                (oz + step * $urandom_range(0, 31)) & 255));
      end else if (kind == 8) begin
        // pairs of cells a power of two apart on one axis
        int axis_step = 1 << $urandom_range(1, 7);
        int x = $urandom_range(0, 255) & ~axis_step;
        int y = $urandom_range(0, 127) * 2;
        int z = $urandom_range(0, 63) * 2;
        keys.push_back(cell_key(x, y, z));
        if (p + 1 < points) begin
          p++;
          keys.push_back(cell_key(x | axis_step, y, z));
        end
      end else if (kind == 3) begin
        keys.push_back(cell_key($urandom_range(0, 255), $urandom_range(0, 255), $urandom_range(0, 255)));
      end else if (kind == 4) begin
        keys.push_back(cell_key(ox, oy, oz));
      end else begin
        keys.push_back(cell_key((ox + $urandom_range(0, size)) & 255, (oy + $urandom_range(0, size)) & 255, (oz + $urandom_range(0, size / 2)) & 255));
      end
    end
    keys.sort();
    runs = 0;
    run_of_key.delete();
    for (int p = 0; p < points; p++) begin
      key_of[p] = keys[p];
      if (p == 0 || keys[p] != keys[p-1]) begin
        run_key[runs] = keys[p];
        run_first[runs] = p;
        run_of_key[keys[p]] = runs;
        runs++;
      end
      run_stop[runs-1] = p + 1;
    end
  endtask

  task automatic load_memories();
    int order [512];
    for (int i = 0; i < 512; i++) begin
      order[i] = i;
    end
    order.shuffle();
    for (int w = 0; w < 256; w++) begin
      u_key_b0.u_macro.mem[w] = 'x;
      u_key_b1.u_macro.mem[w] = 'x;
      u_run0.u_macro.mem[w] = 'x;
      u_run1.u_macro.mem[w] = 'x;
    end
    for (int w = 0; w < 128; w++) begin
      u_hist0.u_macro.mem[w] = '0;
      u_hist1.u_macro.mem[w] = '0;
    end
    for (int p = 0; p < points; p++) begin
      if (p % 2 == 0) begin
        u_key_b0.u_macro.mem[p / 2] = {1'b0, 24'(key_of[p]), 9'(order[p])};
      end else begin
        u_key_b1.u_macro.mem[p / 2] = {1'b0, 24'(key_of[p]), 9'(order[p])};
      end
    end
  endtask

  // every run must sit in its home bucket or behind full ones, within the reported spill
  task automatic check_index();
    int seen [512];
    int longest [2] = '{0, 0};
    for (int r = 0; r < 512; r++) begin
      seen[r] = 0;
    end
    for (int f = 0; f < 2; f++) begin
      for (int w = 0; w < 128; w++) begin
        logic [63:0] word = (f == 0) ? u_hist0.u_macro.mem[w] : u_hist1.u_macro.mem[w];
        for (int s = 0; s < 4; s++) begin
          logic [15:0] field = word[16*s +: 16];
          if (field[15]) begin
            int r = int'(field[14:6]);
            int home;
            int x = axis(run_key[r], 0);
            int y = axis(run_key[r], 1);
            int z = axis(run_key[r], 2);
            int position;
            home = hash_of(run_key[r]) & 255;
            if (r >= runs || int'(field[5:0]) != (hash_of(run_key[r]) >> 8) || (home & 1) != f) begin
              $error("index: bad field %h in rf %0d word %0d", field, f, w);
              errors++;
            end else begin
              seen[r]++;
              position = home >> 1;
              if (((w - position) & 127) > longest[f]) begin
                longest[f] = (w - position) & 127;
              end
              while (position != w) begin
                logic [63:0] earlier_word = (f == 0) ? u_hist0.u_macro.mem[position] : u_hist1.u_macro.mem[position];
                if (!(earlier_word[15] && earlier_word[31] && earlier_word[47] && earlier_word[63])) begin
                  $error("index: run %0d in word %0d passes word %0d that is not full", r, w, position);
                  errors++;
                  break;
                end
                position = (position + 1) & 127;
              end
            end
          end
        end
      end
    end
    for (int f = 0; f < 2; f++) begin
      if (int'(spill[f]) != longest[f]) begin
        $error("index: spill of rf %0d reported %0d, longest %0d", f, spill[f], longest[f]);
        errors++;
      end
    end
    for (int r = 0; r < runs; r++) begin
      if (seen[r] != 1) begin
        $error("index: run %0d found %0d times", r, seen[r]);
        errors++;
      end
    end
  endtask

  task automatic check_run_table();
    if (int'(run_count) != runs) begin
      $error("run count %0d, expected %0d", run_count, runs);
      errors++;
    end
    for (int r = 0; r < runs; r++) begin
      logic [33:0] word = (r % 2 == 0) ? u_run0.u_macro.mem[r / 2] : u_run1.u_macro.mem[r / 2];
      if (word !== {1'b0, 24'(run_key[r]), 9'(run_first[r])}) begin
        $error("run %0d holds %h", r, word);
        errors++;
      end
    end
  endtask

  int scan_seen;

  // Stalls draw from a state of their own, so that the tiles of a seed do not
  // depend on the timing of the lookup.
  int seed = 1;
  int stall_state;

  always @(posedge clk) begin
    if (scan_done) begin
      scan_seen = 1;
    end
    if (counting == 1) begin
      scan_cycles++;
    end
    if (counting == 2) begin
      lookup_cycles++;
    end
    run_reads = int'(lookup_run_ce[0] && !lookup_run_we[0]) + int'(lookup_run_ce[1] && !lookup_run_we[1]);
    if (run_reads > max_run_reads) begin
      max_run_reads = run_reads;
    end
    assert (!rst_n || !((scan_run_ce != 0 || scan_hist_ren != 0 || hist_wen != 0) && (lookup_run_ce != 0 || lookup_hist_ren != 0)))
      else $error("run scan and lookup both drive the shared memories");
  end

  task automatic run_tile(int kind, bit stall);
    int items;
    int timeout;
    make_tile(kind);
    load_memories();
    point_count <= 10'(points);
    @(posedge clk);
    scan_start <= 1'b1;
    counting = 1;
    scan_cycles = 0;
    @(posedge clk);
    scan_start <= 1'b0;
    timeout = 0;
    scan_seen = 0;
    while (!scan_seen && timeout < 2000) begin
      @(posedge clk);
      timeout++;
    end
    counting = 0;
    if (!scan_seen) begin
      $error("run scan did not finish");
      errors++;
      return;
    end
    @(posedge clk);
    check_run_table();
    check_index();

    expect_list();
    lookup_start <= 1'b1;
    counting = 2;
    lookup_cycles = 0;
    @(posedge clk);
    lookup_start <= 1'b0;
    items = 0;
    received.delete();
    timeout = 0;
    // ready is driven and the transfer sampled at the falling edge
    while (items < expected.size()) begin
      @(negedge clk);
      list_ready = stall ? (($random(stall_state) & 3) != 0) : 1'b1;
      timeout++;
      if (timeout > 40000) begin
        $error("list stopped at item %0d of %0d", items, expected.size());
        errors++;
        return;
      end
      if (list_valid && list_ready) begin
        list_item_t seen;
        seen = '{pass: list_pass, last: list_last, first: list_start, stop: list_end,
                 own: list_own, cell_number: list_cell, meets: list_meets};
        if (seen != expected[items]) begin
          $error("item %0d: %p, expected %p", items, seen, expected[items]);
          errors++;
          return;
        end
        received.push_back(seen);
        items++;
      end
    end
    @(negedge clk);
    list_ready = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (list_valid) begin
        $error("item after the end of the list");
        errors++;
        break;
      end
    end
    counting = 0;
    check_pairs();
    $display("tile kind %0d: %0d points, %0d runs, run scan %0d cycles, lookup %0d cycles, %0d list items, %0d candidate pairs",
             kind, points, runs, scan_cycles, lookup_cycles, expected.size(), candidate_pairs);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    stall_state = seed;
    make_neighbours();
    counting = 0;
    max_run_reads = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int kind = 0; kind < 5; kind++) begin
      run_tile(kind, 1'b0);
    end
    for (int t = 0; t < 6; t++) begin
      run_tile(6, t % 2 == 1);
    end
    for (int t = 0; t < 8; t++) begin
      run_tile(7 + t % 2, t % 4 == 3);
    end
    for (int t = 0; t < TILES; t++) begin
      run_tile(($urandom_range(0, 9) == 0) ? 3 : ($urandom_range(0, 19) == 0) ? 4 : 5, t % 2 == 1);
    end
    if (max_run_reads > 2) begin
      $error("lookup read the run table %0d times in one cycle", max_run_reads);
      errors++;
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
