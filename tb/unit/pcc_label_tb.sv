module pcc_label_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // union unit builds the forest, the label unit reads it
  logic       req_valid = 1'b0;
  logic [8:0] req_a = '0;
  logic [8:0] req_b = '0;
  logic       req_ready;
  logic       wb_valid;
  logic [8:0] wb_child;
  logic [8:0] wb_parent;
  logic       union_idle;

  logic       init_start = 1'b0;
  logic       start = 1'b0;
  logic [9:0] point_count = '0;
  logic       read_done;
  logic       init_done;
  logic       busy;
  logic       label_valid;
  logic       label_ready = 1'b0;
  logic [127:0] label_data;
  logic [7:0] label_keep;
  logic       label_last;

  logic [1:0]       union_ce;
  logic [1:0]       union_we;
  logic [1:0][7:0]  union_addr;
  logic [1:0][31:0] union_wdata;
  logic [1:0]       label_ce;
  logic [1:0]       label_we;
  logic [1:0][7:0]  label_addr;
  logic [1:0][31:0] label_wdata;
  logic [1:0][31:0] rdata;
  logic             table_busy;
  logic [1:0]       table_ce;
  logic [1:0]       table_we;
  logic [1:0][7:0]  table_addr;
  logic [1:0][33:0] table_wdata;
  logic [1:0][33:0] table_rdata;

  pcc_union u_union (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_a        (req_a),
    .req_b        (req_b),
    .wb_valid     (wb_valid),
    .wb_child     (wb_child),
    .wb_parent    (wb_parent),
    .idle         (union_idle),
    .parent_ce    (union_ce),
    .parent_we    (union_we),
    .parent_addr  (union_addr),
    .parent_wdata (union_wdata),
    .parent_rdata (rdata)
  );

  pcc_label u_label (
    .clk          (clk),
    .rst_n        (rst_n),
    .init_start   (init_start),
    .start        (start),
    .point_count  (point_count),
    .read_done    (read_done),
    .init_done    (init_done),
    .busy         (busy),
    .table_busy   (table_busy),
    .label_valid  (label_valid),
    .label_ready  (label_ready),
    .label_data   (label_data),
    .label_keep   (label_keep),
    .label_last   (label_last),
    .parent_ce    (label_ce),
    .parent_we    (label_we),
    .parent_addr  (label_addr),
    .parent_wdata (label_wdata),
    .parent_rdata (rdata),
    .table_ce     (table_ce),
    .table_we     (table_we),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_rdata  (table_rdata)
  );

  // run table banks, which hold the labels between the walks and the output
  pcc_sram_256x34 u_table0 (.clk(clk), .ce(table_ce[0]), .we(table_we[0]), .addr(table_addr[0]),
                            .wdata(table_wdata[0]), .rdata(table_rdata[0]));
  pcc_sram_256x34 u_table1 (.clk(clk), .ce(table_ce[1]), .we(table_we[1]), .addr(table_addr[1]),
                            .wdata(table_wdata[1]), .rdata(table_rdata[1]));

  // banks shared as in the slice
  pcc_sram_256x32 u_bank0 (.clk(clk), .ce(union_ce[0] | label_ce[0]), .we(union_we[0] | label_we[0]),
                           .addr(union_addr[0] | label_addr[0]), .wdata(union_wdata[0] | label_wdata[0]), .rdata(rdata[0]));
  pcc_sram_256x32 u_bank1 (.clk(clk), .ce(union_ce[1] | label_ce[1]), .we(union_we[1] | label_we[1]),
                           .addr(union_addr[1] | label_addr[1]), .wdata(union_wdata[1] | label_wdata[1]), .rdata(rdata[1]));

  int   errors = 0;
  int   cycles = 0;
  logic reset_taken = 1'b0;

  always @(posedge clk) begin
    reset_taken <= !rst_n;
  end

  always @(negedge clk) begin
    cycles++;
    if (rst_n && ((union_ce & label_ce) != 2'b00)) begin
      errors++;
      $display("ERROR cycle %0d: both units enable a parent bank", cycles);
    end
    if (rst_n && label_ce == 2'b00 && (label_we != 2'b00 || label_addr != '0 || label_wdata != '0)) begin
      errors++;
      $display("ERROR cycle %0d: label unit drives an idle bank", cycles);
    end
    if (rst_n && table_ce == 2'b00 && (table_we != 2'b00 || table_addr != '0 || table_wdata != '0)) begin
      errors++;
      $display("ERROR cycle %0d: label unit drives an idle run table bank", cycles);
    end
    if (rst_n && table_ce != 2'b00 && !table_busy) begin
      errors++;
      $display("ERROR cycle %0d: run table used without table_busy", cycles);
    end
    if (!rst_n && reset_taken && {label_valid, busy, read_done, init_done, label_ce} !== 6'b0) begin
      errors++;
      $display("ERROR cycle %0d: label controls in reset %b %b %b %b %b", cycles, label_valid, busy,
               read_done, init_done, label_ce);
    end
    if (rst_n && $isunknown({label_valid, busy, table_busy, read_done, init_done, label_ce, label_we, table_ce, table_we})) begin
      errors++;
      $display("ERROR cycle %0d: label control unknown", cycles);
    end
  end

  // pulses
  int read_pulses = 0;
  int init_pulses = 0;
  int read_pulse_cycle = 0;
  int beats_taken = 0;

  always @(negedge clk) begin
    if (rst_n && read_done) begin
      read_pulses++;
      read_pulse_cycle = cycles;
    end
    if (rst_n && init_done) begin
      init_pulses++;
      if (read_pulses == 0) begin
        errors++;
        $display("ERROR cycle %0d: init_done before read_done", cycles);
      end
    end
  end

  // expected labels
  int parent_of [512];
  int expected_root [512];
  int expected_size [512];

  function automatic int find_plain(int x);
    while (parent_of[x] != x) begin
      x = parent_of[x];
    end
    return x;
  endfunction

  task automatic clear_plain();
    for (int i = 0; i < 512; i++) begin
      parent_of[i] = i;
    end
  endtask

  task automatic join_plain(int a, int b);
    int ra;
    int rb;
    ra = find_plain(a);
    rb = find_plain(b);
    if (ra < rb) begin
      parent_of[rb] = ra;
    end else if (rb < ra) begin
      parent_of[ra] = rb;
    end
  endtask

  // labels come from the roots in the banks, which must hold the plain sets
  task automatic expect_from_plain();
    int size [512];
    int owner [512];
    int root;
    int steps;
    for (int i = 0; i < 512; i++) begin
      size[find_plain(i)]++;
      owner[i] = -1;
    end
    for (int i = 0; i < 512; i++) begin
      root = i;
      steps = 0;
      while (int'(word_of(root) & 32'h1ff) != root && steps < 512) begin
        root = int'(word_of(root) & 32'h1ff);
        steps++;
      end
      if (owner[root] < 0) begin
        owner[root] = find_plain(i);
      end
      if (owner[root] != find_plain(i) || int'((word_of(root) >> 9) & 32'h3ff) != size[find_plain(i)]) begin
        errors++;
        $display("ERROR: point %0d has root %0d, not of its plain set", i, root);
      end
      expected_root[i] = root;
      expected_size[i] = size[find_plain(i)];
    end
  endtask

  function automatic logic [31:0] word_of(int i);
    return i % 2 == 0 ? u_bank0.u_macro.mem[i / 2] : u_bank1.u_macro.mem[i / 2];
  endfunction

  task automatic set_word(int i, int size, int parent);
    if (i % 2 == 0) begin
      u_bank0.u_macro.mem[i / 2] = {13'd0, 10'(size), 9'(parent)};
    end else begin
      u_bank1.u_macro.mem[i / 2] = {13'd0, 10'(size), 9'(parent)};
    end
  endtask

  task automatic check_fresh(string name);
    int bad;
    bad = 0;
    for (int i = 0; i < 512; i++) begin
      if (word_of(i) !== {13'd0, 10'd1, 9'(i)}) begin
        bad++;
      end
    end
    if (bad != 0) begin
      errors++;
      $display("ERROR %s: %0d parent words not reinitialized", name, bad);
    end
  endtask

  // union requests through the unit
  task automatic build(int requests, int range, int count);
    int sent;
    int a;
    int b;
    sent = 0;
    clear_plain();
    a = $urandom_range(range - 1) % count;
    b = $urandom_range(range - 1) % count;
    while (sent < requests) begin
      req_valid = 1'b1;
      req_a = 9'(a);
      req_b = 9'(b);
      if (req_ready) begin
        join_plain(a, b);
        sent++;
        a = $urandom_range(range - 1) % count;
        b = $urandom_range(range - 1) % count;
        if ($urandom_range(3) == 0) begin
          b = (a + 1) % count;
        end
      end
      @(negedge clk);
    end
    req_valid = 1'b0;
    while (!union_idle) @(negedge clk);
    expect_from_plain();
  endtask

  // a forest of any shape, parents on either side of a point, sizes only at roots
  task automatic build_any(int count, int clusters);
    int order [$];
    int size [512];
    clear_plain();
    for (int i = 0; i < count; i++) begin
      order.push_back(i);
    end
    order.shuffle();
    for (int k = clusters; k < count; k++) begin
      parent_of[order[k]] = order[$urandom_range(k - 1)];
    end
    for (int i = 0; i < 512; i++) begin
      size[find_plain(i)]++;
    end
    for (int i = 0; i < 512; i++) begin
      expected_root[i] = find_plain(i);
      expected_size[i] = size[find_plain(i)];
      set_word(i, parent_of[i] == i ? size[i] : $urandom_range(1023), parent_of[i]);
    end
  endtask

  // one tile of labels; stall is the chance in percent of ready low, and 100 holds
  // ready low until the walks are over
  int last_read_cycles;
  int last_output_cycles;

  task automatic read_tile(string name, int count, int stall);
    int beat;
    int beats;
    int started;
    bit finished;
    logic [15:0] label;
    logic [15:0] expected;
    beats = count == 0 ? 1 : (count + 7) / 8;
    beat = 0;
    finished = 0;
    read_pulses = 0;
    init_pulses = 0;
    point_count = 10'(count);
    start = 1'b1;
    started = cycles;
    @(negedge clk);
    start = 1'b0;
    while (!finished && cycles - started < 20000) begin
      label_ready = stall == 100 ? read_pulses != 0 : $urandom_range(99) >= stall;
      if (label_valid && read_pulses == 0) begin
        errors++;
        $display("ERROR %s: a beat before the walks are over", name);
      end
      if (label_valid && label_ready) begin
        for (int j = 0; j < 8; j++) begin
          if (label_keep[j] !== (8 * beat + j < count)) begin
            errors++;
            $display("ERROR %s: beat %0d keep %b", name, beat, label_keep);
            break;
          end
          if (8 * beat + j < count) begin
            label = label_data[16*j +: 16];
            expected = {7'(expected_size[8*beat+j] > 127 ? 127 : expected_size[8*beat+j]), 9'(expected_root[8*beat+j])};
            if (label !== expected) begin
              errors++;
              if (errors < 10) begin
                $display("ERROR %s: point %0d label %h expected %h", name, 8 * beat + j, label, expected);
              end
            end
          end
        end
        if (label_last !== (beat == beats - 1)) begin
          errors++;
          $display("ERROR %s: beat %0d last %b", name, beat, label_last);
        end
        beat++;
        last_output_cycles = cycles - read_pulse_cycle;
      end
      @(negedge clk);
      finished = !busy && beat == beats;
    end
    label_ready = 1'b0;
    repeat (2) @(negedge clk);
    if (!finished || read_pulses != 1 || init_pulses != 1 || beat != beats) begin
      errors++;
      $display("ERROR %s: %0d of %0d beats, %0d read_done, %0d init_done", name, beat, beats, read_pulses, init_pulses);
    end
    if (label_valid || busy) begin
      errors++;
      $display("ERROR %s: label unit not at rest", name);
    end
    check_fresh(name);
    last_read_cycles = read_pulse_cycle - started;
    $display("%s: %0d points in %0d beats, reads done after %0d cycles, last beat %0d cycles later", name, count, beats,
             last_read_cycles, last_output_cycles);
    if ((stall == 0 || stall == 100) && last_output_cycles > 2 * beats + 4) begin
      errors++;
      $display("ERROR %s: %0d beats took %0d cycles after the walks", name, beats, last_output_cycles);
    end
  endtask

  task automatic init_only();
    int started;
    init_start = 1'b1;
    init_pulses = 0;
    read_pulses = 1;
    started = cycles;
    @(negedge clk);
    init_start = 1'b0;
    while (!init_done && cycles - started < 1000) @(negedge clk);
    if (!init_done || cycles - started > 260) begin
      errors++;
      $display("ERROR: initialization took %0d cycles", cycles - started);
    end
    @(negedge clk);
    if (busy) begin
      errors++;
      $display("ERROR: busy after init_done");
    end
    check_fresh("init");
  endtask

  initial begin
    int seed;
    int counts [$] = '{512, 1, 7, 8, 9, 100, 511, 0, 300};
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // banks start unknown, so the first initialization comes alone
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    init_only();

    // forests from the union unit
    build(600, 512, 512);
    read_tile("union 512", 512, 0);
    $display("FIGURE label_read_cycles %0d", last_read_cycles);
    build(800, 40, 512);
    read_tile("union clusters", 512, 30);
    foreach (counts[k]) begin
      if (counts[k] > 0) begin
        build(counts[k] * 2, 512, counts[k]);
      end
      read_tile($sformatf("union %0d", counts[k]), counts[k], 20);
    end

    // deep and wide trees of any shape, as a size link rule makes them
    build_any(512, 3);
    read_tile("any 3 trees", 512, 0);
    $display("FIGURE label_read_cycles_deep %0d", last_read_cycles);
    build_any(512, 200);
    read_tile("any 200 trees", 512, 50);
    build_any(77, 5);
    read_tile("any 77 points", 77, 10);

    // back-pressure on the last beats while the banks are reinitialized
    build(300, 512, 512);
    read_tile("slow egress", 512, 95);

    // no output at all until the walks are over, then a beat every two cycles
    build(600, 512, 512);
    read_tile("held egress", 512, 100);
    build(40, 512, 45);
    read_tile("held egress 45", 45, 100);

    // reset in mid-tile, then start in the first cycle after it
    build(300, 100, 512);
    point_count = 10'd512;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (40) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    init_only();
    build(300, 100, 200);
    read_tile("after reset", 200, 10);

    if (errors == 0) begin
      $display("PASS pcc_label_tb");
    end else begin
      $display("FAIL pcc_label_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
