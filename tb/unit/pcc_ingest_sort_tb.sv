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
  logic [1:0]  count_valid;
  logic [1:0][7:0] count_bucket;

  logic        sort_start;
  logic        sort_done;

  logic [1:0]        in_key_a_ce;
  logic [1:0]        in_key_a_we;
  logic [1:0][7:0]   in_key_a_addr;
  logic [1:0][33:0]  in_key_a_wdata;
  logic [1:0]        so_key_a_ce;
  logic [1:0]        so_key_a_we;
  logic [1:0][7:0]   so_key_a_addr;
  logic [1:0][33:0]  so_key_a_wdata;
  logic [1:0][33:0]  key_a_rdata;
  logic [1:0]        key_b_ce;
  logic [1:0]        key_b_we;
  logic [1:0][7:0]   key_b_addr;
  logic [1:0][33:0]  key_b_wdata;
  logic [1:0][33:0]  key_b_rdata;
  logic [1:0]        coord_ce;
  logic [1:0]        coord_we;
  logic [1:0][7:0]   coord_addr;
  logic [1:0][63:0]  coord_wdata;
  logic [1:0][63:0]  unused_coord_rdata;
  logic [1:0]        hist_ren;
  logic [1:0][6:0]   hist_raddr;
  logic [1:0][63:0]  hist_rdata;
  logic [1:0]        hist_wen;
  logic [1:0][6:0]   hist_waddr;
  logic [1:0][63:0]  hist_wdata;
  logic [1:0][63:0]  hist_wmask;

  int          errors;
  int          tiles;
  logic        expect_copy;
  logic        copied;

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
    .done         (sort_done),
    .key_a_ce     (so_key_a_ce),
    .key_a_we     (so_key_a_we),
    .key_a_addr   (so_key_a_addr),
    .key_a_wdata  (so_key_a_wdata),
    .key_a_rdata  (key_a_rdata),
    .key_b_ce     (key_b_ce),
    .key_b_we     (key_b_we),
    .key_b_addr   (key_b_addr),
    .key_b_wdata  (key_b_wdata),
    .key_b_rdata  (key_b_rdata),
    .hist_ren     (hist_ren),
    .hist_raddr   (hist_raddr),
    .hist_rdata   (hist_rdata),
    .hist_wen     (hist_wen),
    .hist_waddr   (hist_waddr),
    .hist_wdata   (hist_wdata),
    .hist_wmask   (hist_wmask)
  );

  pcc_sram_256x34 u_mem_key_a0 (.clk(clk), .ce(in_key_a_ce[0] | so_key_a_ce[0]), .we(in_key_a_we[0] | so_key_a_we[0]),
    .addr(in_key_a_addr[0] | so_key_a_addr[0]), .wdata(in_key_a_wdata[0] | so_key_a_wdata[0]), .rdata(key_a_rdata[0]));
  pcc_sram_256x34 u_mem_key_a1 (.clk(clk), .ce(in_key_a_ce[1] | so_key_a_ce[1]), .we(in_key_a_we[1] | so_key_a_we[1]),
    .addr(in_key_a_addr[1] | so_key_a_addr[1]), .wdata(in_key_a_wdata[1] | so_key_a_wdata[1]), .rdata(key_a_rdata[1]));
  pcc_sram_256x34 u_mem_key_b0 (.clk(clk), .ce(key_b_ce[0]), .we(key_b_we[0]), .addr(key_b_addr[0]),
    .wdata(key_b_wdata[0]), .rdata(key_b_rdata[0]));
  pcc_sram_256x34 u_mem_key_b1 (.clk(clk), .ce(key_b_ce[1]), .we(key_b_we[1]), .addr(key_b_addr[1]),
    .wdata(key_b_wdata[1]), .rdata(key_b_rdata[1]));
  pcc_sram_256x64 u_mem_coord0 (.clk(clk), .ce(coord_ce[0]), .we(coord_we[0]), .addr(coord_addr[0]),
    .wdata(coord_wdata[0]), .rdata(unused_coord_rdata[0]));
  pcc_sram_256x64 u_mem_coord1 (.clk(clk), .ce(coord_ce[1]), .we(coord_we[1]), .addr(coord_addr[1]),
    .wdata(coord_wdata[1]), .rdata(unused_coord_rdata[1]));
  pcc_rf_128x64 u_mem_hist0 (.clk(clk), .ren(hist_ren[0]), .raddr(hist_raddr[0]), .rdata(hist_rdata[0]),
    .wen(hist_wen[0]), .waddr(hist_waddr[0]), .wdata(hist_wdata[0]), .wmask(hist_wmask[0]));
  pcc_rf_128x64 u_mem_hist1 (.clk(clk), .ren(hist_ren[1]), .raddr(hist_raddr[1]), .rdata(hist_rdata[1]),
    .wen(hist_wen[1]), .waddr(hist_waddr[1]), .wdata(hist_wdata[1]), .wmask(hist_wmask[1]));

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // one owner a bank
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((in_key_a_ce & so_key_a_ce) == 2'b00)
        else $error("key buffer A driven by ingest and sort");
    end
  end

  // reference tile
  logic [47:0] point_of [512];
  logic [23:0] key_of [512];
  int          expected_drops;

  // the hash index of the previous tile leaves both register files dirty
  task automatic dirty_hist();
    for (int w = 0; w < 128; w++) begin
      u_mem_hist0.u_macro.mem[w] = {$urandom, $urandom};
      u_mem_hist1.u_macro.mem[w] = {$urandom, $urandom};
    end
  endtask

  task automatic run_tile(input int points, input int keep_pct, input int span, input logic [3:0] shift, input int origin = 0);
    int sent;
    int numbered;
    int ingest_cycles;
    int sort_cycles;
    int order [$];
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
            axis[a] = 16'(origin + $signed($urandom_range(2 * span)) - span);
          end
          point = {axis[2], axis[1], axis[0]};
          beat_point[48*i +: 48] = point;
          if (numbered < 512) begin
            point_of[numbered] = point;
            key_of[numbered] = morton(cell_of(axis[0], shift), cell_of(axis[1], shift), cell_of(axis[2], shift));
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
      $display("tile %0d: %0d points counted, %0d expected", tiles, point_count, numbered);
    end
    if (dropped_count != 8'(expected_drops > 255 ? 255 : expected_drops)) begin
      errors++;
      $display("tile %0d: %0d drops counted, %0d expected", tiles, dropped_count, expected_drops);
    end

    // digit 0 counts, even points in hist0 and odd points in hist1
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
              $display("tile %0d hist%0d bucket %0d: count %0d, expected %0d", tiles, r, 4 * w + f, seen[r], expected[r]);
            end
          end
        end
      end
    end

    // sort, which copies in the third pass exactly when the third digit has one value
    expect_copy = numbered > 0;
    for (int i = 1; i < numbered; i++) begin
      if (key_of[i][23:16] != key_of[0][23:16]) begin
        expect_copy = 1'b0;
      end
    end
    copied = 1'b0;
    sort_start = 1'b1;
    sort_cycles = 0;
    @(posedge clk);
    #1;
    sort_start = 1'b0;
    while (!sort_done) begin
      @(posedge clk);
      sort_cycles++;
      copied |= u_sort.issue_copy;
    end
    if (copied != expect_copy) begin
      errors++;
      $display("tile %0d: third pass copied %0d, expected %0d", tiles, copied, expect_copy);
    end
    #1;

    // stable order by key
    for (int i = 0; i < numbered; i++) begin
      order.push_back(i);
    end
    for (int i = 1; i < numbered; i++) begin
      int j;
      int moving;
      moving = order[i];
      j = i - 1;
      while (j >= 0 && key_of[order[j]] > key_of[moving]) begin
        order[j + 1] = order[j];
        j--;
      end
      order[j + 1] = moving;
    end

    for (int p = 0; p < numbered; p++) begin
      logic [33:0] word;
      word = p[0] ? u_mem_key_b1.u_macro.mem[p >> 1] : u_mem_key_b0.u_macro.mem[p >> 1];
      if (word !== {1'b0, key_of[order[p]], 9'(order[p])}) begin
        errors++;
        if (errors < 10) begin
          $display("tile %0d position %0d: %h, expected key %h index %0d", tiles, p, word, key_of[order[p]], order[p]);
        end
      end
    end
    for (int i = 0; i < numbered; i++) begin
      logic [63:0] word;
      word = i[0] ? u_mem_coord1.u_macro.mem[i >> 1] : u_mem_coord0.u_macro.mem[i >> 1];
      if (word !== {7'd0, 9'(i), point_of[i]}) begin
        errors++;
        if (errors < 10) begin
          $display("tile %0d point %0d: coordinate word %h", tiles, i, word);
        end
      end
    end
    if (numbered > 0) begin
      for (int w = 0; w < 128; w++) begin
        if (u_mem_hist0.u_macro.mem[w] !== 64'd0 || u_mem_hist1.u_macro.mem[w] !== 64'd0) begin
          errors++;
          if (errors < 10) begin
            $display("tile %0d: register file word %0d not clear", tiles, w);
          end
        end
      end
    end
    $display("FIGURE tile %0d points %0d drops %0d ingest_cycles %0d sort_cycles %0d",
             tiles, numbered, expected_drops, ingest_cycles, sort_cycles);
    tiles++;
    accept = 1'b0;
    repeat ($urandom_range(3)) @(posedge clk);
    #1;
  endtask

  initial begin
    errors = 0;
    tiles = 0;
    accept = 1'b0;
    beat_valid = 1'b0;
    beat_point = '0;
    beat_keep = 4'd0;
    beat_last = 1'b0;
    cfg_shift = 4'd4;
    sort_start = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    dirty_hist();
    run_tile(512, 100, 2000, 4'd4);
    dirty_hist();
    run_tile(512, 100, 30000, 4'd0);
    dirty_hist();
    run_tile(300, 70, 100, 4'd3);
    run_tile(1, 50, 100, 4'd2);
    run_tile(0, 50, 100, 4'd2);
    dirty_hist();
    run_tile(600, 90, 500, 4'd5);
    run_tile(512, 100, 20, 4'd1);
    dirty_hist();
    run_tile(512, 100, 3, 4'd0);
    // one value of the third digit, so the third pass is a copy
    dirty_hist();
    run_tile(512, 100, 100, 4'd4, 1400);
    dirty_hist();
    run_tile(129, 100, 100, 4'd4, 1400);
    run_tile(2, 100, 100, 4'd4, 1400);
    dirty_hist();
    run_tile(301, 80, 10, 4'd0, 1300);
    // two values of the third digit
    dirty_hist();
    run_tile(512, 100, 100, 4'd4, 1024);
    for (int t = 0; t < 6; t++) begin
      dirty_hist();
      run_tile($urandom_range(512), $urandom_range(40, 100), $urandom_range(1, 20000), 4'($urandom_range(15)));
    end

    $display("pcc_ingest_sort_tb: %0d tiles", tiles);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("pcc_ingest_sort_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
