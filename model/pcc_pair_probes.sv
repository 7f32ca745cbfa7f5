// cycle accounts of the pair phase, bound into every pair stream and union unit

module pcc_pair_probe #(
  parameter int LANES = 8,
  parameter int SLOTS = 4,
  parameter int LATENCY = 4
) (
  input logic                                clk,
  input logic                                running,
  input logic                                start,
  input logic                                done,
  input logic                                req_valid,
  input logic                                req_ready,
  input logic [1:0]                          load_issue,
  input logic [1:0]                          source_valid,
  input logic [1:0]                          source_head,
  input logic [1:0]                          source_candidate,
  input logic                                have_first,
  input logic [2:0]                          coord_room,
  input logic                                take_header,
  input logic                                take_skip,
  input logic                                list_valid,
  input logic                                list_pass,
  input logic                                list_finished,
  input logic [LANES-1:0]                    walk_issue,
  input logic [LANES-1:0][$clog2(SLOTS+1)-1:0] walk_count,
  input logic [LANES-1:0][$clog2(SLOTS+1)-1:0] alloc_count,
  input logic [LANES-1:0][$clog2(SLOTS)-1:0] walk_ptr,
  input logic [LANES-1:0][SLOTS-1:0]         slot_loaded,
  input logic [LANES-1:0][4:0]               walk_ring,
  input logic [31:0]                         home_valid,
  input logic [LANES-1:0][LATENCY-1:0]       pipe_valid,
  input logic [LANES-1:0]                    close,
  input logic [LANES-1:0]                    found_push,
  input logic                                group_valid,
  input logic                                group_joined,
  input logic                                commit,
  input logic                                hint_push,
  input logic [1:0]                          coord_we,
  input logic [LANES-1:0]                    retire,
  input logic [LANES-1:0]                    retire_ready,
  input logic [LANES-1:0][$clog2(SLOTS)-1:0] free_ptr,
  input logic [LANES-1:0]                    stage_valid,
  input logic [LANES-1:0][$clog2(SLOTS)-1:0] stage_slot,
  input logic [LANES-1:0][LATENCY-1:0][$clog2(SLOTS)-1:0] pipe_slot
);

  int tile = 0;
  int cycles;
  int union_stall;
  int loads;
  int load_pairs;
  int load_single;
  int single_cur;
  int single_head;
  int single_lane;
  int load_none_item;
  int load_none_lane;
  int load_none_room;
  int headers;
  int skips;
  int tests;
  int lane_empty;
  int lane_full;
  int held_pipe;
  int held_queue;
  int held_hint;
  int lane_coordinates;
  int lane_home;
  int lane_queue;
  int closes;
  int waiting;
  int dropped;
  int requests;
  int hints;
  int hint_writes;

  always @(posedge clk) begin
    if (start) begin
      cycles = 0;
      union_stall = 0;
      loads = 0;
      load_pairs = 0;
      load_single = 0;
      single_cur = 0;
      single_head = 0;
      single_lane = 0;
      load_none_item = 0;
      load_none_lane = 0;
      load_none_room = 0;
      headers = 0;
      skips = 0;
      tests = 0;
      lane_empty = 0;
      lane_full = 0;
      held_pipe = 0;
      held_queue = 0;
      held_hint = 0;
      lane_coordinates = 0;
      lane_home = 0;
      lane_queue = 0;
      closes = 0;
      waiting = 0;
      dropped = 0;
      requests = 0;
      hints = 0;
      hint_writes = 0;
    end else if (running) begin
      cycles++;
      if (req_valid && !req_ready) begin
        union_stall++;
      end

      // loader
      loads += int'(load_issue[0]) + int'(load_issue[1]);
      headers += int'(take_header);
      skips += int'(take_skip);
      if (load_issue[1]) begin
        load_pairs++;
      end else if (load_issue[0]) begin
        load_single++;
        if (source_valid[1]) begin
          single_lane++;
        end else if (!source_head[0]) begin
          single_cur++;
        end else begin
          single_head++;
        end
      end else if (!source_valid[0]) begin
        load_none_item++;
      end else if (coord_room == 3'd0) begin
        load_none_room++;
      end else begin
        load_none_lane++;
      end

      // lanes: a test, or why there is none
      for (int l = 0; l < LANES; l++) begin
        if (walk_issue[l]) begin
          tests++;
        end else if (walk_count[l] == '0 && int'(alloc_count[l]) == SLOTS) begin
          lane_full++;
        end else if (walk_count[l] == '0) begin
          lane_empty++;
        end else if (!slot_loaded[l][walk_ptr[l]]) begin
          lane_coordinates++;
        end else if (!home_valid[walk_ring[l]]) begin
          lane_home++;
        end else begin
          lane_queue++;
        end
        if (alloc_count[l] != walk_count[l] && !retire[l]) begin
          logic in_pipe;
          in_pipe = stage_valid[l] && stage_slot[l] == free_ptr[l];
          for (int k = 0; k < LATENCY; k++) begin
            in_pipe = in_pipe || (pipe_valid[l][k] && pipe_slot[l][k] == free_ptr[l]);
          end
          if (retire_ready[l]) begin
            held_hint++;
          end else if (in_pipe) begin
            held_pipe++;
          end else begin
            held_queue++;
          end
        end
        closes += int'(pipe_valid[l][LATENCY-1] && close[l]);
        waiting += int'(found_push[l]);
      end
      dropped += int'(group_valid && group_joined);
      requests += int'(commit);
      hints += int'(hint_push);
      hint_writes += int'(coord_we[0]) + int'(coord_we[1]);
    end
    if (done && running) begin
      $display("ACCOUNT %m tile %0d pairs %0d cycles, %0d tests, union stall %0d | loader %0d loads, %0d passes, %0d items passed over",
               tile, cycles, tests, union_stall, loads, headers, skips);
      $display("ACCOUNT %m tile %0d loader cycles: two points %0d, one %0d (last of a cell %0d, one-point head %0d, no second lane %0d), none for want of an item %0d, a lane %0d, queue room %0d",
               tile, load_pairs, load_single, single_cur, single_head, single_lane, load_none_item, load_none_lane, load_none_room);
      $display("ACCOUNT %m tile %0d lane cycles without a test: no candidate %0d, slots all walked %0d, coordinates %0d, home %0d, close-pair queue %0d",
               tile, lane_empty, lane_full, lane_coordinates, lane_home, lane_queue);
      $display("ACCOUNT %m tile %0d walked slots held: tests in the pipeline %0d, close pairs waiting %0d, hint write %0d",
               tile, held_pipe, held_queue, held_hint);
      $display("ACCOUNT %m tile %0d close pairs %0d, waiting %0d, joined at the group stage %0d, requests %0d, hints %0d queued %0d written",
               tile, closes, waiting, dropped, requests, hints, hint_writes);
      tile++;
    end
  end

endmodule

module pcc_union_probe;

  int accepts = 0;
  int stalls = 0;
  int finding = 0;
  int waiting = 0;
  int rounds = 0;
  int same_bank = 0;

  always @(posedge pcc_union.clk) begin
    if (pcc_union.req_valid && pcc_union.req_ready) begin
      accepts++;
    end
    if (pcc_union.find_data.valid) begin
      rounds++;
    end
    if (pcc_union.read_want[0] && pcc_union.read_want[1] && !pcc_union.read_grant[1]) begin
      same_bank++;
    end
    if (pcc_union.req_valid && !pcc_union.req_ready) begin
      stalls++;
      for (int h = 0; h < 2; h++) begin
        if (pcc_union.held[h].valid) begin
          if (pcc_union.held[h].side[0].done && pcc_union.held[h].side[1].done) waiting++; else finding++;
        end
      end
      if (pcc_union.find_addr.valid) begin
        if (pcc_union.find_addr.side[0].done && pcc_union.find_addr.side[1].done) waiting++; else finding++;
      end
      if (pcc_union.find_data.valid) begin
        if (pcc_union.find_data.side[0].done && pcc_union.find_data.side[1].done) waiting++; else finding++;
      end
      if (pcc_union.waiting.valid) begin
        waiting++;
      end
    end
  end

  final begin
    $display("ACCOUNT %m requests %0d, find rounds %0d, same-bank waits %0d | cycles refused %0d: contexts finding %0d, found and waiting %0d",
             accepts, rounds, same_bank, stalls, finding, waiting);
  end

endmodule

bind pcc_pair_stream pcc_pair_probe #(.LANES(LANES), .SLOTS(SLOTS), .LATENCY(LATENCY)) u_pair_probe (.*);
bind pcc_union pcc_union_probe u_union_probe ();
