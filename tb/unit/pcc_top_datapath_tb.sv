module pcc_top_datapath_tb;

  localparam int CLK_HALF = 417;
  localparam int RING_HALF = 5000;
  localparam int RESET_LENGTH = 80000;

  localparam logic [1:0] READ = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(3111);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [7:0]   s_axis_dest_ready;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic [2:0]   s_axis_tdest = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic [2:0]   m_axis_tdest;
  logic         m_axis_tlast;
  logic         ring_in_valid = 1'b0;
  logic [45:0]  ring_in_frame = '0;
  logic         ring_out_valid;
  logic [45:0]  ring_out_frame;
  logic         scan_en = 1'b0;
  logic [42:0]  scan_in = '0;
  logic [42:0]  scan_out;

  pcc_top u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_dest_ready (s_axis_dest_ready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tdest      (s_axis_tdest),
    .s_axis_tlast      (s_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tdest      (m_axis_tdest),
    .m_axis_tlast      (m_axis_tlast),
    .ring_in_valid     (ring_in_valid),
    .ring_in_frame     (ring_in_frame),
    .ring_out_valid    (ring_out_valid),
    .ring_out_frame    (ring_out_frame),
    .scan_en           (scan_en),
    .test_mode         (1'b0),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // ingress beats waiting to be sent: {dest, last, keep, x of points 3 to 0}
  logic [72:0] beats[$];
  logic        source_gaps = 1'b1;
  logic        flushing = 1'b0;
  int          accepted = 0;
  int          first_accept;
  int          last_accept;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (accepted == 0) begin
        first_accept = cycle;
      end
      last_accept = cycle;
      accepted++;
      void'(beats.pop_front());
    end
    if (flushing) begin
      beats.delete();
    end
    if (beats.size() != 0 && !flushing && (!source_gaps || $urandom_range(3) != 0 || (s_axis_tvalid && !s_axis_tready))) begin
      logic [72:0] beat;
      beat = beats[0];
      s_axis_tvalid <= 1'b1;
      s_axis_tdest <= beat[72:70];
      s_axis_tlast <= beat[69];
      s_axis_tkeep <= '0;
      s_axis_tdata <= {256{1'b1}};
      for (int i = 0; i < 4; i++) begin
        s_axis_tkeep[8 * i] <= beat[65 + i];
        s_axis_tdata[64 * i +: 64] <= {16'hdead, 16'(i * 7), 16'(i), beat[16 * i +: 16]};
      end
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // credit bits against the bench's own count for each sensor: eight credits, less the beats
  // accepted, plus the credits that FIFO s returns, which reach the distributor c + 1 cycles
  // later (c = s mod 4)
  int         room[8];
  logic [7:0] returns[$];
  logic [7:0] bits_expected;
  logic       bits_enabled;
  int         bits_checked = 0;
  int         bits_low_seen = 0;

  always @(posedge clk) begin
    if (!u_dut.core_sync_rst_n) begin
      for (int s = 0; s < 8; s++) begin
        room[s] = 8;
      end
      returns.delete();
      bits_expected = 8'hff;
      bits_enabled = 1'b0;
    end else begin
      bits_enabled |= s_axis_tready === 1'b1;
      bits_checked++;
      if (s_axis_dest_ready !== (bits_enabled ? bits_expected : 8'd0)) begin
        fail($sformatf("s_axis_dest_ready %b, expected %b", s_axis_dest_ready, bits_enabled ? bits_expected : 8'd0));
      end
      for (int s = 0; s < 8; s++) begin
        if (returns.size() > s % 4 && returns[s % 4][s]) begin
          room[s]++;
        end
        if (s_axis_tvalid && s_axis_tready && s_axis_tdest == 3'(s)) begin
          room[s]--;
        end
        bits_expected[s] = room[s] >= (s_axis_dest_ready[s] ? 2 : 1);
        bits_low_seen += bits_enabled && !s_axis_dest_ready[s];
      end
      returns.push_front(u_dut.credit_return);
      if (returns.size() > 4) begin
        void'(returns.pop_back());
      end
    end
  end

  // expected labels for each sensor, in tile order
  logic [15:0] expected_labels[8][$];
  int          expected_lengths[8][$];
  int          tile_number[8];

  initial begin
    for (int d = 0; d < 8; d++) begin
      tile_number[d] = 0;
    end
  end

  function automatic void make_tile(input int dest, input int points, input int absent_percent, output logic [72:0] tile_beats[$]);
    int made;
    logic [72:0] beat;
    logic [15:0] x;
    made = 0;
    tile_beats.delete();
    beat = '0;
    beat[72:70] = 3'(dest);
    while (made < points) begin
      for (int i = 0; i < 4; i++) begin
        if (made < points && $urandom_range(99) >= absent_percent) begin
          x = {3'(dest), 4'(tile_number[dest]), 9'(made)};
          beat[65 + i] = 1'b1;
          beat[16 * i +: 16] = x;
          expected_labels[dest].push_back(x);
          made++;
        end else begin
          beat[65 + i] = 1'b0;
          beat[16 * i +: 16] = 16'hffff;
        end
      end
      beat[69] = made == points;
      tile_beats.push_back(beat);
    end
    if (points == 0) begin
      beat[69] = 1'b1;
      beat[68:65] = 4'd0;
      tile_beats.push_back(beat);
    end
    expected_lengths[dest].push_back(points);
    tile_number[dest]++;
  endfunction

  task automatic queue_tile(input int dest, input int points, input int absent_percent = 10);
    logic [72:0] tile_beats[$];
    make_tile(dest, points, absent_percent, tile_beats);
    foreach (tile_beats[i]) begin
      beats.push_back(tile_beats[i]);
    end
  endtask

  // egress: tiles whole, in order for each sensor, never interleaved
  logic sink_gaps = 1'b1;
  logic sink_stop = 1'b0;
  logic in_tile = 1'b0;
  logic [2:0] tile_dest;
  int   tile_count;
  int   tile_length;
  int   tiles_out = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready && !flushing) begin
      checks++;
      if (!in_tile) begin
        tile_dest = m_axis_tdest;
        tile_count = 0;
        in_tile = 1'b1;
        if (expected_lengths[tile_dest].size() == 0) begin
          fail($sformatf("unexpected tile for sensor %0d", tile_dest));
          tile_length = -1;
        end else begin
          tile_length = expected_lengths[tile_dest].pop_front();
        end
      end else if (m_axis_tdest != tile_dest) begin
        fail($sformatf("sensor %0d interleaved into a tile of sensor %0d", m_axis_tdest, tile_dest));
      end
      for (int j = 0; j < 8; j++) begin
        if (m_axis_tkeep[2 * j] !== m_axis_tkeep[2 * j + 1]) begin
          fail("label keep bits differ");
        end
        if (m_axis_tkeep[2 * j] !== (tile_count + j < tile_length)) begin
          fail($sformatf("keep %04h wrong at label %0d of %0d", m_axis_tkeep, tile_count + j, tile_length));
        end else if (m_axis_tkeep[2 * j]) begin
          logic [15:0] want;
          want = expected_labels[tile_dest].pop_front();
          if (m_axis_tdata[16 * j +: 16] !== want) begin
            fail($sformatf("label %04h where %04h was due, sensor %0d", m_axis_tdata[16 * j +: 16], want, tile_dest));
          end
        end
      end
      tile_count += 8;
      if (m_axis_tlast) begin
        in_tile = 1'b0;
        tiles_out++;
        if (tile_count < tile_length || tile_count >= tile_length + 8 + (tile_length == 0 ? 8 : 0)) begin
          fail($sformatf("tile of %0d labels ended after %0d", tile_length, tile_count));
        end
      end else if (tile_count >= tile_length) begin
        fail("tile runs past its labels");
      end
    end
    m_axis_tready <= !sink_stop && (!sink_gaps || $urandom_range(3) != 0);
  end

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      int left;
      left = beats.size();
      for (int d = 0; d < 8; d++) begin
        left += expected_lengths[d].size();
      end
      if (left == 0) begin
        break;
      end
      @(negedge clk);
      waited++;
    end
    checks++;
    if (waited == limit) begin
      fail("traffic did not drain");
    end
  endtask

  // ring host
  logic [45:0] responses[$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      responses.push_back(ring_out_frame);
    end
  end

  task automatic ring_access(input logic [1:0] kind, input logic [3:0] node, input logic [7:0] addr, input logic [31:0] data,
                             output logic [1:0] result, output logic [31:0] value);
    int waited;
    logic [45:0] frame;
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_frame <= {kind, node, addr, data};
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    waited = 0;
    while (responses.size() == 0 && waited < 60) begin
      @(negedge ring_clk);
      waited++;
    end
    checks++;
    if (responses.size() == 0) begin
      fail($sformatf("no response from node %0d addr %02h", node, addr));
      result = 2'bxx;
      value = 'x;
    end else begin
      frame = responses.pop_front();
      result = frame[45:44];
      value = frame[31:0];
      if (frame[43:32] !== {node, addr}) begin
        fail($sformatf("response names node %0d addr %02h for node %0d addr %02h", frame[43:40], frame[39:32], node, addr));
      end
    end
  endtask

  task automatic expect_ring(input logic [1:0] kind, input logic [3:0] node, input logic [7:0] addr, input logic [31:0] data,
                             input logic [1:0] want, input logic [31:0] want_value);
    logic [1:0] result;
    logic [31:0] value;
    ring_access(kind, node, addr, data, result, value);
    if (result !== want || (want == RESPONSE && kind == READ && value !== want_value)) begin
      fail($sformatf("node %0d addr %02h kind %0d: got %0d %08h, expected %0d %08h", node, addr, kind, result, value, want, want_value));
    end
  endtask

  task automatic wait_ready_after_reset;
    int waited;
    waited = 0;
    while (!s_axis_tready && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (waited < 256 || !s_axis_tready) begin
      fail($sformatf("s_axis_tready rose %0d cycles after the reset", waited));
    end
  endtask

  task automatic random_traffic(input int rounds, input int max_points);
    for (int r = 0; r < rounds; r++) begin
      for (int d = 0; d < 8; d++) begin
        queue_tile((d + 3 * r) % 8, $urandom_range(max_points));
      end
    end
  endtask

  initial begin
    // scan ports reach the slices
    scan_en = 1'b1;
    for (int i = 0; i < 4; i++) begin
      scan_in = {$urandom, $urandom};
      #(10);
      checks++;
      if (scan_out !== {3'b000, scan_in[39:0]}) begin
        fail("scan chains miswired");
      end
    end
    scan_en = 1'b0;

    // reset, then ready only after the slices initialize
    #(RESET_LENGTH);
    @(negedge clk);
    checks++;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || ring_out_valid !== 1'b0) begin
      fail("ports active in reset");
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ready_after_reset();

    // top registers and addressing
    expect_ring(READ, 4'd8, 8'h00, 32'd0, RESPONSE, 32'h5043_0108);
    expect_ring(READ, 4'd8, 8'h01, 32'd0, RESPONSE, 32'd0);
    expect_ring(WRITE, 4'd8, 8'h01, 32'hcafe_f00d, RESPONSE, 32'd0);
    expect_ring(READ, 4'd8, 8'h01, 32'd0, RESPONSE, 32'hcafe_f00d);
    expect_ring(WRITE, 4'd8, 8'h00, 32'd0, ERROR, 32'd0);
    expect_ring(READ, 4'd8, 8'h02, 32'd0, ERROR, 32'd0);
    expect_ring(READ, 4'd9, 8'h00, 32'd0, ERROR, 32'd0);
    expect_ring(WRITE, 4'd15, 8'h01, 32'd1, ERROR, 32'd0);
    for (int n = 0; n < 8; n++) begin
      expect_ring(READ, 4'(n), 8'h00, 32'd0, RESPONSE, 32'h5043_0108);
      expect_ring(WRITE, 4'(n), 8'h01, 32'(n + 3), RESPONSE, 32'd0);
    end
    for (int n = 0; n < 8; n++) begin
      expect_ring(READ, 4'(n), 8'h01, 32'd0, RESPONSE, 32'(n + 3));
      expect_ring(WRITE, 4'(n), 8'h04, 32'd0, RESPONSE, 32'd0);
      expect_ring(READ, 4'(n), 8'h09, 32'd0, RESPONSE, 32'd0);
    end

    // tiles to every sensor under random back-pressure; the commit of node n lands on slice n
    random_traffic(3, 512);
    drain(200000);
    for (int n = 0; n < 8; n++) begin
      expect_ring(READ, 4'(n), 8'h0B, 32'd0, RESPONSE, 32'(n + 3));
      expect_ring(READ, 4'(n), 8'h09, 32'd0, RESPONSE, 32'd3);
    end

    // one full tile to the far column: ingest at two points a cycle
    repeat (800) @(negedge clk);
    source_gaps = 1'b0;
    sink_gaps = 1'b0;
    accepted = 0;
    queue_tile(3, 512, 0);
    drain(20000);
    checks++;
    $display("pcc_top_datapath_tb: %0d beats to slice 3 accepted in %0d cycles", accepted, last_accept - first_accept + 1);
    if (last_accept - first_accept + 1 > 256 + 16) begin
      fail("ingest of one tile to slice 3 is slower than two points a cycle");
    end
    source_gaps = 1'b1;
    sink_gaps = 1'b1;

    // beats of different sensors interleaved
    begin
      logic [72:0] tiles[4][$];
      int more;
      for (int d = 0; d < 4; d++) begin
        make_tile(d * 2 + 1, 40 + 20 * d, 20, tiles[d]);
      end
      more = 1;
      while (more != 0) begin
        more = 0;
        for (int d = 0; d < 4; d++) begin
          if (tiles[d].size() != 0) begin
            beats.push_back(tiles[d].pop_front());
            more = 1;
          end
        end
      end
    end
    drain(40000);

    // egress held for 3,000 cycles with tiles queued
    sink_stop = 1'b1;
    random_traffic(2, 200);
    repeat (3000) @(negedge clk);
    sink_stop = 1'b0;
    drain(100000);

    // ring reset alone in mid-traffic leaves the tiles alone
    random_traffic(2, 300);
    repeat (500) @(negedge clk);
    ring_rst_n = 1'b0;
    #(RESET_LENGTH / 2);

    // a slot sent in the reset is dropped, the first slot after it is taken
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_frame <= {READ, 4'd8, 8'h00, 32'd0};
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    #(RESET_LENGTH / 2);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
    checks++;
    if (responses.size() != 0) begin
      fail("a slot sent in a ring reset was answered");
    end
    responses.delete();
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    expect_ring(READ, 4'd0, 8'h01, 32'd0, RESPONSE, 32'd4);
    expect_ring(READ, 4'd0, 8'h0B, 32'd0, RESPONSE, 32'd3);
    expect_ring(READ, 4'd8, 8'h01, 32'd0, RESPONSE, 32'd0);
    drain(200000);

    // core reset alone in mid-traffic empties the datapath and keeps the shadow registers
    expect_ring(WRITE, 4'd1, 8'h01, 32'd7, RESPONSE, 32'd0);
    random_traffic(2, 300);
    repeat (700) @(negedge clk);
    flushing = 1'b1;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    for (int d = 0; d < 8; d++) begin
      expected_labels[d].delete();
      expected_lengths[d].delete();
    end
    in_tile = 1'b0;
    @(negedge clk);
    flushing = 1'b0;
    rst_n = 1'b1;
    wait_ready_after_reset();
    checks++;
    if (m_axis_tvalid) begin
      fail("egress beat after a core reset");
    end
    expect_ring(READ, 4'd1, 8'h01, 32'd0, RESPONSE, 32'd7);
    expect_ring(READ, 4'd1, 8'h0B, 32'd0, RESPONSE, 32'd4);
    expect_ring(READ, 4'd1, 8'h09, 32'd0, RESPONSE, 32'd0);
    random_traffic(2, 512);
    drain(200000);

    checks++;
    if (bits_low_seen == 0) begin
      fail("no credit bit was ever low");
    end
    $display("pcc_top_datapath_tb: %0d cycles of credit bits checked, %0d low bits", bits_checked, bits_low_seen);
    $display("pcc_top_datapath_tb: %0d tiles out, %0d checks, %0d errors", tiles_out, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("pcc_top_datapath_tb failed");
    end
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("BENCH FAIL");
    $error("pcc_top_datapath_tb: watchdog");
    $finish;
  end

endmodule
