module pcc_ingest_sort_tb;
  import pcc_pkg::*;

  logic        clk;
  logic        rst_n;

  logic        accept;
  logic        beat_valid;
  logic        beat_ready;
  logic [191:0] beat_point;
  logic [3:0]  beat_keep;
  logic        beat_last;
  logic [3:0]  cfg_shift;

  logic        tile_start;
  logic        ingest_done;
  logic [9:0]  point_count;
  logic [7:0]  dropped_count;
  logic [2:0][7:0] cell_move;
  logic [1:0]  count_valid;
  logic [1:0][7:0] count_bucket;

  logic        sort_start;
  logic        sort_done;
  logic        keys_in_a;

  logic        scan_start;
  logic        scan_done;
  logic [9:0]  run_count;
  logic [1:0][6:0] spill;

  logic [1:0]        in_key_a_ce;
  logic [1:0]        in_key_a_we;
  logic [1:0][7:0]   in_key_a_addr;
  logic [1:0][33:0]  in_key_a_wdata;
  logic [1:0]        so_key_a_ce;
  logic [1:0]        so_key_a_we;
  logic [1:0][7:0]   so_key_a_addr;
  logic [1:0][33:0]  so_key_a_wdata;
  logic [1:0]        so_key_b_ce;
  logic [1:0]        so_key_b_we;
  logic [1:0][7:0]   so_key_b_addr;
  logic [1:0][33:0]  so_key_b_wdata;
  logic [1:0]        sc_key_ce;
  logic [1:0][7:0]   sc_key_addr;
  logic [1:0]        key_a_ce;
  logic [1:0]        key_a_we;
  logic [1:0][7:0]   key_a_addr;
  logic [1:0][33:0]  key_a_wdata;
  logic [1:0][33:0]  key_a_rdata;
  logic [1:0]        key_b_ce;
  logic [1:0]        key_b_we;
  logic [1:0][7:0]   key_b_addr;
  logic [1:0][33:0]  key_b_wdata;
  logic [1:0][33:0]  key_b_rdata;
  logic [1:0][33:0]  sorted_rdata;
  logic [1:0]        coord_ce;
  logic [1:0]        coord_we;
  logic [1:0][7:0]   coord_addr;
  logic [1:0][63:0]  coord_wdata;
  logic [1:0][63:0]  unused_coord_rdata;
  logic [1:0]        run_ce;
  logic [1:0]        run_we;
  logic [1:0][7:0]   run_addr;
  logic [1:0][33:0]  run_wdata;
  logic [1:0][33:0]  run_rdata;
  logic [1:0]        so_hist_ren;
  logic [1:0][6:0]   so_hist_raddr;
  logic [1:0]        so_hist_wen;
  logic [1:0][6:0]   so_hist_waddr;
  logic [1:0][63:0]  so_hist_wdata;
  logic [1:0][63:0]  so_hist_wmask;
  logic [1:0]        sc_hist_ren;
  logic [1:0][6:0]   sc_hist_raddr;
  logic [1:0]        sc_hist_wen;
  logic [1:0][6:0]   sc_hist_waddr;
  logic [1:0][63:0]  sc_hist_wdata;
  logic [1:0][63:0]  sc_hist_wmask;
  logic [1:0][63:0]  hist_rdata;

  int          errors;
  int          tiles;
  int          skipped_tiles;
  int          moved_tiles;

  pcc_ingest u_ingest (
    .clk           (clk),
    .rst_n         (rst_n),
    .accept        (accept),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_point    (beat_point),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .cfg_shift     (cfg_shift),
    .tile_start    (tile_start),
    .done          (ingest_done),
    .point_count   (point_count),
    .dropped_count (dropped_count),
    .cell_move     (cell_move),
    .count_valid   (count_valid),
    .count_bucket  (count_bucket),
    .key_a_ce      (in_key_a_ce),
    .key_a_we      (in_key_a_we),
    .key_a_addr    (in_key_a_addr),
    .key_a_wdata   (in_key_a_wdata),
    .coord_ce      (coord_ce),
    .coord_we      (coord_we),
    .coord_addr    (coord_addr),
    .coord_wdata   (coord_wdata)
  );

  pcc_sort u_sort (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_start   (tile_start),
    .count_valid  (count_valid),
    .count_bucket (count_bucket),
    .start        (sort_start),
    .point_count  (point_count),
    .cell_move    (cell_move),
    .done         (sort_done),
    .keys_in_a    (keys_in_a),
    .key_a_ce     (so_key_a_ce),
    .key_a_we     (so_key_a_we),
    .key_a_addr   (so_key_a_addr),
    .key_a_wdata  (so_key_a_wdata),
    .key_a_rdata  (key_a_rdata),
    .key_b_ce     (so_key_b_ce),
    .key_b_we     (so_key_b_we),
    .key_b_addr   (so_key_b_addr),
    .key_b_wdata  (so_key_b_wdata),
    .key_b_rdata  (key_b_rdata),
    .hist_ren     (so_hist_ren),
    .hist_raddr   (so_hist_raddr),
    .hist_rdata   (hist_rdata),
    .hist_wen     (so_hist_wen),
    .hist_waddr   (so_hist_waddr),
    .hist_wdata   (so_hist_wdata),
    .hist_wmask   (so_hist_wmask)
  );

  pcc_run_scan u_scan (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (scan_start),
    .point_count (point_count),
    .cell_move   (cell_move),
    .done        (scan_done),
    .run_count   (run_count),
    .spill       (spill),
    .key_ce      (sc_key_ce),
    .key_addr    (sc_key_addr),
    .key_rdata   (sorted_rdata),
    .run_ce      (run_ce),
    .run_we      (run_we),
    .run_addr    (run_addr),
    .run_wdata   (run_wdata),
    .run_rdata   (run_rdata),
    .hist_ren    (sc_hist_ren),
    .hist_raddr  (sc_hist_raddr),
    .hist_rdata  (hist_rdata),
    .hist_wen    (sc_hist_wen),
    .hist_waddr  (sc_hist_waddr),
    .hist_wdata  (sc_hist_wdata),
    .hist_wmask  (sc_hist_wmask)
  );

  // the slice's routing of the sorted-key reads
  assign sorted_rdata = keys_in_a ? key_a_rdata : key_b_rdata;
  assign key_a_ce = in_key_a_ce | so_key_a_ce | (keys_in_a ? sc_key_ce : 2'b00);
  assign key_a_we = in_key_a_we | so_key_a_we;
  assign key_a_addr = in_key_a_addr | so_key_a_addr | (keys_in_a ? sc_key_addr : '0);
  assign key_a_wdata = in_key_a_wdata | so_key_a_wdata;
  assign key_b_ce = so_key_b_ce | (keys_in_a ? 2'b00 : sc_key_ce);
  assign key_b_we = so_key_b_we;
  assign key_b_addr = so_key_b_addr | (keys_in_a ? '0 : sc_key_addr);
  assign key_b_wdata = so_key_b_wdata;

  pcc_sram_256x34 u_mem_key_a0 (.clk(clk), .ce(key_a_ce[0]), .we(key_a_we[0]), .addr(key_a_addr[0]),
    .wdata(key_a_wdata[0]), .rdata(key_a_rdata[0]));
  pcc_sram_256x34 u_mem_key_a1 (.clk(clk), .ce(key_a_ce[1]), .we(key_a_we[1]), .addr(key_a_addr[1]),
    .wdata(key_a_wdata[1]), .rdata(key_a_rdata[1]));
  pcc_sram_256x34 u_mem_key_b0 (.clk(clk), .ce(key_b_ce[0]), .we(key_b_we[0]), .addr(key_b_addr[0]),
    .wdata(key_b_wdata[0]), .rdata(key_b_rdata[0]));
  pcc_sram_256x34 u_mem_key_b1 (.clk(clk), .ce(key_b_ce[1]), .we(key_b_we[1]), .addr(key_b_addr[1]),
    .wdata(key_b_wdata[1]), .rdata(key_b_rdata[1]));
  pcc_sram_256x64 u_mem_coord0 (.clk(clk), .ce(coord_ce[0]), .we(coord_we[0]), .addr(coord_addr[0]),
    .wdata(coord_wdata[0]), .rdata(unused_coord_rdata[0]));
  pcc_sram_256x64 u_mem_coord1 (.clk(clk), .ce(coord_ce[1]), .we(coord_we[1]), .addr(coord_addr[1]),
    .wdata(coord_wdata[1]), .rdata(unused_coord_rdata[1]));
  pcc_sram_256x34 u_mem_run0 (.clk(clk), .ce(run_ce[0]), .we(run_we[0]), .addr(run_addr[0]),
    .wdata(run_wdata[0]), .rdata(run_rdata[0]));
  pcc_sram_256x34 u_mem_run1 (.clk(clk), .ce(run_ce[1]), .we(run_we[1]), .addr(run_addr[1]),
    .wdata(run_wdata[1]), .rdata(run_rdata[1]));
  pcc_rf_128x64 u_mem_hist0 (.clk(clk), .ren(so_hist_ren[0] | sc_hist_ren[0]),
    .raddr(so_hist_raddr[0] | sc_hist_raddr[0]), .rdata(hist_rdata[0]), .wen(so_hist_wen[0] | sc_hist_wen[0]),
    .waddr(so_hist_waddr[0] | sc_hist_waddr[0]), .wdata(so_hist_wdata[0] | sc_hist_wdata[0]),
    .wmask(so_hist_wmask[0] | sc_hist_wmask[0]));
  pcc_rf_128x64 u_mem_hist1 (.clk(clk), .ren(so_hist_ren[1] | sc_hist_ren[1]),
    .raddr(so_hist_raddr[1] | sc_hist_raddr[1]), .rdata(hist_rdata[1]), .wen(so_hist_wen[1] | sc_hist_wen[1]),
    .waddr(so_hist_waddr[1] | sc_hist_waddr[1]), .wdata(so_hist_wdata[1] | sc_hist_wdata[1]),
    .wmask(so_hist_wmask[1] | sc_hist_wmask[1]));

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // bank rules
  logic            held;
  logic            held_in_a;
  logic [2:0][7:0] held_move;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        assert ($countones({in_key_a_ce[bank], so_key_a_ce[bank], keys_in_a && sc_key_ce[bank]}) <= 1)
          else $error("key buffer A bank %0d has two owners", bank);
        assert (!(so_key_b_ce[bank] && !keys_in_a && sc_key_ce[bank]))
          else $error("key buffer B bank %0d has two owners", bank);
        assert (!(keys_in_a && key_a_we[bank]))
          else $error("key buffer A bank %0d written while it holds the sorted keys", bank);
        assert (!((so_hist_ren[bank] | so_hist_wen[bank]) && (sc_hist_ren[bank] | sc_hist_wen[bank])))
          else $error("register file %0d has two owners", bank);
      end
      if (held) begin
        assert (keys_in_a == held_in_a && cell_move == held_move)
          else $error("buffer flag or move changed before the next tile");
      end
    end
  end

  // the flag and the move hold from the end of the sort until the next tile starts
  always @(posedge clk) begin
    if (!rst_n || tile_start) begin
      held <= 1'b0;
    end else if (sort_done) begin
      held <= 1'b1;
      held_in_a <= keys_in_a;
      held_move <= cell_move;
    end
  end

  // reference tile
  logic [47:0]     point_of [512];
  logic [2:0][7:0] cell_of_point [512];
  logic [23:0]     key_of [512];
  logic [23:0]     moved_of [512];
  logic [2:0][7:0] move;
  int              expected_drops;

  // box of each axis, and the tile's first points if they are given
  int          box_low [3];
  int          box_high [3];
  logic [47:0] lead_points [$];

  // the hash index of the previous tile leaves both register files dirty
  task automatic dirty_hist();
    for (int w = 0; w < 128; w++) begin
      u_mem_hist0.u_macro.mem[w] = {$urandom, $urandom};
      u_mem_hist1.u_macro.mem[w] = {$urandom, $urandom};
    end
  endtask

  // bucket and tag of a key, bit by bit from the hash masks
  function automatic int hash_of(logic [23:0] key);
    int value = 0;
    for (int i = 0; i < 14; i++) begin
      value |= int'(^(key & RUN_HASH_MASK[i])) << i;
    end
    return value;
  endfunction

  // lowest signed offset from the first point, then rounded down to keep digit 0
  task automatic reference_move(input int count);
    int low [3];
    for (int a = 0; a < 3; a++) begin
      low[a] = 0;
      for (int i = 0; i < count; i++) begin
        int offset;
        offset = int'($signed(8'(cell_of_point[i][a] - cell_of_point[0][a])));
        if (offset < low[a]) begin
          low[a] = offset;
        end
      end
      move[a] = 8'(int'(cell_of_point[0][a]) + low[a]);
    end
    move[0][2:0] = 3'd0;
    move[1][2:0] = 3'd0;
    move[2][1:0] = 2'd0;
    for (int i = 0; i < count; i++) begin
      moved_of[i] = morton(cell_of_point[i][0] - move[0], cell_of_point[i][1] - move[1], cell_of_point[i][2] - move[2]);
    end
  endtask

  task automatic run_tile(input string name, input int points, input int keep_pct, input logic [3:0] shift);
    int sent;
    int numbered;
    int ingest_cycles;
    int sort_cycles;
    int scan_cycles;
    int expected_cycles;
    int runs;
    int order [$];
    int run_position [$];
    bit expect_skip;
    logic [3:0] keep;
    logic [47:0] point;
    logic [15:0] axis [3];

    // beats
    sent = 0;
    numbered = 0;
    expected_drops = 0;
    ingest_cycles = 0;
    // the ring node commits the tile's shift in the cycle after the first beat
    cfg_shift = 4'($urandom);
    accept = 1'b1;
    do begin
      keep = 4'd0;
      for (int i = 0; i < 4; i++) begin
        if (sent < points && $urandom_range(99) < keep_pct) begin
          keep[i] = 1'b1;
          for (int a = 0; a < 3; a++) begin
            axis[a] = 16'(box_low[a] + int'($urandom_range(box_high[a] - box_low[a])));
          end
          point = {axis[2], axis[1], axis[0]};
          if (sent < lead_points.size()) begin
            point = lead_points[sent];
          end
          beat_point[48*i +: 48] = point;
          if (numbered < 512) begin
            point_of[numbered] = point;
            for (int a = 0; a < 3; a++) begin
              cell_of_point[numbered][a] = cell_of(point[16*a +: 16], shift);
            end
            key_of[numbered] = morton(cell_of_point[numbered][0], cell_of_point[numbered][1], cell_of_point[numbered][2]);
            numbered++;
          end else begin
            expected_drops++;
          end
          sent++;
        end else begin
          beat_point[48*i +: 48] = 48'({$urandom, $urandom});
        end
      end
      beat_keep = keep;
      beat_last = sent >= points && $urandom_range(3) != 0;
      beat_valid = 1'b1;
      do begin
        @(posedge clk);
        ingest_cycles++;
      end while (!beat_ready);
      #1;
      beat_valid = 1'b0;
      beat_point = '0;
      beat_keep = 4'd0;
      cfg_shift = shift;
    end while (!beat_last);

    while (!ingest_done) begin
      @(posedge clk);
      ingest_cycles++;
    end
    #1;
    if (point_count != 10'(numbered)) begin
      errors++;
      $display("%s: %0d points counted, %0d expected", name, point_count, numbered);
    end
    if (dropped_count != 8'(expected_drops > 255 ? 255 : expected_drops)) begin
      errors++;
      $display("%s: %0d drops counted, %0d expected", name, dropped_count, expected_drops);
    end

    // digit 0 counts of the unmoved keys, even points in hist0 and odd points in hist1
    repeat (3) @(posedge clk);
    #1;
    for (int w = 0; w < 64; w++) begin
      for (int f = 0; f < 4; f++) begin
        int expected [2];
        logic [15:0] seen [2];
        expected[0] = 0;
        expected[1] = 0;
        for (int i = 0; i < numbered; i++) begin
          if (key_of[i][7:0] == 8'(4 * w + f)) begin
            expected[i % 2]++;
          end
        end
        seen[0] = u_sort.g_rmw[0].u_rmw.written[w] ? u_mem_hist0.u_macro.mem[w][16*f +: 16] : 16'd0;
        seen[1] = u_sort.g_rmw[1].u_rmw.written[w] ? u_mem_hist1.u_macro.mem[w][16*f +: 16] : 16'd0;
        for (int r = 0; r < 2; r++) begin
          if (seen[r] !== 16'(expected[r])) begin
            errors++;
            if (errors < 10) begin
              $display("%s hist%0d bucket %0d: count %0d, expected %0d", name, r, 4 * w + f, seen[r], expected[r]);
            end
          end
        end
      end
    end

    // move
    reference_move(numbered);
    if (numbered > 0 && cell_move !== move) begin
      errors++;
      $display("%s: move %0d %0d %0d, expected %0d %0d %0d", name, cell_move[0], cell_move[1], cell_move[2],
               move[0], move[1], move[2]);
    end
    if (numbered > 0 && move != '0) begin
      moved_tiles++;
    end

    // sort, which skips its third pass exactly when the moved third digit has one value
    expect_skip = numbered > 0;
    for (int i = 1; i < numbered; i++) begin
      if (moved_of[i][23:16] != moved_of[0][23:16]) begin
        expect_skip = 1'b0;
      end
    end
    sort_start = 1'b1;
    sort_cycles = 0;
    @(posedge clk);
    #1;
    sort_start = 1'b0;
    while (!sort_done) begin
      @(posedge clk);
      sort_cycles++;
    end
    #1;
    if (keys_in_a !== expect_skip) begin
      errors++;
      $display("%s: keys_in_a %0d, expected %0d", name, keys_in_a, expect_skip);
    end
    if (expect_skip) begin
      skipped_tiles++;
    end

    // two passes and a clear of 64 words, or three passes and a clear of 32
    if (numbered == 0) begin
      expected_cycles = 0;
    end else if (expect_skip) begin
      expected_cycles = 2 * numbered + 202;
    end else begin
      expected_cycles = 3 * numbered + 236;
    end
    if (sort_cycles != expected_cycles) begin
      errors++;
      $display("%s: sort took %0d cycles, expected %0d", name, sort_cycles, expected_cycles);
    end
    if (numbered == 512 && sort_cycles > (expect_skip ? 1229 : 1772)) begin
      errors++;
      $display("%s: sort of a full tile took %0d cycles", name, sort_cycles);
    end

    // stable order by moved key
    for (int i = 0; i < numbered; i++) begin
      order.push_back(i);
    end
    for (int i = 1; i < numbered; i++) begin
      int j;
      int moving;
      moving = order[i];
      j = i - 1;
      while (j >= 0 && moved_of[order[j]] > moved_of[moving]) begin
        order[j + 1] = order[j];
        j--;
      end
      order[j + 1] = moving;
    end

    for (int p = 0; p < numbered; p++) begin
      logic [33:0] word;
      if (keys_in_a) begin
        word = p[0] ? u_mem_key_a1.u_macro.mem[p >> 1] : u_mem_key_a0.u_macro.mem[p >> 1];
      end else begin
        word = p[0] ? u_mem_key_b1.u_macro.mem[p >> 1] : u_mem_key_b0.u_macro.mem[p >> 1];
      end
      if (word !== {1'b0, moved_of[order[p]], 9'(order[p])}) begin
        errors++;
        if (errors < 10) begin
          $display("%s position %0d: %h, expected key %h index %0d", name, p, word, moved_of[order[p]], order[p]);
        end
      end
    end
    for (int i = 0; i < numbered; i++) begin
      logic [63:0] word;
      word = i[0] ? u_mem_coord1.u_macro.mem[i >> 1] : u_mem_coord0.u_macro.mem[i >> 1];
      if (word !== {7'd0, 9'(i), point_of[i]}) begin
        errors++;
        if (errors < 10) begin
          $display("%s point %0d: coordinate word %h", name, i, word);
        end
      end
    end
    if (numbered > 0) begin
      for (int w = 0; w < 128; w++) begin
        if (u_mem_hist0.u_macro.mem[w] !== 64'd0 || u_mem_hist1.u_macro.mem[w] !== 64'd0) begin
          errors++;
          if (errors < 10) begin
            $display("%s: register file word %0d not clear", name, w);
          end
        end
      end
    end

    // run scan from the buffer that the sort names
    scan_cycles = 0;
    if (numbered > 0) begin
      scan_start = 1'b1;
      @(posedge clk);
      #1;
      scan_start = 1'b0;
      while (!scan_done) begin
        @(posedge clk);
        scan_cycles++;
      end
      #1;

      for (int p = 0; p < numbered; p++) begin
        if (p == 0 || moved_of[order[p]] != moved_of[order[p - 1]]) begin
          run_position.push_back(p);
        end
      end
      runs = run_position.size();
      if (run_count != 10'(runs)) begin
        errors++;
        $display("%s: %0d runs, expected %0d", name, run_count, runs);
      end
      for (int r = 0; r < runs; r++) begin
        logic [33:0] word;
        word = r[0] ? u_mem_run1.u_macro.mem[r >> 1] : u_mem_run0.u_macro.mem[r >> 1];
        if (word !== {1'b0, moved_of[order[run_position[r]]], 9'(run_position[r])}) begin
          errors++;
          if (errors < 10) begin
            $display("%s run %0d: %h, expected key %h start %0d", name, r, word, moved_of[order[run_position[r]]],
                     run_position[r]);
          end
        end
      end
      check_index(name, runs, order, run_position);
    end

    $display("FIGURE %s points %0d drops %0d move %0d %0d %0d keys_in_a %0d ingest_cycles %0d sort_cycles %0d scan_cycles %0d",
             name, numbered, expected_drops, move[0], move[1], move[2], keys_in_a, ingest_cycles, sort_cycles, scan_cycles);
    tiles++;
    accept = 1'b0;
    lead_points.delete();
    repeat ($urandom_range(3)) @(posedge clk);
    #1;
  endtask

  // Every run sits in the bucket of its unmoved cell or behind full words of
  // that file, within the reported spill, exactly once.
  task automatic check_index(input string name, input int runs, input int order [$], input int run_position [$]);
    int seen [512];
    for (int r = 0; r < 512; r++) begin
      seen[r] = 0;
    end
    for (int f = 0; f < 2; f++) begin
      for (int w = 0; w < 128; w++) begin
        logic [63:0] word;
        word = (f == 0) ? u_mem_hist0.u_macro.mem[w] : u_mem_hist1.u_macro.mem[w];
        for (int s = 0; s < 4; s++) begin
          logic [15:0] field;
          field = word[16*s +: 16];
          if (field[15]) begin
            int r;
            int hash;
            int position;
            r = int'(field[14:6]);
            hash = r < runs ? hash_of(key_of[order[run_position[r]]]) : 0;
            if (r >= runs || int'(field[5:0]) != (hash >> 8) || (hash & 1) != f) begin
              errors++;
              if (errors < 10) begin
                $display("%s index: field %h in file %0d word %0d is not the unmoved hash of its run", name, field, f, w);
              end
            end else begin
              seen[r]++;
              position = (hash & 255) >> 1;
              if (((w - position) & 127) > int'(spill[f])) begin
                errors++;
                $display("%s index: run %0d lies %0d words past its bucket, spill %0d", name, r, (w - position) & 127,
                         spill[f]);
              end
              while (position != w) begin
                logic [63:0] earlier;
                earlier = (f == 0) ? u_mem_hist0.u_macro.mem[position] : u_mem_hist1.u_macro.mem[position];
                if (!(earlier[15] && earlier[31] && earlier[47] && earlier[63])) begin
                  errors++;
                  $display("%s index: run %0d in word %0d passes word %0d that is not full", name, r, w, position);
                  break;
                end
                position = (position + 1) & 127;
              end
            end
          end
        end
      end
    end
    for (int r = 0; r < runs; r++) begin
      if (seen[r] != 1) begin
        errors++;
        if (errors < 10) begin
          $display("%s index: run %0d found %0d times", name, r, seen[r]);
        end
      end
    end
  endtask

  // a box of cells on each axis at a shift, as coordinates
  task automatic cell_box(input logic [3:0] shift, input int x_low, input int x_high, input int y_low, input int y_high,
                          input int z_low, input int z_high);
    box_low[0] = x_low << shift;
    box_high[0] = ((x_high + 1) << shift) - 1;
    box_low[1] = y_low << shift;
    box_high[1] = ((y_high + 1) << shift) - 1;
    box_low[2] = z_low << shift;
    box_high[2] = ((z_high + 1) << shift) - 1;
  endtask

  task automatic lead_cell(input logic [3:0] shift, input int x, input int y, input int z);
    lead_points.push_back({16'(z << shift), 16'(y << shift), 16'(x << shift)});
  endtask

  task automatic span_tile(input int points, input int keep_pct, input int span, input logic [3:0] shift,
                           input int origin = 0);
    for (int a = 0; a < 3; a++) begin
      box_low[a] = origin - span;
      box_high[a] = origin + span;
    end
    run_tile($sformatf("tile %0d", tiles), points, keep_pct, shift);
  endtask

  initial begin
    errors = 0;
    tiles = 0;
    skipped_tiles = 0;
    moved_tiles = 0;
    accept = 1'b0;
    beat_valid = 1'b0;
    beat_point = '0;
    beat_keep = 4'd0;
    beat_last = 1'b0;
    cfg_shift = 4'd4;
    sort_start = 1'b0;
    scan_start = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    dirty_hist();
    span_tile(512, 100, 2000, 4'd4);
    dirty_hist();
    span_tile(512, 100, 30000, 4'd0);
    dirty_hist();
    span_tile(300, 70, 100, 4'd3);
    span_tile(1, 50, 100, 4'd2);
    span_tile(0, 50, 100, 4'd2);
    dirty_hist();
    span_tile(600, 90, 500, 4'd5);
    span_tile(512, 100, 20, 4'd1);
    dirty_hist();
    span_tile(512, 100, 3, 4'd0);
    dirty_hist();
    span_tile(512, 100, 100, 4'd4, 1400);
    dirty_hist();
    span_tile(129, 100, 100, 4'd4, 1400);
    span_tile(2, 100, 100, 4'd4, 1400);
    dirty_hist();
    span_tile(301, 80, 10, 4'd0, 1300);
    dirty_hist();
    span_tile(512, 100, 100, 4'd4, 1024);

    // a scan that starts at the tile's low edge in y, which a move at the first point would take out of one value
    dirty_hist();
    cell_box(4'd4, 100, 107, 64, 83, 20, 23);
    lead_cell(4'd4, 103, 64, 21);
    run_tile("edge y", 512, 100, 4'd4);

    // first point at the high corner, then in the middle, of the same box
    dirty_hist();
    cell_box(4'd4, 100, 107, 64, 83, 20, 23);
    lead_cell(4'd4, 107, 83, 23);
    run_tile("high corner", 512, 100, 4'd4);
    cell_box(4'd4, 100, 107, 64, 83, 20, 23);
    lead_cell(4'd4, 104, 70, 22);
    run_tile("middle", 512, 100, 4'd4);

    // The move rounds down by up to 7 cells in x and y and 3 in z, so 57 cells
    // in x, 25 in y and 29 in z still skip, and one more row in y does not.
    dirty_hist();
    cell_box(4'd2, 47, 103, 15, 39, 71, 99);
    lead_cell(4'd2, 80, 39, 71);
    run_tile("widest", 512, 100, 4'd2);
    cell_box(4'd2, 47, 103, 15, 40, 71, 99);
    lead_cell(4'd2, 80, 39, 71);
    run_tile("one row more", 512, 100, 4'd2);

    // across cells 255 and 0 on every axis, first point on either side of the wrap
    dirty_hist();
    cell_box(4'd0, 250, 265, 245, 260, 252, 262);
    lead_cell(4'd0, 258, 250, 255);
    run_tile("wrap", 512, 100, 4'd0);
    cell_box(4'd3, 240, 270, 230, 262, 248, 266);
    lead_cell(4'd3, 250, 260, 0);
    run_tile("wrap wide", 512, 100, 4'd3);

    // a first point far from the rest, with offsets down to -128
    dirty_hist();
    cell_box(4'd0, 72, 200, 10, 30, 100, 110);
    lead_cell(4'd0, 200, 20, 100);
    run_tile("far first", 512, 100, 4'd0);

    // two new lowest cells in one cycle, the lower one second
    dirty_hist();
    cell_box(4'd4, 100, 107, 72, 90, 20, 23);
    lead_cell(4'd4, 104, 90, 23);
    lead_cell(4'd4, 104, 90, 23);
    lead_cell(4'd4, 101, 80, 22);
    lead_cell(4'd4, 100, 64, 20);
    run_tile("pair below", 512, 100, 4'd4);

    // too tall for one value of the third digit
    dirty_hist();
    cell_box(4'd4, 100, 107, 64, 103, 20, 23);
    lead_cell(4'd4, 103, 80, 21);
    run_tile("tall", 512, 100, 4'd4);

    // short tiles that skip, then a full tile that does not, back to back
    dirty_hist();
    cell_box(4'd1, 30, 36, 200, 210, 5, 9);
    lead_cell(4'd1, 33, 205, 7);
    run_tile("short", 200, 60, 4'd1);
    cell_box(4'd1, 30, 36, 200, 210, 5, 9);
    run_tile("single", 1, 100, 4'd1);
    cell_box(4'd0, 0, 255, 0, 255, 0, 255);
    run_tile("whole range", 512, 100, 4'd0);

    for (int t = 0; t < 6; t++) begin
      dirty_hist();
      span_tile($urandom_range(512), $urandom_range(40, 100), $urandom_range(1, 20000), 4'($urandom_range(15)));
    end
    for (int t = 0; t < 4; t++) begin
      int x;
      int y;
      int z;
      x = $urandom_range(255);
      y = $urandom_range(255);
      z = $urandom_range(255);
      dirty_hist();
      cell_box(4'd3, x, x + $urandom_range(32), y, y + $urandom_range(24), z, z + $urandom_range(24));
      run_tile($sformatf("box %0d", t), $urandom_range(1, 512), $urandom_range(40, 100), 4'd3);
    end

    $display("pcc_ingest_sort_tb: %0d tiles, %0d moved, %0d with the third pass skipped", tiles, moved_tiles,
             skipped_tiles);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("pcc_ingest_sort_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
