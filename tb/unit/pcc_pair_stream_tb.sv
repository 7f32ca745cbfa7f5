module pcc_pair_stream_tb;

  import pcc_pkg::*;

  parameter int LANES = 8;
  parameter int TILES = 16;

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
  logic [1:0][6:0] spill;

  logic       list_valid;
  logic       list_ready;
  logic       list_pass;
  logic       list_last;
  logic [9:0] list_start;
  logic [9:0] list_end;
  logic       list_own;
  logic [2:0] list_cell;
  logic [7:0] list_meets;

  logic       pair_req_valid;
  logic       pair_req_ready;
  logic       union_req_ready;
  logic [8:0] req_a;
  logic [8:0] req_b;
  logic       stall = 1'b0;
  logic       wb_valid;
  logic [8:0] wb_child;
  logic [8:0] wb_parent;
  logic       result_valid;
  logic [8:0] result_a;
  logic [8:0] result_b;
  logic [8:0] result_root;
  logic       union_idle;

  logic [1:0]       scan_key_b_ce;
  logic [1:0]       scan_key_b_we;
  logic [1:0][7:0]  scan_key_b_addr;
  logic [1:0][33:0] scan_key_b_wdata;
  logic [1:0]       pair_key_ce;
  logic [1:0][8:0]  pair_key_position;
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

  logic [1:0]       parent_ce;
  logic [1:0]       parent_we;
  logic [1:0][7:0]  parent_addr;
  logic [1:0][31:0] parent_wdata;
  logic [1:0][31:0] parent_rdata;

  // the run scan only reads the sorted keys
  assign scan_key_b_we = '0;
  assign scan_key_b_wdata = '0;

  pcc_run_scan u_scan (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (scan_start),
    .point_count (point_count),
    .cell_move   ('0),
    .done        (scan_done),
    .run_count   (run_count),
    .spill       (spill),
    .key_ce      (scan_key_b_ce),
    .key_addr    (scan_key_b_addr),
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
    .start       (pair_start),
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
    .list_own    (list_own),
    .list_cell   (list_cell),
    .list_meets  (list_meets),
    .run_ce      (lookup_run_ce),
    .run_we      (lookup_run_we),
    .run_addr    (lookup_run_addr),
    .run_wdata   (lookup_run_wdata),
    .run_rdata   (run_rdata),
    .hist_ren    (lookup_hist_ren),
    .hist_raddr  (lookup_hist_raddr),
    .hist_rdata  (hist_rdata)
  );

  pcc_pair_stream #(.LANES(LANES)) u_pair (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (pair_start),
    .cfg_threshold (threshold),
    .done          (pair_done),
    .list_valid    (list_valid),
    .list_ready    (list_ready),
    .list_pass     (list_pass),
    .list_last     (list_last),
    .list_start    (list_start),
    .list_end      (list_end),
    .list_own      (list_own),
    .list_cell     (list_cell),
    .list_meets    (list_meets),
    .req_valid     (pair_req_valid),
    .req_ready     (pair_req_ready),
    .req_a         (req_a),
    .req_b         (req_b),
    .wb_valid      (wb_valid),
    .wb_child      (wb_child),
    .wb_parent     (wb_parent),
    .result_valid  (result_valid),
    .result_a      (result_a),
    .result_b      (result_b),
    .result_root   (result_root),
    .key_ce        (pair_key_ce),
    .key_position  (pair_key_position),
    .key_rdata     (key_b_rdata),
    .coord_ce      (coord_ce),
    .coord_we      (coord_we),
    .coord_addr    (coord_addr),
    .coord_wdata   (coord_wdata),
    .coord_rdata   (coord_rdata)
  );

  // the union unit's requests can be held off to fill the request queue
  assign pair_req_ready = union_req_ready && !stall;

  pcc_union u_union (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (pair_req_valid && !stall),
    .req_ready    (union_req_ready),
    .req_a        (req_a),
    .req_b        (req_b),
    .wb_valid     (wb_valid),
    .wb_child     (wb_child),
    .wb_parent    (wb_parent),
    .result_valid (result_valid),
    .result_a     (result_a),
    .result_b     (result_b),
    .result_root  (result_root),
    .idle         (union_idle),
    .parent_ce    (parent_ce),
    .parent_we    (parent_we),
    .parent_addr  (parent_addr),
    .parent_wdata (parent_wdata),
    .parent_rdata (parent_rdata)
  );

  // memories shared the way the slice shares them
  logic [1:0]      key_b_ce;
  logic [1:0][7:0] key_b_addr;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      key_b_ce[b] = scan_key_b_ce[b] | pair_key_ce[b];
      key_b_addr[b] = scan_key_b_addr[b] | (pair_key_ce[b] ? pair_key_position[b][8:1] : 8'd0);
    end
  end

  pcc_sram_256x34 u_key_b0 (.clk(clk), .ce(key_b_ce[0]), .we(scan_key_b_we[0]), .addr(key_b_addr[0]), .wdata(scan_key_b_wdata[0]), .rdata(key_b_rdata[0]));
  pcc_sram_256x34 u_key_b1 (.clk(clk), .ce(key_b_ce[1]), .we(scan_key_b_we[1]), .addr(key_b_addr[1]), .wdata(scan_key_b_wdata[1]), .rdata(key_b_rdata[1]));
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
  pcc_sram_256x32 u_parent0 (.clk(clk), .ce(parent_ce[0]), .we(parent_we[0]), .addr(parent_addr[0]), .wdata(parent_wdata[0]), .rdata(parent_rdata[0]));
  pcc_sram_256x32 u_parent1 (.clk(clk), .ce(parent_ce[1]), .we(parent_we[1]), .addr(parent_addr[1]), .wdata(parent_wdata[1]), .rdata(parent_rdata[1]));

  // tile under test
  int                 errors = 0;
  int                 points;
  int                 shift;
  logic signed [15:0] px [512];
  logic signed [15:0] py [512];
  logic signed [15:0] pz [512];
  int                 grid [512][3];
  int                 sorted [512];
  byte                tested [512][512];
  int                 tests;
  string              name;
  int                 tiles_run = 0;

  function automatic int cell_of_value(logic signed [15:0] value);
    logic signed [15:0] shifted;
    shifted = value >>> shift;
    return int'(shifted[7:0]);
  endfunction

  function automatic bit candidate(int i, int j);
    for (int a = 0; a < 3; a++) begin
      int d;
      d = (grid[i][a] - grid[j][a]) & 255;
      if (d != 0 && d != 1 && d != 255) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic longint distance(int i, int j);
    longint dx;
    longint dy;
    longint dz;
    dx = longint'(px[i]) - longint'(px[j]);
    dy = longint'(py[i]) - longint'(py[j]);
    dz = longint'(pz[i]) - longint'(pz[j]);
    return dx * dx + dy * dy + dz * dz;
  endfunction

  // every candidate pair is tested once, each time a lane takes a home from the ring
  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (u_pair.stage_valid[l]) begin
          int home;
          int other;
          home = int'(u_pair.home_index[u_pair.stage_ring[l]]);
          other = int'(u_pair.slot_index[l][u_pair.stage_slot[l]]);
          tests++;
          if (home == other) begin
            errors++;
            $display("ERROR %s: point %0d tested against itself", name, home);
          end else if (home < other) begin
            tested[home][other]++;
          end else begin
            tested[other][home]++;
          end
        end
      end
    end
  end

  // bank and lane rules
  int holds;
  int home_waits;
  int hint_writes;
  logic       held_before;
  logic [8:0] held_home;
  logic [8:0] held_lane;
  logic       saw_result;
  logic [8:0] saw_a;
  logic [8:0] saw_b;
  logic [8:0] saw_root;
  logic       saw_wb;
  logic [8:0] saw_child;
  logic [8:0] saw_parent;
  logic       saw_take;
  logic [8:0] saw_lane;
  logic [8:0] saw_home;

  function automatic bit follows(logic [8:0] prior, logic [8:0] later);
    return later == prior || (saw_result && (prior == saw_a || prior == saw_b) && later == saw_root)
        || (saw_wb && prior == saw_child && later == saw_parent) || (saw_take && prior == saw_lane && later == saw_home);
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        // one access a cycle a bank, and a queued coordinate read prior a hint write
        if (coord_we[b] && u_pair.fetch_count[b] != 0) begin
          errors++;
          $display("ERROR %s: hint write to coordinate bank %0d with %0d reads queued", name, b, u_pair.fetch_count[b]);
        end
        if (pair_key_ce[b] && pair_key_position[b][0] != b[0]) begin
          errors++;
          $display("ERROR %s: position %0d read from key bank %0d", name, pair_key_position[b], b);
        end
        if (coord_we[b] && coord_wdata[b][47:0] != {pz[{coord_addr[b], b[0]}], py[{coord_addr[b], b[0]}], px[{coord_addr[b], b[0]}]}) begin
          errors++;
          $display("ERROR %s: hint write changes the coordinates of point %0d", name, {coord_addr[b], b[0]});
        end
        if (u_pair.fetch_count[b] > u_pair.COORD_DEPTH) begin
          errors++;
          $display("ERROR %s: %0d coordinate reads queued for bank %0d, more than the queue holds", name, u_pair.fetch_count[b], b);
        end
        hint_writes += int'(coord_we[b]);
      end
      if ((scan_run_ce != 0 || scan_hist_ren != 0 || hist_wen != 0) && (lookup_run_ce != 0 || lookup_hist_ren != 0)) begin
        errors++;
        $display("ERROR %s: run scan and lookup both drive the shared memories", name);
      end
      for (int l = 0; l < LANES; l++) begin
        // a lane tests a home only from a valid ring entry, with its candidate's coordinates loaded
        if (u_pair.stage_valid[l] && !u_pair.home_valid[u_pair.stage_ring[l]]) begin
          errors++;
          $display("ERROR %s: lane %0d tests ring entry %0d, which is not valid", name, l, u_pair.stage_ring[l]);
        end
        if (u_pair.stage_valid[l] && !u_pair.slot_loaded[l][u_pair.stage_slot[l]]) begin
          errors++;
          $display("ERROR %s: lane %0d tests slot %0d before its coordinates return", name, l, u_pair.stage_slot[l]);
        end
        if (u_pair.walk_count[l] != 0 && u_pair.slot_loaded[l][u_pair.walk_ptr[l]] && !u_pair.home_valid[u_pair.walk_ring[l]]) begin
          home_waits++;
        end
        if (u_pair.found_count[l] > u_pair.FOUND) begin
          errors++;
          $display("ERROR %s: lane %0d holds %0d close pairs, more than its queue", name, l, u_pair.found_count[l]);
        end
      end

      // a held group stage changes no root but by the union unit's reports
      if (held_before && !(follows(held_home, u_pair.group_home_root) && follows(held_lane, u_pair.group_lane_root))) begin
        errors++;
        $display("ERROR %s: held roots %0d and %0d became %0d and %0d", name, held_home, held_lane, u_pair.group_home_root,
                 u_pair.group_lane_root);
      end
    end
  end

  // the state that the next falling edge checks: snoops of this cycle are applied at the rising edge
  always @(negedge clk) begin
    #1;
    held_before = rst_n && u_pair.group_valid && !u_pair.group_free;
    held_home = u_pair.group_home_root;
    held_lane = u_pair.group_lane_root;
    holds += int'(held_before);
    saw_result = u_pair.snoop_result;
    saw_a = u_pair.snoop_a;
    saw_b = u_pair.snoop_b;
    saw_root = u_pair.snoop_root;
    saw_wb = u_pair.snoop_wb;
    saw_child = u_pair.snoop_child;
    saw_parent = u_pair.snoop_parent;
    saw_take = u_pair.snoop_take;
    saw_lane = u_pair.snoop_lane;
    saw_home = u_pair.snoop_home;
  end

  // tiles
  task automatic add(int i, int x, int y, int z);
    px[i] = 16'(x);
    py[i] = 16'(y);
    pz[i] = 16'(z);
  endtask

  task automatic clear_points();
    for (int i = 0; i < 512; i++) begin
      add(i, 0, 0, 0);
    end
  endtask

  // a point in the cell (cx, cy, cz) at shift 4, anywhere inside it
  task automatic in_cell(int i, int cx, int cy, int cz);
    add(i, 16 * (cx > 127 ? cx - 256 : cx) + $urandom_range(0, 15), 16 * (cy > 127 ? cy - 256 : cy) + $urandom_range(0, 15),
        16 * (cz > 127 ? cz - 256 : cz) + $urandom_range(0, 15));
  endtask

  task automatic make_tile(int kind);
    clear_points();
    shift = 4;
    threshold = 34'(200 + $urandom_range(0, 200));
    case (kind)
      0: begin
        // blobs of a few cells, shifts 3 to 5
        int cx;
        int cy;
        int cz;
        int size;
        points = 64 + $urandom_range(0, 448);
        shift = 3 + $urandom_range(0, 2);
        size = 1 + $urandom_range(0, 7);
        cx = int'($urandom_range(0, 4000)) - 2000;
        cy = int'($urandom_range(0, 4000)) - 2000;
        cz = int'($urandom_range(0, 4000)) - 2000;
        threshold = 34'((1 << (2 * shift)) * (1 + $urandom_range(0, 2)));
        for (int i = 0; i < points; i++) begin
          add(i, cx + $urandom_range(0, size << shift), cy + $urandom_range(0, size << shift), cz + $urandom_range(0, (size << shift) / 2));
        end
      end
      1: begin
        // across the wrap of the cells, 253 to 2 on every axis, and a pair segment at x = 0 and 1
        points = 512;
        for (int i = 0; i < points; i++) begin
          if (i < 64) begin
            in_cell(i, i % 2, 0, 0);
          end else begin
            add(i, int'($urandom_range(0, 95)) - 48, int'($urandom_range(0, 95)) - 48, int'($urandom_range(0, 95)) - 48);
          end
        end
      end
      2: begin
        // one cell of 512 points
        points = 512;
        threshold = 34'(60 + $urandom_range(0, 60));
        for (int i = 0; i < points; i++) begin
          in_cell(i, 7, 9, 11);
        end
      end
      3: begin
        // lone points, with a few pairs of neighbouring cells
        points = 512;
        for (int i = 0; i < points; i++) begin
          in_cell(i, 2 * (i % 8) + (i % 37 == 0 ? 1 : 0), 2 * ((i / 8) % 8), 2 * (i / 64));
        end
      end
      4: begin
        // runs of 15, 16 and 17 points one later the other, and pair segments of 15, 16 and 17
        int i;
        points = 0;
        i = 0;
        for (int c = 0; c < 12; c++) begin
          int size;
          size = 15 + c % 3;
          for (int p = 0; p < size; p++) begin
            in_cell(i, 4 * c, 0, 0);
            i++;
          end
        end
        for (int c = 0; c < 8; c++) begin
          int size;
          size = 15 + c % 3;
          for (int p = 0; p < size; p++) begin
            in_cell(i, 4 * c + (p < size / 2 ? 0 : 1), 1, 0);
            i++;
          end
        end
        while (i < 512) begin
          in_cell(i, $urandom_range(0, 47), $urandom_range(0, 2), $urandom_range(0, 1));
          i++;
        end
        points = 512;
      end
      5: begin
        // dense block for the held request queue
        points = 512;
        for (int i = 0; i < points; i++) begin
          in_cell(i, $urandom_range(0, 5), $urandom_range(0, 5), $urandom_range(0, 3));
        end
      end
      default: begin
        // A home of odd index in cell 10 with nine even-index neighbours in the
        // next z layer and an odd-index candidate in cell 11, behind a row of
        // odd-index points that fills the odd coordinate queue, so that a window
        // of even candidates can be loaded before its home.
        int i;
        int odd;
        int even;
        points = 96;
        odd = 1;
        even = 0;
        for (int p = 0; p < 24; p++) begin
          in_cell(odd, 0, 5, 3);
          odd += 2;
        end
        in_cell(odd, 10, 5, 3);
        odd += 2;
        for (int p = 0; p < 9; p++) begin
          in_cell(even, 9 + p % 3, 4 + p / 3, 4);
          even += 2;
        end
        in_cell(odd, 11, 5, 3);
        odd += 2;
        i = 0;
        while (odd < points) begin
          in_cell(odd, 20 + i % 4, 5, 3);
          odd += 2;
          i++;
        end
        while (even < points) begin
          in_cell(even, 30 + i % 4, 5, 3);
          even += 2;
          i++;
        end
        threshold = 34'(3000);
      end
    endcase
  endtask

  task automatic load_tile();
    int order [$];
    for (int i = 0; i < points; i++) begin
      for (int a = 0; a < 3; a++) begin
        grid[i][a] = cell_of_value(a == 0 ? px[i] : a == 1 ? py[i] : pz[i]);
      end
      order.push_back(i);
    end
    order.sort() with (longint'(morton(8'(grid[item][0]), 8'(grid[item][1]), 8'(grid[item][2]))) * 1024 + longint'(item));
    for (int w = 0; w < 256; w++) begin
      u_key_b0.u_macro.mem[w] = 'x;
      u_key_b1.u_macro.mem[w] = 'x;
      u_run0.u_macro.mem[w] = 'x;
      u_run1.u_macro.mem[w] = 'x;
      u_coord0.u_macro.mem[w] = 'x;
      u_coord1.u_macro.mem[w] = 'x;
      u_parent0.u_macro.mem[w] = {13'd0, 10'd1, 8'(w), 1'b0};
      u_parent1.u_macro.mem[w] = {13'd0, 10'd1, 8'(w), 1'b1};
    end
    for (int w = 0; w < 128; w++) begin
      u_hist0.u_macro.mem[w] = '0;
      u_hist1.u_macro.mem[w] = '0;
    end
    for (int p = 0; p < points; p++) begin
      int i;
      i = order[p];
      sorted[p] = i;
      if (p % 2 == 0) begin
        u_key_b0.u_macro.mem[p / 2] = {1'b0, morton(8'(grid[i][0]), 8'(grid[i][1]), 8'(grid[i][2])), 9'(i)};
      end else begin
        u_key_b1.u_macro.mem[p / 2] = {1'b0, morton(8'(grid[i][0]), 8'(grid[i][1]), 8'(grid[i][2])), 9'(i)};
      end
      if (i % 2 == 0) begin
        u_coord0.u_macro.mem[i / 2] = {7'd0, 9'(i), pz[i], py[i], px[i]};
      end else begin
        u_coord1.u_macro.mem[i / 2] = {7'd0, 9'(i), pz[i], py[i], px[i]};
      end
    end
    for (int i = 0; i < 512; i++) begin
      for (int j = 0; j < 512; j++) begin
        tested[i][j] = 0;
      end
    end
  endtask

  function automatic logic [31:0] parent_word(int i);
    return i % 2 == 0 ? u_parent0.u_macro.mem[i / 2] : u_parent1.u_macro.mem[i / 2];
  endfunction

  // pairs against the relation, labels against a flood fill of the close pairs
  task automatic check_tile();
    int missing;
    int extra;
    int twice;
    int candidates;
    int component [512];
    int members [512];
    int stack [$];
    missing = 0;
    extra = 0;
    twice = 0;
    candidates = 0;
    for (int i = 0; i < points; i++) begin
      component[i] = -1;
      for (int j = i + 1; j < points; j++) begin
        if (candidate(i, j)) begin
          candidates++;
          if (tested[i][j] == 0) begin
            missing++;
            if (missing <= 3) begin
              $display("ERROR %s: pair %0d %0d not tested", name, i, j);
            end
          end else if (tested[i][j] > 1) begin
            twice++;
            if (twice <= 3) begin
              $display("ERROR %s: pair %0d %0d tested %0d times", name, i, j, tested[i][j]);
            end
          end
        end else if (tested[i][j] != 0) begin
          extra++;
          if (extra <= 3) begin
            $display("ERROR %s: pair %0d %0d is no candidate but was tested", name, i, j);
          end
        end
      end
    end
    for (int i = 0; i < points; i++) begin
      if (component[i] < 0) begin
        component[i] = i;
        members[i] = 1;
        stack.push_back(i);
        while (stack.size() > 0) begin
          int a;
          a = stack.pop_back();
          for (int b = 0; b < points; b++) begin
            if (component[b] < 0 && candidate(a, b) && distance(a, b) <= longint'(threshold)) begin
              component[b] = i;
              members[i]++;
              stack.push_back(b);
            end
          end
        end
      end
    end
    for (int i = 0; i < points; i++) begin
      int node;
      int steps;
      node = i;
      steps = 0;
      while (int'(parent_word(node) & 32'h1ff) != node && steps < 600) begin
        node = int'(parent_word(node) & 32'h1ff);
        steps++;
      end
      if (node != component[i] || int'((parent_word(node) >> 9) & 32'h3ff) != members[component[i]]) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR %s: point %0d under %0d size %0d, flood fill gives %0d size %0d", name, i, node,
                   (parent_word(node) >> 9) & 32'h3ff, component[i], members[component[i]]);
        end
      end
    end
    errors += missing + extra + twice;
    $display("%s: %0d points, %0d candidate pairs, %0d tests, %0d missing, %0d twice, %0d extra", name, points, candidates,
             tests, missing, twice, extra);
  endtask

  // done is a pulse, so it is kept until the next tile starts
  logic finished = 1'b0;

  always @(posedge clk) begin
    if (pair_start) begin
      finished <= 1'b0;
    end else if (pair_done) begin
      finished <= 1'b1;
    end
  end

  // The odd coordinate bank is held from a given cycle of the pair phase, so that
  // the homes of that bank return after windows loaded from the even bank.
  int hold_from = -1;
  int last_cycles = 0;
  int hold_cycles = 0;
  int pair_cycle = 0;

  logic holding = 1'b0;

  always @(negedge clk) begin
    pair_cycle = pair_start ? 0 : pair_cycle + 1;
    holding = hold_from >= 0 && pair_cycle >= hold_from && pair_cycle < hold_from + hold_cycles;
  end

  int phase_length;

  task automatic run_tile(int kind, int stalls);
    int timeout;
    int cycles;
    name = $sformatf("tile %0d kind %0d", tiles_run, kind);
    make_tile(kind);
    load_tile();
    tests = 0;
    @(negedge clk);
    point_count = 10'(points);
    scan_start = 1'b1;
    @(negedge clk);
    scan_start = 1'b0;
    timeout = 0;
    while (!scan_done && timeout < 4000) begin
      @(negedge clk);
      timeout++;
    end
    @(negedge clk);
    pair_start = 1'b1;
    @(negedge clk);
    pair_start = 1'b0;
    cycles = 0;
    while (!finished && cycles < 400000) begin
      if (stalls > 0 && $urandom_range(0, 99) < stalls) begin
        stall = 1'b1;
        repeat ($urandom_range(10, 120)) begin
          @(negedge clk);
          cycles++;
          if (finished) begin
            break;
          end
        end
        stall = 1'b0;
      end
      @(negedge clk);
      cycles++;
    end
    stall = 1'b0;
    if (!finished) begin
      errors++;
      $display("ERROR %s: pair phase did not finish", name);
    end
    timeout = 0;
    while (!union_idle && timeout < 10000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (4) @(negedge clk);
    check_tile();
    $display("%s: pair phase %0d cycles", name, cycles);
    last_cycles = cycles;
    tiles_run++;
  endtask

  initial begin
    holds = 0;
    home_waits = 0;
    hint_writes = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    run_tile(1, 0);
    run_tile(3, 0);
    run_tile(4, 0);
    home_waits = 0;
    phase_length = 0;
    force u_pair.fetch_pop[1] = u_pair.fetch_count[1] != 4'd0 && !holding;
    for (int t = 0; t < 64; t++) begin
      // starts spread evenly over the length of the unheld phase, holds of 16 to 72 cycles at
      // eight lanes and longer at fewer, since a lane then reaches a pass's candidates later
      if (t == 4) begin
        phase_length = last_cycles;
      end
      hold_from = t < 4 ? -1 : (t - 4) * phase_length / 60;
      hold_cycles = (16 + 8 * (t % 8)) * 8 / LANES;
      run_tile(6, 0);
    end
    hold_from = -1;
    @(negedge clk);
    release u_pair.fetch_pop[1];
    if (home_waits == 0) begin
      errors++;
      $display("ERROR: no lane waited for a home entry with the odd coordinate bank held");
    end
    $display("FIGURE bank_timing_home_waits %0d", home_waits);
    run_tile(5, 0);
    if (holds != 0) begin
      $display("note: %0d held stages without a stalled union unit", holds);
    end
    holds = 0;
    run_tile(5, 20);
    run_tile(0, 10);
    if (holds == 0) begin
      errors++;
      $display("ERROR: no stage was held while the union unit was stalled");
    end
    run_tile(2, 0);
    for (int t = 0; t < TILES; t++) begin
      run_tile(t % 3 == 2 ? 5 : t % 3 == 1 ? 1 : 0, t % 4 == 3 ? 5 : 0);
    end
    $display("FIGURE held_stages %0d home_waits %0d hint_writes %0d", holds, home_waits, hint_writes);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
