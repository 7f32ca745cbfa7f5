// cycle accounts of the pair phase, bound into every pair stream and union unit

module pcc_pair_probe #(
  parameter int WIDE = 4,
  parameter int SLOTS = 4
) (
  input logic                                  clk,
  input logic                                  running,
  input logic                                  start,
  input logic                                  done,
  input logic [1:0]                            broadcast,
  input logic [1:0]                            engine_active,
  input logic [1:0]                            engine_start,
  input logic [1:0][SLOTS-1:0][4:0]            window_first,
  input logic [1:0][SLOTS-1:0][4:0]            window_last,
  input logic [1:0][$clog2(SLOTS)-1:0]         start_slot,
  input logic [1:0][$clog2(SLOTS)-1:0]         broadcast_slot,
  input logic [1:0][4:0]                       broadcast_position,
  input logic [1:0][3:0]                       broadcast_ring,
  input logic [1:0][SLOTS-1:0]                 window_ready,
  input logic [1:0][SLOTS-1:0]                 window_alloc,
  input logic [1:0][SLOTS-1:0]                 window_closed,
  input logic [1:0][SLOTS-1:0][WIDE-1:0]       lane_present,
  input logic [1:0][SLOTS-1:0][WIDE-1:0][4:0]  lane_low,
  input logic [1:0][SLOTS-1:0][WIDE-1:0][4:0]  lane_high,
  input logic [15:0]                           home_valid,
  input logic                                  req_valid,
  input logic                                  req_ready,
  input logic [1:0]                            load_issue,
  input logic                                  cell_valid,
  input logic [9:0]                            cell_position,
  input logic [9:0]                            cell_stop,
  input logic [4:0]                            homes_held,
  input logic [2:0]                            coord_room
);

  int tile = 0;
  int cycles;
  int union_stall;
  int loads;
  int load_cycles;
  int stall_slot;
  int stall_homes;
  int no_cell;
  int broadcasts [2];
  int tests [2];
  int unallocated [2];
  int filling [2];
  int closed [2];
  int ring [2];
  int held [2];
  int lanes_empty;
  int load_pairs;
  int single_end;
  int single_room;
  int lanes_outside;
  int windows;
  int short_windows;

  always @(posedge clk) begin
    if (start) begin
      cycles = 0;
      union_stall = 0;
      loads = 0;
      load_cycles = 0;
      stall_slot = 0;
      stall_homes = 0;
      no_cell = 0;
      broadcasts = '{0, 0};
      tests = '{0, 0};
      unallocated = '{0, 0};
      filling = '{0, 0};
      closed = '{0, 0};
      ring = '{0, 0};
      held = '{0, 0};
      lanes_empty = 0;
      load_pairs = 0;
      single_end = 0;
      single_room = 0;
      lanes_outside = 0;
      windows = 0;
      short_windows = 0;
    end else if (running) begin
      cycles++;
      if (req_valid && !req_ready) begin
        union_stall++;
      end

      // loader
      loads += int'(load_issue[0]) + int'(load_issue[1]);
      if (load_issue[0]) begin
        load_cycles++;
        if (load_issue[1]) begin
          load_pairs++;
        end else if (cell_position + 10'd1 >= cell_stop) begin
          single_end++;
        end else if (coord_room != 3'd2) begin
          single_room++;
        end
      end else if (!(cell_valid && cell_position < cell_stop)) begin
        no_cell++;
      end else if (coord_room != 3'd0 && homes_held >= 5'd16) begin
        stall_homes++;
      end else if (coord_room != 3'd0) begin
        stall_slot++;
      end

      // engines: a broadcast, or why there is none
      for (int k = 0; k < 2; k++) begin
        if (engine_start[k]) begin
          windows++;
          if (window_last[k][broadcast_slot[k]] <= window_first[k][broadcast_slot[k]] + 5'd2) begin
            short_windows++;
          end
        end
        if (broadcast[k]) begin
          broadcasts[k]++;
          for (int l = 0; l < WIDE; l++) begin
            if (!lane_present[k][broadcast_slot[k]][l]) begin
              lanes_empty++;
            end else if (lane_low[k][broadcast_slot[k]][l] <= broadcast_position[k]
                         && broadcast_position[k] < lane_high[k][broadcast_slot[k]][l]) begin
              tests[k]++;
            end else begin
              lanes_outside++;
            end
          end
        end else if (!engine_active[k] && !window_ready[k][start_slot[k]]) begin
          if (!window_alloc[k][start_slot[k]]) begin
            unallocated[k]++;
          end else if (window_closed[k][start_slot[k]]) begin
            closed[k]++;
          end else begin
            filling[k]++;
          end
        end else if (!home_valid[broadcast_ring[k]]) begin
          ring[k]++;
        end else begin
          held[k]++;
        end
      end
    end
    if (done && running) begin
      $display("ACCOUNT %m tile %0d pairs %0d cycles, union stall %0d | loader %0d loads in %0d cycles, no cell %0d, no window slot %0d, ring full %0d",
               tile, cycles, union_stall, loads, load_cycles, no_cell, stall_slot, stall_homes);
      for (int k = 0; k < 2; k++) begin
        $display("ACCOUNT %m tile %0d engine %0d broadcasts %0d tests %0d | no window: none %0d filling %0d closed %0d | home not read %0d, results held %0d",
                 tile, k, broadcasts[k], tests[k], unallocated[k], filling[k], closed[k], ring[k], held[k]);
      end
      $display("ACCOUNT %m tile %0d loader cycles: two points %0d, one as the cell ends %0d, one for queue room %0d",
               tile, load_pairs, single_end, single_room);
      $display("ACCOUNT %m tile %0d lane slots: empty %0d, outside the lane's homes %0d | windows %0d, broadcast at most twice %0d",
               tile, lanes_empty, lanes_outside, windows, short_windows);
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

bind pcc_pair_stream pcc_pair_probe #(.WIDE(WIDE), .SLOTS(SLOTS)) u_pair_probe (.*);
bind pcc_union pcc_union_probe u_union_probe ();
