module pcc_wake_tb;

  localparam int CLK_HALF = 417;
  localparam int RING_HALF = 5000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(777);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  int errors = 0;
  int checks = 0;
  int sent = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // top side of the link: registered valid, registered copy of ready
  logic        in_valid = 1'b0;
  logic [15:0] in_data = 16'd0;
  logic        in_last = 1'b0;
  logic        in_ready;
  logic        ready_copy = 1'b0;

  // wake and root gate
  logic ring_pending;
  logic work_idle;
  logic gate_enable;
  logic ready_enable;
  logic gclk;

  pcc_wake u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .ring_pending (ring_pending),
    .work_idle    (work_idle),
    .gate_enable  (gate_enable),
    .ready_enable (ready_enable)
  );

  pcc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gclk        (gclk)
  );

  // slice model behind the gate: first register, four-beat skid, ingest, then work
  logic        first_valid;
  logic [15:0] first_data;
  logic        first_last;
  logic [3:0][16:0] skid;
  logic [2:0]  skid_count;
  logic [1:0]  skid_write;
  logic [1:0]  skid_read;
  logic        ready_reg;
  logic [1:0]  ready_history;
  logic [7:0]  busy;
  logic [15:0] expected_data;
  logic        take;
  logic        take_enable;
  int          taken;

  assign in_ready = ready_reg;
  assign work_idle = skid_count == 3'd0 && !first_valid && busy == 8'd0;
  assign take = take_enable && skid_count != 3'd0 && busy == 8'd0;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      skid_count <= 3'd0;
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      ready_reg <= 1'b0;
      ready_history <= 2'b00;
      busy <= 8'd0;
      expected_data <= 16'(sent);
    end else begin
      first_valid <= in_valid;
      first_data <= in_data;
      first_last <= in_last;
      if (first_valid) begin
        skid[skid_write] <= {first_last, first_data};
        skid_write <= skid_write + 2'd1;
      end
      if (take) begin
        skid_read <= skid_read + 2'd1;
        if (skid[skid_read][15:0] !== expected_data) begin
          fail($sformatf("beat %04h taken where %04h was due", skid[skid_read][15:0], expected_data));
        end
        expected_data <= expected_data + 16'd1;
        if (skid[skid_read][16]) begin
          busy <= 8'd5 + 8'($urandom_range(60));
        end
      end else if (busy != 8'd0) begin
        busy <= busy - 8'd1;
      end
      skid_count <= skid_count + {2'd0, first_valid} - {2'd0, take};
      ready_reg <= ready_enable && {1'b0, skid_count} + {3'd0, first_valid} - {3'd0, take} + {3'd0, ready_reg} + {3'd0, ready_history[0]} + {3'd0, ready_history[1]} < 4'd4;
      ready_history <= {ready_history[0], ready_reg};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_n && first_valid && skid_count == 3'd4 && !take) begin
      fail("skid overflow");
    end
  end

  always @(posedge gclk) begin
    if (take) begin
      taken++;
    end
  end

  // the core is awake whenever it has work
  always @(posedge clk) begin
    if (rst_n) begin
      checks++;
      if (!work_idle && !gate_enable) begin
        fail("gate closed while the slice has work");
      end
    end else if (!gate_enable) begin
      fail("gate closed in reset");
    end
  end

  // ring side of an access: request, core acknowledge on the gated clock
  logic ring_request = 1'b0;
  logic core_request_sync;
  logic core_ack;
  logic ring_ack_sync;

  pcc_sync u_request_sync (
    .clk (gclk),
    .d   (ring_request),
    .q   (core_request_sync)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_request_sync;
    end
  end

  pcc_sync u_ack_sync (
    .clk (ring_clk),
    .d   (core_ack),
    .q   (ring_ack_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_pending <= ring_request || ring_ack_sync;
  end

  int ring_accesses = 0;

  task automatic ring_access;
    int waited;
    @(negedge ring_clk);
    ring_request <= 1'b1;
    waited = 0;
    while (!ring_ack_sync && waited < 20) begin
      @(negedge ring_clk);
      waited++;
    end
    checks++;
    if (!ring_ack_sync) begin
      fail("the core never answered a ring access");
    end
    ring_request <= 1'b0;
    while (ring_ack_sync) begin
      @(negedge ring_clk);
    end
    ring_accesses++;
  endtask

  // sender: tiles of random length, beats whenever the copy of ready allows
  int beats_left = 0;
  logic sending = 1'b0;

  always @(posedge clk) begin
    ready_copy <= rst_n && in_ready;
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (sending && ready_copy && beats_left != 0 && $urandom_range(3) != 0) begin
      in_valid <= 1'b1;
      in_data <= 16'(sent);
      in_last <= beats_left == 1;
      sent++;
      beats_left--;
    end else begin
      in_valid <= 1'b0;
    end
  end

  task automatic send_tile(input int beats);
    @(negedge clk);
    beats_left = beats;
    sending = 1'b1;
    while (beats_left != 0) begin
      @(negedge clk);
    end
    sending = 1'b0;
  endtask

  task automatic wait_idle_asleep(input string when);
    int waited;
    waited = 0;
    while ((!work_idle || gate_enable) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (gate_enable) begin
      fail($sformatf("slice not asleep %s", when));
    end
  endtask

  int   sleeps = 0;
  logic was_closed = 1'b0;

  always @(posedge clk) begin
    was_closed <= !gate_enable;
    if (!gate_enable && !was_closed) begin
      sleeps++;
    end
  end

  initial begin
    take_enable = 1'b1;
    #(100000);
    @(negedge clk);
    checks++;
    if (ready_enable) begin
      fail("ready_enable high in reset");
    end
    rst_n = 1'b1;

    // one tile then silence: labels done, then the gate closes
    send_tile(6);
    wait_idle_asleep("after one tile");

    // a beat at every offset from the moment the slice falls idle
    for (int offset = 0; offset < 10; offset++) begin
      send_tile(1);
      while (!work_idle) begin
        @(negedge clk);
      end
      repeat (offset) @(negedge clk);
      send_tile(3);
    end
    wait_idle_asleep("after the beat sweep");

    // a ring access at every offset, in core cycles, from the moment the slice falls idle
    for (int offset = 0; offset < 24; offset++) begin
      send_tile(1);
      while (!work_idle) begin
        @(negedge clk);
      end
      repeat (offset) @(negedge clk);
      ring_access();
    end
    wait_idle_asleep("after the ring sweep");

    // status reads of a sleeping slice
    for (int i = 0; i < 4; i++) begin
      wait_idle_asleep("before a ring access");
      ring_access();
    end

    // ring accesses in mid-traffic, with an ingest that stalls at random
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          send_tile(1 + $urandom_range(12));
          repeat ($urandom_range(80)) @(negedge clk);
        end
      end
      begin
        for (int i = 0; i < 30; i++) begin
          ring_access();
          repeat ($urandom_range(30)) @(negedge ring_clk);
        end
      end
      begin
        for (int i = 0; i < 3000; i++) begin
          @(negedge clk);
          take_enable = $urandom_range(2) != 0;
        end
        take_enable = 1'b1;
      end
    join
    wait_idle_asleep("at the end");

    // a reset while asleep opens the gate
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    checks++;
    if (!gate_enable || ready_enable) begin
      fail("reset does not open the gate or drop ready_enable");
    end
    rst_n = 1'b1;
    send_tile(3);
    wait_idle_asleep("after a reset");

    checks++;
    if (taken != sent || sleeps < 40) begin
      fail($sformatf("%0d beats sent, %0d taken, %0d sleeps", sent, taken, sleeps));
    end
    $display("pcc_wake_tb: %0d beats, %0d ring accesses, %0d sleeps, %0d checks, %0d errors", sent, ring_accesses, sleeps, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("pcc_wake_tb failed");
    end
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("BENCH FAIL");
    $error("pcc_wake_tb: watchdog");
    $finish;
  end

endmodule
