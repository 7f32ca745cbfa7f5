module pcc_ring_node_tb;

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
    #(1234);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // the slice synchronizes the raw resets before the node sees them
  logic core_sync_rst_n;
  logic ring_sync_rst_n;

  pcc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (core_sync_rst_n)
  );

  pcc_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (ring_sync_rst_n)
  );

  // the core side runs on the gated clock, as in the slice
  logic work_idle = 1'b1;
  logic wake_beat = 1'b0;
  logic core_hold = 1'b0;
  logic gate_enable;
  logic core_clk;
  logic ring_pending;

  pcc_wake u_wake (
    .clk          (clk),
    .rst_n        (core_sync_rst_n),
    .in_valid     (wake_beat),
    .ring_pending (ring_pending),
    .work_idle    (work_idle),
    .gate_enable  (gate_enable),
    .ready_enable ()
  );

  pcc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable && !core_hold),
    .test_enable (1'b0),
    .gclk        (core_clk)
  );

  logic        ring_in_valid = 1'b0;
  logic [45:0] ring_in_frame = '0;
  logic        ring_out_valid;
  logic [45:0] ring_out_frame;
  logic        tile_start = 1'b0;
  logic [3:0]  cfg_shift;
  logic [33:0] cfg_threshold;
  logic [3:0]  status_phase = 4'd5;
  logic        status_tile_held = 1'b1;
  logic        status_dropped = 1'b0;
  logic [7:0]  status_dropped_count = 8'h3c;
  logic [31:0] status_tiles;
  logic [31:0] status_tile_cycles;

  pcc_ring_node #(.LANES(8)) u_dut (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_sync_rst_n),
    .clk                  (core_clk),
    .rst_n                (core_sync_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_frame        (ring_in_frame),
    .ring_out_valid       (ring_out_valid),
    .ring_out_frame       (ring_out_frame),
    .ring_pending         (ring_pending),
    .tile_start           (tile_start),
    .cfg_shift            (cfg_shift),
    .cfg_threshold        (cfg_threshold),
    .status_phase         (status_phase),
    .status_tile_held     (status_tile_held),
    .status_dropped       (status_dropped),
    .status_dropped_count (status_dropped_count),
    .status_tiles         (status_tiles),
    .status_tile_cycles   (status_tile_cycles)
  );

  // core status that changes every cycle; each word carries its own check
  logic [15:0] core_count = 16'd0;

  always @(posedge clk) begin
    core_count <= core_count + 16'd1;
  end

  assign status_tiles = {core_count, ~core_count};
  assign status_tile_cycles = {~core_count, core_count};

  int errors = 0;
  int checks = 0;
  int delivered = 0;
  int lost = 0;
  int ended = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // ring monitor
  logic [45:0] responses[$];
  time         response_times[$];
  time         response_time;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      responses.push_back(ring_out_frame);
      response_times.push_back($time);
    end
  end

  task automatic send(input logic [1:0] kind, input logic [3:0] hops, input logic [7:0] addr, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_frame <= {kind, hops, addr, data};
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_frame <= '0;
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // one response within the timeout, or none
  task automatic receive(output logic got, output logic [45:0] frame, input int timeout);
    got = 1'b0;
    frame = '0;
    for (int i = 0; i < timeout && !got; i++) begin
      @(negedge ring_clk);
      if (responses.size() != 0) begin
        frame = responses.pop_front();
        response_time = response_times.pop_front();
        got = 1'b1;
      end
    end
  endtask

  task automatic access(input logic [1:0] kind, input logic [7:0] addr, input logic [31:0] data, output logic [1:0] result, output logic [31:0] value);
    logic got;
    logic [45:0] frame;
    send(kind, 4'd0, addr, data);
    receive(got, frame, 40);
    result = frame[45:44];
    value = frame[31:0];
    if (!got) begin
      fail($sformatf("no response to kind %0d addr %02h", kind, addr));
      result = 2'bxx;
    end else if (frame[43:32] != {4'd0, addr}) begin
      fail($sformatf("response carries node %0d addr %02h for addr %02h", frame[43:40], frame[39:32], addr));
    end
  endtask

  task automatic expect_access(input logic [1:0] kind, input logic [7:0] addr, input logic [31:0] data, input logic [1:0] want, input logic [31:0] want_value);
    logic [1:0] result;
    logic [31:0] value;
    access(kind, addr, data, result, value);
    checks++;
    if (result !== want || (want == RESPONSE && kind == READ && value !== want_value)) begin
      fail($sformatf("kind %0d addr %02h: got %0d %08h, expected %0d %08h", kind, addr, result, value, want, want_value));
    end
  endtask

  // a status word read from a changing counter must be whole and fresh
  function automatic logic fresh(input logic [31:0] value, input logic [15:0] earliest, input logic [15:0] latest);
    logic [15:0] seen;
    seen = value[31:16];
    return value[15:0] == ~seen && 16'(seen - earliest) <= 16'(latest - earliest);
  endfunction

  task automatic expect_fresh_read(output logic errored);
    logic [1:0] result;
    logic [31:0] value;
    logic [15:0] earliest;
    earliest = core_count;
    access(READ, 8'h09, 32'd0, result, value);
    checks++;
    errored = result == ERROR;
    if (result == RESPONSE && !fresh(value, earliest, core_count)) begin
      fail($sformatf("stale or torn status %08h, counter %04h to %04h", value, earliest, core_count));
    end else if (result != RESPONSE && result != ERROR) begin
      fail("status read lost");
    end
  endtask

  task automatic pulse_tile_start;
    @(negedge clk);
    wake_beat <= 1'b1;
    work_idle <= 1'b0;
    @(negedge clk);
    wake_beat <= 1'b0;
    repeat (3) @(negedge clk);
    tile_start <= 1'b1;
    @(negedge clk);
    tile_start <= 1'b0;
    work_idle <= 1'b1;
  endtask

  task automatic reset_both;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(4);
  endtask

  task automatic expect_quiet(input string when);
    wait_ring(12);
    checks++;
    if (responses.size() != 0) begin
      fail($sformatf("%0d unexpected frames %s, first %012h", responses.size(), when, responses[0]));
      responses.delete();
      response_times.delete();
    end
    if (ring_pending) begin
      fail($sformatf("ring_pending still high %s", when));
    end
  endtask

  task automatic clear_error_register;
    logic [1:0] result;
    logic [31:0] value;
    access(READ, 8'h05, 32'd0, result, value);
  endtask

  // registers, commit and the ring's own traffic
  task automatic test_registers;
    logic got;
    logic [45:0] frame;

    expect_access(READ, 8'h00, 32'd0, RESPONSE, 32'h5043_0108);
    expect_access(READ, 8'h01, 32'd0, RESPONSE, 32'd4);
    expect_access(READ, 8'h02, 32'd0, RESPONSE, 32'd256);
    expect_access(READ, 8'h03, 32'd0, RESPONSE, 32'd0);
    expect_access(READ, 8'h04, 32'd0, RESPONSE, 32'd0);
    expect_access(READ, 8'h05, 32'd0, RESPONSE, 32'd0);
    expect_access(READ, 8'h08, 32'd0, RESPONSE, 32'h0000_3c15);
    expect_access(READ, 8'h0B, 32'd0, RESPONSE, 32'd4);
    expect_access(READ, 8'h0C, 32'd0, RESPONSE, 32'd256);
    expect_access(READ, 8'h0D, 32'd0, RESPONSE, 32'd0);

    // unmapped and read-only
    expect_access(READ, 8'h06, 32'd0, ERROR, 32'd0);
    expect_access(READ, 8'h0E, 32'd0, ERROR, 32'd0);
    expect_access(READ, 8'h80, 32'd0, ERROR, 32'd0);
    expect_access(WRITE, 8'h00, 32'd1, ERROR, 32'd0);
    expect_access(WRITE, 8'h05, 32'd1, ERROR, 32'd0);
    expect_access(WRITE, 8'h09, 32'd1, ERROR, 32'd0);

    // shadow writes take effect only by commit at a tile start
    expect_access(WRITE, 8'h01, 32'hffff_fff7, RESPONSE, 32'd0);
    expect_access(WRITE, 8'h02, 32'h0000_2710, RESPONSE, 32'd0);
    expect_access(WRITE, 8'h03, 32'h0000_0001, RESPONSE, 32'd0);
    expect_access(READ, 8'h01, 32'd0, RESPONSE, 32'd7);
    expect_access(READ, 8'h03, 32'd0, RESPONSE, 32'd1);
    pulse_tile_start();
    expect_access(READ, 8'h0B, 32'd0, RESPONSE, 32'd4);
    expect_access(WRITE, 8'h04, 32'd0, RESPONSE, 32'd0);
    expect_access(READ, 8'h04, 32'd0, RESPONSE, 32'd1);
    expect_access(WRITE, 8'h02, 32'd5, ERROR, 32'd0);
    expect_access(WRITE, 8'h01, 32'd5, ERROR, 32'd0);
    expect_access(READ, 8'h0C, 32'd0, RESPONSE, 32'd256);
    checks++;
    if (cfg_shift !== 4'd4 || cfg_threshold !== 34'd256) begin
      fail("active set changed before the tile start");
    end
    pulse_tile_start();
    @(negedge clk);
    checks++;
    if (cfg_shift !== 4'd7 || cfg_threshold !== 34'h1_0000_2710) begin
      fail($sformatf("active set %0d %09h after commit", cfg_shift, cfg_threshold));
    end
    wait_ring(6);
    expect_access(READ, 8'h04, 32'd0, RESPONSE, 32'd0);
    expect_access(READ, 8'h0B, 32'd0, RESPONSE, 32'd7);
    expect_access(READ, 8'h0C, 32'd0, RESPONSE, 32'h0000_2710);
    expect_access(READ, 8'h0D, 32'd0, RESPONSE, 32'd1);
    expect_access(READ, 8'h02, 32'd0, RESPONSE, 32'h0000_2710);

    // a tile start with nothing pending changes nothing
    expect_access(WRITE, 8'h02, 32'd99, RESPONSE, 32'd0);
    pulse_tile_start();
    expect_access(READ, 8'h0C, 32'd0, RESPONSE, 32'h0000_2710);

    // sticky drop flag
    @(negedge clk);
    work_idle <= 1'b0;
    repeat (2) @(negedge clk);
    status_dropped <= 1'b1;
    @(negedge clk);
    status_dropped <= 1'b0;
    work_idle <= 1'b1;
    expect_access(READ, 8'h08, 32'd0, RESPONSE, 32'h0000_3c35);
    expect_access(READ, 8'h08, 32'd0, RESPONSE, 32'h0000_3c35);

    // other nodes' traffic: requests lose one hop, responses pass unchanged
    send(READ, 4'd3, 8'h01, 32'd0);
    receive(got, frame, 4);
    checks++;
    if (!got || frame !== {READ, 4'd2, 8'h01, 32'd0}) begin
      fail($sformatf("passing request came out as %012h", frame));
    end
    send(ERROR, 4'd0, 8'h02, 32'h1234_5678);
    receive(got, frame, 4);
    checks++;
    if (!got || frame !== {ERROR, 4'd0, 8'h02, 32'h1234_5678}) begin
      fail($sformatf("passing response came out as %012h", frame));
    end

    // a second request while a core read is open passes on unchanged
    send(READ, 4'd0, 8'h09, 32'd0);
    send(WRITE, 4'd0, 8'h01, 32'd3);
    receive(got, frame, 4);
    checks++;
    if (!got || frame !== {WRITE, 4'd15, 8'h01, 32'd3}) begin
      fail($sformatf("refused request came out as %012h", frame));
    end
    receive(got, frame, 40);
    checks++;
    if (!got || frame[45:32] !== {RESPONSE, 4'd0, 8'h09}) begin
      fail($sformatf("open read ended as %012h", frame));
    end
    expect_access(READ, 8'h05, 32'd0, RESPONSE, 32'd2);
    expect_access(READ, 8'h05, 32'd0, RESPONSE, 32'd0);
    expect_access(READ, 8'h01, 32'd0, RESPONSE, 32'd7);
    expect_quiet("after the register tests");
  endtask

  // a reset of one domain at a given delay after a core read is sent
  task automatic test_reset_during_read(input logic ring_side, input int prior, input int delay);
    logic got;
    logic [45:0] frame;
    logic errored;
    logic [15:0] earliest;
    logic [1:0] result;
    logic [31:0] value;
    time reset_time;

    for (int i = 0; i < prior; i++) begin
      expect_fresh_read(errored);
      checks++;
      if (errored) begin
        fail("read before the reset ended in an error");
      end
    end
    expect_access(WRITE, 8'h01, 32'd9, RESPONSE, 32'd0);

    earliest = core_count;
    fork
      send(READ, 4'd0, 8'h09, 32'd0);
      begin
        repeat (delay) @(posedge clk);
        #(100);
        reset_time = $time;
        if (ring_side) begin
          ring_rst_n = 1'b0;
        end else begin
          rst_n = 1'b0;
        end
        #(RESET_LENGTH);
        if (ring_side) begin
          ring_rst_n = 1'b1;
        end else begin
          rst_n = 1'b1;
        end
      end
    join

    // the open read: a ring reset may lose it, a core reset may end it in an error
    receive(got, frame, 24);
    checks++;
    if (got && frame[45:32] == {RESPONSE, 4'd0, 8'h09}) begin
      delivered++;
      if (!ring_side && response_time > reset_time + 45000) begin
        fail("a read open at a core reset ended without an error");
      end
      if (!fresh(frame[31:0], earliest, core_count)) begin
        fail($sformatf("open read returned stale or torn %08h", frame[31:0]));
      end
    end else if (got && frame[45:32] == {ERROR, 4'd0, 8'h09}) begin
      ended++;
      if (ring_side) begin
        fail("a ring reset ended the open read in an error");
      end
    end else if (got) begin
      fail($sformatf("open read ended as %012h", frame));
    end else if (!ring_side) begin
      fail("a core reset lost the open read");
    end else begin
      lost++;
    end

    // first cycle after the reset ends
    if (ring_side) begin
      wait (ring_rst_n);
      while (!ring_sync_rst_n) begin
        @(negedge ring_clk);
      end
      responses.delete();
      response_times.delete();
      expect_fresh_read(errored);
      checks++;
      if (errored) begin
        fail("read in the first cycle after a ring reset ended in an error");
      end
      expect_access(READ, 8'h01, 32'd0, RESPONSE, 32'd4);
      expect_access(READ, 8'h05, 32'd0, RESPONSE, 32'd0);
    end else begin
      wait (rst_n);
      while (!core_sync_rst_n) begin
        @(negedge clk);
      end
      expect_fresh_read(errored);
      wait_ring(4);
      expect_fresh_read(errored);
      checks++;
      if (errored) begin
        fail("read four ring cycles after a core reset ended in an error");
      end
      expect_access(READ, 8'h01, 32'd0, RESPONSE, 32'd9);
      expect_access(READ, 8'h0B, 32'd0, RESPONSE, 32'd4);
      access(READ, 8'h05, 32'd0, result, value);
      checks++;
      if (result != RESPONSE || value[1]) begin
        fail($sformatf("ERROR reads %0d %08h after a core reset", result, value));
      end
    end
    expect_quiet($sformatf("after a %s reset at %0d", ring_side ? "ring" : "core", delay));
  endtask

  // a reset of one domain while a commit is pending and tiles start
  task automatic test_reset_during_commit(input logic ring_side, input int delay);
    logic [3:0] old_shift;
    logic [33:0] old_threshold;
    logic [3:0] new_shift;
    logic [33:0] new_threshold;
    logic [1:0] result;
    logic [31:0] value;

    old_shift = cfg_shift;
    old_threshold = cfg_threshold;
    new_shift = old_shift + 4'd3;
    new_threshold = old_threshold ^ 34'h2_0f0f_0f0f;
    expect_access(WRITE, 8'h01, {28'd0, new_shift}, RESPONSE, 32'd0);
    expect_access(WRITE, 8'h02, new_threshold[31:0], RESPONSE, 32'd0);
    expect_access(WRITE, 8'h03, {30'd0, new_threshold[33:32]}, RESPONSE, 32'd0);
    expect_access(WRITE, 8'h04, 32'd0, RESPONSE, 32'd0);

    work_idle = 1'b0;
    fork
      begin
        repeat (delay) @(posedge clk);
        #(100);
        if (ring_side) begin
          ring_rst_n = 1'b0;
        end else begin
          rst_n = 1'b0;
        end
        #(RESET_LENGTH);
        if (ring_side) begin
          ring_rst_n = 1'b1;
        end else begin
          rst_n = 1'b1;
        end
      end
      begin
        // tiles start every 16 cycles until the reset
        while (ring_side ? ring_rst_n : rst_n) begin
          repeat (15) @(negedge clk);
          if (ring_side ? ring_rst_n : rst_n) begin
            tile_start <= 1'b1;
          end
          @(negedge clk);
          tile_start <= 1'b0;
        end
      end
    join
    work_idle = 1'b1;
    wait_ring(6);

    checks++;
    if (ring_side) begin
      if (!({cfg_shift, cfg_threshold} === {old_shift, old_threshold} || {cfg_shift, cfg_threshold} === {new_shift, new_threshold})) begin
        fail($sformatf("active set %0d %09h after a ring reset", cfg_shift, cfg_threshold));
      end
      expect_access(READ, 8'h04, 32'd0, RESPONSE, 32'd0);
      expect_access(READ, 8'h01, 32'd0, RESPONSE, 32'd4);
      pulse_tile_start();
      checks++;
      if (!({cfg_shift, cfg_threshold} === {old_shift, old_threshold} || {cfg_shift, cfg_threshold} === {new_shift, new_threshold})) begin
        fail("a tile start after a ring reset applied a commit that was not requested");
      end
    end else begin
      if ({cfg_shift, cfg_threshold} !== {4'd4, 34'd256}) begin
        fail($sformatf("active set %0d %09h after a core reset", cfg_shift, cfg_threshold));
      end
      access(READ, 8'h04, 32'd0, result, value);
      pulse_tile_start();
      wait_ring(6);
      checks++;
      if (value[0] && {cfg_shift, cfg_threshold} !== {new_shift, new_threshold}) begin
        fail("a commit pending over a core reset was not applied at the next tile");
      end
      if (!value[0] && {cfg_shift, cfg_threshold} !== {4'd4, 34'd256}) begin
        fail("a tile start applied a commit that was already taken");
      end
      expect_access(READ, 8'h04, 32'd0, RESPONSE, 32'd0);
    end
    clear_error_register();
    expect_quiet($sformatf("after a %s reset in a commit at %0d", ring_side ? "ring" : "core", delay));
  endtask

  // a sleeping slice wakes for a status read
  task automatic test_sleeping_read;
    logic errored;
    wait_ring(2);
    checks++;
    if (gate_enable) begin
      fail("an idle slice is not asleep");
    end
    expect_fresh_read(errored);
    checks++;
    if (errored) begin
      fail("a read of a sleeping slice ended in an error");
    end
    wait_ring(2);
    checks++;
    if (gate_enable) begin
      fail("the slice did not sleep again after the read");
    end
  endtask

  // the next read waits while the core still holds the last acknowledge
  task automatic test_stalled_core;
    logic errored;
    fork
      begin
        @(posedge u_dut.status_ack);
        #(100);
        core_hold = 1'b1;
      end
      expect_fresh_read(errored);
    join
    fork
      expect_fresh_read(errored);
      begin
        wait_ring(10);
        core_hold = 1'b0;
      end
    join
    checks++;
    if (errored) begin
      fail("a read behind a stalled acknowledge ended in an error");
    end
  endtask

  // a commit taken just before the slice sleeps does not delay the next one
  task automatic test_commit_then_sleep;
    logic [1:0] result;
    logic [31:0] value;
    expect_access(WRITE, 8'h01, 32'd2, RESPONSE, 32'd0);
    expect_access(WRITE, 8'h04, 32'd0, RESPONSE, 32'd0);
    pulse_tile_start();
    checks++;
    if (cfg_shift !== 4'd2) begin
      fail("first commit not applied");
    end
    value = 32'd1;
    for (int i = 0; i < 20 && value[0]; i++) begin
      access(READ, 8'h04, 32'd0, result, value);
    end
    expect_access(WRITE, 8'h01, 32'd11, RESPONSE, 32'd0);
    expect_access(WRITE, 8'h04, 32'd0, RESPONSE, 32'd0);
    wait_ring(8);
    pulse_tile_start();
    checks++;
    if (cfg_shift !== 4'd11) begin
      fail($sformatf("second commit not applied at the next tile, shift %0d", cfg_shift));
    end
    wait_ring(8);
  endtask

  // a ring reset close to a tile start never applies the reset shadow values
  task automatic test_commit_window(input int offset, input int phase);
    expect_access(WRITE, 8'h01, 32'd2, RESPONSE, 32'd0);
    expect_access(WRITE, 8'h02, 32'h0001_2345, RESPONSE, 32'd0);
    expect_access(WRITE, 8'h03, 32'd0, RESPONSE, 32'd0);
    expect_access(WRITE, 8'h04, 32'd0, RESPONSE, 32'd0);
    pulse_tile_start();
    wait_ring(6);
    expect_access(WRITE, 8'h01, 32'd9, RESPONSE, 32'd0);
    expect_access(WRITE, 8'h02, 32'h0000_0077, RESPONSE, 32'd0);
    expect_access(WRITE, 8'h04, 32'd0, RESPONSE, 32'd0);
    work_idle = 1'b0;
    wait_ring(4);
    @(posedge ring_clk);
    #(phase);
    ring_rst_n = 1'b0;
    repeat (offset) @(negedge clk);
    tile_start <= 1'b1;
    @(negedge clk);
    tile_start <= 1'b0;
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    work_idle = 1'b1;
    wait_ring(4);
    checks++;
    if (!({cfg_shift, cfg_threshold} === {4'd2, 34'h0_0001_2345} || {cfg_shift, cfg_threshold} === {4'd9, 34'h0_0000_0077})) begin
      fail($sformatf("active set %0d %09h after a ring reset %0d cycles before a tile start", cfg_shift, cfg_threshold, offset));
    end
    expect_quiet("after the commit window test");
  endtask

  initial begin
    reset_both();
    test_registers();
    test_sleeping_read();
    for (int i = 0; i < 8; i++) begin
      test_stalled_core();
    end
    test_commit_then_sleep();
    // ring reset early in a ring cycle, and just before the edge that resets the shadow set
    for (int offset = 0; offset < 18; offset++) begin
      test_commit_window(offset, 2000);
      test_commit_window(offset, 9000);
      test_commit_window(offset, 9700);
    end

    // every clk cycle of the open handshake and its return, after even and odd counts
    for (int side = 0; side < 2; side++) begin
      for (int prior = 0; prior < 4; prior++) begin
        for (int delay = 0; delay < 96; delay += (prior == 1 ? 1 : 3)) begin
          test_reset_during_read(side == 1, prior, delay + prior);
        end
      end
    end

    for (int side = 0; side < 2; side++) begin
      for (int delay = 0; delay < 120; delay += 2) begin
        test_reset_during_commit(side == 1, delay);
      end
    end

    // both resets together, then the registers again
    reset_both();
    responses.delete();
      response_times.delete();
    test_registers();

    $display("pcc_ring_node_tb: open reads at a reset: %0d answered, %0d lost, %0d ended in an error", delivered, lost, ended);
    $display("pcc_ring_node_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("pcc_ring_node_tb failed");
    end
    $finish;
  end

  initial begin
    #(1_000_000_000);
    $display("BENCH FAIL");
    $error("pcc_ring_node_tb: watchdog");
    $finish;
  end

endmodule
