`timescale 1ns/1ps

module pcc_slice_tb;
  import pcc_tb_pkg::*;

  real period_ns = 0.833;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [191:0] in_point = '0;
  logic [3:0]   in_keep = '0;
  logic         in_last = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_label;
  logic [7:0]   out_keep;
  logic         out_last;
  logic         ring_in_valid = 1'b0;
  logic [45:0]  ring_in_frame = '0;
  logic         ring_out_valid;
  logic [45:0]  ring_out_frame;
  logic [4:0]   scan_out;

  pcc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_point(in_point),
    .in_keep(in_keep),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_label(out_label),
    .out_keep(out_keep),
    .out_last(out_last),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'b0),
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
  bit finished = 1'b0;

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

  // core reset tracking
  bit     checks_on = 1'b0;
  longint core_reset_cycles = 0;
  longint core_release_cycles = 1000000;
  longint ring_reset_cycles = 0;
  longint ring_release_cycles = 1000000;

  // sender, the slice's view of the top
  pcc_tile send_queue[$];
  pcc_tile sending = null;
  pcc_tile expect_queue[$];
  pcc_tile done_tiles[$];
  int      beat_index = 0;
  int      in_lag = 2;
  int      bubble_percent = 0;
  bit      sender_hold = 1'b0;
  logic [7:0] in_ready_history = '0;
  longint  last_beat_cycle = -1;
  longint  first_beat_cycle = -1;

  // receiver
  int      out_beat = 0;
  int      out_ready_percent = 100;
  bit      out_hold = 1'b0;
  logic [3:0] out_ready_history = '0;
  longint  tiles_done = 0;
  longint  last_label_cycle = -1;
  longint  ready_fall_cycle = -1;
  longint  ready_rise_cycle = -1;

  // active configuration for the next tile
  logic [3:0]  tile_shift = RESET_SHIFT;
  logic [33:0] tile_threshold = RESET_THRESHOLD;
  logic [3:0]  shadow_shift = RESET_SHIFT;
  logic [33:0] shadow_threshold = RESET_THRESHOLD;
  bit          commit_pending = 1'b0;
  bit          commit_unknown = 1'b0;
  logic [3:0]  active_shift = RESET_SHIFT;
  logic [33:0] active_threshold = RESET_THRESHOLD;
  logic [3:0]  committed_shift = RESET_SHIFT;
  logic [33:0] committed_threshold = RESET_THRESHOLD;

  always @(negedge clk) begin
    logic [195:0] beat;
    in_valid <= 1'b0;
    in_point <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    in_keep <= 4'($urandom);
    in_last <= 1'($urandom);
    out_ready <= out_hold ? 1'b0 : chance(out_ready_percent);
    if (rst_n && !sender_hold) begin
      if (sending == null && send_queue.size() > 0) begin
        sending = send_queue.pop_front();
        beat_index = 0;
      end
      if (sending != null && in_ready_history[in_lag - 1] && !chance(bubble_percent)) begin
        beat = sending.beats[beat_index];
        in_valid <= 1'b1;
        in_point <= beat[191:0];
        in_keep <= beat[195:192];
        in_last <= beat_index == sending.beats.size() - 1;
        if (beat_index == 0) begin
          if (commit_pending) begin
            active_shift = committed_shift;
            active_threshold = committed_threshold;
            commit_pending = 1'b0;
          end
          sending.first_beat_cycle = cycle;
          first_beat_cycle = cycle;
          expect_queue.push_back(sending);
        end
        beat_index++;
        if (beat_index == sending.beats.size()) begin
          last_beat_cycle = cycle;
          sending.last_beat_cycle = cycle;
          sending = null;
        end
      end
    end
  end

  // output and protocol checks
  always @(posedge clk) begin
    pcc_tile tile;
    int      count;
    int      index;
    logic [7:0] keep;
    if (!rst_n) begin
      core_reset_cycles++;
      core_release_cycles = 0;
    end else begin
      core_reset_cycles = 0;
      core_release_cycles++;
    end
    if (core_reset_cycles == 8) begin
      checks_on = 1'b1;
      expect_queue.delete();
      out_beat = 0;
    end

    if (checks_on) begin
      if ($isunknown({in_ready, out_valid})) begin
        fail($sformatf("unknown in_ready %b or out_valid %b", in_ready, out_valid));
      end
      if ((core_reset_cycles >= 3 || (core_reset_cycles == 0 && core_release_cycles <= INIT_CYCLES)) && in_ready !== 1'b0) begin
        fail($sformatf("in_ready high %0d cycles into a core reset, %0d cycles after it", core_reset_cycles, core_release_cycles));
      end
      if (core_reset_cycles >= 8 && out_valid !== 1'b0) begin
        fail("out_valid high during core reset");
      end
    end

    if (checks_on && core_reset_cycles == 0 && out_valid === 1'b1) begin
      if (!(out_ready_history[0] | out_ready_history[1])) begin
        fail("out_valid raised without out_ready in either of the two previous cycles");
      end
      if (expect_queue.size() == 0) begin
        fail($sformatf("label beat with no tile outstanding: keep %b last %b", out_keep, out_last));
      end else begin
        tile = expect_queue[0];
        count = tile.kept();
        keep = '0;
        for (int j = 0; j < 8; j++) begin
          keep[j] = 8 * out_beat + j < count;
        end
        if (out_keep !== keep) begin
          fail($sformatf("%s beat %0d: out_keep %b, expected %b", tile.name, out_beat, out_keep, keep));
        end
        if (out_last !== (out_beat == tile.label_beats() - 1)) begin
          fail($sformatf("%s beat %0d of %0d: out_last %b", tile.name, out_beat, tile.label_beats(), out_last));
        end
        for (int j = 0; j < 8; j++) begin
          index = 8 * out_beat + j;
          if (index < count && out_label[16 * j +: 16] !== tile.labels[index]) begin
            fail($sformatf("%s point %0d: label size %0d root %0d, expected size %0d root %0d", tile.name, index,
                           out_label[16 * j + 9 +: 7], out_label[16 * j +: 9], tile.labels[index][15:9], tile.labels[index][8:0]));
          end
        end
        out_beat++;
        if (out_last === 1'b1 || out_beat == tile.label_beats()) begin
          tile.done_cycle = cycle;
          last_label_cycle = cycle;
          done_tiles.push_back(tile);
          void'(expect_queue.pop_front());
          out_beat = 0;
          tiles_done++;
        end
      end
    end

    // sender bookkeeping
    if (in_ready === 1'b0 && in_ready_history[0] === 1'b1) begin
      ready_fall_cycle = cycle;
    end
    if (in_ready === 1'b1 && in_ready_history[0] === 1'b0) begin
      ready_rise_cycle = cycle;
    end
    in_ready_history = {in_ready_history[6:0], in_ready === 1'b1};
    out_ready_history = {out_ready_history[2:0], out_ready};
    cycle++;
  end

  // ring host
  int      ring_slot_id[$];
  // the top's entry delays the ring by three cycles, so no slot reaches a slice sooner after a ring reset
  int      release_quiet = 3;
  bit      foreign_enable = 1'b0;
  bit      host_busy = 1'b0;
  int      next_request = 0;
  int      open_ids[$];
  frame_t  request_frame[int];
  frame_t  response_frame[int];
  bit      response_seen[int];
  bit      request_sent[int];
  bit      request_cancelled[int];
  bit      request_probe[int];
  bit      probe_passed[int];
  int      my_node = -1;
  int      my_response_node = -1;
  int      pass_node[16];
  int      response_pass_node[4][16];
  bit      in_foreign = 1'b0;
  int      in_id = -1;
  bit      previous_in_valid = 1'b0;
  bit      previous_in_foreign = 1'b0;
  int      previous_in_id = -1;
  frame_t  previous_in_frame = '0;
  int      foreign_frames = 0;
  int      forwarded_refusals = 0;

  initial begin
    foreach (pass_node[v]) begin
      pass_node[v] = -1;
    end
    foreach (response_pass_node[k, v]) begin
      response_pass_node[k][v] = -1;
    end
  end

  always @(negedge ring_clk) begin
    frame_t frame;
    int     node;
    ring_in_valid <= 1'b0;
    ring_in_frame <= 46'({$urandom, $urandom});
    in_foreign = 1'b0;
    in_id = -1;
    if (ring_rst_n && ring_release_cycles >= release_quiet && ring_slot_id.size() > 0) begin
      in_id = ring_slot_id.pop_front();
      if (in_id >= 0) begin
        ring_in_valid <= 1'b1;
        ring_in_frame <= request_frame[in_id];
        request_sent[in_id] = 1'b1;
      end
    end else if (ring_rst_n && foreign_enable && my_node >= 0 && open_ids.size() == 0 && !host_busy && chance(20)) begin
      frame = 46'({$urandom, $urandom});
      if (frame.kind inside {KIND_READ, KIND_WRITE}) begin
        node = pick(0, 15);
        if (node == my_node) begin
          node = (node + 1) % 16;
        end
        frame.node = 4'(node);
      end
      ring_in_valid <= 1'b1;
      ring_in_frame <= frame;
      in_foreign = 1'b1;
      foreign_frames++;
    end
  end

  always @(posedge ring_clk) begin
    frame_t out_frame;
    frame_t in_frame;
    int     match;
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
    in_frame = ring_in_frame;

    if (checks_on && ring_reset_cycles >= 4 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high during ring reset");
    end else if (checks_on && ring_reset_cycles == 0 && ring_release_cycles > 1) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end else if (previous_in_foreign) begin
        if (ring_out_valid !== 1'b1 || out_frame.kind !== previous_in_frame.kind || out_frame.addr !== previous_in_frame.addr ||
            out_frame.data !== previous_in_frame.data) begin
          fail($sformatf("frame for another node not passed on in one cycle: sent %s, seen valid %b %s",
                         frame_text(previous_in_frame), ring_out_valid, frame_text(out_frame)));
        end else if (previous_in_frame.kind inside {KIND_READ, KIND_WRITE}) begin
          if (pass_node[previous_in_frame.node] >= 0 && out_frame.node !== 4'(pass_node[previous_in_frame.node])) begin
            fail($sformatf("passed request for node field %0d left with %0d, before with %0d", previous_in_frame.node, out_frame.node,
                           pass_node[previous_in_frame.node]));
          end
        end else if (response_pass_node[previous_in_frame.kind][previous_in_frame.node] < 0) begin
          response_pass_node[previous_in_frame.kind][previous_in_frame.node] = out_frame.node;
        end else if (out_frame.node !== 4'(response_pass_node[previous_in_frame.kind][previous_in_frame.node])) begin
          fail($sformatf("passed response node field %0d left as %0d, before as %0d", previous_in_frame.node, out_frame.node,
                         response_pass_node[previous_in_frame.kind][previous_in_frame.node]));
        end
      end else if (previous_in_id >= 0 && request_probe[previous_in_id] && ring_out_valid === 1'b1 &&
                   out_frame.kind == previous_in_frame.kind && out_frame.addr == previous_in_frame.addr &&
                   out_frame.data == previous_in_frame.data) begin
        probe_passed[previous_in_id] = 1'b1;
        pass_node[previous_in_frame.node] = out_frame.node;
        open_ids = open_ids.find with (item != previous_in_id);
      end else if (ring_out_valid === 1'b1) begin
        if (previous_in_valid && (previous_in_id < 0 || out_frame.addr != previous_in_frame.addr)) begin
          fail($sformatf("frame %s left in the slot of a request that the node took", frame_text(out_frame)));
        end
        if ($isunknown(out_frame)) begin
          fail($sformatf("ring frame with unknown bits %s", frame_text(out_frame)));
        end
        match = -1;
        foreach (open_ids[i]) begin
          if (match < 0 && request_sent[open_ids[i]] && out_frame.addr == request_frame[open_ids[i]].addr &&
              ((out_frame.kind inside {KIND_RESPONSE, KIND_ERROR} &&
                (my_response_node < 0 || out_frame.node == 4'(my_response_node) || out_frame.kind == KIND_ERROR)) ||
               (out_frame.kind == request_frame[open_ids[i]].kind && untaken(out_frame.node)))) begin
            match = i;
          end
        end
        if (match < 0) begin
          fail($sformatf("unexpected ring frame %s", frame_text(out_frame)));
        end else if (out_frame.kind inside {KIND_READ, KIND_WRITE}) begin
          response_frame[open_ids[match]] = make_frame(KIND_ERROR, out_frame.node, out_frame.addr, 32'h0);
          response_seen[open_ids[match]] = 1'b1;
          forwarded_refusals++;
          open_ids.delete(match);
        end else begin
          if (out_frame.kind == KIND_ERROR || request_frame[open_ids[match]].kind == KIND_WRITE) begin
            if (out_frame.data !== 32'h0) begin
              fail($sformatf("write or error response %s carries data", frame_text(out_frame)));
            end
          end
          if (request_frame[open_ids[match]].addr <= REG_ERROR && open_ids[match] != previous_in_id) begin
            fail($sformatf("response %s to a ring-domain register did not ride in its request's slot", frame_text(out_frame)));
          end
          response_frame[open_ids[match]] = out_frame;
          response_seen[open_ids[match]] = 1'b1;
          open_ids.delete(match);
        end
      end
    end
    previous_in_valid = ring_in_valid;
    previous_in_foreign = in_foreign;
    previous_in_id = in_id;
    previous_in_frame = in_frame;
    ring_cycle++;
  end

  // a refused request may be passed on with a node field that no later slice takes
  function automatic bit untaken(logic [3:0] node);
    int field;
    field = node;
    for (int hop = 0; hop < 8; hop++) begin
      if (field == my_node || field < 0) begin
        return 1'b0;
      end
      field = pass_node[field];
    end
    return 1'b1;
  endfunction

  task automatic acquire_host();
    forever begin
      wait (!host_busy);
      if (!host_busy) begin
        host_busy = 1'b1;
        break;
      end
    end
  endtask

  function automatic int open_request(logic [1:0] kind, int node, logic [7:0] addr, logic [31:0] data, bit probe);
    int id;
    id = next_request++;
    request_frame[id] = make_frame(kind, node, addr, data);
    response_seen[id] = 1'b0;
    request_sent[id] = 1'b0;
    request_cancelled[id] = 1'b0;
    request_probe[id] = probe;
    probe_passed[id] = 1'b0;
    open_ids.push_back(id);
    ring_slot_id.push_back(id);
    ring_slot_id.push_back(-1);
    return id;
  endfunction

  // one request, then an empty slot; answered is 0 when nothing came back
  task automatic ring_access(input logic [1:0] kind, input int node, input logic [7:0] addr, input logic [31:0] data,
                             output frame_t answer, output bit answered, input bit probe = 1'b0);
    int id;
    longint start;
    acquire_host();
    id = open_request(kind, node, addr, data, probe);
    start = ring_cycle;
    answered = 1'b0;
    answer = '0;
    while (ring_cycle - start < 800) begin
      @(posedge ring_clk);
      #0.1;
      if (response_seen[id]) begin
        answer = response_frame[id];
        answered = 1'b1;
        break;
      end
      if (probe_passed[id]) begin
        break;
      end
      if (request_cancelled[id] && ring_reset_cycles >= 4) begin
        break;
      end
    end
    if (!answered && !probe_passed[id] && !request_cancelled[id]) begin
      fail($sformatf("no response to %s", frame_text(request_frame[id])));
      open_ids = open_ids.find with (item != id);
      ring_slot_id.delete();
    end
    host_busy = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] value, output bit ok);
    frame_t answer;
    bit answered;
    ring_access(KIND_READ, my_node, addr, 32'h0, answer, answered);
    value = answer.data;
    ok = answered && answer.kind == KIND_RESPONSE;
    if (answered && answer.kind != KIND_RESPONSE && answer.kind != KIND_ERROR) begin
      fail($sformatf("read of 0x%02h answered with kind %0d", addr, answer.kind));
    end
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    bit ok;
    read_register(addr, value, ok);
    if (!ok) begin
      fail($sformatf("read of %s (0x%02h) got no normal response", what, addr));
    end else if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, value, expected, mask));
    end
  endtask

  // the core may still be in reset, so an error response is allowed and must be flagged in ERROR
  task automatic read_after_core_reset(input logic [7:0] addr, input logic [31:0] expected, input string what);
    frame_t answer;
    bit answered;
    ring_access(KIND_READ, my_node, addr, 32'h0, answer, answered);
    if (answered && answer.kind == KIND_RESPONSE && answer.data !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, answer.data, expected));
    end
    if (answered && answer.kind == KIND_ERROR) begin
      expect_read(REG_ERROR, 32'h1, 32'h1, $sformatf("ERROR after %s was refused", what));
    end
  endtask

  task automatic expect_write(input logic [7:0] addr, input logic [31:0] data, input bit refused, input string what);
    frame_t answer;
    bit answered;
    ring_access(KIND_WRITE, my_node, addr, data, answer, answered);
    if (!answered) begin
      fail($sformatf("write of %s got no response", what));
    end else if (answer.kind != (refused ? KIND_ERROR : KIND_RESPONSE)) begin
      fail($sformatf("write of %s (0x%02h) answered with kind %0d, expected %0d", what, addr, answer.kind,
                     refused ? KIND_ERROR : KIND_RESPONSE));
    end
    if (answered && answer.kind == KIND_RESPONSE) begin
      case (addr)
        REG_SHIFT: shadow_shift = data[3:0];
        REG_THRESHOLD_LO: shadow_threshold[31:0] = data;
        REG_THRESHOLD_HI: shadow_threshold[33:32] = data[1:0];
        default: ;
      endcase
    end
  endtask

  task automatic write_commit();
    expect_write(REG_COMMIT, 32'h1, 1'b0, "COMMIT");
    commit_pending = 1'b1;
    committed_shift = shadow_shift;
    committed_threshold = shadow_threshold;
    tile_shift = shadow_shift;
    tile_threshold = shadow_threshold;
  endtask

  // node discovery: the slice takes requests by ring position, so exactly one node field must be taken
  task automatic discover_node();
    frame_t answer;
    bit answered;
    int taken;
    taken = 0;
    for (int v = 0; v < 16; v++) begin
      ring_access(KIND_READ, v, REG_ID, 32'h0, answer, answered, 1'b1);
      if (answered) begin
        taken++;
        my_node = v;
        my_response_node = answer.node;
        if (answer.kind != KIND_RESPONSE || answer.data[31:8] !== 24'h504301 || answer.data[7:0] < 2 || answer.data[7:0] > 10) begin
          fail($sformatf("ID read at node field %0d returned %s", v, frame_text(answer)));
        end
      end
    end
    if (taken != 1) begin
      fail($sformatf("%0d node field values were taken by the slice, expected exactly one", taken));
    end
    if (my_node < 0) begin
      my_node = 0;
    end
    note($sformatf("slice takes node field %0d and answers with %0d; passed node fields become %p", my_node, my_response_node, pass_node));
  endtask

  // traffic helpers
  task automatic send_tile(pcc_tile tile, bit sparse = 1'b0);
    tile.pack(sparse);
    send_queue.push_back(tile);
  endtask

  function automatic pcc_tile new_tile(string name);
    pcc_tile tile;
    tile = new(name, 0, tile_shift, tile_threshold);
    return tile;
  endfunction

  task automatic finish_tile(pcc_tile tile, bit sparse = 1'b0);
    tile.find_clusters();
    send_tile(tile, sparse);
  endtask

  // a stall ends the run, because late labels would only be checked against the wrong tile
  task automatic wait_drained(input longint limit = 30000);
    longint progress;
    longint marker;
    progress = cycle;
    marker = tiles_done;
    while (send_queue.size() > 0 || sending != null || expect_queue.size() > 0) begin
      @(posedge clk);
      if (tiles_done != marker || !rst_n) begin
        marker = tiles_done;
        progress = cycle;
      end
      if (cycle - progress > limit) begin
        fail($sformatf("no tile finished for %0d cycles: %0d queued, %0d outstanding, head %s", limit, send_queue.size(),
                       expect_queue.size(), expect_queue.size() > 0 ? expect_queue[0].summary() : "none"));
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

  // shadow writes and commit; the slice must be drained so that the next tile takes the new set
  task automatic configure(logic [3:0] shift, logic [33:0] threshold);
    pcc_tile tile;
    if (commit_pending) begin
      tile = new_tile("apply_commit");
      tile.add_point(0, 0, 0);
      tile.find_clusters();
      send_tile(tile);
    end
    wait_drained();
    expect_write(REG_SHIFT, 32'(shift), 1'b0, "SHIFT");
    expect_write(REG_THRESHOLD_LO, threshold[31:0], 1'b0, "THRESHOLD_LO");
    expect_write(REG_THRESHOLD_HI, 32'(threshold[33:32]), 1'b0, "THRESHOLD_HI");
    write_commit();
    wake_for_commit();
  endtask

  // a core-register read wakes a sleeping slice, so that the commit reaches the core before the next tile
  task automatic wake_for_commit();
    expect_read(REG_ACTIVE_SHIFT, 32'(active_shift), 32'hF, "ACTIVE_SHIFT before the committed tile");
  endtask

  task automatic check_active(logic [3:0] shift, logic [33:0] threshold);
    expect_read(REG_ACTIVE_SHIFT, 32'(shift), 32'hF, "ACTIVE_SHIFT");
    expect_read(REG_ACTIVE_THRESHOLD_LO, threshold[31:0], 32'hFFFF_FFFF, "ACTIVE_THRESHOLD_LO");
    expect_read(REG_ACTIVE_THRESHOLD_HI, 32'(threshold[33:32]), 32'h3, "ACTIVE_THRESHOLD_HI");
  endtask

  task automatic check_shadow(logic [3:0] shift, logic [33:0] threshold);
    expect_read(REG_SHIFT, 32'(shift), 32'hF, "SHIFT");
    expect_read(REG_THRESHOLD_LO, threshold[31:0], 32'hFFFF_FFFF, "THRESHOLD_LO");
    expect_read(REG_THRESHOLD_HI, 32'(threshold[33:32]), 32'h3, "THRESHOLD_HI");
  endtask

  task automatic core_reset(real length_ns = 80.0);
    sender_hold = 1'b1;
    send_queue.delete();
    sending = null;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    expect_queue.delete();
    out_beat = 0;
    tiles_done = 0;
    sender_hold = 1'b0;
    active_shift = RESET_SHIFT;
    active_threshold = RESET_THRESHOLD;
    tile_shift = commit_pending ? committed_shift : RESET_SHIFT;
    tile_threshold = commit_pending ? committed_threshold : RESET_THRESHOLD;
  endtask

  task automatic ring_reset(real length_ns = 80.0);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    shadow_shift = RESET_SHIFT;
    shadow_threshold = RESET_THRESHOLD;
    commit_unknown |= commit_pending;
  endtask

  // a ring reset cancels a pending commit unless the core already took it: a one-point tile settles which
  task automatic resolve_commit();
    pcc_tile tile;
    logic [31:0] shift;
    logic [31:0] low;
    logic [31:0] high;
    bit ok;
    logic [33:0] threshold;
    if (!commit_unknown) begin
      return;
    end
    commit_pending = 1'b0;
    tile = new_tile("settle_commit");
    tile.add_point(pick(-100, 100), pick(-100, 100), 0);
    tile.find_clusters();
    send_tile(tile);
    wait_drained();
    read_register(REG_ACTIVE_SHIFT, shift, ok);
    read_register(REG_ACTIVE_THRESHOLD_LO, low, ok);
    read_register(REG_ACTIVE_THRESHOLD_HI, high, ok);
    threshold = {high[1:0], low};
    if (!((shift[3:0] == active_shift && threshold == active_threshold) ||
          (shift[3:0] == committed_shift && threshold == committed_threshold) ||
          (shift[3:0] == RESET_SHIFT && threshold == RESET_THRESHOLD))) begin
      fail($sformatf("active set shift %0d threshold 0x%09h after a commit met a ring reset; before it %0d 0x%09h, committed %0d 0x%09h",
                     shift[3:0], threshold, active_shift, active_threshold, committed_shift, committed_threshold));
    end
    note($sformatf("commit pending at a ring reset left shift %0d threshold 0x%09h", shift[3:0], threshold));
    active_shift = shift[3:0];
    active_threshold = threshold;
    tile_shift = active_shift;
    tile_threshold = active_threshold;
    commit_pending = 1'b0;
    commit_unknown = 1'b0;
  endtask

  function automatic void check_tile_interval(string what, longint measured, longint limit);
    note($sformatf("%s: %0d cycles (limit %0d)", what, measured, limit));
    if (measured > limit) begin
      fail($sformatf("%s took %0d cycles, limit %0d", what, measured, limit));
    end
  endfunction

  // small random tile of one of the ordinary kinds
  function automatic pcc_tile random_tile(string name, int points);
    pcc_tile tile;
    int size;
    int kind;
    int x;
    int y;
    int z;
    int width;
    int depth;
    int height;
    tile = new_tile(name);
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

  // R2: A and C share a cell and are not close, q in a forward cell is close to both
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

  // tests
  task automatic test_workload();
    pcc_tile tiles[$];
    longint start;
    longint interval;
    longint worst;
    longint busy_start;
    for (int t = 0; t < 3; t++) begin
      tiles.push_back(workload_tile($sformatf("workload%0d", t), 0, RESET_SHIFT, RESET_THRESHOLD));
      note(tiles[t].summary());
    end
    busy_start = cycle;
    $display("FIGURE busy_start_ns %0d", longint'($realtime));
    foreach (tiles[t]) begin
      send_tile(tiles[t]);
    end
    wait_drained();
    $display("FIGURE busy_end_ns %0d", longint'($realtime));
    worst = 0;
    for (int t = 1; t < tiles.size(); t++) begin
      interval = tiles[t].done_cycle - tiles[t - 1].done_cycle;
      note($sformatf("tile %0d ended %0d cycles after tile %0d", t, interval, t - 1));
      if (interval > worst) begin
        worst = interval;
      end
    end
    $display("FIGURE tile_cycles %0d", worst);
    // the interval's limit is a goal of the sign-off limits, judged from the figure
    if (worst <= 0) begin
      fail($sformatf("no tile interval measured (%0d cycles)", worst));
    end
    wait_cycles(600);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    start = cycle;
    while (cycle - start < longint'(2500.0 / period_ns)) begin
      @(posedge clk);
      if (in_ready !== 1'b1) begin
        fail("in_ready fell in the idle window");
        break;
      end
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    expect_read(REG_TILES, 32'd3, 32'hFFFF_FFFF, "TILES");
  endtask

  // sleep keeps in_ready high, so the checks are that nothing is lost and that every request is served
  task automatic test_sleep();
    pcc_tile tile;
    logic [31:0] value;
    bit ok;
    longint start;
    longint measured;

    // one tile, then silence
    tile = random_tile("lone", 40);
    send_tile(tile);
    wait_drained();
    start = cycle;
    while (cycle - start < 1500) begin
      @(posedge clk);
      if (in_ready !== 1'b1) begin
        fail("in_ready fell in an idle slice");
        break;
      end
    end
    measured = tile.done_cycle - tile.first_beat_cycle;
    read_register(REG_TILE_CYCLES, value, ok);
    if (!ok || value > measured + 16 || value + 16 < measured) begin
      fail($sformatf("TILE_CYCLES %0d, measured %0d at the ports", value, measured));
    end

    // status of a sleeping slice
    expect_read(REG_STATUS, 32'h0, 32'h0000_FF3F, "STATUS of a sleeping slice");
    expect_read(REG_TILES, 32'd1, 32'hFFFF_FFFF, "TILES of a sleeping slice");
    wait_cycles(800);
    expect_read(REG_STATUS, 32'h0, 32'h0000_FF3F, "STATUS of a sleeping slice, read again");

    // first beat of the next tile in each cycle after the last labels
    for (int k = 0; k < 24; k++) begin
      in_lag = 1 + k % 2;
      tile = random_tile($sformatf("sleep_beat%0d", k), pick(1, 24));
      send_tile(tile, k % 3 == 0);
      wait_drained();
      wait_cycles(k);
      tile = random_tile($sformatf("after_sleep_beat%0d", k), pick(1, 24));
      send_tile(tile, k % 3 == 1);
      wait_drained();
      if (k % 6 == 0) begin
        wait_cycles(pick(200, 600));
      end
    end
    in_lag = 2;

    // ring request in each cycle after the last labels
    for (int j = 0; j < 18; j++) begin
      tile = random_tile($sformatf("sleep_ring%0d", j), pick(1, 24));
      send_tile(tile);
      wait_drained();
      wait_cycles(j);
      expect_read(j % 2 == 0 ? REG_TILES : REG_ACTIVE_SHIFT, j % 2 == 0 ? 32'(tiles_done) : 32'(RESET_SHIFT), 32'hFFFF_FFFF,
                  "core register near the sleep point");
    end

    // a request and a beat together on a sleeping slice
    for (int j = 0; j < 6; j++) begin
      wait_cycles(600);
      tile = random_tile($sformatf("beat_with_request%0d", j), pick(1, 64));
      fork
        begin
          wait_cycles(j);
          send_tile(tile);
        end
        expect_read(REG_STATUS, 32'h0, 32'h0000_0020, "STATUS while a beat wakes the slice");
      join
      wait_drained();
    end
  endtask

  task automatic test_chains();
    pcc_tile tile;
    configure(4'd4, 34'd121);
    for (int mirror = 0; mirror < 2; mirror++) begin
      for (int order = 0; order < 6; order++) begin
        tile = new_tile($sformatf("r2_mirror%0d_order%0d", mirror, order));
        add_r2_triple(tile, order, mirror, 0, 0);
        tile.find_clusters();
        if (tile.labels[0][15:9] != 3) begin
          fail("R2 triple does not form one cluster in the reference");
        end
        send_tile(tile);
      end
    end
    wait_drained();

    // triples placed among other points and at other cell offsets
    for (int t = 0; t < 2; t++) begin
      tile = new_tile($sformatf("r2_embedded%0d", t));
      tile.add_box(100, -400, -400, -50, 200, 200, 100);
      for (int k = 0; k < 8; k++) begin
        add_r2_triple(tile, pick(0, 5), k % 2, 32 * pick(-8, 8), 32 * pick(-8, 8));
      end
      tile.add_box(60, 300, 300, 0, 100, 100, 30);
      finish_tile(tile);
    end

    // chains and rings
    for (int t = 0; t < 3; t++) begin
      tile = new_tile($sformatf("chain%0d", t));
      tile.add_chain(pick(100, 300), pick(-1000, 1000), pick(-1000, 1000), 0, t * 3);
      if (t % 2 == 1) begin
        tile.shuffle_points();
      end
      finish_tile(tile);
      tile = new_tile($sformatf("ring%0d", t));
      tile.add_ring(pick(20, 160), pick(-2000, 2000), pick(-2000, 2000), pick(-100, 100), t % 2);
      tile.add_ring(pick(20, 100), pick(-2000, 2000), pick(-2000, 2000), pick(-100, 100), 1 - t % 2);
      if (t >= 1) begin
        tile.shuffle_points();
      end
      finish_tile(tile);
    end
    wait_drained();

    // close pairs that are not candidates must stay apart
    configure(4'd2, 34'd400);
    for (int t = 0; t < 2; t++) begin
      tile = new_tile($sformatf("far_close%0d", t));
      tile.add_chain(200, 0, 0, 0, 0);
      tile.add_box(100, 100, 100, 0, 40, 40, 40);
      finish_tile(tile, 1'b1);
    end
    configure(4'd6, 34'd2000);
    for (int t = 0; t < 2; t++) begin
      tile = new_tile($sformatf("wide_chain%0d", t));
      tile.add_chain(300, pick(-4000, 4000), pick(-4000, 4000), 0, 5);
      tile.add_ring(64, 0, 0, 0, 0);
      finish_tile(tile);
    end
    wait_drained();

    // pairs at the threshold and a spilling hash bucket, with the next tile queued during the sort
    configure(RESET_SHIFT, RESET_THRESHOLD);
    out_ready_percent = 50;
    for (int t = 0; t < 2; t++) begin
      tile = new_tile($sformatf("boundary%0d", t));
      tile.add_boundary_pairs(128, -3000, -3000, -2000);
      tile.add_bucket_spill(pick(0, 255), 6 + t, 0);
      tile.shuffle_points();
      finish_tile(tile);
      tile = new_tile($sformatf("short_runs%0d", t));
      tile.add_box(64, pick(-800, 800), pick(-800, 800), pick(-800, 800), 4 * tile.cell_size(), 4 * tile.cell_size(), 2 * tile.cell_size());
      tile.shuffle_points();
      finish_tile(tile);
    end
    wait_drained();
    out_ready_percent = 100;
    merge_bursts();
  endtask

  task automatic test_ingest();
    pcc_tile tile;
    int size;
    int x;
    int y;
    int z;
    longint ingest;

    // even and odd points with digit-0 keys in one bucket, one word, and different words
    for (int mode = 0; mode < 4; mode++) begin
      tile = new_tile($sformatf("digit_pairs%0d", mode));
      size = tile.cell_size();
      for (int p = 0; p < MAX_POINTS / 2; p++) begin
        x = pick(0, 15) * 2;
        y = pick(0, 15) * 2;
        z = pick(0, 7) * 2;
        tile.add_point(x * size + pick(0, size - 1), y * size + pick(0, size - 1), z * size + pick(0, size - 1));
        case (mode)
          0: tile.add_point(x * size + pick(0, size - 1), y * size + pick(0, size - 1), z * size + pick(0, size - 1));
          1: tile.add_point((x + 1) * size + pick(0, size - 1), y * size + pick(0, size - 1), z * size + pick(0, size - 1));
          2: tile.add_point(x * size + pick(0, size - 1), y * size + pick(0, size - 1), (z ^ 2) * size + pick(0, size - 1));
          default: tile.add_point((x + 64) * size + pick(0, size - 1), (y + 32) * size, z * size);
        endcase
      end
      tile.find_clusters();
      note(tile.summary());
      send_tile(tile);
      wait_drained();
      ingest = last_beat_cycle - tile.first_beat_cycle + 1;
      check_tile_interval($sformatf("ingest of %s", tile.name), ingest, 256 + 24);
    end

    // one digit-0 value for every point
    tile = new_tile("one_digit");
    size = tile.cell_size();
    for (int p = 0; p < MAX_POINTS; p++) begin
      tile.add_point(8 * pick(0, 31) * size, 8 * pick(0, 31) * size, 4 * pick(0, 63) * size);
    end
    finish_tile(tile);
    wait_drained();
    check_tile_interval("ingest of one_digit", last_beat_cycle - tile.first_beat_cycle + 1, 256 + 24);

    index_tiles();

    // early and late senders fill the input buffer at the tile boundary
    for (int lag = 1; lag <= 2; lag++) begin
      in_lag = lag;
      for (int t = 0; t < 2; t++) begin
        tile = random_tile($sformatf("lag%0d_tile%0d", lag, t), pick(20, 120));
        send_tile(tile, t == 1);
      end
      wait_drained();
    end
    in_lag = 2;

    // bubbles and empty beats
    bubble_percent = 30;
    for (int t = 0; t < 3; t++) begin
      tile = random_tile($sformatf("bubbles%0d", t), pick(30, 150));
      send_tile(tile, 1'b1);
    end
    tile = new_tile("empty");
    finish_tile(tile);
    tile = new_tile("single");
    tile.add_point(-32768, 32767, 0);
    finish_tile(tile);
    wait_drained();
    bubble_percent = 0;
  endtask

  // Every join below runs through a run that the index holds past its own bucket word, so a
  // run lost from the index splits a cluster. Slow tiles are allowed, only the labels are judged.
  task automatic index_tiles();
    pcc_tile tile;
    int buckets[$];

    // 256 pairs with eight front cells in each of 32 buckets
    tile = new_tile("crowded_buckets");
    for (int b = 0; b < 256; b += 16) begin
      buckets.push_back(b);
      buckets.push_back(b + 1);
    end
    tile.add_bucket_pairs(buckets, 8, 1);
    send_index_tile(tile, 30000, 1'b1);

    // one chain of about 35 words from word 124 of file 1, wrapping past the last word
    tile = new_tile("long_chain");
    buckets = '{249};
    tile.add_bucket_pairs(buckets, 128, 1);
    send_index_tile(tile, 200000, 1'b1);

    // lone cells whose runs alternate between the files in key order
    tile = new_tile("alternating_files");
    tile.add_alternating_cells(MAX_POINTS, pick(0, 1 << 22));
    send_index_tile(tile, 30000, 1'b0);
  endtask

  task automatic send_index_tile(pcc_tile tile, longint limit, bit joined);
    int spilled;
    int longest;
    int joins;
    int runs;
    joins = 0;
    tile.index_spills(spilled, longest);
    runs = tile.spill_of.size();
    for (int i = 0; i + 1 < tile.kept(); i += 2) begin
      if (tile.points[i].x == tile.points[i + 1].x + 16'd1 && tile.spill_of[tile.key_of(i)] > 0) begin
        joins++;
      end
    end
    tile.shuffle_points();
    tile.find_clusters();
    note($sformatf("%s; %0d runs, %0d spilled, longest spill %0d words, %0d joins through a spilled run", tile.summary(), runs,
                   spilled, longest, joins));
    if (joined && joins == 0) begin
      fail($sformatf("%s places no join in a spilled run", tile.name));
    end
    send_tile(tile);
    wait_drained(limit);
    note($sformatf("%s: %0d cycles from first beat to last label", tile.name, tile.done_cycle - tile.first_beat_cycle));
  endtask

  task automatic test_shapes();
    pcc_tile tile;
    int size;
    int runs[3] = '{4, 6, 12};
    int blocks[3][3] = '{'{8, 5, 3}, '{20, 2, 2}, '{20, 2, 1}};
    for (int shape = 0; shape < 6; shape++) begin
      tile = new_tile("shape");
      size = tile.cell_size();
      case (shape)
        0: begin
          tile.name = "wall_8x8x8, uniform runs of 8";
          tile.add_cells(8, 8, 1, 8, 0, 0, 0);
        end
        1: begin
          tile.name = "cube_5x5x5";
          tile.add_cells(5, 5, 5, 4, -2 * size, -2 * size, -2 * size);
        end
        2: begin
          tile.name = "planar_patches";
          tile.add_patch(128, 0, 0, 0, 6 * size, 5 * size, 2);
          tile.add_patch(128, 200 * size, 0, 0, 6 * size, 5 * size, 0);
          tile.add_patch(128, 0, 200 * size, 0, 5 * size, 6 * size, 1);
          tile.add_patch(128, -300 * size, 0, 0, 7 * size, 4 * size, 2);
        end
        default: begin
          tile.name = $sformatf("uniform_runs_of_%0d", runs[shape - 3]);
          tile.add_cells(blocks[shape - 3][0], blocks[shape - 3][1], blocks[shape - 3][2], runs[shape - 3], 1000 * size / 16 * 16, 0, 0);
        end
      endcase
      tile.shuffle_points();
      tile.find_clusters();
      note(tile.summary());
      if (shape == 1) begin
        cube_rate(tile);
      end else begin
        send_tile(tile);
        wait_drained();
      end
      note($sformatf("%s: %0d cycles from first beat to last label", tile.name, tile.done_cycle - tile.first_beat_cycle));
    end
  endtask

  // Lane use on the cube: the pair phase is timed by polling STATUS, and the interval by a
  // second cube queued behind it. Both are printed only, the interval goal is judged elsewhere.
  task automatic cube_rate(pcc_tile tile);
    pcc_tile second;
    logic [31:0] value;
    bit ok;
    int lanes;
    int polls;
    longint first_poll;
    longint pair_start;
    longint pair_end;
    longint interval;

    read_register(REG_ID, value, ok);
    lanes = value[7:0];
    second = new_tile("cube_5x5x5_second");
    second.add_cells(5, 5, 5, 4, -2 * tile.cell_size(), -2 * tile.cell_size(), -2 * tile.cell_size());
    second.shuffle_points();
    second.find_clusters();
    send_tile(tile);
    send_tile(second);
    polls = 0;
    first_poll = cycle;
    pair_start = -1;
    pair_end = -1;
    while (pair_end < 0 && cycle - first_poll < 30000) begin
      read_register(REG_STATUS, value, ok);
      polls++;
      if (ok && value[3:0] inside {4'd5, 4'd6} && pair_start < 0) begin
        pair_start = cycle;
      end else if (ok && pair_start >= 0 && !(value[3:0] inside {4'd5, 4'd6})) begin
        pair_end = cycle;
      end
    end
    if (pair_end < 0) begin
      fail($sformatf("%s: phases 5 and 6 not seen in STATUS", tile.name));
    end else begin
      note($sformatf("%s: %0d candidate pairs, phases 5 and 6 seen for %0d cycles (STATUS read every %0d cycles), %0.3f pairs per lane and cycle",
                     tile.name, tile.candidates, pair_end - pair_start, (cycle - first_poll) / polls,
                     real'(tile.candidates) / (lanes * (pair_end - pair_start))));
    end
    wait_drained();
    interval = second.done_cycle - tile.done_cycle;
    note($sformatf("%s: %0d candidate pairs, interval %0d cycles behind the first cube at %0d lanes, %0.3f pairs per lane and cycle",
                   second.name, second.candidates, interval, lanes, real'(second.candidates) / (lanes * interval)));
  endtask

  function automatic pcc_tile split_tile(string name);
    pcc_tile tile;
    tile = new_tile(name);
    if (!add_split_points(tile)) begin
      fail("no integer vectors for the split threshold tile");
    end
    tile.find_clusters();
    return tile;
  endfunction

  task automatic test_registers();
    pcc_tile tile;
    pcc_tile check;
    logic [31:0] value;
    bit ok;
    frame_t answer;
    frame_t second;
    bit answered;
    bit second_answered;
    logic [7:0] unmapped[8] = '{8'h06, 8'h07, 8'h0E, 8'h0F, 8'h10, 8'h45, 8'h80, 8'hFF};
    logic [7:0] read_only[9] = '{REG_ID, REG_ERROR, REG_STATUS, REG_TILES, REG_TILE_CYCLES, REG_ACTIVE_SHIFT,
                                 REG_ACTIVE_THRESHOLD_LO, REG_ACTIVE_THRESHOLD_HI, REG_ID};
    logic [33:0] thresholds[4] = '{34'd256, 34'h0_0000_2710, 34'h1_0000_0100, 34'h1_0000_2710};
    string labels_seen[$];

    // reset values
    check_shadow(RESET_SHIFT, RESET_THRESHOLD);
    check_active(RESET_SHIFT, RESET_THRESHOLD);
    expect_read(REG_COMMIT, 32'h0, 32'h1, "COMMIT");
    expect_read(REG_ERROR, 32'h0, 32'h3, "ERROR");
    expect_read(REG_STATUS, 32'h0, 32'h0000_FF30, "STATUS");
    expect_read(REG_TILES, 32'h0, 32'hFFFF_FFFF, "TILES");

    // read and write of the shadow set, with foreign frames passing
    foreign_enable = 1'b1;
    for (int k = 0; k < 3; k++) begin
      value = $urandom;
      expect_write(REG_SHIFT, value, 1'b0, "SHIFT");
      expect_read(REG_SHIFT, value, 32'hF, "SHIFT");
      value = $urandom;
      expect_write(REG_THRESHOLD_LO, value, 1'b0, "THRESHOLD_LO");
      expect_read(REG_THRESHOLD_LO, value, 32'hFFFF_FFFF, "THRESHOLD_LO");
      value = $urandom;
      expect_write(REG_THRESHOLD_HI, value, 1'b0, "THRESHOLD_HI");
      expect_read(REG_THRESHOLD_HI, value, 32'h3, "THRESHOLD_HI");
    end
    expect_write(REG_SHIFT, 32'd4, 1'b0, "SHIFT");
    expect_write(REG_THRESHOLD_LO, 32'd256, 1'b0, "THRESHOLD_LO");
    expect_write(REG_THRESHOLD_HI, 32'd0, 1'b0, "THRESHOLD_HI");

    // refused accesses change nothing
    foreach (read_only[k]) begin
      read_register(read_only[k], value, ok);
      expect_write(read_only[k], ~value, 1'b1, $sformatf("read-only 0x%02h", read_only[k]));
      if (read_only[k] != REG_ERROR) begin
        expect_read(read_only[k], value, 32'hFFFF_FFFF, $sformatf("read-only 0x%02h after a refused write", read_only[k]));
      end
    end
    foreach (unmapped[k]) begin
      ring_access(KIND_READ, my_node, unmapped[k], 32'h0, answer, answered);
      if (!answered || answer.kind != KIND_ERROR) begin
        fail($sformatf("read of unmapped 0x%02h not refused", unmapped[k]));
      end
      ring_access(KIND_WRITE, my_node, unmapped[k], $urandom, answer, answered);
      if (!answered || answer.kind != KIND_ERROR) begin
        fail($sformatf("write of unmapped 0x%02h not refused", unmapped[k]));
      end
    end
    check_shadow(RESET_SHIFT, RESET_THRESHOLD);
    expect_read(REG_ERROR, 32'h0, 32'h3, "ERROR after refused accesses");
    foreign_enable = 1'b0;

    // commit rule: shadow writes refused while pending
    expect_write(REG_SHIFT, 32'd5, 1'b0, "SHIFT");
    expect_write(REG_THRESHOLD_LO, 32'd900, 1'b0, "THRESHOLD_LO");
    write_commit();
    expect_read(REG_COMMIT, 32'h1, 32'h1, "COMMIT pending");
    expect_write(REG_SHIFT, 32'd7, 1'b1, "SHIFT while a commit is pending");
    expect_write(REG_THRESHOLD_LO, 32'd77, 1'b1, "THRESHOLD_LO while a commit is pending");
    expect_write(REG_THRESHOLD_HI, 32'd3, 1'b1, "THRESHOLD_HI while a commit is pending");
    check_shadow(4'd5, 34'd900);
    check_active(RESET_SHIFT, RESET_THRESHOLD);
    tile = random_tile("after_commit", 200);
    send_tile(tile);
    wait_drained();
    expect_read(REG_COMMIT, 32'h0, 32'h1, "COMMIT after the tile started");
    check_active(4'd5, 34'd900);
    read_register(REG_TILE_CYCLES, value, ok);
    if (!ok || value > tile.done_cycle - tile.first_beat_cycle + 16 || value + 16 < tile.done_cycle - tile.first_beat_cycle) begin
      fail($sformatf("TILE_CYCLES %0d, measured %0d at the ports", value, tile.done_cycle - tile.first_beat_cycle));
    end
    expect_read(REG_TILES, 32'd1, 32'hFFFF_FFFF, "TILES");

    // R10: threshold halves written across a tile boundary
    configure(4'd15, 34'd256);
    tile = split_tile("split_before");
    send_tile(tile);
    wait_drained();
    expect_write(REG_THRESHOLD_LO, 32'h0000_2710, 1'b0, "THRESHOLD_LO, first half");
    tile = split_tile("split_between");
    send_tile(tile);
    wait_drained();
    check_active(4'd15, 34'd256);
    expect_write(REG_THRESHOLD_HI, 32'h1, 1'b0, "THRESHOLD_HI, second half");
    write_commit();
    tile = split_tile("split_after");
    send_tile(tile);
    wait_drained();
    check_active(4'd15, 34'h1_0000_2710);
    check_shadow(4'd15, 34'h1_0000_2710);
    foreach (thresholds[k]) begin
      check = new("split_check", 0, 4'd15, thresholds[k]);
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
    wait_drained();
    wait_cycles(1500);
    expect_write(REG_SHIFT, 32'd3, 1'b0, "SHIFT");
    write_commit();
    tile = random_tile("commit_while_asleep", 150);
    send_tile(tile);
    wait_drained();
    expect_read(REG_COMMIT, 32'h0, 32'h1, "COMMIT after the first tile behind a commit to a sleeping slice");
    check_active(4'd3, shadow_threshold);
    if (commit_pending) begin
      commit_pending = 1'b0;
    end

    // dropped points
    configure(RESET_SHIFT, RESET_THRESHOLD);
    tile = new_tile("overflow_600");
    tile.add_box(600, 0, 0, 0, 400, 400, 50);
    finish_tile(tile, 1'b1);
    wait_drained();
    expect_read(REG_STATUS, 32'h0000_5820, 32'h0000_FF30, "STATUS after 88 dropped points");
    tile = new_tile("overflow_900");
    tile.add_box(900, 0, 0, 0, 400, 400, 50);
    finish_tile(tile);
    wait_drained();
    expect_read(REG_STATUS, 32'h0000_FF20, 32'h0000_FF30, "STATUS after 388 dropped points");

    // the dropped count of the last tile holds while the next one is taken in
    tile = random_tile("after_overflow", 512);
    send_tile(tile);
    while (tile.first_beat_cycle < 0) begin
      @(posedge clk);
    end
    wait_cycles(20);
    expect_read(REG_STATUS, 32'h0000_FF20, 32'h0000_FF20, "STATUS while the tile after 388 dropped points is taken in");
    wait_drained();
    expect_read(REG_STATUS, 32'h0000_0020, 32'h0000_FF30, "STATUS after a full tile");

    // a second request while one is open is refused and flagged
    wait_cycles(800);
    ring_access_pair(REG_STATUS, REG_TILES, answer, answered, second, second_answered);
    if (!answered || answer.kind != KIND_RESPONSE) begin
      fail("first of two overlapping requests not served");
    end
    if (!second_answered) begin
      fail("second of two overlapping requests got no response");
    end
    read_register(REG_ERROR, value, ok);
    if (!ok || value[1] !== (second.kind == KIND_ERROR)) begin
      fail($sformatf("ERROR reads 0x%08h after an overlapping request answered with kind %0d", value, second.kind));
    end
    expect_read(REG_ERROR, 32'h0, 32'h3, "ERROR after the read that returned it");
    note($sformatf("overlapping request answered with kind %0d (%0d passed on untaken); %0d foreign frames passed", second.kind,
                   forwarded_refusals, foreign_frames));

    commit_during_tile();
  endtask

  // a commit written while a tile is clustered waits for the next tile start
  task automatic commit_during_tile();
    pcc_tile tile;
    pcc_tile next;
    pcc_tile other;
    logic [31:0] value;
    bit ok;
    logic [3:0] old_shift;
    logic [33:0] old_threshold;
    logic [33:0] threshold = 34'd10000;
    string expected;

    old_shift = tile_shift;
    old_threshold = tile_threshold;
    tile = workload_tile("clustered_under_commit", 0, old_shift, old_threshold);
    send_tile(tile);
    while (tile.last_beat_cycle < 0) begin
      @(posedge clk);
    end
    read_register(REG_STATUS, value, ok);
    if (!ok || value[3:0] == 4'd0) begin
      fail($sformatf("STATUS 0x%08h after the last beat of a 512-point tile", value));
    end
    note($sformatf("commit sequence starts in phase %0d", value[3:0]));

    // shift 6 and threshold 10000 committed, then shift 7 written before the next tile
    expect_write(REG_SHIFT, 32'd6, 1'b0, "SHIFT while a tile is clustered");
    expect_write(REG_THRESHOLD_LO, threshold[31:0], 1'b0, "THRESHOLD_LO while a tile is clustered");
    expect_write(REG_THRESHOLD_HI, 32'(threshold[33:32]), 1'b0, "THRESHOLD_HI while a tile is clustered");
    write_commit();
    expect_write(REG_SHIFT, 32'd7, 1'b1, "SHIFT after COMMIT, before the next tile starts");
    expect_read(REG_COMMIT, 32'h1, 32'h1, "COMMIT while the tile is clustered");
    check_shadow(4'd6, threshold);
    check_active(old_shift, old_threshold);
    if (tile.done_cycle >= 0) begin
      fail("the clustered tile left before the commit sequence ended");
    end

    // a pair joined at shift 7 only, and a pair joined at threshold 10000 only
    next = new_tile("after_commit_while_clustered");
    next.add_point(0, 0, 0);
    next.add_point(50, 0, 0);
    next.add_point(60, 1000, 0);
    next.add_point(140, 1000, 0);
    next.add_box(60, -3000, -3000, 0, 400, 400, 100);
    next.shuffle_points();
    next.find_clusters();
    expected = "";
    foreach (next.labels[i]) begin
      expected = {expected, $sformatf("%04h", next.labels[i])};
    end
    for (int k = 0; k < 2; k++) begin
      string seen;
      other = new("other", 0, k == 0 ? 4'd7 : old_shift, k == 0 ? threshold : old_threshold);
      other.points = next.points;
      other.find_clusters();
      seen = "";
      foreach (other.labels[i]) begin
        seen = {seen, $sformatf("%04h", other.labels[i])};
      end
      if (seen == expected) begin
        fail($sformatf("tile after the commit has the same labels at shift %0d threshold %0d", other.shift, other.threshold));
      end
    end
    send_tile(next);
    wait_drained();
    expect_read(REG_COMMIT, 32'h0, 32'h1, "COMMIT after the next tile started");
    check_active(4'd6, threshold);
    check_shadow(4'd6, threshold);
    expect_write(REG_SHIFT, 32'd7, 1'b0, "SHIFT once the commit has applied");
    expect_read(REG_SHIFT, 32'd7, 32'hF, "SHIFT once the commit has applied");
    configure(RESET_SHIFT, RESET_THRESHOLD);
  endtask

  // two requests with one empty slot between them, the second normally refused
  task automatic ring_access_pair(input logic [7:0] first_addr, input logic [7:0] second_addr, output frame_t first,
                                  output bit first_answered, output frame_t second, output bit second_answered);
    int ids[2];
    longint start;
    acquire_host();
    ids[0] = open_request(KIND_READ, my_node, first_addr, 32'h0, 1'b0);
    ids[1] = open_request(KIND_READ, my_node, second_addr, 32'h0, 1'b0);
    start = ring_cycle;
    while (ring_cycle - start < 800 && !(response_seen[ids[0]] && response_seen[ids[1]])) begin
      @(posedge ring_clk);
      #0.1;
    end
    first = response_frame.exists(ids[0]) ? response_frame[ids[0]] : '0;
    second = response_frame.exists(ids[1]) ? response_frame[ids[1]] : '0;
    first_answered = response_seen[ids[0]];
    second_answered = response_seen[ids[1]];
    open_ids = open_ids.find with (item != ids[0] && item != ids[1]);
    host_busy = 1'b0;
  endtask

  // a core-domain read met by resets at offset_ns from the edge that samples the request
  task automatic read_across_reset(input bit core, input bit ring, input real offset_ns, input logic [31:0] old_value,
                                   input logic [31:0] new_value, output bit refused);
    frame_t answer;
    bit answered;
    logic [31:0] value;
    bit ok;
    int early;
    real delay;
    refused = 1'b0;
    acquire_host();
    host_busy = 1'b0;
    early = offset_ns < -10.0 ? int'($ceil((-offset_ns - 10.0) / 10.0)) : 0;
    delay = 10.0 * (early + 1) + offset_ns;
    @(posedge ring_clk);
    fork
      begin
        wait_ring(early);
        ring_access(KIND_READ, my_node, REG_ACTIVE_THRESHOLD_LO, 32'h0, answer, answered);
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
        fail($sformatf("read across a reset at %.3f ns returned 0x%08h, neither 0x%08h nor 0x%08h", offset_ns, answer.data, old_value, new_value));
      end
    end else if (!ring) begin
      fail($sformatf("read across a core reset at %.3f ns got no response", offset_ns));
    end
    if (core && !ring) begin
      read_register(REG_ERROR, value, ok);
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

    // active set away from reset values, shadow set away from both
    configure(4'd6, active);
    tile = random_tile("configured", 100);
    send_tile(tile);
    wait_drained();
    check_active(4'd6, active);

    // ring reset after an odd and an even number of accesses, idle
    for (int accesses = 3; accesses <= 4; accesses++) begin
      for (int k = 0; k < accesses; k++) begin
        expect_write(REG_THRESHOLD_LO, 32'h1000 + k, 1'b0, "THRESHOLD_LO");
      end
      wait_ring(pick(0, 3));
      ring_reset();
      expect_read(REG_ID, 32'h5043_0100, 32'hFFFF_FF00, "ID after a ring reset");
      check_shadow(RESET_SHIFT, RESET_THRESHOLD);
      expect_read(REG_ERROR, 32'h0, 32'h3, "ERROR after a ring reset");
      check_active(4'd6, active);
      tile = random_tile($sformatf("after_ring_reset_%0d_accesses", accesses), 150);
      send_tile(tile);
      wait_drained();
      check_active(4'd6, active);
    end

    // ring reset with a commit pending, at several distances from the commit write
    for (int k = 0; k < 2; k++) begin
      expect_write(REG_SHIFT, 32'd3, 1'b0, "SHIFT");
      write_commit();
      wait_ring(k);
      ring_reset();
      resolve_commit();
      tile = random_tile($sformatf("commit_across_ring_reset%0d", k), 120);
      send_tile(tile);
      wait_drained();
      check_active(tile_shift, tile_threshold);
      configure(4'd6, active);
      tile = random_tile($sformatf("reconfigured%0d", k), 50);
      send_tile(tile);
      wait_drained();
    end

    // core reset with a commit pending: it survives and applies at the next tile
    expect_write(REG_SHIFT, 32'd7, 1'b0, "SHIFT");
    write_commit();
    core_reset();
    wait_ring(6);
    check_active(RESET_SHIFT, RESET_THRESHOLD);
    expect_read(REG_COMMIT, 32'h1, 32'h1, "COMMIT pending across a core reset");
    tile = random_tile("commit_across_core_reset", 120);
    send_tile(tile);
    wait_drained();
    check_active(4'd7, active);
    configure(4'd6, active);
    tile = random_tile("reconfigured", 50);
    send_tile(tile);
    wait_drained();

    // ring reset in each core cycle of an open core-domain read
    refusals = 0;
    for (int j = -4; j < 52; j += 2) begin
      read_across_reset(1'b0, 1'b1, j * period_ns, active[31:0], active[31:0], refused);
      refusals += refused;
      expect_read(REG_ACTIVE_THRESHOLD_LO, active[31:0], 32'hFFFF_FFFF, "ACTIVE_THRESHOLD_LO after a ring reset");
      expect_read(REG_ERROR, 32'h0, 32'h3, "ERROR after a ring reset");
    end
    check_shadow(RESET_SHIFT, RESET_THRESHOLD);
    note($sformatf("%0d of 28 reads across a ring reset were answered with an error", refusals));

    // traffic runs on through ring resets
    for (int t = 0; t < 3; t++) begin
      tile = random_tile($sformatf("under_ring_reset%0d", t), pick(50, 250));
      send_tile(tile);
    end
    wait_cycles(pick(50, 400));
    ring_reset();
    wait_cycles(pick(200, 900));
    ring_reset(200.0);
    wait_drained();
    check_active(4'd6, active);
  endtask

  task automatic test_core_reset();
    pcc_tile tile;
    bit refused;
    int refusals;
    logic [31:0] value;
    bit ok;
    logic [33:0] active = 34'h1_5A5A_A5A5;

    // core reset after an odd and an even number of accesses, idle
    for (int accesses = 3; accesses <= 4; accesses++) begin
      configure(4'd5, active);
      tile = random_tile("configured", 80);
      send_tile(tile);
      wait_drained();
      for (int k = 0; k < accesses; k++) begin
        expect_write(REG_THRESHOLD_LO, 32'h2000 + k, 1'b0, "THRESHOLD_LO");
      end
      wait_ring(pick(0, 3));
      core_reset();
      read_after_core_reset(REG_TILES, 32'h0, "TILES in the first slot after a core reset");
      check_active(RESET_SHIFT, RESET_THRESHOLD);
      check_shadow(4'd5, {active[33:32], 32'h2000 + accesses - 1});
      expect_read(REG_ERROR, 32'h0, 32'h3, "ERROR after an idle core reset");
      expect_read(REG_STATUS, 32'h0, 32'h0000_FF30, "STATUS after a core reset");
      tile = random_tile($sformatf("after_core_reset_%0d_accesses", accesses), 150);
      send_tile(tile);
      wait_drained();
      check_active(RESET_SHIFT, RESET_THRESHOLD);
    end

    // core reset in each core cycle of an open core-domain read
    refusals = 0;
    for (int j = -60; j < 52; j += (j < -8 ? 12 : 1)) begin
      if (j % 4 == 0) begin
        configure(4'd5, active);
        tile = random_tile("before_read", 4);
        send_tile(tile);
        wait_drained();
      end
      read_across_reset(1'b1, 1'b0, j * period_ns, j % 4 == 0 ? active[31:0] : 32'd256, 32'd256, refused);
      refusals += refused;
      if (j <= -48 && !refused) begin
        fail($sformatf("read arriving %0d cycles into a core reset was answered with data", -j));
      end
      expect_read(REG_ACTIVE_THRESHOLD_LO, 32'd256, 32'hFFFF_FFFF, "ACTIVE_THRESHOLD_LO after a core reset");
      expect_read(REG_ERROR, 32'h0, 32'h3, "ERROR read twice");
    end
    note($sformatf("%0d reads across a core reset were answered with an error", refusals));

    // core reset in mid-traffic: ingest, pairing, label output and back-pressure
    for (int position = 0; position < 5; position++) begin
      tile = random_tile($sformatf("cut%0d_a", position), 300);
      send_tile(tile);
      tile = random_tile($sformatf("cut%0d_b", position), pick(50, 200));
      send_tile(tile);
      if (position == 3) begin
        out_hold = 1'b1;
      end
      case (position)
        0: wait_cycles(pick(20, 200));
        1: wait_cycles(pick(600, 2500));
        2: begin
          wait (out_valid === 1'b1);
          wait_cycles(pick(1, 30));
        end
        3: wait_cycles(pick(3000, 4000));
        4: begin
          while (expect_queue.size() < 2) begin
            @(posedge clk);
          end
          wait_cycles(pick(1, 10));
        end
        default: wait_cycles(pick(1, 3000));
      endcase
      core_reset();
      out_hold = 1'b0;
      tile = random_tile($sformatf("cut%0d_after", position), pick(1, 200));
      send_tile(tile);
      wait_drained();
      expect_read(REG_TILES, 32'd1, 32'hFFFF_FFFF, "TILES after a reset in mid-traffic");
    end

    // an access in the first ring cycle after the reset ends
    tile = random_tile("before_last_reset", 300);
    send_tile(tile);
    wait_cycles(400);
    core_reset();
    read_register(REG_STATUS, value, ok);
    if (ok && value[5:4] !== 2'b00) begin
      fail($sformatf("STATUS 0x%08h right after a core reset", value));
    end
    wait_drained();
  endtask

  task automatic test_backpressure();
    pcc_tile tile;
    logic [31:0] value;
    bit ok;
    int sizes[3][2] = '{'{512, 24}, '{30, 512}, '{9, 17}};
    foreach (sizes[k]) begin
      out_hold = 1'b1;
      tile = (k == 0) ? workload_tile("held_a", 0, tile_shift, tile_threshold) : random_tile($sformatf("held%0d_a", k), sizes[k][0]);
      tile.name = $sformatf("held%0d_a", k);
      send_tile(tile);
      tile = random_tile($sformatf("held%0d_b", k), sizes[k][1]);
      send_tile(tile);
      wait_cycles(3000);
      expect_read(REG_STATUS, 32'h0000_0010, 32'h0000_0010, "STATUS tile held under back-pressure");
      out_hold = 1'b0;
      wait_drained();
    end
    out_ready_percent = 30;
    for (int t = 0; t < 4; t++) begin
      tile = random_tile($sformatf("stutter%0d", t), pick(1, 300));
      send_tile(tile, t % 2 == 1);
    end
    wait_drained();
    out_ready_percent = 100;
    read_register(REG_TILES, value, ok);
    if (!ok || value != tiles_done) begin
      fail($sformatf("TILES reads %0d, %0d tiles done", value, tiles_done));
    end
  endtask

  // points on a lattice with random holes; the threshold picks the neighbours that join
  function automatic void add_lattice(pcc_tile tile, int count, int side, int spacing, int fill_percent, int x0, int y0, int z0);
    int placed;
    placed = 0;
    for (int z = 0; z < side && placed < count; z++) begin
      for (int y = 0; y < side && placed < count; y++) begin
        for (int x = 0; x < side && placed < count; x++) begin
          if (chance(fill_percent)) begin
            tile.add_point(x0 + x * spacing, y0 + y * spacing, z0 + z * spacing);
            placed++;
          end
        end
      end
    end
  endfunction

  // stars of corner points around stacked centres; each corner is close to the centres only
  function automatic void add_star(pcc_tile tile, int centres, int corner_mask, int arm, int x, int y, int z);
    for (int c = 0; c < centres; c++) begin
      tile.add_point(x, y, z);
    end
    for (int k = 0; k < 8; k++) begin
      if (corner_mask[k]) begin
        tile.add_point(x + (k[0] ? arm : -arm), y + (k[1] ? arm : -arm), z + (k[2] ? arm : -arm));
      end
    end
  endfunction

  // many sets joined in bursts, so that roots meet in the union's in-flight links
  task automatic merge_bursts();
    pcc_tile tile;
    int spacing;
    int side;
    int arm;
    int x;
    int y;
    for (int round = 0; round < 2; round++) begin
      spacing = pick(5, 15);
      configure(4'd4, 34'((round + 1) * spacing * spacing));
      for (int t = 0; t < 4; t++) begin
        tile = new_tile($sformatf("lattice%0d_%0d", round, t));
        side = pick(6, 9);
        add_lattice(tile, MAX_POINTS, side, spacing, pick(25, 95), pick(-3000, 3000), pick(-3000, 3000), pick(-300, 300));
        if (chance(70)) begin
          tile.shuffle_points();
        end
        finish_tile(tile);
      end
      wait_drained();
    end

    // corners at arm a on each axis are 2a apart, so a threshold in [3a^2, 4a^2) joins them only through a centre
    for (int round = 0; round < 3; round++) begin
      arm = pick(2, 4);
      configure(4'd4, 34'(3 * arm * arm + pick(0, arm * arm - 1)));
      for (int t = 0; t < 4; t++) begin
        tile = new_tile($sformatf("stars%0d_%0d", round, t));
        x = pick(-2000, 2000);
        y = pick(-2000, 2000);
        for (int s = 0; s < 48; s++) begin
          add_star(tile, pick(1, 4), chance(50) ? 255 : pick(1, 255), arm, x + pick(0, 5) * 2 * arm, y + pick(0, 5) * 2 * arm, pick(0, 4) * 2 * arm);
        end
        if (chance(70)) begin
          tile.shuffle_points();
        end
        finish_tile(tile);
      end
      wait_drained();
    end
    configure(RESET_SHIFT, RESET_THRESHOLD);
  endtask

  task automatic test_random();
    pcc_tile tile;
    int size;
    int count;
    logic [3:0] shift;
    logic [33:0] threshold;
    for (int round = 0; round < 4; round++) begin
      shift = 4'(pick(2, 7));
      threshold = 34'((1 << (2 * shift)) * pick(1, 4) / 2);
      if (round > 0) begin
        configure(shift, threshold);
      end
      in_lag = pick(1, 2);
      out_ready_percent = chance(50) ? 100 : pick(40, 95);
      bubble_percent = chance(50) ? 0 : pick(5, 40);
      for (int t = 0; t < 4; t++) begin
        count = chance(20) ? pick(0, 12) : (chance(12) ? pick(510, 700) : pick(13, 300));
        tile = random_tile($sformatf("random%0d_%0d", round, t), count);
        size = tile.cell_size();
        if (chance(30)) begin
          // wrap from cell 255 to cell 0 and exact threshold pairs
          tile.add_box(pick(2, 20), -size, -size, 0, 2 * size, 2 * size, size);
          tile.add_pair_at(pick(-1000, 1000), pick(-1000, 1000), 0, longint'(tile.threshold), pick(0, 2));
          tile.add_pair_at(pick(-1000, 1000), pick(-1000, 1000), 0, longint'(tile.threshold) + 1, pick(0, 2));
          tile.find_clusters();
        end
        send_tile(tile, chance(30));
      end
      wait_drained();
    end

    // full-range coordinates, one cell per axis sign, largest thresholds
    for (int k = 0; k < 3; k++) begin
      configure(4'd15, k == 0 ? 34'h3_FFFF_FFFF : 34'(64'd12884508675 - k + 1));
      tile = new_tile($sformatf("extremes%0d", k));
      tile.add_point(-32768, -32768, -32768);
      tile.add_point(32767, 32767, 32767);
      tile.add_point(32767, -32768, 0);
      tile.add_box(20, -32768, -32768, -32768, 65535, 65535, 65535);
      finish_tile(tile);
      wait_drained();
    end

    // everything in one cluster, sizes past 127
    configure(4'd6, 34'h0_0001_0000);
    tile = new_tile("one_cluster");
    tile.add_box(512, 0, 0, 0, 320, 320, 320);
    finish_tile(tile);
    configure(RESET_SHIFT, RESET_THRESHOLD);
    tile = new_tile("cluster_128");
    tile.add_chain(128, 0, 0, 0, 0);
    finish_tile(tile);
    tile = new_tile("cluster_127");
    tile.add_chain(127, 0, 0, 0, 0);
    finish_tile(tile);
    wait_drained();
    in_lag = 2;
    out_ready_percent = 100;
    bubble_percent = 0;
  endtask

  task automatic test_resets();
    pcc_tile tile;
    bit refused;
    logic [31:0] value;
    bit ok;

    // both resets together, at the minimum length, in mid-traffic
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 3; t++) begin
        tile = random_tile($sformatf("together%0d_%0d", k, t), pick(1, 300));
        send_tile(tile, t == 2);
      end
      out_ready_percent = pick(30, 100);
      wait_cycles(pick(1, 4000));
      fork
        core_reset();
        ring_reset();
      join
      out_ready_percent = 100;
      read_after_core_reset(REG_TILES, 32'h0, "TILES in the first slot after both resets");
      check_shadow(RESET_SHIFT, RESET_THRESHOLD);
      check_active(RESET_SHIFT, RESET_THRESHOLD);
      tile = random_tile($sformatf("together%0d_after", k), pick(1, 200));
      send_tile(tile);
      wait_drained();
    end

    // one reset overlapping the other
    for (int k = 0; k < 3; k++) begin
      tile = random_tile($sformatf("overlap%0d", k), 200);
      send_tile(tile);
      wait_cycles(pick(100, 3000));
      fork
        core_reset(80.0 + pick(0, 40));
        begin
          #(pick(0, 60));
          ring_reset(80.0 + pick(0, 40));
        end
      join
      tile = random_tile($sformatf("overlap%0d_after", k), pick(1, 300));
      send_tile(tile);
      wait_drained();
      expect_read(REG_TILES, 32'd1, 32'hFFFF_FFFF, "TILES after overlapping resets");
    end

    // both resets in each core cycle of an open core-domain read
    for (int j = -8; j < 48; j += 4) begin
      read_across_reset(1'b1, 1'b1, j * period_ns, 32'd256, 32'd256, refused);
      expect_read(REG_ERROR, 32'h0, 32'h3, "ERROR after both resets");
      expect_read(REG_ACTIVE_THRESHOLD_LO, 32'd256, 32'hFFFF_FFFF, "ACTIVE_THRESHOLD_LO after both resets");
    end

    // a request in the first slot that can reach the slice after a ring reset
    for (int k = 0; k < 2; k++) begin
      @(posedge ring_clk);
      ring_rst_n = 1'b0;
      fork
        begin
          read_register(REG_ID, value, ok);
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
    tile = random_tile("resets_last", 200);
    send_tile(tile);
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
    discover_node();

    case (test_name)
      "workload": test_workload();
      "sleep": test_sleep();
      "chains": test_chains();
      "ingest": test_ingest();
      "shapes": test_shapes();
      "registers": test_registers();
      "ring_reset": test_ring_reset();
      "core_reset": test_core_reset();
      "backpressure": test_backpressure();
      "random": test_random();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    wait_ring(4);
    if (open_ids.size() != 0) begin
      fail($sformatf("%0d ring requests still open at the end", open_ids.size()));
    end
    note($sformatf("%0d tiles checked, %0d foreign frames passed", tiles_done, foreign_frames));
    finish_bench();
  end

endmodule
