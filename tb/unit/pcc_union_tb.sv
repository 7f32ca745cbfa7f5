module pcc_union_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic       req_valid = 1'b0;
  logic [8:0] req_a = '0;
  logic [8:0] req_b = '0;

  // design and reference, each with its own pair of parent banks
  logic             dut_req_ready;
  logic             dut_wb_valid;
  logic [8:0]       dut_wb_child;
  logic [8:0]       dut_wb_parent;
  logic             dut_result_valid;
  logic [8:0]       dut_result_a;
  logic [8:0]       dut_result_b;
  logic [8:0]       dut_result_root;
  logic             dut_idle;
  logic [1:0]       dut_ce;
  logic [1:0]       dut_we;
  logic [1:0][7:0]  dut_addr;
  logic [1:0][31:0] dut_wdata;
  logic [1:0][31:0] dut_rdata;

  logic             ref_req_ready;
  logic             ref_wb_valid;
  logic [8:0]       ref_wb_child;
  logic [8:0]       ref_wb_parent;
  logic             ref_result_valid;
  logic [8:0]       ref_result_a;
  logic [8:0]       ref_result_b;
  logic [8:0]       ref_result_root;
  logic             ref_idle;
  logic [1:0]       ref_ce;
  logic [1:0]       ref_we;
  logic [1:0][7:0]  ref_addr;
  logic [1:0][31:0] ref_wdata;
  logic [1:0][31:0] ref_rdata;

  pcc_union u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_ready    (dut_req_ready),
    .req_a        (req_a),
    .req_b        (req_b),
    .wb_valid     (dut_wb_valid),
    .wb_child     (dut_wb_child),
    .wb_parent    (dut_wb_parent),
    .result_valid (dut_result_valid),
    .result_a     (dut_result_a),
    .result_b     (dut_result_b),
    .result_root  (dut_result_root),
    .idle         (dut_idle),
    .parent_ce    (dut_ce),
    .parent_we    (dut_we),
    .parent_addr  (dut_addr),
    .parent_wdata (dut_wdata),
    .parent_rdata (dut_rdata)
  );

  pcc_union_ref u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_ready    (ref_req_ready),
    .req_a        (req_a),
    .req_b        (req_b),
    .wb_valid     (ref_wb_valid),
    .wb_child     (ref_wb_child),
    .wb_parent    (ref_wb_parent),
    .result_valid (ref_result_valid),
    .result_a     (ref_result_a),
    .result_b     (ref_result_b),
    .result_root  (ref_result_root),
    .idle         (ref_idle),
    .parent_ce    (ref_ce),
    .parent_we    (ref_we),
    .parent_addr  (ref_addr),
    .parent_wdata (ref_wdata),
    .parent_rdata (ref_rdata)
  );

  pcc_sram_256x32 u_dut_bank0 (.clk(clk), .ce(dut_ce[0]), .we(dut_we[0]), .addr(dut_addr[0]), .wdata(dut_wdata[0]), .rdata(dut_rdata[0]));
  pcc_sram_256x32 u_dut_bank1 (.clk(clk), .ce(dut_ce[1]), .we(dut_we[1]), .addr(dut_addr[1]), .wdata(dut_wdata[1]), .rdata(dut_rdata[1]));
  pcc_sram_256x32 u_ref_bank0 (.clk(clk), .ce(ref_ce[0]), .we(ref_we[0]), .addr(ref_addr[0]), .wdata(ref_wdata[0]), .rdata(ref_rdata[0]));
  pcc_sram_256x32 u_ref_bank1 (.clk(clk), .ce(ref_ce[1]), .we(ref_we[1]), .addr(ref_addr[1]), .wdata(ref_wdata[1]), .rdata(ref_rdata[1]));

  // every output, every cycle; the result's nodes and root only with its valid
  int   errors = 0;
  int   cycles = 0;
  int   results = 0;
  logic reset_taken = 1'b0;
  logic [27:0] dut_result;
  logic [27:0] ref_result;

  assign dut_result = {dut_result_valid, dut_result_valid ? {dut_result_a, dut_result_b, dut_result_root} : 27'd0};
  assign ref_result = {ref_result_valid, ref_result_valid ? {ref_result_a, ref_result_b, ref_result_root} : 27'd0};

  always @(posedge clk) begin
    reset_taken <= !rst_n;
  end

  always @(negedge clk) begin
    cycles++;
    if (rst_n) begin
      if ({dut_req_ready, dut_wb_valid, dut_wb_child, dut_wb_parent, dut_idle}
          !== {ref_req_ready, ref_wb_valid, ref_wb_child, ref_wb_parent, ref_idle}
          || {dut_ce, dut_we, dut_addr, dut_wdata} !== {ref_ce, ref_we, ref_addr, ref_wdata}
          || dut_result !== ref_result) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH cycle %0d: ready %b/%b wb %b %0d %0d / %b %0d %0d idle %b/%b",
                   cycles, dut_req_ready, ref_req_ready, dut_wb_valid, dut_wb_child, dut_wb_parent,
                   ref_wb_valid, ref_wb_child, ref_wb_parent, dut_idle, ref_idle);
          $display("  bank ce %b/%b we %b/%b addr %h/%h wdata %h/%h",
                   dut_ce, ref_ce, dut_we, ref_we, dut_addr, ref_addr, dut_wdata, ref_wdata);
          $display("  result %b %0d %0d %0d / %b %0d %0d %0d", dut_result_valid, dut_result_a, dut_result_b,
                   dut_result_root, ref_result_valid, ref_result_a, ref_result_b, ref_result_root);
        end
      end
      results += int'(ref_result_valid);
    end else if (reset_taken && (dut_req_ready !== 1'b0 || dut_idle !== 1'b1 || dut_wb_valid !== 1'b0 || dut_ce !== 2'b00
                                 || dut_result_valid !== 1'b0)) begin
      errors++;
      $display("ERROR cycle %0d: control outputs in reset ready %b idle %b wb %b ce %b",
               cycles, dut_req_ready, dut_idle, dut_wb_valid, dut_ce);
    end
  end

  // figures taken on the reference
  int accesses [3];
  int max_flight = 0;
  int stalled = 0;
  int offered = 0;

  always @(negedge clk) begin
    int occupied;
    if (rst_n) begin
      accesses[int'(ref_ce[0]) + int'(ref_ce[1])]++;
      occupied = 0;
      for (int i = 0; i < 6; i++) begin
        occupied += int'(u_ref.flight[i].valid);
      end
      if (occupied > max_flight) begin
        max_flight = occupied;
      end
      if (req_valid) begin
        offered++;
        if (!ref_req_ready) begin
          stalled++;
        end
      end
    end
  end

  // forwarded roots and superseded size writes, counted on the reference
  int forwards = 0;
  int superseded = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (u_ref.issue.valid && !u_ref.flight[u_ref.tail].valid && !u_ref.flight[u_ref.tail].recent) begin
        for (int s = 0; s < 2; s++) begin
          for (int i = 0; i < 6; i++) begin
            if (u_ref.issue_match[s][i] || (u_ref.link_valid && u_ref.link_slot == i
                && (u_ref.link_root[0] == u_ref.issue.side[s].node || u_ref.link_root[1] == u_ref.issue.side[s].node))
                || (u_ref.fresh_valid && u_ref.fresh_slot == i
                && (u_ref.fresh_root[0] == u_ref.issue.side[s].node || u_ref.fresh_root[1] == u_ref.issue.side[s].node))) begin
              forwards++;
              break;
            end
          end
        end
      end
      if (ref_wb_valid && !u_ref.parent_write) begin
        superseded++;
      end
    end
  end

  // plain union-find of the requests
  int plain [512];

  function automatic int plain_find(int x);
    while (plain[x] != x) begin
      x = plain[x];
    end
    return x;
  endfunction

  task automatic plain_union(int a, int b);
    int ra;
    int rb;
    ra = plain_find(a);
    rb = plain_find(b);
    if (ra != rb) begin
      plain[ra] = rb;
    end
  endtask

  // link rule: the lower index becomes the root
  function automatic bit rule_child(int child, int parent, int child_size, int parent_size);
    return child > parent;
  endfunction

  // every link joins two current roots by the rule, and writes the sum of their sizes
  int shadow [512];
  int shadow_size [512];
  int links = 0;

  function automatic int shadow_find(int x);
    while (shadow[x] != x) begin
      x = shadow[x];
    end
    return x;
  endfunction

  always @(negedge clk) begin
    int child;
    int parent;
    if (rst_n && ref_wb_valid) begin
      links++;
      child = int'(ref_wb_child);
      parent = int'(ref_wb_parent);
      if (shadow[child] != child || shadow[parent] != parent || child == parent
          || !rule_child(child, parent, shadow_size[child], shadow_size[parent])) begin
        errors++;
        $display("ERROR cycle %0d: link %0d under %0d is not of two roots by the rule", cycles, child, parent);
      end else begin
        shadow[child] = parent;
        shadow_size[parent] += shadow_size[child];
        if (ref_we[parent % 2] && ref_addr[parent % 2] == 8'(parent / 2)
            && int'(ref_wdata[parent % 2][18:9]) != shadow_size[parent]) begin
          errors++;
          $display("ERROR cycle %0d: root %0d written with size %0d, expected %0d", cycles, parent,
                   ref_wdata[parent % 2][18:9], shadow_size[parent]);
        end
      end
    end
  end

  // backdoor access to the banks
  function automatic logic [31:0] dut_word(int i);
    return i % 2 == 0 ? u_dut_bank0.u_macro.mem[i / 2] : u_dut_bank1.u_macro.mem[i / 2];
  endfunction

  function automatic logic [31:0] ref_word(int i);
    return i % 2 == 0 ? u_ref_bank0.u_macro.mem[i / 2] : u_ref_bank1.u_macro.mem[i / 2];
  endfunction

  task automatic fresh_forest();
    for (int w = 0; w < 256; w++) begin
      u_dut_bank0.u_macro.mem[w] = {13'd0, 10'd1, 8'(w), 1'b0};
      u_dut_bank1.u_macro.mem[w] = {13'd0, 10'd1, 8'(w), 1'b1};
      u_ref_bank0.u_macro.mem[w] = {13'd0, 10'd1, 8'(w), 1'b0};
      u_ref_bank1.u_macro.mem[w] = {13'd0, 10'd1, 8'(w), 1'b1};
    end
    for (int i = 0; i < 512; i++) begin
      plain[i] = i;
      shadow[i] = i;
      shadow_size[i] = 1;
    end
  endtask

  task automatic reset_all(int length);
    @(negedge clk);
    rst_n = 1'b0;
    req_valid = 1'b0;
    repeat (length) @(negedge clk);
    fresh_forest();
    rst_n = 1'b1;
  endtask

  // request stream: gap is the chance in percent of an idle cycle
  int stream_a [$];
  int stream_b [$];

  task automatic run_stream(int gap);
    int sent;
    sent = 0;
    while (sent < stream_a.size()) begin
      if ($urandom_range(99) >= gap) begin
        req_valid = 1'b1;
        req_a = 9'(stream_a[sent]);
        req_b = 9'(stream_b[sent]);
        if (ref_req_ready) begin
          plain_union(stream_a[sent], stream_b[sent]);
          sent++;
        end
      end else begin
        req_valid = 1'b0;
      end
      @(negedge clk);
    end
    req_valid = 1'b0;
    stream_a.delete();
    stream_b.delete();
  endtask

  // two requests apart by a number of idle cycles, the second offered until taken
  task automatic pair_apart(int a0, int b0, int gap, int a1, int b1);
    reset_all(4);
    stream_a.push_back(a0);
    stream_b.push_back(b0);
    run_stream(0);
    repeat (gap) @(negedge clk);
    stream_a.push_back(a1);
    stream_b.push_back(b1);
    run_stream(0);
  endtask

  // requests on a fresh forest, each offered a number of idle cycles after the one before was taken
  task automatic spaced(int a [$], int b [$], int gap [$]);
    reset_all(4);
    foreach (a[k]) begin
      if (k > 0) begin
        repeat (gap[k-1]) @(negedge clk);
      end
      stream_a.push_back(a[k]);
      stream_b.push_back(b[k]);
      run_stream(0);
    end
  endtask

  // requests at fixed handshake cycles on a fresh forest
  task automatic timed(int a [$], int b [$], int at [$], bit exact = 1'b1);
    int start;
    reset_all(4);
    while (!ref_req_ready) @(negedge clk);
    start = cycles;
    foreach (a[k]) begin
      while (cycles - start < at[k]) @(negedge clk);
      req_valid = 1'b1;
      req_a = 9'(a[k]);
      req_b = 9'(b[k]);
      while (!exact && !ref_req_ready) @(negedge clk);
      if (!ref_req_ready || (exact && cycles - start != at[k])) begin
        errors++;
        $display("ERROR: request %0d of a timed sequence not taken at cycle %0d", k, at[k]);
      end
      plain_union(a[k], b[k]);
      @(negedge clk);
      req_valid = 1'b0;
    end
  endtask

  // the expected root and size of a point after a directed sequence
  task automatic expect_root(string name, int point, int root, int size);
    int node;
    node = point;
    while (int'(ref_word(node) & 32'h1ff) != node) begin
      node = int'(ref_word(node) & 32'h1ff);
    end
    if (node != root || int'((ref_word(node) >> 9) & 32'h3ff) != size) begin
      errors++;
      $display("ERROR %s: point %0d under %0d size %0d, expected %0d size %0d", name, point, node,
               (ref_word(node) >> 9) & 32'h3ff, root, size);
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (!(ref_idle && dut_idle) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      errors++;
      $display("ERROR: union unit never went idle");
    end
    repeat (2) @(negedge clk);
  endtask

  // a result names two nodes of one requested set and a node of that set as its root
  always @(negedge clk) begin
    if (rst_n && dut_result_valid === 1'b1) begin
      if (plain_find(int'(dut_result_a)) != plain_find(int'(dut_result_b))
          || plain_find(int'(dut_result_root)) != plain_find(int'(dut_result_a))) begin
        errors++;
        $display("ERROR cycle %0d: result %0d %0d root %0d outside the requested set", cycles, dut_result_a,
                 dut_result_b, dut_result_root);
      end
    end
  end

  // the forest must equal the reference's, follow the links written back,
  // and hold the plain partition
  task automatic check_forest(string name);
    int root;
    int steps;
    int size [512];
    int partner [512];
    int owner [512];
    int bad;
    bad = 0;
    for (int i = 0; i < 512; i++) begin
      size[plain_find(i)]++;
      partner[i] = -1;
      owner[i] = -1;
    end
    for (int i = 0; i < 512; i++) begin
      if (dut_word(i) !== ref_word(i)) begin
        bad++;
        if (bad <= 5) begin
          $display("ERROR %s: word %0d differs, design %h reference %h", name, i, dut_word(i), ref_word(i));
        end
      end
      root = i;
      steps = 0;
      while (int'(ref_word(root) & 32'h1ff) != root && steps < 512) begin
        root = int'(ref_word(root) & 32'h1ff);
        steps++;
      end
      if (partner[plain_find(i)] < 0) begin
        partner[plain_find(i)] = root;
      end
      if (root != shadow_find(i) || root != partner[plain_find(i)]
          || int'((ref_word(root) >> 9) & 32'h3ff) != size[plain_find(i)]) begin
        bad++;
        if (bad <= 5) begin
          $display("ERROR %s: point %0d has root %0d size %0d, links give root %0d, its set has %0d points", name,
                   i, root, (ref_word(root) >> 9) & 32'h3ff, shadow_find(i), size[plain_find(i)]);
        end
      end
    end
    for (int i = 0; i < 512; i++) begin
      if (partner[i] >= 0) begin
        if (owner[partner[i]] >= 0) begin
          bad++;
          $display("ERROR %s: two sets share root %0d", name, partner[i]);
        end
        owner[partner[i]] = i;
      end
    end
    errors += bad;
    $display("%s: forest %s", name, bad == 0 ? "matches" : "differs");
  endtask

  // shapes
  task automatic random_pairs(int count, int range);
    for (int k = 0; k < count; k++) begin
      stream_a.push_back($urandom_range(range - 1));
      stream_b.push_back($urandom_range(range - 1));
    end
  endtask

  task automatic chain(int first, int last, bit downward);
    for (int k = first; k < last; k++) begin
      if (downward) begin
        stream_a.push_back(last - 1 - (k - first));
        stream_b.push_back(last - (k - first));
      end else begin
        stream_a.push_back(k);
        stream_b.push_back(k + 1);
      end
    end
  endtask

  task automatic star(int center, int first, int last);
    for (int k = first; k <= last; k++) begin
      if (k % 2 == 0) begin
        stream_a.push_back(center);
        stream_b.push_back(k);
      end else begin
        stream_a.push_back(k);
        stream_b.push_back(center);
      end
    end
  endtask

  task automatic ring(int first, int length, int stride);
    int order [$];
    for (int k = 0; k < length; k++) begin
      order.push_back(k);
    end
    order.shuffle();
    foreach (order[k]) begin
      stream_a.push_back(first + (order[k] * stride) % (length * stride));
      stream_b.push_back(first + ((order[k] + 1) * stride) % (length * stride));
    end
  endtask

  task automatic latency(int a, int b, output int taken);
    int start;
    @(negedge clk);
    while (!ref_req_ready) @(negedge clk);
    req_valid = 1'b1;
    req_a = 9'(a);
    req_b = 9'(b);
    plain_union(a, b);
    start = cycles;
    @(negedge clk);
    req_valid = 1'b0;
    while (!ref_wb_valid && cycles - start < 100) @(negedge clk);
    taken = cycles - start + 1;
    drain();
  endtask

  initial begin
    int seed;
    int taken_apart;
    int taken_same;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // latency on fresh roots, other bank and same bank
    reset_all(4);
    latency(2, 3, taken_apart);
    latency(4, 6, taken_same);
    check_forest("latency");
    $display("FIGURE union_latency_cycles %0d", taken_apart);
    $display("FIGURE union_latency_same_bank_cycles %0d", taken_same);

    // one request a cycle, random over the tile
    reset_all(4);
    accesses = '{0, 0, 0};
    stalled = 0;
    offered = 0;
    random_pairs(2000, 512);
    run_stream(0);
    drain();
    check_forest("random 512");
    $display("FIGURE union_backpressure_cycles %0d of %0d offered", stalled, offered);
    $display("FIGURE union_bank_accesses idle %0d one %0d two %0d", accesses[0], accesses[1], accesses[2]);

    // the model checker's cases: a root read just before the size write of a
    // link on it, and a root held across the writeback window, at every spacing
    for (int gap = 0; gap < 10; gap++) begin
      pair_apart(1, 0, gap, 0, 3);
      drain();
      check_forest($sformatf("stale size %0d", gap));
      pair_apart(0, 2, gap, 0, 1);
      drain();
      check_forest($sformatf("held root %0d", gap));
      pair_apart(2, 3, gap, 3, 5);
      drain();
      check_forest($sformatf("child root %0d", gap));
    end

    // the message model's sequences M1 to M4 at every spacing; M4 has the requests of M1
    for (int gap = 0; gap <= 10; gap++) begin
      spaced('{1, 0}, '{2, 1}, '{gap});
      drain();
      check_forest($sformatf("M1 and M4 %0d", gap));
      expect_root($sformatf("M1 and M4 %0d", gap), 1, 0, 3);
      expect_root($sformatf("M1 and M4 %0d", gap), 2, 0, 3);
      spaced('{1, 0}, '{3, 1}, '{gap});
      drain();
      check_forest($sformatf("M3 %0d", gap));
      expect_root($sformatf("M3 %0d", gap), 1, 0, 3);
      expect_root($sformatf("M3 %0d", gap), 3, 0, 3);
      for (int second = 0; second <= 10; second++) begin
        spaced('{0, 1, 0}, '{2, 3, 2}, '{gap, second});
        drain();
        check_forest($sformatf("M2 %0d %0d", gap, second));
        expect_root($sformatf("M2 %0d %0d", gap, second), 2, 0, 2);
        expect_root($sformatf("M2 %0d %0d", gap, second), 3, 1, 2);
      end
    end

    // the model checker's sequences U1 to U4 at their cycles
    timed('{1, 0}, '{0, 3}, '{0, 3});
    drain();
    check_forest("U1");
    expect_root("U1", 1, 0, 3);
    expect_root("U1", 3, 0, 3);
    timed('{0, 1}, '{2, 2}, '{0, 4});
    drain();
    check_forest("U2");
    expect_root("U2", 1, 0, 3);
    expect_root("U2", 2, 0, 3);
    timed('{0, 2}, '{2, 4}, '{0, 5});
    drain();
    check_forest("U3");
    expect_root("U3", 4, 0, 3);
    timed('{2, 1, 0, 2}, '{3, 4, 2, 4}, '{0, 6, 7, 12});
    drain();
    check_forest("U4");
    for (int p = 0; p < 5; p++) begin
      expect_root("U4", p, 0, 5);
    end

    // links on one root in successive cycles, each taking the result of the
    // one before, then again behind a writeback at every spacing
    forwards = 0;
    superseded = 0;
    timed('{1, 2, 3, 4, 5, 6}, '{0, 1, 2, 3, 4, 5}, '{0, 1, 2, 3, 4, 5}, 1'b0);
    drain();
    check_forest("chain each cycle");
    for (int p = 0; p < 7; p++) begin
      expect_root("chain each cycle", p, 0, 7);
    end
    timed('{0, 0, 0, 0}, '{1, 3, 5, 7}, '{0, 1, 2, 3}, 1'b0);
    drain();
    check_forest("star each cycle");
    expect_root("star each cycle", 7, 0, 5);
    if (forwards == 0 || superseded == 0) begin
      errors++;
      $display("ERROR: successive links gave %0d forwarded roots and %0d superseded size writes", forwards, superseded);
    end
    $display("successive links: %0d forwarded roots, %0d superseded size writes", forwards, superseded);
    for (int gap = 0; gap < 10; gap++) begin
      timed('{1, 3, 2}, '{0, 2, 1}, '{0, 1, 2 + gap});
      drain();
      check_forest($sformatf("retire while waiting %0d", gap));
      expect_root($sformatf("retire while waiting %0d", gap), 3, 0, 4);
      timed('{2, 4, 3, 5}, '{3, 5, 4, 0}, '{0, 1, 2, 2 + gap}, 1'b0);
      drain();
      check_forest($sformatf("absorbed owner %0d", gap));
      expect_root($sformatf("absorbed owner %0d", gap), 3, 0, 5);
    end

    // one growing cluster, as on a wall tile
    reset_all(4);
    stalled = 0;
    offered = 0;
    forwards = 0;
    superseded = 0;
    for (int k = 1; k < 512; k++) begin
      stream_a.push_back(k);
      stream_b.push_back($urandom_range(k - 1));
    end
    run_stream(50);
    drain();
    check_forest("growing cluster");
    $display("FIGURE union_cluster_backpressure_cycles %0d of %0d offered", stalled, offered);
    $display("growing cluster: %0d forwarded roots, %0d superseded size writes", forwards, superseded);

    // heavy collisions on few roots
    reset_all(4);
    random_pairs(1500, 12);
    run_stream(30);
    drain();
    check_forest("random 12");

    reset_all(4);
    star(0, 1, 200);
    star(300, 250, 299);
    star(511, 400, 510);
    run_stream(0);
    drain();
    check_forest("stars");

    reset_all(4);
    chain(0, 255, 1'b1);
    chain(256, 511, 1'b0);
    run_stream(0);
    drain();
    check_forest("chains");

    // deep chains, then finds across them
    reset_all(4);
    chain(0, 300, 1'b1);
    random_pairs(400, 512);
    chain(300, 511, 1'b1);
    run_stream(10);
    drain();
    check_forest("deep");

    reset_all(4);
    ring(0, 64, 1);
    ring(64, 100, 3);
    ring(1, 20, 2);
    random_pairs(200, 40);
    run_stream(0);
    drain();
    check_forest("rings");

    // duplicates and self pairs
    reset_all(4);
    for (int k = 0; k < 300; k++) begin
      stream_a.push_back(k % 7);
      stream_b.push_back(k % 5 == 0 ? k % 7 : 7 + k % 3);
    end
    run_stream(0);
    drain();
    check_forest("duplicates");

    // reset in mid-traffic, then a request waiting in the first cycle
    reset_all(4);
    random_pairs(300, 512);
    fork
      run_stream(0);
      begin
        repeat (57) @(negedge clk);
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    req_valid = 1'b1;
    req_a = 9'd5;
    req_b = 9'd9;
    stream_a.delete();
    stream_b.delete();
    repeat (3) @(negedge clk);
    fresh_forest();
    rst_n = 1'b1;
    while (!ref_req_ready) @(negedge clk);
    plain_union(5, 9);
    @(negedge clk);
    req_valid = 1'b0;
    random_pairs(500, 64);
    run_stream(20);
    drain();
    check_forest("reset in traffic");

    // long random runs at several densities
    for (int run = 0; run < 6; run++) begin
      reset_all(4);
      random_pairs(1000, run < 3 ? 512 : 12 << run);
      run_stream(run * 15);
      drain();
      check_forest($sformatf("soak %0d", run));
    end

    $display("FIGURE union_max_in_flight %0d", max_flight);
    $display("links written back %0d", links);
    $display("results %0d", results);
    if (errors == 0) begin
      $display("PASS pcc_union_tb");
    end else begin
      $display("FAIL pcc_union_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
