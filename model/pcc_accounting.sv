// cycle accounting of the slice's phases and of the pair stream; bound into the RTL by
// model/run_accounting.sh beside the testbenches, never part of the sign-off bench

module pcc_seq_account (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] status_phase,
  input logic       tile_start,
  input logic       label_busy,
  input logic       label_last_sent
);

  longint now;
  int     phase_cycles [9];
  int     label_overlap;
  int     idle_wait;
  int     tile;
  longint handoff_at;
  longint handoff_ps;
  longint start_at;
  longint start_ps;
  bit     waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 0;
      tile <= 0;
      waiting <= 1'b0;
      idle_wait <= 0;
      label_overlap <= 0;
      foreach (phase_cycles[p]) phase_cycles[p] <= 0;
    end else begin
      now <= now + 1;

      // the wait for the next tile's first beat
      if (waiting && status_phase == 4'd0 && !tile_start) begin
        idle_wait <= idle_wait + 1;
      end

      if (tile_start) begin
        if (waiting) begin
          $display("ACCOUNT %m tile %0d wait_next_tile %0d gated, %0d ps at %0d ps", tile - 1, idle_wait,
                   longint'($realtime * 1000.0) - handoff_ps, longint'($realtime * 1000.0));
        end
        waiting <= 1'b0;
        start_at <= now;
        start_ps <= longint'($realtime * 1000.0);
        foreach (phase_cycles[p]) phase_cycles[p] <= 0;
        label_overlap <= 0;
      end else if (status_phase inside {[4'd1 : 4'd7]}) begin
        phase_cycles[status_phase] <= phase_cycles[status_phase] + 1;
        if (label_busy) begin
          label_overlap <= label_overlap + 1;
        end
      end

      // phase 7 to idle ends the tile's own work
      if (status_phase == 4'd7 && !label_busy) begin
        $display("ACCOUNT %m tile %0d ingest %0d sort %0d run_scan %0d wait_label %0d pairs %0d drain %0d handoff %0d total %0d label_busy_in_tile %0d start %0d ps",
                 tile, phase_cycles[1], phase_cycles[2], phase_cycles[3], phase_cycles[4], phase_cycles[5],
                 phase_cycles[6], phase_cycles[7] + 1, now - start_at + 1, label_overlap, start_ps);
        handoff_at <= now;
        handoff_ps <= longint'($realtime * 1000.0);
        tile <= tile + 1;
        waiting <= 1'b1;
        idle_wait <= 0;
      end

      if (label_last_sent) begin
        $display("ACCOUNT %m labels_out %0d cycles after hand-off at %0d ps", now - handoff_at, longint'($realtime * 1000.0));
      end
    end
  end

endmodule

module pcc_stream_account #(
  parameter int LANES = 8
) (
  input logic             clk,
  input logic             start,
  input logic             done,
  input logic             running,
  input logic             issue_point,
  input logic             issue_marker,
  input logic [LANES-1:0] issue_enable,
  input logic             s_active,
  input logic             credit,
  input logic             p_valid,
  input logic             p_batch_end,
  input logic             c_valid,
  input logic             c_batch_end,
  input logic             c_ready_slot,
  input logic             loading,
  input logic [1:0]       slot_busy,
  input logic             load_slot,
  input logic [LANES-1:0] load_valid,
  input logic [LANES-1:0] key_requested,
  input logic [LANES-1:0] key_returned,
  input logic [LANES-1:0] coord_requested,
  input logic [9:0]       load_base,
  input logic [1:0][LANES-1:0] hint_pending,
  input logic [1:0][LANES-1:0][8:0] lane_index,
  input logic [1:0]       stream_key_bank,
  input logic [1:0]       stream_coord_bank,
  input logic [1:0]       hint_issue,
  input logic [1:0]       fix_read,
  input logic             fix_push,
  input logic [2:0]       fix_count,
  input logic             req_valid,
  input logic             req_ready,
  input logic             req_first
);

  localparam int UNION = 0;
  localparam int REQUESTS = 1;
  localparam int LOOKUP = 2;
  localparam int SLOT_HELD = 3;
  localparam int LOAD = 4;
  localparam int RESTART = 5;
  localparam int OTHER = 6;

  int cycles;
  int streamed;
  int tests;
  int markers;
  int stall [7];
  int open_stall [7];
  int key_conflicts;
  int coord_conflicts;
  int hint_blocks;
  int hint_writes;
  int hint_reads;
  int hints_dropped;
  int requests;
  int first_requests;
  int union_backpressure;

  function automatic int ones(input logic [LANES-1:0] bits);
    int n = 0;
    for (int l = 0; l < LANES; l++) n += int'(bits[l]);
    return n;
  endfunction

  always_ff @(posedge clk) begin
    logic [1:0] key_wanted;
    logic [1:0] coord_wanted;
    for (int b = 0; b < 2; b++) begin
      key_wanted[b] = 1'b0;
      coord_wanted[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (load_valid[l] && !key_requested[l] && !hint_pending[load_slot][l] && (load_base[0] ^ l[0]) == b[0]) begin
          key_wanted[b] = 1'b1;
        end
        if (key_returned[l] && !coord_requested[l] && lane_index[load_slot][l][0] == b[0]) begin
          coord_wanted[b] = 1'b1;
        end
      end
    end

    if (start) begin
      cycles <= 0;
      streamed <= 0;
      tests <= 0;
      markers <= 0;
      foreach (stall[k]) stall[k] <= 0;
      foreach (open_stall[k]) open_stall[k] <= 0;
      key_conflicts <= 0;
      coord_conflicts <= 0;
      hint_blocks <= 0;
      hint_writes <= 0;
      hint_reads <= 0;
      hints_dropped <= 0;
      requests <= 0;
      first_requests <= 0;
      union_backpressure <= 0;
    end else if (running) begin
      int cause;
      cycles <= cycles + 1;

      // one cause for every cycle without an issue; the causes after the last issue are the tail
      cause = -1;
      if ((s_active || (p_valid && p_batch_end)) && !credit && !issue_point && !issue_marker) begin
        cause = (req_valid && !req_ready) ? UNION : REQUESTS;
      end else if (!issue_point && !issue_marker && !s_active && p_valid) begin
        cause = RESTART;
      end else if (!issue_point && !issue_marker && !s_active && !p_valid && c_valid && !c_batch_end && !c_ready_slot) begin
        cause = (!loading && slot_busy[load_slot]) ? SLOT_HELD : LOAD;
      end else if (!issue_point && !issue_marker && !s_active && !p_valid && !c_valid) begin
        cause = LOOKUP;
      end else if (!issue_point && !issue_marker) begin
        cause = OTHER;
      end
      if (issue_point || issue_marker) begin
        foreach (stall[k]) stall[k] <= stall[k] + open_stall[k];
        foreach (open_stall[k]) open_stall[k] <= 0;
        streamed <= streamed + int'(issue_point);
        markers <= markers + int'(issue_marker);
        tests <= tests + ones(issue_enable & {LANES{issue_point}});
      end else begin
        open_stall[cause] <= open_stall[cause] + 1;
      end

      // loader against the stream and the hint writes
      for (int b = 0; b < 2; b++) begin
        if (loading && key_wanted[b] && stream_key_bank[b]) key_conflicts <= key_conflicts + 1;
      end
      if (loading && ((coord_wanted[0] && stream_coord_bank[0]) || (coord_wanted[1] && stream_coord_bank[1]))) begin
        coord_conflicts <= coord_conflicts + 1;
      end
      if (loading && ((coord_wanted[0] && hint_issue[0] && !stream_coord_bank[0])
                      || (coord_wanted[1] && hint_issue[1] && !stream_coord_bank[1]))) begin
        hint_blocks <= hint_blocks + 1;
      end
      hint_writes <= hint_writes + int'(hint_issue[0]) + int'(hint_issue[1]);
      hint_reads <= hint_reads + int'(fix_read != '0);
      if (fix_push && fix_count == 3'd4 && fix_read == '0) hints_dropped <= hints_dropped + 1;
      if (req_valid && req_ready) begin
        requests <= requests + 1;
        first_requests <= first_requests + int'(req_first);
      end
      if (req_valid && !req_ready) union_backpressure <= union_backpressure + 1;
    end

    if (running && done) begin
      int tail;
      tail = 0;
      foreach (open_stall[k]) tail += open_stall[k];
      $display("ACCOUNT %m pairs %0d streamed %0d tests %0d structural %0.3f markers %0d stall_union %0d stall_requests %0d wait_lookup %0d wait_slot_held %0d wait_load %0d restart %0d other %0d tail %0d",
               cycles + 1, streamed, tests, real'(tests) / real'(LANES * (streamed > 0 ? streamed : 1)), markers,
               stall[UNION], stall[REQUESTS], stall[LOOKUP], stall[SLOT_HELD], stall[LOAD], stall[RESTART],
               stall[OTHER], tail + 1);
      $display("ACCOUNT %m loader key_conflicts %0d coord_conflicts %0d hint_blocks %0d hint_writes %0d hint_reads %0d hints_dropped %0d requests %0d first_requests %0d union_backpressure %0d",
               key_conflicts, coord_conflicts, hint_blocks, hint_writes, hint_reads, hints_dropped, requests,
               first_requests, union_backpressure);
    end
  end

endmodule

bind pcc_seq pcc_seq_account u_account (
  .clk             (clk),
  .rst_n           (rst_n),
  .status_phase    (status_phase),
  .tile_start      (tile_start),
  .label_busy      (label_busy),
  .label_last_sent (label_last_sent)
);

bind pcc_pair_stream pcc_stream_account #(.LANES(LANES)) u_account (
  .clk               (clk),
  .start             (start),
  .done              (done),
  .running           (running),
  .issue_point       (issue_point),
  .issue_marker      (issue_marker),
  .issue_enable      (issue_enable),
  .s_active          (s_active),
  .credit            (credit),
  .p_valid           (p_valid),
  .p_batch_end       (p_batch_end),
  .c_valid           (c_valid),
  .c_batch_end       (c_batch_end),
  .c_ready_slot      (c_ready_slot),
  .loading           (loading),
  .slot_busy         (slot_busy),
  .load_slot         (load_slot),
  .load_valid        (load_valid),
  .key_requested     (key_requested),
  .key_returned      (key_returned),
  .coord_requested   (coord_requested),
  .load_base         (load_base),
  .hint_pending      (hint_pending),
  .lane_index        (lane_index),
  .stream_key_bank   (stream_key_bank),
  .stream_coord_bank (stream_coord_bank),
  .hint_issue        (hint_issue),
  .fix_read          (fix_read),
  .fix_push          (fix_push),
  .fix_count         (fix_count),
  .req_valid         (req_valid),
  .req_ready         (req_ready),
  .req_first         (req_first)
);

// points, shift and threshold of each tile as the slice holds them at the pair phase,
// appended to the file that +tiles=PATH names
module pcc_tile_record (
  input logic         clk,
  input logic         rst_n,
  input logic [1:0]   coord_we,
  input logic [1:0][7:0]  coord_addr,
  input logic [1:0][63:0] coord_wdata,
  input logic [3:0]   shift,
  input logic [33:0]  threshold,
  input logic         pair_start,
  input logic [9:0]   point_count
);

  logic [47:0] point [512];
  logic [3:0]  tile_shift;
  int          tile;
  string       path;
  bit          enabled;

  initial begin
    enabled = $value$plusargs("tiles=%s", path);
    tile = 0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile <= 0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (coord_we[b] && !pair_start) begin
          point[{coord_addr[b], b[0]}] <= coord_wdata[b][47:0];
          tile_shift <= shift;
        end
      end
      if (pair_start) begin
        tile <= tile + 1;
        if (enabled) begin
          int file;
          string slice;
          slice = $sformatf("%m");
          for (int c = 0; c + 14 <= slice.len(); c++) begin
            if (slice.substr(c, c + 13) == ".u_tile_record") begin
              slice = slice.substr(0, c - 1);
              break;
            end
          end
          file = $fopen(path, "a");
          $fdisplay(file, "tile %s %0d points %0d shift %0d threshold %0d", slice, tile, point_count, tile_shift, threshold);
          for (int i = 0; i < int'(point_count); i++) begin
            $fdisplay(file, "%0d %0d %0d", $signed(point[i][15:0]), $signed(point[i][31:16]), $signed(point[i][47:32]));
          end
          $fclose(file);
        end
      end
    end
  end

endmodule

bind pcc_slice pcc_tile_record u_tile_record (
  .clk         (gclk),
  .rst_n       (core_rst_n),
  .coord_we    (ingest_coord_we),
  .coord_addr  (ingest_coord_addr),
  .coord_wdata (ingest_coord_wdata),
  .shift       (cfg_shift),
  .threshold   (cfg_threshold),
  .pair_start  (pair_start),
  .point_count (point_count)
);
