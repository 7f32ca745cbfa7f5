`timescale 1ns/1ps

module pcc_top_tb;
  import pcc_tb_pkg::*;

  localparam int SLICES = 8;

  real period_ns = 0.833;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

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
  logic [42:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  pcc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_dest_ready(s_axis_dest_ready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tlast(m_axis_tlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(43'b0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // reporting
  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR test=%s seed=%0d time=%0.3f ns cycle=%0d: %s", test_name, seed, $realtime, cycle, message);
    if (errors >= 20) begin
      finished = 1'b1;
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // reset tracking
  bit     checks_on = 1'b0;
  longint core_reset_cycles = 0;
  longint core_release_cycles = 1000000;
  longint ring_reset_cycles = 0;
  longint ring_release_cycles = 1000000;

  // ingress: one beat record is {queue order, tile id, last, keep, four points}
  typedef struct packed {
    logic [31:0]  order;
    logic [31:0]  tile_id;
    logic         last;
    logic [3:0]   keep;
    logic [191:0] points;
  } beat_t;

  pcc_tile tile_by_id[int];
  int      next_tile_id = 0;
  int      next_order = 0;
  beat_t   sensor_beats[SLICES][$];
  beat_t   driven_beat;
  int      driven_sensor = 0;
  bit      driving = 1'b0;
  bit      sender_hold = 1'b0;
  int      bubble_percent = 0;
  longint  accepted_beats = 0;
  longint  beat_wait = 0;
  longint  longest_wait[SLICES];

  // front end
  // By default a beat for sensor s is presented only in the cycle after bit s of
  // s_axis_dest_ready was high, and the tile with the most beats sent goes first. With
  // release_order set the bits are ignored and beats go in the order they were queued, as
  // under the release contract.
  bit         release_order = 1'b0;
  int         unlicensed_sensor = -1;
  int         tile_beats_sent[SLICES];
  int         served = 0;
  logic [7:0] bits_before = '0;

  // credit bits as seen at the ports
  bit         unlicensed_open[SLICES];
  longint     unlicensed_cycle[SLICES];
  longint     unlicensed_beats = 0;
  longint     licensed_beats = 0;
  bit         ready_risen = 1'b0;
  longint     bits_rise_cycle = -1;
  longint     ready_rise_delay = -1;

  // egress
  pcc_tile expect_by_sensor[SLICES][$];
  pcc_tile done_tiles[$];
  pcc_tile out_tile = null;
  int      out_beat = 0;
  int      out_ready_percent = 100;
  bit      out_hold = 1'b0;
  longint  tiles_done = 0;
  longint  tiles_done_by_sensor[SLICES];
  bit      previous_stalled = 1'b0;
  logic [150:0] previous_beat = '0;
  longint  emission_start = 0;
  longint  emission_cycles[string];

  // configuration for each sensor's next tile
  logic [3:0]  tile_shift[SLICES];
  logic [33:0] tile_threshold[SLICES];
  logic [3:0]  shadow_shift[SLICES];
  logic [33:0] shadow_threshold[SLICES];
  logic [31:0] scratch = '0;
  bit          commit_pending[SLICES];
  bit          commit_unknown[SLICES];
  logic [3:0]  active_shift[SLICES];
  logic [33:0] active_threshold[SLICES];
  logic [3:0]  committed_shift[SLICES];
  logic [33:0] committed_threshold[SLICES];

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      tile_shift[s] = RESET_SHIFT;
      tile_threshold[s] = RESET_THRESHOLD;
      shadow_shift[s] = RESET_SHIFT;
      shadow_threshold[s] = RESET_THRESHOLD;
      tiles_done_by_sensor[s] = 0;
      longest_wait[s] = 0;
      tile_beats_sent[s] = 0;
      unlicensed_open[s] = 1'b0;
      unlicensed_cycle[s] = 0;
      commit_pending[s] = 1'b0;
      commit_unknown[s] = 1'b0;
      active_shift[s] = RESET_SHIFT;
      active_threshold[s] = RESET_THRESHOLD;
      committed_shift[s] = RESET_SHIFT;
      committed_threshold[s] = RESET_THRESHOLD;
    end
  end

  function automatic logic [255:0] beat_data(beat_t beat);
    logic [255:0] data;
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < 4; i++) begin
      data[64 * i +: 48] = beat.points[48 * i +: 48];
    end
    return data;
  endfunction

  function automatic logic [31:0] beat_keep(beat_t beat);
    logic [31:0] keep;
    keep = $urandom;
    for (int i = 0; i < 4; i++) begin
      keep[8 * i] = beat.keep[i];
    end
    return keep;
  endfunction

  function automatic int queued_beats();
    int count;
    count = 0;
    for (int s = 0; s < SLICES; s++) begin
      count += sensor_beats[s].size();
    end
    return count;
  endfunction

  // sensor of the next beat, or -1
  function automatic int next_sensor();
    int choice;
    int s;
    choice = -1;
    if (release_order) begin
      for (int k = 0; k < SLICES; k++) begin
        if (sensor_beats[k].size() > 0 && (choice < 0 || sensor_beats[k][0].order < sensor_beats[choice][0].order)) begin
          choice = k;
        end
      end
      return choice;
    end
    if (unlicensed_sensor >= 0 && sensor_beats[unlicensed_sensor].size() > 0) begin
      return unlicensed_sensor;
    end
    for (int i = 0; i < SLICES; i++) begin
      s = (served + i) % SLICES;
      if (bits_before[s] && sensor_beats[s].size() > 0 && (choice < 0 || tile_beats_sent[s] > tile_beats_sent[choice])) begin
        choice = s;
      end
    end
    return choice;
  endfunction

  always @(negedge clk) begin
    int sensor;
    if (!rst_n) begin
      driving = 1'b0;
      beat_wait = 0;
      s_axis_tvalid <= 1'b0;
    end else if (!driving) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      s_axis_tkeep <= $urandom;
      s_axis_tdest <= 3'($urandom);
      s_axis_tlast <= 1'($urandom);
      sensor = sender_hold ? -1 : next_sensor();
      if (sensor >= 0 && !chance(bubble_percent)) begin
        if (sensor == unlicensed_sensor) begin
          unlicensed_sensor = -1;
        end
        driven_beat = sensor_beats[sensor].pop_front();
        driven_sensor = sensor;
        served = sensor;
        driving = 1'b1;
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat_data(driven_beat);
        s_axis_tkeep <= beat_keep(driven_beat);
        s_axis_tdest <= 3'(tile_by_id[driven_beat.tile_id].sensor);
        s_axis_tlast <= driven_beat.last;
      end
    end
    m_axis_tready <= out_hold ? 1'b0 : chance(out_ready_percent);
  end

  always @(posedge clk) begin
    pcc_tile tile;
    int      count;
    int      index;
    logic [15:0] keep;
    if (!rst_n) begin
      core_reset_cycles++;
      core_release_cycles = 0;
    end else begin
      core_reset_cycles = 0;
      core_release_cycles++;
    end
    if (core_reset_cycles == 8) begin
      checks_on = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        expect_by_sensor[s].delete();
      end
      out_tile = null;
      out_beat = 0;
    end

    // ingress handshake
    if (rst_n && driving && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      tile = tile_by_id[driven_beat.tile_id];
      if (tile.first_beat_cycle < 0) begin
        tile.first_beat_cycle = cycle;
        if (commit_pending[tile.sensor]) begin
          active_shift[tile.sensor] = committed_shift[tile.sensor];
          active_threshold[tile.sensor] = committed_threshold[tile.sensor];
          commit_pending[tile.sensor] = 1'b0;
        end
      end
      if (driven_beat.last) begin
        tile.last_beat_cycle = cycle;
      end
      if (beat_wait > longest_wait[tile.sensor]) begin
        longest_wait[tile.sensor] = beat_wait;
      end
      if (bits_before[tile.sensor] === 1'b1) begin
        licensed_beats++;
      end else begin
        unlicensed_beats++;
        unlicensed_open[tile.sensor] = 1'b1;
        unlicensed_cycle[tile.sensor] = cycle;
      end
      tile_beats_sent[tile.sensor] = driven_beat.last ? 0 : tile_beats_sent[tile.sensor] + 1;
      beat_wait = 0;
      accepted_beats++;
      driving = 1'b0;
    end else if (rst_n && driving && s_axis_tvalid === 1'b1) begin
      beat_wait++;
      // after a beat sent against a low bit the bits promise nothing until that bit is high again
      if (checks_on && bits_before[driven_sensor] === 1'b1 && !(1'b1 inside {unlicensed_open})) begin
        fail($sformatf("beat for sensor %0d presented after its bit was high and not accepted", driven_sensor));
      end
    end

    // credit bits of the cycle now ending
    if (!rst_n) begin
      ready_risen = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        unlicensed_open[s] = 1'b0;
        tile_beats_sent[s] = 0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (s_axis_dest_ready[s] === 1'b1 && cycle > unlicensed_cycle[s]) begin
          unlicensed_open[s] = 1'b0;
        end
      end
    end
    if (checks_on && rst_n && !ready_risen && (s_axis_tready === 1'b1 || s_axis_dest_ready !== 8'd0)) begin
      ready_risen = 1'b1;
      bits_rise_cycle = cycle;
      ready_rise_delay = core_release_cycles;
      if (s_axis_tready !== 1'b1 || s_axis_dest_ready !== 8'hFF) begin
        fail($sformatf("after a core reset s_axis_tready is %b and s_axis_dest_ready %b, expected both up together", s_axis_tready,
                       s_axis_dest_ready));
      end
    end
    bits_before = s_axis_dest_ready;

    if (checks_on) begin
      if ($isunknown({s_axis_tready, s_axis_dest_ready, m_axis_tvalid})) begin
        fail($sformatf("unknown s_axis_tready %b, s_axis_dest_ready %b or m_axis_tvalid %b", s_axis_tready, s_axis_dest_ready,
                       m_axis_tvalid));
      end
      if ((core_reset_cycles >= 3 || (core_reset_cycles == 0 && core_release_cycles <= INIT_CYCLES)) && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready high %0d cycles into a core reset, %0d cycles after it", core_reset_cycles, core_release_cycles));
      end
      if ((core_reset_cycles >= 3 || (core_reset_cycles == 0 && core_release_cycles <= INIT_CYCLES)) && s_axis_dest_ready !== 8'd0) begin
        fail($sformatf("s_axis_dest_ready %b %0d cycles into a core reset, %0d cycles after it", s_axis_dest_ready, core_reset_cycles,
                       core_release_cycles));
      end
      if (core_reset_cycles >= 8 && m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid high during core reset");
      end
    end

    // egress: a stalled beat holds still
    if (checks_on && core_reset_cycles == 0 && previous_stalled &&
        (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tkeep, m_axis_tdest, m_axis_tlast} !== previous_beat)) begin
      fail("egress beat changed or withdrawn before m_axis_tready");
    end
    previous_stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    previous_beat = {m_axis_tdata, m_axis_tkeep, m_axis_tdest, m_axis_tlast};

    if (checks_on && core_reset_cycles == 0 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if ($isunknown({m_axis_tkeep, m_axis_tdest, m_axis_tlast})) begin
        fail("egress beat with unknown keep, dest or last");
      end
      if (out_tile == null) begin
        if (expect_by_sensor[m_axis_tdest].size() == 0) begin
          fail($sformatf("label beat for sensor %0d with no tile outstanding", m_axis_tdest));
        end else begin
          out_tile = expect_by_sensor[m_axis_tdest][0];
          out_beat = 0;
          emission_start = cycle;
        end
      end
      if (out_tile != null) begin
        tile = out_tile;
        count = tile.kept();
        for (int j = 0; j < 8; j++) begin
          keep[2 * j +: 2] = 8 * out_beat + j < count ? 2'b11 : 2'b00;
        end
        if (m_axis_tdest !== 3'(tile.sensor)) begin
          fail($sformatf("%s beat %0d: tdest %0d inside a tile of sensor %0d", tile.name, out_beat, m_axis_tdest, tile.sensor));
        end
        if (m_axis_tkeep !== keep) begin
          fail($sformatf("%s beat %0d: tkeep %b, expected %b", tile.name, out_beat, m_axis_tkeep, keep));
        end
        if (m_axis_tlast !== (out_beat == tile.label_beats() - 1)) begin
          fail($sformatf("%s beat %0d of %0d: tlast %b", tile.name, out_beat, tile.label_beats(), m_axis_tlast));
        end
        for (int j = 0; j < 8; j++) begin
          index = 8 * out_beat + j;
          if (index < count && m_axis_tdata[16 * j +: 16] !== tile.labels[index]) begin
            fail($sformatf("%s point %0d: label size %0d root %0d, expected size %0d root %0d", tile.name, index,
                           m_axis_tdata[16 * j + 9 +: 7], m_axis_tdata[16 * j +: 9], tile.labels[index][15:9], tile.labels[index][8:0]));
          end
        end
        out_beat++;
        if (m_axis_tlast === 1'b1 || out_beat == tile.label_beats()) begin
          tile.done_cycle = cycle;
          emission_cycles[tile.name] = cycle - emission_start + 1;
          done_tiles.push_back(tile);
          void'(expect_by_sensor[tile.sensor].pop_front());
          tiles_done_by_sensor[tile.sensor]++;
          tiles_done++;
          out_tile = null;
          out_beat = 0;
        end
      end
    end
    cycle++;
  end

  // ring host
  int      ring_slot_id[$];
  int      release_quiet = 0;
  bit      stray_responses = 1'b0;
  bit      reset_slots = 1'b0;
  int      strays_sent = 0;
  bit      host_busy = 1'b0;
  int      next_request = 0;
  int      open_ids[$];
  frame_t  request_frame[int];
  frame_t  response_frame[int];
  bit      response_seen[int];
  bit      request_sent[int];
  bit      request_cancelled[int];
  longint  request_ring_cycle[int];

  always @(negedge ring_clk) begin
    int id;
    ring_in_valid <= 1'b0;
    ring_in_frame <= 46'({$urandom, $urandom});
    if (ring_rst_n && ring_release_cycles >= release_quiet && ring_slot_id.size() > 0) begin
      id = ring_slot_id.pop_front();
      if (id >= 0) begin
        ring_in_valid <= 1'b1;
        ring_in_frame <= request_frame[id];
        request_sent[id] = 1'b1;
        request_ring_cycle[id] = ring_cycle;
      end
    end else if (!ring_rst_n && reset_slots) begin
      ring_in_valid <= 1'b1;
      ring_in_frame <= make_frame(KIND_READ, pick(0, TOP_NODE), REG_ID, 32'h0);
    end else if (ring_rst_n && stray_responses && open_ids.size() == 0 && chance(30)) begin
      ring_in_valid <= 1'b1;
      ring_in_frame <= {1'b1, 1'($urandom), 44'({$urandom, $urandom})};
      strays_sent++;
    end
  end

  localparam int RING_LATENCY = 12;

  always @(posedge ring_clk) begin
    frame_t out_frame;
    int     match;
    longint latency;
    if (!ring_rst_n) begin
      ring_reset_cycles++;
      ring_release_cycles = 0;
    end else begin
      ring_reset_cycles = 0;
      ring_release_cycles++;
    end
    if (ring_reset_cycles == 1) begin
      foreach (open_ids[i]) begin
        if (request_sent[open_ids[i]]) begin
          request_cancelled[open_ids[i]] = 1'b1;
        end
      end
    end
    if (ring_reset_cycles == 4) begin
      open_ids = open_ids.find with (!request_cancelled[item]);
    end
    out_frame = ring_out_frame;
    if (checks_on && ring_reset_cycles >= 4 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high during ring reset");
    end else if (checks_on && ring_reset_cycles == 0 && ring_release_cycles > 1) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end else if (ring_out_valid === 1'b1) begin
        match = -1;
        foreach (open_ids[i]) begin
          if (match < 0 && request_sent[open_ids[i]] && out_frame.kind inside {KIND_RESPONSE, KIND_ERROR} &&
              out_frame.node == request_frame[open_ids[i]].node && out_frame.addr == request_frame[open_ids[i]].addr) begin
            match = i;
          end
        end
        if (match < 0 || $isunknown(out_frame)) begin
          fail($sformatf("unexpected ring frame %s", frame_text(out_frame)));
        end else begin
          latency = ring_cycle - request_ring_cycle[open_ids[match]];
          if (latency < RING_LATENCY) begin
            fail($sformatf("response %s came back %0d ring cycles after its request, sooner than %0d", frame_text(out_frame), latency,
                           RING_LATENCY));
          end
          if (latency != RING_LATENCY && (request_frame[open_ids[match]].node > TOP_NODE || request_frame[open_ids[match]].node == TOP_NODE ||
                                          request_frame[open_ids[match]].addr <= REG_ERROR)) begin
            fail($sformatf("response %s to a ring-domain access took %0d ring cycles, not %0d", frame_text(out_frame), latency,
                           RING_LATENCY));
          end
          if ((out_frame.kind == KIND_ERROR || request_frame[open_ids[match]].kind == KIND_WRITE) && out_frame.data !== 32'h0) begin
            fail($sformatf("write or error response %s carries data", frame_text(out_frame)));
          end
          response_frame[open_ids[match]] = out_frame;
          response_seen[open_ids[match]] = 1'b1;
          open_ids.delete(match);
        end
      end
    end
    ring_cycle++;
  end

  task automatic acquire_host();
    forever begin
      wait (!host_busy);
      if (!host_busy) begin
        host_busy = 1'b1;
        break;
      end
    end
  endtask

  function automatic int open_request(logic [1:0] kind, int node, logic [7:0] addr, logic [31:0] data);
    int id;
    id = next_request++;
    request_frame[id] = make_frame(kind, node, addr, data);
    response_seen[id] = 1'b0;
    request_sent[id] = 1'b0;
    request_cancelled[id] = 1'b0;
    open_ids.push_back(id);
    ring_slot_id.push_back(id);
    ring_slot_id.push_back(-1);
    return id;
  endfunction

  task automatic ring_access(input logic [1:0] kind, input int node, input logic [7:0] addr, input logic [31:0] data,
                             output frame_t answer, output bit answered);
    int id;
    longint start;
    acquire_host();
    id = open_request(kind, node, addr, data);
    start = ring_cycle;
    answered = 1'b0;
    answer = '0;
    while (ring_cycle - start < 1000) begin
      @(posedge ring_clk);
      #0.1;
      if (response_seen[id]) begin
        answer = response_frame[id];
        answered = 1'b1;
        break;
      end
      if (request_cancelled[id] && ring_reset_cycles >= 4) begin
        break;
      end
    end
    if (!answered && !request_cancelled[id]) begin
      fail($sformatf("no response to %s", frame_text(request_frame[id])));
      open_ids = open_ids.find with (item != id);
      ring_slot_id.delete();
    end
    host_busy = 1'b0;
  endtask

  task automatic read_register(input int node, input logic [7:0] addr, output logic [31:0] value, output bit ok);
    frame_t answer;
    bit answered;
    ring_access(KIND_READ, node, addr, 32'h0, answer, answered);
    value = answer.data;
    ok = answered && answer.kind == KIND_RESPONSE;
  endtask

  task automatic expect_read(input int node, input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] value;
    bit ok;
    read_register(node, addr, value, ok);
    if (!ok) begin
      fail($sformatf("read of %s (node %0d, 0x%02h) got no normal response", what, node, addr));
    end else if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s (node %0d, 0x%02h) reads 0x%08h, expected 0x%08h under mask 0x%08h", what, node, addr, value, expected, mask));
    end
  endtask

  // the core may still be in reset, so an error response is allowed and must be flagged in ERROR
  task automatic read_after_core_reset(input int node, input logic [7:0] addr, input logic [31:0] expected, input string what);
    frame_t answer;
    bit answered;
    ring_access(KIND_READ, node, addr, 32'h0, answer, answered);
    if (answered && answer.kind == KIND_RESPONSE && answer.data !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, answer.data, expected));
    end
    if (answered && answer.kind == KIND_ERROR) begin
      expect_read(node, REG_ERROR, 32'h1, 32'h1, $sformatf("ERROR after %s was refused", what));
    end
  endtask

  task automatic expect_write(input int node, input logic [7:0] addr, input logic [31:0] data, input bit refused, input string what);
    frame_t answer;
    bit answered;
    ring_access(KIND_WRITE, node, addr, data, answer, answered);
    if (!answered) begin
      fail($sformatf("write of %s (node %0d) got no response", what, node));
    end else if (answer.kind != (refused ? KIND_ERROR : KIND_RESPONSE)) begin
      fail($sformatf("write of %s (node %0d, 0x%02h) answered with kind %0d, expected %0d", what, node, addr, answer.kind,
                     refused ? KIND_ERROR : KIND_RESPONSE));
    end
    if (answered && answer.kind == KIND_RESPONSE && node < SLICES) begin
      case (addr)
        REG_SHIFT: shadow_shift[node] = data[3:0];
        REG_THRESHOLD_LO: shadow_threshold[node][31:0] = data;
        REG_THRESHOLD_HI: shadow_threshold[node][33:32] = data[1:0];
        default: ;
      endcase
    end
  endtask

  // The first beats of a tile can wait in the input FIFO and the slice's input buffer for a
  // whole interval before the slice starts that tile and takes a commit. A commit is
  // therefore written only while nothing is pending for its sensor, so that it applies to
  // the next tile queued.
  task automatic write_commit(int sensor);
    while (expect_by_sensor[sensor].size() > 0 || sensor_beats[sensor].size() > 0) begin
      @(posedge clk);
    end
    expect_write(sensor, REG_COMMIT, 32'h1, 1'b0, "COMMIT");
    commit_pending[sensor] = 1'b1;
    committed_shift[sensor] = shadow_shift[sensor];
    committed_threshold[sensor] = shadow_threshold[sensor];
    tile_shift[sensor] = shadow_shift[sensor];
    tile_threshold[sensor] = shadow_threshold[sensor];
  endtask

  // a core-register read wakes a sleeping slice, so that the commit reaches the core before the next tile
  task automatic wake_for_commit(int sensor);
    expect_read(sensor, REG_ACTIVE_SHIFT, 32'(active_shift[sensor]), 32'hF, "ACTIVE_SHIFT before the committed tile");
  endtask

  // traffic helpers
  function automatic pcc_tile new_tile(string name, int sensor);
    pcc_tile tile;
    tile = new(name, sensor, tile_shift[sensor], tile_threshold[sensor]);
    return tile;
  endfunction

  function automatic int register_tile(pcc_tile tile, bit sparse);
    int id;
    id = next_tile_id++;
    tile.pack(sparse);
    tile_by_id[id] = tile;
    expect_by_sensor[tile.sensor].push_back(tile);
    return id;
  endfunction

  function automatic void push_beat(int id, int index);
    beat_t beat;
    pcc_tile tile;
    tile = tile_by_id[id];
    beat.order = 32'(next_order++);
    beat.tile_id = 32'(id);
    beat.last = index == tile.beats.size() - 1;
    beat.keep = tile.beats[index][195:192];
    beat.points = tile.beats[index][191:0];
    sensor_beats[tile.sensor].push_back(beat);
  endfunction

  function automatic void send_tile(pcc_tile tile, bit sparse = 1'b0);
    int id;
    id = register_tile(tile, sparse);
    for (int b = 0; b < tile.beats.size(); b++) begin
      push_beat(id, b);
    end
  endfunction

  // beats of several sensors taken in turn, each sensor's tiles kept in order
  function automatic void send_interleaved(pcc_tile tiles[$], bit sparse = 1'b0);
    int ids[SLICES][$];
    int tile_index[SLICES];
    int beat_index[SLICES];
    bit more;
    foreach (tiles[t]) begin
      ids[tiles[t].sensor].push_back(register_tile(tiles[t], sparse));
    end
    for (int s = 0; s < SLICES; s++) begin
      tile_index[s] = 0;
      beat_index[s] = 0;
    end
    more = 1'b1;
    while (more) begin
      more = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        if (tile_index[s] < ids[s].size()) begin
          push_beat(ids[s][tile_index[s]], beat_index[s]);
          beat_index[s]++;
          if (beat_index[s] == tile_by_id[ids[s][tile_index[s]]].beats.size()) begin
            tile_index[s]++;
            beat_index[s] = 0;
          end
          more = 1'b1;
        end
      end
    end
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int s = 0; s < SLICES; s++) begin
      count += expect_by_sensor[s].size();
    end
    return count;
  endfunction

  // a stall ends the run, because late labels would only be checked against the wrong tile
  task automatic wait_drained(input longint limit = 30000);
    longint progress;
    longint marker;
    progress = cycle;
    marker = tiles_done;
    while (queued_beats() > 0 || driving || outstanding() > 0) begin
      @(posedge clk);
      if (tiles_done != marker || !rst_n) begin
        marker = tiles_done;
        progress = cycle;
      end
      if (cycle - progress > limit) begin
        fail($sformatf("no tile finished for %0d cycles: %0d beats queued, %0d tiles outstanding", limit, queued_beats(),
                       outstanding()));
        for (int s = 0; s < SLICES; s++) begin
          if (expect_by_sensor[s].size() > 0) begin
            note($sformatf("waiting on %s", expect_by_sensor[s][0].summary()));
          end
        end
        finish_bench();
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic configure(int sensor, logic [3:0] shift, logic [33:0] threshold);
    pcc_tile tile;
    if (commit_pending[sensor]) begin
      tile = new_tile("apply_commit", sensor);
      tile.add_point(0, 0, 0);
      tile.find_clusters();
      send_tile(tile);
    end
    while (expect_by_sensor[sensor].size() > 0) begin
      @(posedge clk);
    end
    expect_write(sensor, REG_SHIFT, 32'(shift), 1'b0, "SHIFT");
    expect_write(sensor, REG_THRESHOLD_LO, threshold[31:0], 1'b0, "THRESHOLD_LO");
    expect_write(sensor, REG_THRESHOLD_HI, 32'(threshold[33:32]), 1'b0, "THRESHOLD_HI");
    write_commit(sensor);
    wake_for_commit(sensor);
  endtask

  task automatic check_active(int sensor, logic [3:0] shift, logic [33:0] threshold);
    expect_read(sensor, REG_ACTIVE_SHIFT, 32'(shift), 32'hF, "ACTIVE_SHIFT");
    expect_read(sensor, REG_ACTIVE_THRESHOLD_LO, threshold[31:0], 32'hFFFF_FFFF, "ACTIVE_THRESHOLD_LO");
    expect_read(sensor, REG_ACTIVE_THRESHOLD_HI, 32'(threshold[33:32]), 32'h3, "ACTIVE_THRESHOLD_HI");
  endtask

  task automatic check_shadow(int sensor, logic [3:0] shift, logic [33:0] threshold);
    expect_read(sensor, REG_SHIFT, 32'(shift), 32'hF, "SHIFT");
    expect_read(sensor, REG_THRESHOLD_LO, threshold[31:0], 32'hFFFF_FFFF, "THRESHOLD_LO");
    expect_read(sensor, REG_THRESHOLD_HI, 32'(threshold[33:32]), 32'h3, "THRESHOLD_HI");
  endtask

  task automatic core_reset(real length_ns = 80.0);
    sender_hold = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      sensor_beats[s].delete();
    end
    unlicensed_sensor = -1;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      expect_by_sensor[s].delete();
      tiles_done_by_sensor[s] = 0;
      active_shift[s] = RESET_SHIFT;
      active_threshold[s] = RESET_THRESHOLD;
      tile_shift[s] = commit_pending[s] ? committed_shift[s] : RESET_SHIFT;
      tile_threshold[s] = commit_pending[s] ? committed_threshold[s] : RESET_THRESHOLD;
    end
    out_tile = null;
    out_beat = 0;
    sender_hold = 1'b0;
  endtask

  task automatic ring_reset(real length_ns = 80.0);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    scratch = '0;
    for (int s = 0; s < SLICES; s++) begin
      shadow_shift[s] = RESET_SHIFT;
      shadow_threshold[s] = RESET_THRESHOLD;
      commit_unknown[s] |= commit_pending[s];
    end
  endtask

  // a ring reset cancels a pending commit unless the core already took it: a one-point tile settles which
  task automatic resolve_commit(int sensor);
    pcc_tile tile;
    logic [31:0] shift;
    logic [31:0] low;
    logic [31:0] high;
    bit ok;
    logic [33:0] threshold;
    if (!commit_unknown[sensor]) begin
      return;
    end
    commit_pending[sensor] = 1'b0;
    tile = new_tile("settle_commit", sensor);
    tile.add_point(pick(-100, 100), pick(-100, 100), 0);
    tile.find_clusters();
    send_tile(tile);
    wait_drained();
    read_register(sensor, REG_ACTIVE_SHIFT, shift, ok);
    read_register(sensor, REG_ACTIVE_THRESHOLD_LO, low, ok);
    read_register(sensor, REG_ACTIVE_THRESHOLD_HI, high, ok);
    threshold = {high[1:0], low};
    if (!((shift[3:0] == active_shift[sensor] && threshold == active_threshold[sensor]) ||
          (shift[3:0] == committed_shift[sensor] && threshold == committed_threshold[sensor]) ||
          (shift[3:0] == RESET_SHIFT && threshold == RESET_THRESHOLD))) begin
      fail($sformatf("slice %0d active set shift %0d threshold 0x%09h after a commit met a ring reset", sensor, shift[3:0], threshold));
    end
    active_shift[sensor] = shift[3:0];
    active_threshold[sensor] = threshold;
    tile_shift[sensor] = active_shift[sensor];
    tile_threshold[sensor] = active_threshold[sensor];
    commit_unknown[sensor] = 1'b0;
  endtask

  function automatic void check_limit(string what, longint measured, longint limit);
    note($sformatf("%s: %0d cycles (limit %0d)", what, measured, limit));
    if (measured > limit) begin
      fail($sformatf("%s took %0d cycles, limit %0d", what, measured, limit));
    end
  endfunction

  function automatic pcc_tile random_tile(string name, int sensor, int points);
    pcc_tile tile;
    int size;
    int kind;
    int x;
    int y;
    int z;
    int width;
    int depth;
    int height;
    tile = new_tile(name, sensor);
    size = tile.cell_size();
    x = pick(-2000, 2000);
    y = pick(-2000, 2000);
    z = pick(-500, 500);
    kind = pick(0, 5);
    width = pick(2, 8);
    depth = pick(2, 8);
    height = (points + 4 * width * depth - 1) / (4 * width * depth);
    case (kind)
      0: tile.add_box(points, x, y, z, size * width, size * depth, size * (height < 1 ? 1 : height));
      1: begin
        for (int b = 0; b < 4; b++) begin
          tile.add_blob(points / 4, x + pick(-8, 8) * size, y + pick(-8, 8) * size, z, 2 * size);
        end
        tile.add_blob(points % 4, x, y, z, size);
      end
      2: tile.add_chain(points, x, y, z, 10);
      3: tile.add_ring(points, x, y, z, pick(0, 1));
      4: tile.add_patch(points, x, y, z, size * width, size * (depth > points / (4 * width) ? depth : points / (4 * width) + 1), pick(0, 2));
      default: begin
        for (int c = 0; c < points; c += 48) begin
          tile.add_cells(1, 1, 1, points - c < 48 ? points - c : 48, (x & ~(size - 1)) + 3 * c * size, y & ~(size - 1), z & ~(size - 1));
        end
      end
    endcase
    if (chance(50)) begin
      tile.shuffle_points();
    end
    tile.find_clusters();
    return tile;
  endfunction

  function automatic void add_r2_triple(pcc_tile tile, int order, bit mirror, int x, int y);
    int px[3];
    int py[3];
    int orders[6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    px = '{6, 15, 16};
    py = '{15, 6, 16};
    for (int i = 0; i < 3; i++) begin
      if (mirror) begin
        px[i] = 31 - px[i];
        py[i] = 31 - py[i];
      end
    end
    for (int i = 0; i < 3; i++) begin
      tile.add_point(x + px[orders[order][i]], y + py[orders[order][i]], 0);
    end
  endfunction

  // signed coordinate of the low corner of a cell
  function automatic int cell_base(int index, int size);
    return (index >= 128 ? index - 256 : index) * size;
  endfunction

  // Cells 0 and 255 of the cell row (y, z) share a batch with filler cells between them, so
  // the home at x = 0 comes the given number of homes before the home at x = 255. Only the
  // own run of cell 255 joins its two points.
  function automatic void add_wrapped_row(pcc_tile tile, int y, int z, int fillers);
    int size;
    size = tile.cell_size();
    for (int i = 0; i < 6 - fillers; i++) begin
      tile.add_point(size - 1 - i % 3, cell_base(y, size) + i / 3, cell_base(z, size));
    end
    for (int f = 1; f <= fillers; f++) begin
      tile.add_point(cell_base(32 * f, size) + size / 2, cell_base(y, size), cell_base(z, size));
    end
    tile.add_point(-size, cell_base(y, size), cell_base(z, size) + 1);
    tile.add_point(1 - size, cell_base(y, size), cell_base(z, size) + 1);
  endfunction

  function automatic pcc_tile split_tile(string name, int sensor);
    pcc_tile tile;
    tile = new_tile(name, sensor);
    if (!add_split_points(tile)) begin
      fail("no integer vectors for the split threshold tile");
    end
    tile.find_clusters();
    return tile;
  endfunction

  // tests
  localparam int WORKLOAD_TILES = 4;

  task automatic test_workload();
    pcc_tile tiles[SLICES][$];
    longint interval;
    longint worst;
    string intervals;
    string pairs;
    for (int t = 0; t < WORKLOAD_TILES; t++) begin
      for (int s = 0; s < SLICES; s++) begin
        tiles[s].push_back(workload_tile($sformatf("workload_s%0d_t%0d", s, t), s, RESET_SHIFT, RESET_THRESHOLD));
      end
    end
    note(tiles[0][0].summary());
    for (int t = 0; t < WORKLOAD_TILES; t++) begin
      for (int s = 0; s < SLICES; s++) begin
        send_tile(tiles[s][t]);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      while (tiles[s][0].first_beat_cycle < 0 && !finished) begin
        @(posedge clk);
      end
    end
    $display("FIGURE busy_start_ns %0d", longint'($realtime));
    while (!(WORKLOAD_TILES inside {tiles_done_by_sensor}) && !finished) begin
      @(posedge clk);
    end
    $display("FIGURE busy_end_ns %0d", longint'($realtime));
    wait_drained();

    // The eight slices start their first tiles together from an idle top, so the interval
    // from each slice's first tile to its second is printed but left out of the figure.
    worst = 0;
    for (int s = 0; s < SLICES; s++) begin
      intervals = "";
      pairs = "";
      for (int t = 1; t < WORKLOAD_TILES; t++) begin
        interval = tiles[s][t].done_cycle - tiles[s][t - 1].done_cycle;
        intervals = {intervals, $sformatf(" %0d", interval)};
        pairs = {pairs, $sformatf(" %0d", tiles[s][t].candidates)};
        if (t >= 2 && interval > worst) begin
          worst = interval;
        end
      end
      note($sformatf("slice %0d: tiles 1 to %0d ended%s cycles after the tile before (candidate pairs%s)", s, WORKLOAD_TILES - 1,
                     intervals, pairs));
    end
    $display("FIGURE tile_cycles %0d", worst);
    // the interval's limit is a goal of the sign-off limits, judged from the figure
    if (worst <= 0) begin
      fail($sformatf("no tile interval measured (%0d cycles)", worst));
    end
    wait_cycles(600);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    #2500;
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    for (int s = 0; s < SLICES; s++) begin
      expect_read(s, REG_TILES, 32'(WORKLOAD_TILES), 32'hFFFF_FFFF, $sformatf("TILES of slice %0d", s));
    end
  endtask

  // a sheet of 512 points two units thick, dense enough that the reference finds one cluster
  function automatic pcc_tile one_cluster_tile(string name, int sensor);
    pcc_tile tile;
    int size;
    for (int tries = 0; tries < 8; tries++) begin
      tile = new_tile(name, sensor);
      size = tile.cell_size();
      tile.add_patch(MAX_POINTS, pick(-60, 60) * size, pick(-60, 60) * size, pick(-20, 20) * size, 16 * size, 8 * size, 2);
      tile.shuffle_points();
      tile.find_clusters();
      if (tile.clusters == 1) begin
        break;
      end
    end
    if (tile.clusters != 1 || tile.labels[MAX_POINTS - 1] !== {7'd127, 9'd0}) begin
      fail($sformatf("no one-cluster tile drawn: %s", tile.summary()));
    end
    return tile;
  endfunction

  task automatic test_egress();
    pcc_tile tiles[SLICES][$];
    longint interval;
    longint worst_interval;
    longint emission;
    longint worst_emission;
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < SLICES; s++) begin
        tiles[s].push_back(one_cluster_tile($sformatf("one_cluster_s%0d_t%0d", s, t), s));
      end
    end
    note(tiles[0][0].summary());
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < SLICES; s++) begin
        send_tile(tiles[s][t]);
      end
    end
    wait_drained();

    worst_interval = 0;
    worst_emission = 0;
    for (int s = 0; s < SLICES; s++) begin
      interval = tiles[s][1].done_cycle - tiles[s][0].done_cycle;
      if (interval > worst_interval) begin
        worst_interval = interval;
      end
      for (int t = 0; t < 2; t++) begin
        emission = emission_cycles[tiles[s][t].name];
        if (emission > worst_emission) begin
          worst_emission = emission;
        end
      end
      note($sformatf("slice %0d: last labels %0d cycles apart, emissions of %0d and %0d cycles", s, interval,
                     emission_cycles[tiles[s][0].name], emission_cycles[tiles[s][1].name]));
    end
    $display("FIGURE one_cluster_interval_cycles %0d", worst_interval);
    $display("FIGURE one_cluster_emission_cycles %0d", worst_emission);
    if (worst_interval <= 0 || worst_emission <= 0) begin
      fail($sformatf("no interval or emission measured (%0d, %0d cycles)", worst_interval, worst_emission));
    end
  endtask

  // A tile for a sleeping slice is labelled within the cycle budget of a full tile (4,937),
  // the label walks and read back (about 520) and seven tiles ahead of it in the collector
  // (about 130 each). A beat waits at most for an entry of a full FIFO to drain (two cycles)
  // and for its credit to return (about 14).
  localparam int WAKE_LABEL_LIMIT = 6400;
  localparam int WAKE_STALL_LIMIT = 16;

  task automatic test_sleep();
    pcc_tile tile;
    pcc_tile wake_tiles[$];
    logic [31:0] value;
    bit ok;
    longint measured;
    longint start;

    // one tile, then silence; status of every sleeping slice
    tile = random_tile("lone", 2, 40);
    send_tile(tile);
    wait_drained();
    wait_cycles(800);
    for (int s = 0; s < SLICES; s++) begin
      expect_read(s, REG_STATUS, 32'h0, 32'h0000_FF3F, $sformatf("STATUS of sleeping slice %0d", s));
      expect_read(s, REG_TILES, s == 2 ? 32'd1 : 32'd0, 32'hFFFF_FFFF, $sformatf("TILES of sleeping slice %0d", s));
    end
    measured = tile.done_cycle - tile.first_beat_cycle;
    read_register(2, REG_TILE_CYCLES, value, ok);
    if (!ok || value > measured || value + 64 < measured) begin
      fail($sformatf("TILE_CYCLES %0d, measured %0d at the ports", value, measured));
    end

    // next tile in each cycle after the last labels
    for (int k = 0; k < 10; k++) begin
      tile = random_tile($sformatf("sleep_beat%0d", k), k % SLICES, pick(1, 16));
      send_tile(tile);
      wait_drained();
      wait_cycles(k);
      tile = random_tile($sformatf("after_sleep_beat%0d", k), k % SLICES, pick(1, 16));
      send_tile(tile);
    end
    wait_drained();

    // ring request in each cycle after the last labels
    for (int j = 0; j < 8; j++) begin
      tile = random_tile($sformatf("sleep_ring%0d", j), 5, pick(1, 16));
      send_tile(tile);
      wait_drained();
      wait_cycles(2 * j);
      read_register(5, REG_STATUS, value, ok);
      if (!ok || value[4] !== 1'b0) begin
        fail($sformatf("STATUS read near the sleep point: answered %b, 0x%08h", ok, value));
      end
    end

    // tiles to sleeping slices while the others work, sent whole and then interleaved
    wait_drained();
    wait_cycles(200);
    for (int round = 0; round < 2; round++) begin
      release_order = round == 1;
      for (int s = 0; s < 5; s++) begin
        tile = random_tile($sformatf("busy%0d_s%0d", round, s), s, 200);
        send_tile(tile);
      end
      wake_tiles.delete();
      for (int s = 5; s < SLICES; s++) begin
        wake_tiles.push_back(random_tile($sformatf("wake%0d_s%0d", round, s), s, 120));
      end
      while ((queued_beats() > 0 || driving) && !finished) begin
        @(posedge clk);
      end
      for (int s = 0; s < SLICES; s++) begin
        longest_wait[s] = 0;
      end
      if (round == 0) begin
        foreach (wake_tiles[t]) begin
          send_tile(wake_tiles[t]);
        end
      end else begin
        send_interleaved(wake_tiles);
      end
      start = cycle;
      while (wake_tiles[0].done_cycle < 0 && cycle - start < 2 * WAKE_LABEL_LIMIT && !finished) begin
        @(posedge clk);
      end
      tile = wake_tiles[0];
      if (tile.last_beat_cycle < 0 || tile.done_cycle < 0) begin
        fail($sformatf("%s not taken or not labelled %0d cycles after it was queued", tile.name, cycle - start));
        finish_bench();
      end
      check_limit($sformatf("%s taken", tile.name), tile.last_beat_cycle - tile.first_beat_cycle + 1,
                  (round == 0 ? 2 : 3) * tile.beats.size() + 32);
      check_limit($sformatf("%s labelled", tile.name), tile.done_cycle - tile.first_beat_cycle, WAKE_LABEL_LIMIT);
      wait_drained();
      for (int s = 5; s < SLICES; s++) begin
        check_limit($sformatf("longest wait of a beat for slice %0d", s), longest_wait[s], WAKE_STALL_LIMIT);
      end
      wait_cycles(200);
    end
    release_order = 1'b0;
    beat_to_sleeping_slice();
  endtask

  task automatic test_chains();
    pcc_tile tile;
    send_star_tiles();
    for (int s = 0; s < SLICES; s += 2) begin
      configure(s, 4'd4, 34'd121);
    end
    for (int mirror = 0; mirror < 2; mirror++) begin
      for (int order = 0; order < 6; order++) begin
        tile = new_tile($sformatf("r2_mirror%0d_order%0d", mirror, order), 2 * ((6 * mirror + order) % 4));
        add_r2_triple(tile, order, mirror, 0, 0);
        tile.find_clusters();
        if (tile.labels[0][15:9] != 3) begin
          fail("R2 triple does not form one cluster in the reference");
        end
        send_tile(tile);
      end
    end
    for (int s = 0; s < SLICES; s += 2) begin
      tile = new_tile($sformatf("r2_embedded%0d", s), s);
      tile.add_box(40, -400, -400, -50, 200, 200, 100);
      for (int k = 0; k < 6; k++) begin
        add_r2_triple(tile, pick(0, 5), k % 2, 32 * pick(-8, 8), 32 * pick(-8, 8));
      end
      tile.find_clusters();
      send_tile(tile);
    end
    for (int s = 0; s < SLICES; s += 4) begin
      tile = new_tile($sformatf("chain_s%0d", s), s);
      tile.add_chain(pick(60, 150), pick(-1000, 1000), pick(-1000, 1000), 0, s * 2);
      if (s == 4) begin
        tile.shuffle_points();
      end
      tile.find_clusters();
      send_tile(tile);
      tile = new_tile($sformatf("ring_s%0d", s + 2), s + 2);
      tile.add_ring(pick(20, 80), pick(-2000, 2000), pick(-2000, 2000), pick(-100, 100), s % 2);
      tile.add_ring(pick(20, 60), pick(-2000, 2000), pick(-2000, 2000), pick(-100, 100), 1 - s % 2);
      if (s >= 4) begin
        tile.shuffle_points();
      end
      tile.find_clusters();
      send_tile(tile);
    end
    wait_drained();

    // rows wrapping from cell 255 to cell 0, with up to five homes between the two ends
    for (int s = 0; s < SLICES; s++) begin
      for (int half = 0; half < 2; half++) begin
        tile = new_tile($sformatf("wrapped_rows%0d_s%0d", half, s), s);
        for (int g = 0; g < (half == 0 ? 4 : 2); g++) begin
          add_wrapped_row(tile, 128 * (g % 2) + 8 * pick(1, 12), 128 * (g / 2) + 8 * pick(1, 12), 4 * half + g);
        end
        tile.shuffle_points();
        tile.find_clusters();
        send_tile(tile);
      end
    end
    wait_drained();
    configure(2, 4'd2, 34'd400);
    tile = new_tile("far_close", 2);
    tile.add_chain(100, 0, 0, 0, 0);
    tile.add_box(50, 100, 100, 0, 40, 40, 40);
    tile.find_clusters();
    send_tile(tile, 1'b1);

    // Sixteen lone cells of eight close points in a row, so that the last cell fills the batch
    // at position 120 alone and its points join only within their own run.
    tile = new_tile("batch_runs", 6);
    for (int k = 0; k < 16; k++) begin
      tile.add_box(8, 2 * k * tile.cell_size(), 0, 0, 6, 6, 6);
    end
    tile.shuffle_points();
    tile.find_clusters();
    if (tile.clusters != 16 || tile.largest != 8) begin
      fail($sformatf("batch_runs tile is not sixteen clusters of eight: %s", tile.summary()));
    end
    send_tile(tile);

    // The batch at position 120 holds one cell of eight close points. Its first two probes
    // stream runs of 100 and 60 points one cell up in z that join none of them, and its own
    // run waits behind them. The batch at position 128 is loaded while the first of them streams, so the
    // own run of the batch at 120 is prepared after the loader has passed 128.
    tile = new_tile("base_crossing", 6);
    for (int k = 0; k < 15; k++) begin
      tile.add_box(8, 2 * k * tile.cell_size(), 0, 0, 6, 6, 6);
    end
    tile.add_box(8, 0, 0, 16 * tile.cell_size(), 6, 6, 6);
    tile.add_box(100, 0, 10, 18 * tile.cell_size() - 6, 6, 6, 6);
    tile.add_box(60, 2 * tile.cell_size() - 6, 10, 18 * tile.cell_size() - 6, 6, 6, 6);
    tile.shuffle_points();
    tile.find_clusters();
    if (tile.clusters != 18 || tile.largest != 100) begin
      fail($sformatf("base_crossing tile is not sixteen clusters of eight, one of 100 and one of 60: %s", tile.summary()));
    end
    send_tile(tile);
    wait_drained();
  endtask

  task automatic test_ingest();
    pcc_tile tile;

    // R11: full-rate ingest to the far columns alone
    for (int k = 0; k < 1; k++) begin
      tile = new_tile($sformatf("alone_s%0d", k == 0 ? 3 : 7), k == 0 ? 3 : 7);
      tile.add_cells(16, 8, 1, 4, pick(-50, 50) * 16, pick(-50, 50) * 16, 0);
      tile.shuffle_points();
      tile.find_clusters();
      send_tile(tile);
      wait_drained();
      check_limit($sformatf("ingest of 128 beats to slice %0d alone", tile.sensor), tile.last_beat_cycle - tile.first_beat_cycle + 1,
                  256 + 32);
    end

    // every slice in turn, bubbles, holes and empty beats
    bubble_percent = 25;
    for (int s = 0; s < SLICES; s++) begin
      tile = random_tile($sformatf("bubbles_s%0d", s), s, pick(20, 120));
      send_tile(tile, 1'b1);
    end
    tile = new_tile("empty", 5);
    tile.find_clusters();
    send_tile(tile);
    tile = new_tile("single", 6);
    tile.add_point(-32768, 32767, 0);
    tile.find_clusters();
    send_tile(tile);
    wait_drained();
    bubble_percent = 0;

    // every slice holds its second tile while it sorts the first, under a stuttering egress
    out_ready_percent = 50;
    for (int s = 0; s < SLICES; s++) begin
      tile = new_tile($sformatf("boundary_s%0d", s), s);
      tile.add_boundary_pairs(64, -3000, -3000, -2000);
      tile.add_bucket_spill(pick(0, 255), 6, 0);
      tile.shuffle_points();
      tile.find_clusters();
      send_tile(tile);
    end
    for (int s = 0; s < SLICES; s++) begin
      tile = new_tile($sformatf("short_runs_s%0d", s), s);
      tile.add_box(48, pick(-800, 800), pick(-800, 800), pick(-800, 800), 4 * tile.cell_size(), 4 * tile.cell_size(), 2 * tile.cell_size());
      tile.shuffle_points();
      tile.find_clusters();
      send_tile(tile);
    end
    wait_drained();
    out_ready_percent = 100;

    spill_then_full_file(2);
    small_tiles_behind_busy();
    sort_after_move(0);
    sort_after_move(5);
  endtask

  // cell coordinates of a Morton key
  function automatic void key_cell(logic [23:0] key, output int x, output int y, output int z);
    logic [2:0][7:0] axis;
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 3; a++) begin
        axis[a][b] = key[3 * b + a];
      end
    end
    x = axis[0];
    y = axis[1];
    z = axis[2];
  endfunction

  // lone cells at random keys, at most per_bucket of them in each odd bucket that is still open
  function automatic void add_file_cells(pcc_tile tile, int count, int per_bucket, int bucket);
    bit used[int];
    int filled[int];
    logic [23:0] key;
    int x;
    int y;
    int z;
    int found;
    int size;
    size = tile.cell_size();
    found = 0;
    for (int tries = 0; tries < 200000 && found < count; tries++) begin
      key = 24'($urandom);
      key_cell(key, x, y, z);
      if (used.exists(key) || (run_bucket(x, y, z) & 1) == 0 || (bucket >= 0 && run_bucket(x, y, z) != bucket)) begin
        continue;
      end
      if (filled.exists(run_bucket(x, y, z)) && filled[run_bucket(x, y, z)] >= per_bucket) begin
        continue;
      end
      used[key] = 1'b1;
      filled[run_bucket(x, y, z)] = filled.exists(run_bucket(x, y, z)) ? filled[run_bucket(x, y, z)] + 1 : 1;
      tile.add_point(x * size + pick(0, size - 1), y * size + pick(0, size - 1), z * size + pick(0, size - 1));
      found++;
    end
  endfunction

  // A tile of 64 cells in one bucket of file 1 spills 15 words. The next tile fills every
  // word of file 1 with exactly four runs, so it spills nothing and each of its probes may
  // read one word. Probes that kept the earlier tile's spill would read 16 words through
  // the full file, and the tile would run past the drain limit.
  task automatic spill_then_full_file(int sensor);
    pcc_tile tile;
    int spilled;
    int longest;
    int expected[2] = '{15, 0};
    for (int k = 0; k < 2; k++) begin
      tile = new_tile(k == 0 ? "one_bucket" : "full_file", sensor);
      if (k == 0) begin
        add_file_cells(tile, 64, 64, 2 * pick(0, 127) + 1);
      end else begin
        add_file_cells(tile, MAX_POINTS, 4, -1);
      end
      tile.index_spills(spilled, longest);
      if (tile.points.size() != (k == 0 ? 64 : MAX_POINTS) || longest != expected[k]) begin
        fail($sformatf("%s drawn with %0d points and a longest spill of %0d words", tile.name, tile.points.size(), longest));
      end
      tile.find_clusters();
      send_tile(tile);
      wait_drained();
      note($sformatf("%s: %0d runs, longest spill %0d words, %0d cycles from first beat to last label", tile.name,
                     tile.spill_of.size(), longest, tile.done_cycle - tile.first_beat_cycle));
    end
  endtask

  // The plan sorts a tile of n points in 2n + 202 cycles when its moved cells span at most
  // 57, 25 and 29 cells on the axes, because the third pass is then skipped. The first point of
  // this tile is its lowest in z and lies 16 cells above a multiple of 32, and other points lie
  // below it in x and y, so the third digits agree only after the move. STATUS is polled through
  // the sort, and a read sent later than that budget after the last beat must not see phase 2.
  // The margin covers the ingest behind the last beat (22 cycles measured) and the phase changes.
  localparam int SORT_MARGIN = 150;

  task automatic sort_after_move(int sensor);
    pcc_tile tile;
    int size;
    logic [31:0] value;
    bit ok;
    longint sent;
    longint budget;
    longint last_seen;
    int reads;
    wait_drained();
    tile = new_tile($sformatf("moved_sort_s%0d", sensor), sensor);
    size = tile.cell_size();
    tile.add_point(pick(4, 19) * size, pick(4, 19) * size, 16 * size);
    tile.add_box(MAX_POINTS - 1, 0, 0, 16 * size, 20 * size, 20 * size, 20 * size);
    tile.find_clusters();
    send_tile(tile);
    budget = 2 * MAX_POINTS + 202 + SORT_MARGIN;
    last_seen = -1;
    reads = 0;
    while (tile.done_cycle < 0 && !finished) begin
      sent = cycle;
      read_register(sensor, REG_STATUS, value, ok);
      reads++;
      if (ok && value[3:0] == 4'd2) begin
        last_seen = sent - tile.last_beat_cycle;
        if (tile.last_beat_cycle >= 0 && last_seen > budget) begin
          fail($sformatf("%s: STATUS read sent %0d cycles after the last beat shows the sort, budget %0d", tile.name, last_seen,
                         budget));
        end
      end
    end
    if (last_seen < 0) begin
      fail($sformatf("%s: no STATUS read of %0d saw the sort", tile.name, reads));
    end
    note($sformatf("%s: last read in the sort sent %0d cycles after the last beat (budget %0d), %0d reads", tile.name, last_seen,
                   budget, reads));
    wait_drained();
  endtask

  task automatic test_registers();
    pcc_tile tile;
    pcc_tile check;
    logic [31:0] value;
    bit ok;
    frame_t answer;
    bit answered;
    int ids[2];
    longint start;
    logic [7:0] unmapped[6] = '{8'h06, 8'h07, 8'h0E, 8'h10, 8'h80, 8'hFF};
    logic [33:0] thresholds[4] = '{34'd256, 34'h0_0000_2710, 34'h1_0000_0100, 34'h1_0000_2710};
    string labels_seen[$];

    // top node
    expect_read(TOP_NODE, REG_ID, TOP_ID, 32'hFFFF_FFFF, "top ID");
    expect_read(TOP_NODE, REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH");
    for (int k = 0; k < 4; k++) begin
      scratch = $urandom;
      expect_write(TOP_NODE, REG_SCRATCH, scratch, 1'b0, "SCRATCH");
      expect_read(TOP_NODE, REG_SCRATCH, scratch, 32'hFFFF_FFFF, "SCRATCH");
    end
    expect_write(TOP_NODE, REG_ID, 32'h0, 1'b1, "top ID");
    expect_read(TOP_NODE, REG_ID, TOP_ID, 32'hFFFF_FFFF, "top ID after a refused write");
    for (int a = 2; a < 8; a++) begin
      ring_access(KIND_READ, TOP_NODE, 8'(a * 17), 32'h0, answer, answered);
      if (!answered || answer.kind != KIND_ERROR) begin
        fail($sformatf("read of unmapped top address 0x%02h not refused", a * 17));
      end
    end
    expect_write(TOP_NODE, 8'h02, 32'h1234, 1'b1, "unmapped top address");
    expect_read(TOP_NODE, REG_SCRATCH, scratch, 32'hFFFF_FFFF, "SCRATCH after refused writes");

    // nodes that do not exist
    for (int node = 9; node < 16; node++) begin
      ring_access(pick(0, 1) ? KIND_WRITE : KIND_READ, node, 8'($urandom), $urandom, answer, answered);
      if (!answered || answer.kind != KIND_ERROR) begin
        fail($sformatf("request to missing node %0d not refused", node));
      end
    end

    // every slice
    for (int s = 0; s < SLICES; s++) begin
      read_register(s, REG_ID, value, ok);
      if (!ok || value[31:8] !== 24'h504301 || value[7:0] < 2 || value[7:0] > 10) begin
        fail($sformatf("slice %0d ID 0x%08h", s, value));
      end
      if (s % 3 != 0) begin
        value = $urandom;
        expect_write(s, REG_THRESHOLD_LO, value, 1'b0, "THRESHOLD_LO");
        expect_read(s, REG_THRESHOLD_LO, value, 32'hFFFF_FFFF, "THRESHOLD_LO");
        expect_write(s, REG_THRESHOLD_LO, 32'd256, 1'b0, "THRESHOLD_LO");
        continue;
      end
      check_shadow(s, RESET_SHIFT, RESET_THRESHOLD);
      check_active(s, RESET_SHIFT, RESET_THRESHOLD);
      expect_read(s, REG_COMMIT, 32'h0, 32'h1, "COMMIT");
      expect_read(s, REG_ERROR, 32'h0, 32'h3, "ERROR");
      expect_read(s, REG_TILES, 32'h0, 32'hFFFF_FFFF, "TILES");
      value = $urandom;
      expect_write(s, REG_THRESHOLD_LO, value, 1'b0, "THRESHOLD_LO");
      expect_write(s, REG_SHIFT, 32'(s + 3), 1'b0, "SHIFT");
      shadow_threshold[s] = {2'b00, value};
      shadow_shift[s] = 4'(s + 3);
    end
    for (int s = 0; s < SLICES; s += 3) begin
      check_shadow(s, shadow_shift[s], shadow_threshold[s]);
      expect_write(s, REG_STATUS, 32'h0, 1'b1, "STATUS");
      expect_write(s, REG_ACTIVE_SHIFT, 32'h1, 1'b1, "ACTIVE_SHIFT");
      foreach (unmapped[k]) begin
        ring_access(KIND_READ, s, unmapped[k], 32'h0, answer, answered);
        if (!answered || answer.kind != KIND_ERROR) begin
          fail($sformatf("read of unmapped 0x%02h on slice %0d not refused", unmapped[k], s));
        end
      end
      expect_write(s, REG_SHIFT, 32'd4, 1'b0, "SHIFT");
      expect_write(s, REG_THRESHOLD_LO, 32'd256, 1'b0, "THRESHOLD_LO");
      shadow_shift[s] = RESET_SHIFT;
      shadow_threshold[s] = RESET_THRESHOLD;
    end

    // commit rule on one slice
    expect_write(3, REG_SHIFT, 32'd5, 1'b0, "SHIFT");
    expect_write(3, REG_THRESHOLD_LO, 32'd900, 1'b0, "THRESHOLD_LO");
    write_commit(3);
    expect_read(3, REG_COMMIT, 32'h1, 32'h1, "COMMIT pending");
    expect_write(3, REG_SHIFT, 32'd7, 1'b1, "SHIFT while a commit is pending");
    expect_write(3, REG_THRESHOLD_HI, 32'd3, 1'b1, "THRESHOLD_HI while a commit is pending");
    check_shadow(3, 4'd5, 34'd900);
    check_active(3, RESET_SHIFT, RESET_THRESHOLD);
    tile = random_tile("after_commit", 3, 200);
    send_tile(tile);
    tile = random_tile("neighbour_unchanged", 4, 200);
    send_tile(tile);
    wait_drained();
    expect_read(3, REG_COMMIT, 32'h0, 32'h1, "COMMIT after the tile started");
    check_active(3, 4'd5, 34'd900);
    check_active(4, RESET_SHIFT, RESET_THRESHOLD);

    // R10: threshold halves written across a tile boundary
    configure(5, 4'd15, 34'd256);
    tile = split_tile("split_before", 5);
    send_tile(tile);
    wait_drained();
    expect_write(5, REG_THRESHOLD_LO, 32'h0000_2710, 1'b0, "THRESHOLD_LO, first half");
    tile = split_tile("split_between", 5);
    send_tile(tile);
    wait_drained();
    check_active(5, 4'd15, 34'd256);
    expect_write(5, REG_THRESHOLD_HI, 32'h1, 1'b0, "THRESHOLD_HI, second half");
    write_commit(5);
    wake_for_commit(5);
    tile = split_tile("split_after", 5);
    send_tile(tile);
    wait_drained();
    check_active(5, 4'd15, 34'h1_0000_2710);
    check_shadow(5, 4'd15, 34'h1_0000_2710);
    foreach (thresholds[k]) begin
      check = new("split_check", 5, 4'd15, thresholds[k]);
      check.points = tile.points;
      check.find_clusters();
      labels_seen.push_back("");
      foreach (check.labels[i]) begin
        labels_seen[k] = {labels_seen[k], $sformatf("%04h", check.labels[i])};
      end
      note($sformatf("split tile under threshold 0x%09h: %s", thresholds[k], labels_seen[k]));
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        if (labels_seen[a] == labels_seen[b]) begin
          fail("split threshold tile does not tell the mixed halves apart");
        end
      end
    end

    // commit written to a sleeping slice, with no core access before the next tile
    wait_cycles(1500);
    expect_write(6, REG_SHIFT, 32'd3, 1'b0, "SHIFT");
    write_commit(6);
    tile = random_tile("commit_while_asleep", 6, 150);
    send_tile(tile);
    wait_drained();
    expect_read(6, REG_COMMIT, 32'h0, 32'h1, "COMMIT after the first tile behind a commit to a sleeping slice");
    check_active(6, 4'd3, RESET_THRESHOLD);
    commit_pending[6] = 1'b0;
    configure(6, RESET_SHIFT, RESET_THRESHOLD);
    tile = random_tile("reconfigured", 6, 20);
    send_tile(tile);
    wait_drained();

    // response frames sent in are dropped by the entry
    stray_responses = 1'b1;
    for (int k = 0; k < 3; k++) begin
      expect_read(TOP_NODE, REG_ID, TOP_ID, 32'hFFFF_FFFF, "top ID among stray responses");
      expect_read(k, REG_TILES, 32'(tiles_done_by_sensor[k]), 32'hFFFF_FFFF, "TILES among stray responses");
      wait_ring(pick(10, 30));
    end
    stray_responses = 1'b0;
    note($sformatf("%0d stray response frames sent in", strays_sent));

    // dropped points, TILES and TILE_CYCLES
    tile = new_tile("overflow_600", 7);
    tile.add_box(600, 0, 0, 0, 400, 400, 50);
    tile.find_clusters();
    send_tile(tile, 1'b1);
    wait_drained();
    expect_read(7, REG_STATUS, 32'h0000_5820, 32'h0000_FF30, "STATUS after 88 dropped points");
    tile = new_tile("overflow_900", 7);
    tile.add_box(900, 0, 0, 0, 400, 400, 50);
    tile.find_clusters();
    send_tile(tile);
    wait_drained();
    expect_read(7, REG_STATUS, 32'h0000_FF20, 32'h0000_FF30, "STATUS after 388 dropped points");
    tile = random_tile("after_overflow", 7, 100);
    send_tile(tile);
    wait_drained();
    expect_read(7, REG_STATUS, 32'h0000_0020, 32'h0000_FF30, "STATUS after a full tile");
    expect_read(7, REG_TILES, 32'd3, 32'hFFFF_FFFF, "TILES");
    expect_read(6, REG_STATUS, 32'h0000_0000, 32'h0000_FF30, "STATUS of an untouched slice");
    read_register(7, REG_TILE_CYCLES, value, ok);
    if (!ok || value > tile.done_cycle - tile.first_beat_cycle || value + 64 < tile.done_cycle - tile.first_beat_cycle) begin
      fail($sformatf("TILE_CYCLES %0d, measured %0d at the ports", value, tile.done_cycle - tile.first_beat_cycle));
    end

    // a second request to a node with an access open
    wait_cycles(800);
    acquire_host();
    ids[0] = open_request(KIND_READ, 2, REG_STATUS, 32'h0);
    ids[1] = open_request(KIND_READ, 2, REG_TILES, 32'h0);
    start = ring_cycle;
    while (ring_cycle - start < 1000 && !(response_seen[ids[0]] && response_seen[ids[1]])) begin
      @(posedge ring_clk);
      #0.1;
    end
    host_busy = 1'b0;
    if (!response_seen[ids[0]] || !response_seen[ids[1]] || response_frame[ids[0]].kind != KIND_RESPONSE) begin
      fail("two overlapping requests to one slice were not both answered, the first with data");
    end else begin
      read_register(2, REG_ERROR, value, ok);
      if (!ok || value[1] !== (response_frame[ids[1]].kind == KIND_ERROR)) begin
        fail($sformatf("ERROR reads 0x%08h after an overlapping request answered with kind %0d", value, response_frame[ids[1]].kind));
      end
      note($sformatf("overlapping request answered with kind %0d", response_frame[ids[1]].kind));
    end
    expect_read(2, REG_ERROR, 32'h0, 32'h3, "ERROR after the read that returned it");
  endtask

  // ring order after the top's entry node
  function automatic int ring_position(int node);
    int order[SLICES] = '{0, 1, 2, 3, 7, 6, 5, 4};
    foreach (order[p]) begin
      if (order[p] == node) begin
        return p + 1;
      end
    end
    return 0;
  endfunction

  // a core-domain read met by resets at offset_ns from the edge at which the ring entry samples it
  task automatic read_across_reset(input int node, input bit core, input bit ring, input real offset_ns, input logic [31:0] old_value,
                                   input logic [31:0] new_value, output bit refused);
    frame_t answer;
    bit answered;
    logic [31:0] value;
    bit ok;
    int early;
    real delay;
    refused = 1'b0;
    early = offset_ns < -10.0 ? int'($ceil((-offset_ns - 10.0) / 10.0)) : 0;
    delay = 10.0 * (early + 1) + offset_ns;
    acquire_host();
    host_busy = 1'b0;
    @(posedge ring_clk);
    fork
      begin
        wait_ring(early);
        ring_access(KIND_READ, node, REG_ACTIVE_THRESHOLD_LO, 32'h0, answer, answered);
      end
      begin
        #(delay);
        fork
          if (core) core_reset();
          if (ring) ring_reset();
        join
      end
    join
    if (answered) begin
      refused = answer.kind == KIND_ERROR;
      if (answer.kind == KIND_RESPONSE && answer.data !== old_value && answer.data !== new_value) begin
        fail($sformatf("read across a reset at %.3f ns returned 0x%08h, neither 0x%08h nor 0x%08h", offset_ns, answer.data, old_value,
                       new_value));
      end
    end else if (!ring) begin
      fail($sformatf("read across a core reset at %.3f ns got no response", offset_ns));
    end
    if (core && !ring) begin
      read_register(node, REG_ERROR, value, ok);
      if (!ok || value[0] !== refused) begin
        fail($sformatf("ERROR reads 0x%08h after a read across a core reset at %.3f ns answered with %s", value, offset_ns,
                       refused ? "an error" : "data"));
      end
    end
  endtask

  task automatic test_ring_reset();
    pcc_tile tile;
    bit refused;
    int refusals;
    logic [33:0] active = 34'h2_A5A5_5A5A;

    configure(0, 4'd6, active);
    configure(7, 4'd6, active);
    tile = random_tile("configured0", 0, 60);
    send_tile(tile);
    tile = random_tile("configured7", 7, 60);
    send_tile(tile);
    wait_drained();
    check_active(0, 4'd6, active);

    // after an odd and an even number of accesses, idle
    for (int accesses = 3; accesses <= 4; accesses++) begin
      for (int k = 0; k < accesses; k++) begin
        expect_write(k % 2 == 0 ? 0 : TOP_NODE, k % 2 == 0 ? REG_THRESHOLD_LO : REG_SCRATCH, 32'h1000 + k, 1'b0, "write");
      end
      wait_ring(pick(0, 3));
      ring_reset();
      expect_read(TOP_NODE, REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after a ring reset");
      check_shadow(0, RESET_SHIFT, RESET_THRESHOLD);
      expect_read(0, REG_ERROR, 32'h0, 32'h3, "ERROR after a ring reset");
      check_active(0, 4'd6, active);
      tile = random_tile($sformatf("after_ring_reset_%0d_accesses", accesses), 0, 60);
      send_tile(tile);
      wait_drained();
      check_active(0, 4'd6, active);
    end

    // a commit pending at a ring reset
    expect_write(0, REG_SHIFT, 32'd3, 1'b0, "SHIFT");
    write_commit(0);
    ring_reset();
    resolve_commit(0);

    // in the core cycles of an open core-domain read, at the far end of the ring
    refusals = 0;
    for (int j = -4; j < 48; j += 4) begin
      read_across_reset(7, 1'b0, 1'b1, 10.0 * ring_position(7) + j * period_ns, active[31:0], active[31:0], refused);
      refusals += refused;
      expect_read(7, REG_ERROR, 32'h0, 32'h3, "ERROR after a ring reset");
    end
    check_active(7, 4'd6, active);
    note($sformatf("%0d reads across a ring reset answered with an error", refusals));

    // traffic runs on through ring resets
    for (int s = 0; s < SLICES; s++) begin
      tile = random_tile($sformatf("under_ring_reset_s%0d", s), s, pick(20, 120));
      send_tile(tile);
    end
    wait_cycles(pick(50, 400));
    ring_reset();
    wait_cycles(pick(200, 900));
    ring_reset(200.0);
    wait_drained();
    check_active(7, 4'd6, active);
  endtask

  task automatic test_core_reset();
    pcc_tile tile;
    bit refused;
    int refusals;
    logic [31:0] value;
    bit ok;
    logic [33:0] active = 34'h1_5A5A_A5A5;

    // after an odd and an even number of accesses, idle
    for (int accesses = 3; accesses <= 4; accesses++) begin
      configure(1, 4'd5, active);
      tile = random_tile("configured", 1, 30);
      send_tile(tile);
      wait_drained();
      for (int k = 0; k < accesses; k++) begin
        expect_write(1, REG_THRESHOLD_LO, 32'h2000 + k, 1'b0, "THRESHOLD_LO");
      end
      expect_write(TOP_NODE, REG_SCRATCH, 32'h600D_F00D, 1'b0, "SCRATCH");
      wait_ring(pick(0, 3));
      core_reset();
      read_after_core_reset(1, REG_TILES, 32'h0, "TILES in the first slot after a core reset");
      check_active(1, RESET_SHIFT, RESET_THRESHOLD);
      check_shadow(1, 4'd5, {active[33:32], 32'h2000 + accesses - 1});
      expect_read(TOP_NODE, REG_SCRATCH, 32'h600D_F00D, 32'hFFFF_FFFF, "SCRATCH after a core reset");
      tile = random_tile($sformatf("after_core_reset_%0d_accesses", accesses), 1, 60);
      send_tile(tile);
      wait_drained();
    end

    // in the core cycles of an open core-domain read
    refusals = 0;
    for (int j = -48; j < 40; j += (j < -8 ? 40 : 16)) begin
      if (j == -8) begin
        configure(4, 4'd5, active);
        tile = random_tile("before_read", 4, 8);
        send_tile(tile);
        wait_drained();
      end
      read_across_reset(4, 1'b1, 1'b0, 10.0 * ring_position(4) + j * period_ns, j == -8 ? active[31:0] : 32'd256, 32'd256, refused);
      refusals += refused;
      expect_read(4, REG_ERROR, 32'h0, 32'h3, "ERROR read twice");
    end
    note($sformatf("%0d reads across a core reset answered with an error", refusals));

    // in mid-traffic: ingest, pairing, label output and back-pressure
    for (int position = 1; position < 4; position++) begin
      for (int s = 0; s < SLICES; s += 4) begin
        tile = random_tile($sformatf("cut%0d_s%0d", position, s + position), s + position, pick(60, 200));
        send_tile(tile);
      end
      if (position == 3) begin
        out_hold = 1'b1;
      end
      case (position)
        0: wait_cycles(pick(20, 300));
        1: wait_cycles(pick(600, 1500));
        2: begin
          wait (m_axis_tvalid === 1'b1);
          wait_cycles(pick(1, 30));
        end
        default: wait_cycles(pick(2000, 3000));
      endcase
      core_reset();
      out_hold = 1'b0;
      tile = random_tile($sformatf("cut%0d_after", position), position, pick(1, 100));
      send_tile(tile);
      wait_drained();
      expect_read(position, REG_TILES, 32'd1, 32'hFFFF_FFFF, "TILES after a reset in mid-traffic");
      expect_first_access(tile);
    end

    // an access in the first ring cycle after the reset ends
    tile = random_tile("before_last_reset", 6, 100);
    send_tile(tile);
    wait_cycles(400);
    core_reset();
    read_register(6, REG_STATUS, value, ok);
    if (ok && value[5:4] !== 2'b00) begin
      fail($sformatf("STATUS 0x%08h right after a core reset", value));
    end
    wait_drained();
    reset_with_beats_waiting();
  endtask

  // a tile queued during the reset has its first beat accepted in the first cycle after the bits rise
  function automatic void expect_first_access(pcc_tile tile);
    if (tile.first_beat_cycle != bits_rise_cycle + 1) begin
      fail($sformatf("%s: first beat accepted in cycle %0d, the bits rose in cycle %0d", tile.name, tile.first_beat_cycle,
                     bits_rise_cycle));
    end
  endfunction

  // A tile of at most four points leaves a free slice about 260 cycles after the tile
  // before it, and the collector can grant seven tiles of 512 points, about 130 cycles each,
  // ahead of its labels.
  localparam int SMALL_LABEL_LIMIT = 1200;
  localparam int STALL_LEAST = 64;

  // one-beat and empty tiles to slice 0 while the others work, their next tiles waiting
  task automatic small_tiles_behind_busy();
    pcc_tile tile;
    pcc_tile small_tiles[$];
    pcc_tile second[SLICES];
    longint start;
    bit bit_fell;
    for (int t = 0; t < 2; t++) begin
      for (int s = 1; s < SLICES; s++) begin
        tile = random_tile($sformatf("busy%0d_s%0d", t, s), s, pick(300, 512));
        send_tile(tile);
        second[s] = tile;
      end
    end
    for (int s = 1; s < SLICES; s++) begin
      while (second[s].first_beat_cycle < 0 && !finished) begin
        @(posedge clk);
      end
    end
    for (int k = 0; k < 20; k++) begin
      tile = new_tile($sformatf("small%0d", k), 0);
      if (k % 3 != 1) begin
        repeat (pick(1, 4)) begin
          tile.add_point(pick(-64, 64), pick(-64, 64), pick(-8, 8));
        end
      end
      tile.find_clusters();
      send_tile(tile);
      small_tiles.push_back(tile);
    end
    start = cycle;
    bit_fell = 1'b0;
    while (small_tiles[$].done_cycle < 0 && cycle - start < 20 * SMALL_LABEL_LIMIT && !finished) begin
      @(posedge clk);
      bit_fell |= bits_before[0] === 1'b0 && sensor_beats[0].size() > 0;
    end
    foreach (small_tiles[k]) begin
      if (small_tiles[k].done_cycle < 0) begin
        fail($sformatf("%s not labelled %0d cycles after it was queued", small_tiles[k].name, cycle - start));
        finish_bench();
      end
      check_limit($sformatf("%s labelled after the tile before", small_tiles[k].name),
                  small_tiles[k].done_cycle - (k == 0 ? start : small_tiles[k - 1].done_cycle), SMALL_LABEL_LIMIT);
    end
    if (!bit_fell) begin
      fail("bit 0 never fell while one-beat tiles were queued behind a busy slice 0");
    end
    wait_drained();
  endtask

  // a beat against a low bit is taken and holds the ingress until its slice drains
  task automatic unlicensed_beat();
    pcc_tile tile;
    longint start;
    longint stalled;
    longint low_cycles;
    longint unlicensed_start;
    tile = random_tile("unlicensed_a", 3, 512);
    send_tile(tile);
    tile = random_tile("unlicensed_b", 3, 400);
    send_tile(tile);
    start = cycle;
    low_cycles = 0;
    while (low_cycles < 64 && cycle - start < 4000 && !finished) begin
      @(posedge clk);
      low_cycles = tile.first_beat_cycle >= 0 && bits_before[3] === 1'b0 ? low_cycles + 1 : 0;
    end
    if (low_cycles < 64 || sensor_beats[3].size() == 0) begin
      fail("no beat of slice 3 waits behind a low bit");
    end
    for (int s = 4; s < SLICES; s++) begin
      tile = random_tile($sformatf("behind_unlicensed_s%0d", s), s, pick(40, 120));
      send_tile(tile);
    end
    for (int s = 0; s < SLICES; s++) begin
      longest_wait[s] = 0;
    end
    unlicensed_start = unlicensed_beats;
    @(negedge clk);
    unlicensed_sensor = 3;
    wait_drained();
    stalled = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (longest_wait[s] > stalled) begin
        stalled = longest_wait[s];
      end
    end
    if (unlicensed_beats != unlicensed_start + 1) begin
      fail($sformatf("%0d beats accepted against a low bit, expected one", unlicensed_beats - unlicensed_start));
    end
    if (stalled < STALL_LEAST) begin
      fail($sformatf("the ingress held for %0d cycles behind the beat against a low bit, expected at least %0d", stalled,
                     STALL_LEAST));
    end
    note($sformatf("a beat waited %0d cycles behind the beat against a low bit", stalled));
  endtask

  // every bit high while the slices sleep, and a beat taken in the cycle after it is queued
  task automatic beat_to_sleeping_slice();
    pcc_tile tile;
    longint start;
    wait_drained();
    wait_cycles(800);
    if (bits_before !== 8'hFF) begin
      fail($sformatf("s_axis_dest_ready %b with every slice asleep", bits_before));
    end
    @(posedge clk);
    #0.1;
    tile = random_tile("asleep", 6, pick(1, 60));
    send_tile(tile);
    start = cycle;
    wait_drained();
    if (tile.first_beat_cycle != start) begin
      fail($sformatf("first beat to a sleeping slice accepted in cycle %0d, queued in cycle %0d", tile.first_beat_cycle, start));
    end
  endtask

  // a core reset with beats waiting beside busy slices, and the first beat after the bits rise
  task automatic reset_with_beats_waiting();
    pcc_tile tile;
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < 2; t++) begin
        tile = random_tile($sformatf("waiting%0d_s%0d", t, s), s, pick(100, 300));
        send_tile(tile);
      end
    end
    wait_cycles(pick(700, 1200));
    core_reset();
    tile = random_tile("first_after_reset", 5, pick(1, 100));
    send_tile(tile);
    wait_drained();
    expect_first_access(tile);
  endtask

  // Test mode hands both raw resets to the logic of every level, so after a core reset the ready
  // outputs rise two cycles sooner than in function mode, without the two synchronizer stages.
  task automatic core_reset_in_test_mode();
    pcc_tile tile;
    longint function_delay;
    wait_drained();
    core_reset();
    wait (ready_risen);
    function_delay = ready_rise_delay;
    test_mode = 1'b1;
    core_reset();
    wait (ready_risen);
    note($sformatf("ready outputs rose %0d cycles after a core reset in function mode and %0d in test mode", function_delay,
                   ready_rise_delay));
    if (function_delay - ready_rise_delay != 2) begin
      fail($sformatf("ready outputs rose %0d cycles after a core reset in test mode and %0d in function mode, expected two sooner",
                     ready_rise_delay, function_delay));
    end
    for (int s = 0; s < SLICES; s++) begin
      tile = random_tile($sformatf("test_mode_s%0d", s), s, pick(1, 60));
      send_tile(tile);
    end
    wait_drained();
    expect_read(2, REG_TILES, 32'd1, 32'hFFFF_FFFF, "TILES in test mode");
    test_mode = 1'b0;
  endtask

  task automatic test_backpressure();
    pcc_tile tile;
    logic [31:0] value;
    bit ok;

    // two tiles queued on four slices, egress held for 3,000 cycles
    out_hold = 1'b1;
    for (int s = 0; s < SLICES; s += 2) begin
      tile = random_tile($sformatf("held_s%0d_a", s), s, s == 0 ? 300 : pick(9, 120));
      send_tile(tile);
    end
    for (int s = 0; s < SLICES; s += 2) begin
      tile = random_tile($sformatf("held_s%0d_b", s), s, s % 4 == 0 ? pick(9, 40) : pick(100, 200));
      send_tile(tile);
    end
    wait_cycles(3000);
    expect_read(0, REG_STATUS, 32'h0000_0010, 32'h0000_0010, "STATUS tile held under back-pressure");
    out_hold = 1'b0;
    wait_drained();

    // stuttering egress
    out_ready_percent = 30;
    for (int s = 1; s < SLICES; s += 2) begin
      tile = random_tile($sformatf("stutter_s%0d", s), s, pick(1, 120));
      send_tile(tile, s % 4 == 1);
    end
    wait_drained();

    // lone points and over 256 runs behind an egress that takes one beat in ten, so that
    // every stage holds a spare beat
    out_ready_percent = 10;
    for (int s = 0; s < SLICES; s++) begin
      tile = new_tile($sformatf("lone_points_s%0d", s), s);
      tile.add_box(64, pick(-2000, 2000), pick(-2000, 2000), 0, 4000, 4000, 1000);
      tile.add_cell_pairs(130, -100, -100, 50);
      tile.shuffle_points();
      tile.find_clusters();
      send_tile(tile);
    end
    wait_drained();
    out_ready_percent = 100;
    for (int s = 0; s < SLICES; s++) begin
      read_register(s, REG_TILES, value, ok);
      if (!ok || value != tiles_done_by_sensor[s]) begin
        fail($sformatf("slice %0d TILES reads %0d, %0d tiles done", s, value, tiles_done_by_sensor[s]));
      end
    end
  endtask

  // in the queued order with the bits ignored, then by the bits
  task automatic test_interleave();
    pcc_tile tiles[$];
    for (int order = 0; order < 2; order++) begin
      release_order = order == 0;
      for (int round = 0; round < 2; round++) begin
        tiles.delete();
        for (int s = round; s < SLICES; s += 2) begin
          tiles.push_back(random_tile($sformatf("interleaved%0d%0d_s%0d", order, round, s), s, pick(1, 100)));
        end
        send_interleaved(tiles, round == 1);
      end
      bubble_percent = 20;
      out_ready_percent = 70;
      tiles.delete();
      for (int k = 0; k < 6; k++) begin
        tiles.push_back(random_tile($sformatf("interleaved_pairs%0d%0d", order, k), k % 3, pick(20, 120)));
      end
      send_interleaved(tiles);
      wait_drained();
      bubble_percent = 0;
      out_ready_percent = 100;
      note($sformatf("%0d beats accepted after their bit was high, %0d against a low bit", licensed_beats, unlicensed_beats));
    end
    release_order = 1'b0;
    unlicensed_beat();
  endtask

  task automatic test_random();
    pcc_tile tile;
    int size;
    int count;
    int sensor;
    logic [3:0] shift;
    logic [33:0] threshold;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (round > 0 && chance(50)) begin
          shift = 4'(pick(2, 7));
          threshold = 34'((1 << (2 * shift)) * pick(1, 4) / 2);
          configure(s, shift, threshold);
        end
      end
      out_ready_percent = chance(50) ? 100 : pick(40, 95);
      bubble_percent = chance(50) ? 0 : pick(5, 40);
      for (int t = 0; t < 5; t++) begin
        sensor = pick(0, SLICES - 1);
        count = chance(20) ? pick(0, 12) : (chance(10) ? pick(510, 600) : pick(13, 160));
        tile = random_tile($sformatf("random%0d_%0d", round, t), sensor, count);
        size = tile.cell_size();
        if (chance(30)) begin
          tile.add_box(pick(2, 20), -size, -size, 0, 2 * size, 2 * size, size);
          tile.add_pair_at(pick(-1000, 1000), pick(-1000, 1000), 0, longint'(tile.threshold), pick(0, 2));
          tile.add_pair_at(pick(-1000, 1000), pick(-1000, 1000), 0, longint'(tile.threshold) + 1, pick(0, 2));
          tile.find_clusters();
        end
        send_tile(tile, chance(30));
      end
      wait_drained();
    end
    for (int k = 0; k < 3; k++) begin
      configure(k, 4'd15, k == 0 ? 34'h3_FFFF_FFFF : 34'(64'd12884508675 - k + 1));
      tile = new_tile($sformatf("extremes%0d", k), k);
      tile.add_point(-32768, -32768, -32768);
      tile.add_point(32767, 32767, 32767);
      tile.add_point(32767, -32768, 0);
      tile.add_box(20, -32768, -32768, -32768, 65535, 65535, 65535);
      tile.find_clusters();
      send_tile(tile);
    end
    configure(4, RESET_SHIFT, RESET_THRESHOLD);
    tile = new_tile("cluster_128", 4);
    tile.add_chain(128, 0, 0, 0, 0);
    tile.find_clusters();
    send_tile(tile);
    tile = new_tile("cluster_127", 5);
    tile.add_chain(127, 0, 0, 0, 0);
    tile.find_clusters();
    send_tile(tile);
    wait_drained();
    out_ready_percent = 100;
    bubble_percent = 0;
  endtask

  task automatic test_resets();
    pcc_tile tile;
    int sensor;
    bit refused;
    logic [31:0] value;
    bit ok;

    // both resets together, at the minimum length, in mid-traffic
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < SLICES; s += 4) begin
        tile = random_tile($sformatf("together%0d_s%0d", k, s + k), s + k, pick(1, 200));
        send_tile(tile, s == 2);
      end
      expect_write(TOP_NODE, REG_SCRATCH, 32'hC0FF_EE00 + k, 1'b0, "SCRATCH");
      out_ready_percent = pick(30, 100);
      wait_cycles(pick(1, 2500));
      fork
        core_reset();
        ring_reset();
      join
      out_ready_percent = 100;
      read_after_core_reset(k, REG_TILES, 32'h0, "TILES in the first slot after both resets");
      expect_read(TOP_NODE, REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after both resets");
      check_active(k, RESET_SHIFT, RESET_THRESHOLD);
      tile = random_tile($sformatf("together%0d_after", k), k + 4, pick(1, 100));
      send_tile(tile);
      wait_drained();
    end

    // one reset overlapping the other
    for (int k = 0; k < 1; k++) begin
      tile = random_tile($sformatf("overlap%0d", k), k, 150);
      send_tile(tile);
      wait_cycles(pick(100, 1500));
      fork
        core_reset(80.0 + pick(0, 40));
        begin
          #(pick(0, 60));
          ring_reset(80.0 + pick(0, 40));
        end
      join
      tile = random_tile($sformatf("overlap%0d_after", k), k, pick(1, 100));
      send_tile(tile);
      wait_drained();
      expect_read(k, REG_TILES, 32'd1, 32'hFFFF_FFFF, "TILES after overlapping resets");
    end

    // both resets in the core cycles of an open core-domain read
    for (int j = -8; j < 48; j += 20) begin
      sensor = pick(0, 7);
      read_across_reset(sensor, 1'b1, 1'b1, 10.0 * ring_position(sensor) + j * period_ns, 32'd256, 32'd256, refused);
      expect_read(pick(0, 7), REG_ERROR, 32'h0, 32'h3, "ERROR after both resets");
    end

    // a slot sent during a ring reset is dropped, one in the first cycle after it is served
    reset_slots = 1'b1;
    for (int k = 0; k < 2; k++) begin
      @(posedge ring_clk);
      ring_rst_n = 1'b0;
      fork
        begin
          read_register(k == 0 ? TOP_NODE : 5, REG_ID, value, ok);
          if (!ok || value[31:8] !== 24'h504301) begin
            fail($sformatf("ID read in the first slot after a ring reset answered %b with 0x%08h", ok, value));
          end
        end
        begin
          #(RESET_NS);
          @(posedge ring_clk);
          #1.0;
          ring_rst_n = 1'b1;
        end
      join
    end
    reset_slots = 1'b0;
    core_reset_in_test_mode();
    tile = random_tile("resets_last", 3, 100);
    send_tile(tile);
    wait_drained();
  endtask

  // tiles of a fixed pair count
  localparam int PAIRS_LOW = 16000;
  localparam int PAIRS_HIGH = 16040;
  localparam int BOX_APART = 60;
  localparam int STEADY_LIMIT = 5000;

  // candidate pairs of one point
  function automatic int point_pairs(pcc_tile tile, int index);
    int count;
    int x;
    int y;
    int z;
    count = 0;
    x = cell_of(tile.points[index].x, tile.shift);
    y = cell_of(tile.points[index].y, tile.shift);
    z = cell_of(tile.points[index].z, tile.shift);
    foreach (tile.points[j]) begin
      if (j != index && cells_near(x, cell_of(tile.points[j].x, tile.shift)) && cells_near(y, cell_of(tile.points[j].y, tile.shift)) &&
          cells_near(z, cell_of(tile.points[j].z, tile.shift))) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int pairs_off(int pairs);
    int centre;
    centre = (PAIRS_LOW + PAIRS_HIGH) / 2;
    return pairs > centre ? pairs - centre : centre - pairs;
  endfunction

  // 512 points uniform in one cube, or half in each of two cubes BOX_APART cells apart in x;
  // single points are then redrawn in their cube while that brings the pairs nearer the window
  function automatic pcc_tile draw_count_tile(string name, int sensor, int boxes);
    pcc_tile tile;
    int size;
    int side;
    int x0;
    int y0;
    int z0;
    int box;
    int index;
    int total;
    int changed;
    point_t old;
    tile = new_tile(name, sensor);
    size = tile.cell_size();

    // cube sides near 16,000 pairs
    side = boxes == 1 ? 82 * size / 16 : 61 * size / 16;
    x0 = pick(2, 120) * size + pick(size / 4, size - 1);
    y0 = pick(-40, 40) * size + pick(0, size - 1);
    z0 = pick(-20, 20) * size + pick(0, size - 1);
    for (int i = 0; i < MAX_POINTS; i++) begin
      box = i * boxes / MAX_POINTS;
      tile.add_point(x0 + box * BOX_APART * size + pick(0, side - 1), y0 + pick(0, side - 1), z0 + pick(0, side - 1));
    end
    tile.find_clusters();
    total = tile.candidates;
    for (int step = 0; step < 20000 && (total < PAIRS_LOW || total > PAIRS_HIGH); step++) begin
      index = pick(0, MAX_POINTS - 1);
      box = index * boxes / MAX_POINTS;
      old = tile.points[index];
      changed = total - point_pairs(tile, index);
      tile.points[index].x = 16'(x0 + box * BOX_APART * size + pick(0, side - 1));
      tile.points[index].y = 16'(y0 + pick(0, side - 1));
      tile.points[index].z = 16'(z0 + pick(0, side - 1));
      changed += point_pairs(tile, index);
      if (pairs_off(changed) < pairs_off(total)) begin
        total = changed;
      end else begin
        tile.points[index] = old;
      end
    end
    tile.shuffle_points();
    tile.find_clusters();
    return tile;
  endfunction

  // Two cubes must leave a moved x cell of 64 or more, so that the sort cannot skip its
  // third pass. The move takes the lowest cell down to a multiple of 8, and a draw whose
  // far cube falls short of that is drawn again.
  function automatic pcc_tile pair_count_tile(string name, int sensor, int boxes);
    pcc_tile tile;
    int low_cell;
    int high_cell;
    for (int draw = 0; draw < 8; draw++) begin
      tile = draw_count_tile(name, sensor, boxes);
      low_cell = 255;
      high_cell = 0;
      foreach (tile.points[i]) begin
        low_cell = cell_of(tile.points[i].x, tile.shift) < low_cell ? cell_of(tile.points[i].x, tile.shift) : low_cell;
        high_cell = cell_of(tile.points[i].x, tile.shift) > high_cell ? cell_of(tile.points[i].x, tile.shift) : high_cell;
      end
      if (boxes == 1 || high_cell - (low_cell & ~7) >= 64) begin
        break;
      end
      note($sformatf("%s drawn again: cells %0d to %0d in x leave the third digit of one value", tile.name, low_cell, high_cell));
    end
    if (boxes == 2 && high_cell - (low_cell & ~7) < 64) begin
      fail($sformatf("%s spans cells %0d to %0d in x", tile.name, low_cell, high_cell));
    end
    if ($test$plusargs("points")) begin
      foreach (tile.points[i]) begin
        $display("POINT %s %0d %0d %0d %0d", tile.name, i, $signed(tile.points[i].x), $signed(tile.points[i].y), $signed(tile.points[i].z));
      end
    end
    if (tile.candidates < PAIRS_LOW || tile.candidates > PAIRS_HIGH) begin
      fail($sformatf("%s drawn with %0d candidate pairs", tile.name, tile.candidates));
    end
    return tile;
  endfunction

  // STATUS of slice 0 is polled over three tiles, and the pair phase of each lies between
  // the last read before it and the first read after it
  task automatic test_pair_rate();
    pcc_tile tiles[$];
    longint read_cycle[$];
    int read_phase[$];
    logic [31:0] value;
    bit ok;
    longint sent;
    int start;
    int first;
    int windows;
    longint bound;
    longint least;
    longint limit;
    for (int t = 0; t < 3; t++) begin
      tiles.push_back(pair_count_tile($sformatf("pair_rate_t%0d", t), 0, 1));
      note(tiles[t].summary());
    end
    foreach (tiles[t]) begin
      send_tile(tiles[t]);
    end
    while (tiles[$].done_cycle < 0 && !finished) begin
      sent = cycle;
      read_register(0, REG_STATUS, value, ok);
      if (!ok) begin
        fail("STATUS read of slice 0 got no normal response");
      end else begin
        read_cycle.push_back(sent);
        read_phase.push_back(int'(value[3:0]));
      end
    end

    // phases 1 to 4 come before the pairs, anything else after them
    start = -1;
    first = -1;
    windows = 0;
    foreach (read_phase[r]) begin
      if (first < 0 && read_phase[r] inside {[1 : 4]}) begin
        start = r;
      end else if (first < 0 && read_phase[r] == 5 && start >= 0) begin
        first = r;
      end else if (first >= 0 && read_phase[r] != 5) begin
        if (windows < tiles.size()) begin
          bound = read_cycle[r] - read_cycle[start];
          least = read_cycle[r - 1] - read_cycle[first];

          // eight lanes at 0.75 pair tests a cycle
          limit = (longint'(tiles[windows].candidates) + 5) / 6;
          note($sformatf("%s: pair phase of %0d candidate pairs at least %0d and at most %0d cycles (limit %0d)", tiles[windows].name,
                         tiles[windows].candidates, least, bound, limit));
          note($sformatf("%s: bounded by %0d reads showing the pairs, %0d cycles a read", tiles[windows].name, r - first,
                         (read_cycle[r] - read_cycle[start]) / (r - start)));
          if (bound > limit) begin
            fail($sformatf("%s: pair phase up to %0d cycles for %0d candidate pairs, limit %0d", tiles[windows].name, bound,
                           tiles[windows].candidates, limit));
          end
        end
        windows++;
        first = -1;
        start = read_phase[r] inside {[1 : 4]} ? r : -1;
      end
    end
    note($sformatf("%0d STATUS reads, %0d pair phases seen", read_phase.size(), windows));
    if (windows != tiles.size()) begin
      fail($sformatf("%0d pair phases seen in STATUS for %0d tiles", windows, tiles.size()));
    end
  endtask

  // intervals between the last labels of successive tiles, each held to the limit from the third tile on
  function automatic longint steady_intervals(pcc_tile tiles[$], string what);
    longint interval;
    longint worst;
    longint sum;
    string intervals;
    worst = 0;
    sum = 0;
    intervals = "";
    for (int t = 1; t < tiles.size(); t++) begin
      interval = tiles[t].done_cycle - tiles[t - 1].done_cycle;
      intervals = {intervals, $sformatf(" %0d", interval)};
      if (t >= 2) begin
        sum += interval;
        if (interval > worst) begin
          worst = interval;
        end
        if (interval > STEADY_LIMIT) begin
          fail($sformatf("%s: %s ended %0d cycles after the tile before, limit %0d", what, tiles[t].name, interval, STEADY_LIMIT));
        end
      end
    end
    note($sformatf("%s: intervals%s cycles, steady mean %0d, largest %0d (limit %0d)", what, intervals, sum / (tiles.size() - 2),
                   worst, STEADY_LIMIT));
    return worst;
  endfunction

  task automatic test_three_pass();
    pcc_tile tiles[$];
    for (int t = 0; t < 6; t++) begin
      tiles.push_back(pair_count_tile($sformatf("three_pass_t%0d", t), 0, 2));
      note(tiles[t].summary());
      send_tile(tiles[t]);
    end
    wait_drained();
    void'(steady_intervals(tiles, "slice 0"));
  endtask

  task automatic test_one_box();
    pcc_tile tiles[$];
    for (int t = 0; t < 6; t++) begin
      tiles.push_back(pair_count_tile($sformatf("one_box_t%0d", t), 0, 1));
      note(tiles[t].summary());
      send_tile(tiles[t]);
    end
    wait_drained();
    void'(steady_intervals(tiles, "slice 0"));
  endtask

  task automatic test_eight_loaded();
    pcc_tile tiles[SLICES][$];
    longint worst;
    longint slowest;
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < SLICES; s++) begin
        tiles[s].push_back(pair_count_tile($sformatf("loaded_s%0d_t%0d", s, t), s, 1));
      end
    end
    note(tiles[0][0].summary());
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < SLICES; s++) begin
        send_tile(tiles[s][t]);
      end
    end
    wait_drained();
    slowest = 0;
    for (int s = 0; s < SLICES; s++) begin
      worst = steady_intervals(tiles[s], $sformatf("slice %0d", s));
      if (worst > slowest) begin
        slowest = worst;
      end
    end
    note($sformatf("slowest slice: %0d cycles (limit %0d)", slowest, STEADY_LIMIT));
  endtask

  // Star and blob tiles come from a generator of their own, so that they are the same for
  // every seed and in every simulator.
  int unsigned star_state = 32'd1;

  function automatic int star_pick(int low, int high);
    star_state = star_state * 32'd1664525 + 32'd1013904223;
    return low + int'((star_state >> 8) % 32'(high - low + 1));
  endfunction

  function automatic bit star_clear(pcc_tile tile, int x, int y, int z);
    point_t p;
    p.x = 16'(x);
    p.y = 16'(y);
    p.z = 16'(z);
    foreach (tile.points[i]) begin
      if (distance_squared(tile.points[i], p) <= longint'(tile.threshold)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // stars of a centre and leaves, every leaf close to its centre alone, in a cube of span units;
  // each star is numbered in a row, centre first, or all points are numbered at random with
  // each centre taking the lowest number of its star
  function automatic pcc_tile star_tile(string name, int sensor, int unsigned seed, int stars, int leaves, int span, bit shuffled);
    pcc_tile placed;
    pcc_tile tile;
    longint limit;
    longint length;
    int reach;
    int x0;
    int y0;
    int z0;
    int cx;
    int cy;
    int cz;
    int vx[8];
    int vy[8];
    int vz[8];
    bit ok;
    int number[$];
    int other;
    int swap;
    int lowest;
    star_state = seed;
    placed = new_tile(name, sensor);
    limit = longint'(placed.threshold);
    reach = int'(isqrt(limit));
    x0 = star_pick(-1000, 1000);
    y0 = star_pick(-1000, 1000);
    z0 = star_pick(-300, 300);
    for (int s = 0; s < stars && placed.points.size() + leaves < MAX_POINTS; s++) begin
      for (int tries = 0; tries < 200; tries++) begin
        cx = x0 + star_pick(0, span - 1);
        cy = y0 + star_pick(0, span - 1);
        cz = z0 + star_pick(0, span - 1);
        ok = star_clear(placed, cx, cy, cz);
        for (int k = 0; k < leaves && ok; k++) begin

          // a leaf within the threshold of its centre and beyond it from the other leaves
          for (int draw = 0; draw < 100; draw++) begin
            vx[k] = star_pick(-reach, reach);
            vy[k] = star_pick(-reach, reach);
            vz[k] = star_pick(-reach, reach);
            length = longint'(vx[k]) * vx[k] + longint'(vy[k]) * vy[k] + longint'(vz[k]) * vz[k];
            if (length <= limit && 4 * length > limit) begin
              break;
            end
          end
          ok = star_clear(placed, cx + vx[k], cy + vy[k], cz + vz[k]);
          for (int j = 0; j < k && ok; j++) begin
            length = longint'(vx[k] - vx[j]) * (vx[k] - vx[j]) + longint'(vy[k] - vy[j]) * (vy[k] - vy[j]) +
                     longint'(vz[k] - vz[j]) * (vz[k] - vz[j]);
            ok = length > limit;
          end
        end
        if (ok) begin
          placed.add_point(cx, cy, cz);
          for (int k = 0; k < leaves; k++) begin
            placed.add_point(cx + vx[k], cy + vy[k], cz + vz[k]);
          end
          break;
        end
      end
    end

    // numbering
    foreach (placed.points[i]) begin
      number.push_back(i);
    end
    if (shuffled) begin
      for (int i = number.size() - 1; i > 0; i--) begin
        other = star_pick(0, i);
        swap = number[i];
        number[i] = number[other];
        number[other] = swap;
      end
      for (int s = 0; s < number.size(); s += leaves + 1) begin
        lowest = s;
        for (int k = 1; k <= leaves; k++) begin
          if (number[s + k] < number[lowest]) begin
            lowest = s + k;
          end
        end
        swap = number[s];
        number[s] = number[lowest];
        number[lowest] = swap;
      end
    end
    tile = new_tile(name, sensor);
    tile.points = placed.points;
    foreach (number[i]) begin
      tile.points[number[i]] = placed.points[i];
    end
    tile.find_clusters();
    return tile;
  endfunction

  // four blobs of triangular spread, as random_tile draws them
  function automatic pcc_tile blob_tile(string name, int sensor, int unsigned seed, int points);
    pcc_tile tile;
    int size;
    int radius;
    int x;
    int y;
    int z;
    int bx;
    int by;
    int dx;
    int dy;
    int dz;
    star_state = seed;
    tile = new_tile(name, sensor);
    size = tile.cell_size();
    radius = 2 * size;
    x = star_pick(-2000, 2000);
    y = star_pick(-2000, 2000);
    z = star_pick(-500, 500);
    for (int b = 0; b < 4; b++) begin
      bx = x + star_pick(-8, 8) * size;
      by = y + star_pick(-8, 8) * size;

      // one draw a statement, because simulators order the calls within an expression differently
      for (int i = 0; i < points / 4 + (b < points % 4 ? 1 : 0); i++) begin
        dx = star_pick(-radius, radius);
        dx += star_pick(-radius, radius) / 2;
        dy = star_pick(-radius, radius);
        dy += star_pick(-radius, radius) / 2;
        dz = star_pick(-radius, radius) / 2;
        tile.add_point(bx + dx, by + dy, z + dz);
      end
    end
    tile.find_clusters();
    return tile;
  endfunction

  // The seeds are fixed and each tile was picked for a late-rule fault. The star tiles and
  // blobs_seed9 gave a leaf as root when a link overtook an older one in the union unit, and
  // blobs_seed3041 gave a cluster of 95 points the size 98 once links kept their order.
  // a tile of three-point stars and the blob tile with an empty link taken over in flight,
  // on sensors that keep the reset configuration during the chains run
  task automatic send_star_tiles();
    pcc_tile tiles[$];
    tiles.push_back(star_tile("stars3_seed53", 1, 53, 170, 2, 180, 1'b0));
    tiles.push_back(blob_tile("blobs_seed3041", 5, 3041, 390));
    foreach (tiles[t]) begin
      note(tiles[t].summary());
      send_tile(tiles[t]);
    end
  endtask

  task automatic test_stars();
    pcc_tile tiles[$];
    int three_point[SLICES] = '{53, 52, 47, 44, 27, 21, 20, 8};
    int five_point[SLICES] = '{29, 26, 8, 64, 54, 52, 51, 44};
    for (int s = 0; s < SLICES; s++) begin
      tiles.push_back(star_tile($sformatf("stars3_seed%0d", three_point[s]), s, three_point[s], 170, 2, 180, 1'b0));
      tiles.push_back(star_tile($sformatf("stars5_seed%0d", five_point[s]), s, five_point[s], 102, 4, 270, 1'b1));
    end
    tiles.push_back(blob_tile("blobs_seed9", 1, 9, 390));
    tiles.push_back(blob_tile("blobs_seed3041", 2, 3041, 390));
    foreach (tiles[t]) begin
      note(tiles[t].summary());
      send_tile(tiles[t]);
    end
    wait_drained();
  endtask

  // run
  initial begin
    longint limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    limit_ns = 3_000_000;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test still running after %0d ns", limit_ns));
        finish_bench();
      end
    join_none

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(2);

    case (test_name)
      "workload": test_workload();
      "egress": test_egress();
      "sleep": test_sleep();
      "chains": test_chains();
      "ingest": test_ingest();
      "registers": test_registers();
      "ring_reset": test_ring_reset();
      "core_reset": test_core_reset();
      "backpressure": test_backpressure();
      "interleave": test_interleave();
      "random": test_random();
      "resets": test_resets();
      "pair_rate": test_pair_rate();
      "three_pass": test_three_pass();
      "eight_loaded": test_eight_loaded();
      "one_box": test_one_box();
      "stars": test_stars();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    wait_ring(4);
    if (open_ids.size() != 0) begin
      fail($sformatf("%0d ring requests still open at the end", open_ids.size()));
    end
    note($sformatf("%0d tiles checked, %0d beats accepted", tiles_done, accepted_beats));
    finish_bench();
  end

endmodule
