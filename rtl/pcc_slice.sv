module pcc_slice #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [191:0] in_point,
  input  logic [3:0]   in_keep,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_label,
  output logic [7:0]   out_keep,
  output logic         out_last,

  input  logic         ring_in_valid,
  input  logic [45:0]  ring_in_frame,
  output logic         ring_out_valid,
  output logic [45:0]  ring_out_frame,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  import pcc_pkg::*;

  localparam int BEAT_W = 4 * POINT_W + 4 + 1;
  localparam int SKID_DEPTH = 8;
  localparam int READY_LIMIT = 2;

  // resets and root clock gate
  logic core_rst_n;
  logic ring_sync_rst_n;
  logic gclk;
  logic gate_enable;
  logic ready_enable;
  logic ring_pending;
  logic work_idle;

  pcc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  pcc_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  pcc_wake u_wake (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (in_valid),
    .ring_pending (ring_pending),
    .work_idle    (work_idle),
    .gate_enable  (gate_enable),
    .ready_enable (ready_enable)
  );

  pcc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en | test_mode),
    .gclk        (gclk)
  );

  // scan chains are stitched in the layout
  assign scan_out = 5'd0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // input boundary registers
  logic              in_valid_q;
  logic [BEAT_W-1:0] in_beat_q;

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    in_beat_q <= {in_last, in_keep, in_point};
  end

  // input skid buffer
  // Ready is lowered while more than two beats are held, and the six beats
  // that can still arrive after that decision fit in the remaining entries.
  logic [SKID_DEPTH-1:0][BEAT_W-1:0] skid;
  logic [2:0]        skid_write;
  logic [2:0]        skid_read;
  logic [3:0]        skid_count;
  logic              skid_pop;
  logic              beat_valid;
  logic              beat_ready;
  logic [BEAT_W-1:0] beat;
  logic              seq_ready;

  assign beat_valid = skid_count != 4'd0;
  assign beat = skid[skid_read];
  assign skid_pop = beat_valid && beat_ready;

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      skid_write <= 3'd0;
      skid_read <= 3'd0;
      skid_count <= 4'd0;
      in_ready <= 1'b0;
    end else begin
      if (in_valid_q) begin
        skid_write <= skid_write + 3'd1;
      end
      if (skid_pop) begin
        skid_read <= skid_read + 3'd1;
      end
      skid_count <= skid_count + 4'(in_valid_q) - 4'(skid_pop);
      in_ready <= ready_enable && seq_ready && (skid_count + 4'(in_valid_q) <= 4'(READY_LIMIT));
    end
  end

  always_ff @(posedge gclk) begin
    if (in_valid_q) begin
      skid[skid_write] <= in_beat_q;
    end
  end

  // configuration and status
  logic                tile_start;
  logic [SHIFT_W-1:0]  cfg_shift;
  logic [THRESHOLD_W-1:0] cfg_threshold;
  logic [3:0]          status_phase;
  logic                tile_held;
  logic                status_dropped;
  logic [7:0]          status_dropped_count;
  logic [31:0]         status_tiles;
  logic [31:0]         status_tile_cycles;

  pcc_ring_node #(
    .LANES (LANES)
  ) u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_sync_rst_n),
    .clk                  (gclk),
    .rst_n                (core_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_frame        (ring_in_frame),
    .ring_out_valid       (ring_out_valid),
    .ring_out_frame       (ring_out_frame),
    .ring_pending         (ring_pending),
    .tile_start           (tile_start),
    .cfg_shift            (cfg_shift),
    .cfg_threshold        (cfg_threshold),
    .status_phase         (status_phase),
    .status_tile_held     (tile_held),
    .status_dropped       (status_dropped),
    .status_dropped_count (status_dropped_count),
    .status_tiles         (status_tiles),
    .status_tile_cycles   (status_tile_cycles)
  );

  // memory requests of each unit
  logic [1:0]                    ingest_key_a_ce;
  logic [1:0]                    ingest_key_a_we;
  logic [1:0][7:0]               ingest_key_a_addr;
  logic [1:0][KEY_WORD_W-1:0]    ingest_key_a_wdata;
  logic [1:0]                    ingest_coord_ce;
  logic [1:0]                    ingest_coord_we;
  logic [1:0][7:0]               ingest_coord_addr;
  logic [1:0][COORD_WORD_W-1:0]  ingest_coord_wdata;

  logic [1:0]                    sort_key_a_ce;
  logic [1:0]                    sort_key_a_we;
  logic [1:0][7:0]               sort_key_a_addr;
  logic [1:0][KEY_WORD_W-1:0]    sort_key_a_wdata;
  logic [1:0]                    sort_key_b_ce;
  logic [1:0]                    sort_key_b_we;
  logic [1:0][7:0]               sort_key_b_addr;
  logic [1:0][KEY_WORD_W-1:0]    sort_key_b_wdata;
  logic [1:0]                    sort_hist_ren;
  logic [1:0][HIST_ADDR_W-1:0]   sort_hist_raddr;
  logic [1:0]                    sort_hist_wen;
  logic [1:0][HIST_ADDR_W-1:0]   sort_hist_waddr;
  logic [1:0][HIST_WORD_W-1:0]   sort_hist_wdata;
  logic [1:0][HIST_WORD_W-1:0]   sort_hist_wmask;

  logic [1:0]                    scan_key_ce;
  logic [1:0][7:0]               scan_key_addr;
  logic [1:0]                    scan_run_ce;
  logic [1:0]                    scan_run_we;
  logic [1:0][7:0]               scan_run_addr;
  logic [1:0][RUN_WORD_W-1:0]    scan_run_wdata;
  logic [1:0]                    scan_hist_ren;
  logic [1:0][HIST_ADDR_W-1:0]   scan_hist_raddr;
  logic [1:0]                    scan_hist_wen;
  logic [1:0][HIST_ADDR_W-1:0]   scan_hist_waddr;
  logic [1:0][HIST_WORD_W-1:0]   scan_hist_wdata;
  logic [1:0][HIST_WORD_W-1:0]   scan_hist_wmask;

  logic [1:0]                    lookup_run_ce;
  logic [1:0]                    lookup_run_we;
  logic [1:0][7:0]               lookup_run_addr;
  logic [1:0][RUN_WORD_W-1:0]    lookup_run_wdata;
  logic [1:0]                    label_run_ce;
  logic [1:0]                    label_run_we;
  logic [1:0][7:0]               label_run_addr;
  logic [1:0][RUN_WORD_W-1:0]    label_run_wdata;
  logic [1:0]                    lookup_hist_ren;
  logic [1:0][HIST_ADDR_W-1:0]   lookup_hist_raddr;

  logic [1:0]                    stream_key_b_ce;
  logic [1:0]                    stream_key_b_we;
  logic [1:0][7:0]               stream_key_b_addr;
  logic [1:0][KEY_WORD_W-1:0]    stream_key_b_wdata;
  logic [1:0]                    stream_coord_ce;
  logic [1:0]                    stream_coord_we;
  logic [1:0][7:0]               stream_coord_addr;
  logic [1:0][COORD_WORD_W-1:0]  stream_coord_wdata;

  logic [1:0]                    union_parent_ce;
  logic [1:0]                    union_parent_we;
  logic [1:0][7:0]               union_parent_addr;
  logic [1:0][PARENT_WORD_W-1:0] union_parent_wdata;
  logic [1:0]                    label_parent_ce;
  logic [1:0]                    label_parent_we;
  logic [1:0][7:0]               label_parent_addr;
  logic [1:0][PARENT_WORD_W-1:0] label_parent_wdata;

  // combined requests and read data
  logic [1:0]                    key_a_ce;
  logic [1:0]                    key_a_we;
  logic [1:0][7:0]               key_a_addr;
  logic [1:0][KEY_WORD_W-1:0]    key_a_wdata;
  logic [1:0][KEY_WORD_W-1:0]    key_a_rdata;
  logic [1:0]                    key_b_ce;
  logic [1:0]                    key_b_we;
  logic [1:0][7:0]               key_b_addr;
  logic [1:0][KEY_WORD_W-1:0]    key_b_wdata;
  logic [1:0][KEY_WORD_W-1:0]    key_b_rdata;
  logic                          keys_in_a;
  logic [1:0]                    sorted_key_ce;
  logic [1:0][7:0]               sorted_key_addr;
  logic [1:0][KEY_WORD_W-1:0]    sorted_key_rdata;
  logic [1:0]                    run_ce;
  logic [1:0]                    run_we;
  logic [1:0][7:0]               run_addr;
  logic [1:0][RUN_WORD_W-1:0]    run_wdata;
  logic [1:0][RUN_WORD_W-1:0]    run_rdata;
  logic [1:0]                    coord_ce;
  logic [1:0]                    coord_we;
  logic [1:0][7:0]               coord_addr;
  logic [1:0][COORD_WORD_W-1:0]  coord_wdata;
  logic [1:0][COORD_WORD_W-1:0]  coord_rdata;
  logic [1:0]                    parent_ce;
  logic [1:0]                    parent_we;
  logic [1:0][7:0]               parent_addr;
  logic [1:0][PARENT_WORD_W-1:0] parent_wdata;
  logic [1:0][PARENT_WORD_W-1:0] parent_rdata;
  logic [1:0]                    hist_ren;
  logic [1:0][HIST_ADDR_W-1:0]   hist_raddr;
  logic [1:0][HIST_WORD_W-1:0]   hist_rdata;
  logic [1:0]                    hist_wen;
  logic [1:0][HIST_ADDR_W-1:0]   hist_waddr;
  logic [1:0][HIST_WORD_W-1:0]   hist_wdata;
  logic [1:0][HIST_WORD_W-1:0]   hist_wmask;

  // readers of the sorted keys follow them to buffer A after a skipped third pass
  assign sorted_key_ce = scan_key_ce | stream_key_b_ce;
  assign sorted_key_addr = scan_key_addr | stream_key_b_addr;
  assign sorted_key_rdata = keys_in_a ? key_a_rdata : key_b_rdata;

  assign key_a_ce = ingest_key_a_ce | sort_key_a_ce | (keys_in_a ? sorted_key_ce : 2'b00);
  assign key_a_we = ingest_key_a_we | sort_key_a_we;
  assign key_a_addr = ingest_key_a_addr | sort_key_a_addr | (keys_in_a ? sorted_key_addr : '0);
  assign key_a_wdata = ingest_key_a_wdata | sort_key_a_wdata;

  assign key_b_ce = sort_key_b_ce | (keys_in_a ? 2'b00 : sorted_key_ce);
  assign key_b_we = sort_key_b_we | stream_key_b_we;
  assign key_b_addr = sort_key_b_addr | (keys_in_a ? '0 : sorted_key_addr);
  assign key_b_wdata = sort_key_b_wdata | stream_key_b_wdata;

  assign run_ce = scan_run_ce | lookup_run_ce | label_run_ce;
  assign run_we = scan_run_we | lookup_run_we | label_run_we;
  assign run_addr = scan_run_addr | lookup_run_addr | label_run_addr;
  assign run_wdata = scan_run_wdata | lookup_run_wdata | label_run_wdata;

  assign coord_ce = ingest_coord_ce | stream_coord_ce;
  assign coord_we = ingest_coord_we | stream_coord_we;
  assign coord_addr = ingest_coord_addr | stream_coord_addr;
  assign coord_wdata = ingest_coord_wdata | stream_coord_wdata;

  assign parent_ce = union_parent_ce | label_parent_ce;
  assign parent_we = union_parent_we | label_parent_we;
  assign parent_addr = union_parent_addr | label_parent_addr;
  assign parent_wdata = union_parent_wdata | label_parent_wdata;

  assign hist_ren = sort_hist_ren | scan_hist_ren | lookup_hist_ren;
  assign hist_raddr = sort_hist_raddr | scan_hist_raddr | lookup_hist_raddr;
  assign hist_wen = sort_hist_wen | scan_hist_wen;
  assign hist_waddr = sort_hist_waddr | scan_hist_waddr;
  assign hist_wdata = sort_hist_wdata | scan_hist_wdata;
  assign hist_wmask = sort_hist_wmask | scan_hist_wmask;

  // macros
  pcc_sram_256x34 u_mem_key_a0 (
    .clk   (gclk),
    .ce    (key_a_ce[0]),
    .we    (key_a_we[0]),
    .addr  (key_a_addr[0]),
    .wdata (key_a_wdata[0]),
    .rdata (key_a_rdata[0])
  );

  pcc_sram_256x34 u_mem_key_a1 (
    .clk   (gclk),
    .ce    (key_a_ce[1]),
    .we    (key_a_we[1]),
    .addr  (key_a_addr[1]),
    .wdata (key_a_wdata[1]),
    .rdata (key_a_rdata[1])
  );

  pcc_sram_256x34 u_mem_key_b0 (
    .clk   (gclk),
    .ce    (key_b_ce[0]),
    .we    (key_b_we[0]),
    .addr  (key_b_addr[0]),
    .wdata (key_b_wdata[0]),
    .rdata (key_b_rdata[0])
  );

  pcc_sram_256x34 u_mem_key_b1 (
    .clk   (gclk),
    .ce    (key_b_ce[1]),
    .we    (key_b_we[1]),
    .addr  (key_b_addr[1]),
    .wdata (key_b_wdata[1]),
    .rdata (key_b_rdata[1])
  );

  pcc_sram_256x34 u_mem_run0 (
    .clk   (gclk),
    .ce    (run_ce[0]),
    .we    (run_we[0]),
    .addr  (run_addr[0]),
    .wdata (run_wdata[0]),
    .rdata (run_rdata[0])
  );

  pcc_sram_256x34 u_mem_run1 (
    .clk   (gclk),
    .ce    (run_ce[1]),
    .we    (run_we[1]),
    .addr  (run_addr[1]),
    .wdata (run_wdata[1]),
    .rdata (run_rdata[1])
  );

  pcc_sram_256x64 u_mem_coord0 (
    .clk   (gclk),
    .ce    (coord_ce[0]),
    .we    (coord_we[0]),
    .addr  (coord_addr[0]),
    .wdata (coord_wdata[0]),
    .rdata (coord_rdata[0])
  );

  pcc_sram_256x64 u_mem_coord1 (
    .clk   (gclk),
    .ce    (coord_ce[1]),
    .we    (coord_we[1]),
    .addr  (coord_addr[1]),
    .wdata (coord_wdata[1]),
    .rdata (coord_rdata[1])
  );

  pcc_sram_256x32 u_mem_parent0 (
    .clk   (gclk),
    .ce    (parent_ce[0]),
    .we    (parent_we[0]),
    .addr  (parent_addr[0]),
    .wdata (parent_wdata[0]),
    .rdata (parent_rdata[0])
  );

  pcc_sram_256x32 u_mem_parent1 (
    .clk   (gclk),
    .ce    (parent_ce[1]),
    .we    (parent_we[1]),
    .addr  (parent_addr[1]),
    .wdata (parent_wdata[1]),
    .rdata (parent_rdata[1])
  );

  pcc_rf_128x64 u_mem_hist0 (
    .clk   (gclk),
    .ren   (hist_ren[0]),
    .raddr (hist_raddr[0]),
    .rdata (hist_rdata[0]),
    .wen   (hist_wen[0]),
    .waddr (hist_waddr[0]),
    .wdata (hist_wdata[0]),
    .wmask (hist_wmask[0])
  );

  pcc_rf_128x64 u_mem_hist1 (
    .clk   (gclk),
    .ren   (hist_ren[1]),
    .raddr (hist_raddr[1]),
    .rdata (hist_rdata[1]),
    .wen   (hist_wen[1]),
    .waddr (hist_waddr[1]),
    .wdata (hist_wdata[1]),
    .wmask (hist_wmask[1])
  );

  // sequencer
  logic                ingest_accept;
  logic                ingest_done;
  logic [COUNT_W-1:0]  ingest_point_count;
  logic [7:0]          ingest_dropped_count;
  logic [1:0]          count_valid;
  logic [1:0][7:0]     count_bucket;
  logic                sort_start;
  logic                sort_done;
  logic                scan_start;
  logic                scan_done;
  logic [COUNT_W-1:0]  scan_run_count;
  logic                pair_start;
  logic                pair_done;
  logic                union_idle;
  logic                label_init_start;
  logic                label_start;
  logic                label_read_done;
  logic                label_init_done;
  logic                label_busy;
  logic                label_table_busy;
  logic                label_last_sent;
  logic [COUNT_W-1:0]  point_count;
  logic [COUNT_W-1:0]  run_count;
  logic [2:0][7:0]     cell_move;
  logic [2:0][7:0]     hash_move;

  pcc_seq u_seq (
    .clk                  (gclk),
    .rst_n                (core_rst_n),
    .ingest_accept        (ingest_accept),
    .tile_start           (tile_start),
    .ingest_done          (ingest_done),
    .ingest_point_count   (ingest_point_count),
    .ingest_dropped_count (ingest_dropped_count),
    .sort_start           (sort_start),
    .sort_done            (sort_done),
    .scan_start           (scan_start),
    .scan_done            (scan_done),
    .scan_run_count       (scan_run_count),
    .pair_start           (pair_start),
    .pair_done            (pair_done),
    .union_idle           (union_idle),
    .label_init_start     (label_init_start),
    .label_start          (label_start),
    .label_init_done      (label_init_done),
    .label_busy           (label_busy),
    .label_last_sent      (label_last_sent),
    .point_count          (point_count),
    .run_count            (run_count),
    .ready                (seq_ready),
    .tile_held            (tile_held),
    .status_phase         (status_phase),
    .status_dropped       (status_dropped),
    .status_dropped_count (status_dropped_count),
    .status_tiles         (status_tiles),
    .status_tile_cycles   (status_tile_cycles)
  );

  // ingest and sort
  pcc_ingest u_ingest (
    .clk           (gclk),
    .rst_n         (core_rst_n),
    .accept        (ingest_accept),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_point    (beat[4*POINT_W-1:0]),
    .beat_keep     (beat[4*POINT_W +: 4]),
    .beat_last     (beat[BEAT_W-1]),
    .cfg_shift     (cfg_shift),
    .tile_start    (tile_start),
    .done          (ingest_done),
    .point_count   (ingest_point_count),
    .dropped_count (ingest_dropped_count),
    .cell_move     (cell_move),
    .count_valid   (count_valid),
    .count_bucket  (count_bucket),
    .key_a_ce      (ingest_key_a_ce),
    .key_a_we      (ingest_key_a_we),
    .key_a_addr    (ingest_key_a_addr),
    .key_a_wdata   (ingest_key_a_wdata),
    .coord_ce      (ingest_coord_ce),
    .coord_we      (ingest_coord_we),
    .coord_addr    (ingest_coord_addr),
    .coord_wdata   (ingest_coord_wdata)
  );

  pcc_sort u_sort (
    .clk          (gclk),
    .rst_n        (core_rst_n),
    .tile_start   (tile_start),
    .count_valid  (count_valid),
    .count_bucket (count_bucket),
    .start        (sort_start),
    .point_count  (point_count),
    .cell_move    (cell_move),
    .done         (sort_done),
    .keys_in_a    (keys_in_a),
    .key_a_ce     (sort_key_a_ce),
    .key_a_we     (sort_key_a_we),
    .key_a_addr   (sort_key_a_addr),
    .key_a_wdata  (sort_key_a_wdata),
    .key_a_rdata  (key_a_rdata),
    .key_b_ce     (sort_key_b_ce),
    .key_b_we     (sort_key_b_we),
    .key_b_addr   (sort_key_b_addr),
    .key_b_wdata  (sort_key_b_wdata),
    .key_b_rdata  (key_b_rdata),
    .hist_ren     (sort_hist_ren),
    .hist_raddr   (sort_hist_raddr),
    .hist_rdata   (hist_rdata),
    .hist_wen     (sort_hist_wen),
    .hist_waddr   (sort_hist_waddr),
    .hist_wdata   (sort_hist_wdata),
    .hist_wmask   (sort_hist_wmask)
  );

  // run scan, held while the label unit keeps the previous tile's labels in the run table
  logic scan_held;
  logic scan_go;
  logic [1:0][6:0] scan_spill;

  assign scan_go = (scan_start || scan_held) && !label_table_busy;

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      scan_held <= 1'b0;
    end else begin
      scan_held <= (scan_start || scan_held) && label_table_busy;
    end
  end

  pcc_run_scan u_run_scan (
    .clk         (gclk),
    .rst_n       (core_rst_n),
    .start       (scan_go),
    .point_count (point_count),
    .cell_move   (hash_move),
    .done        (scan_done),
    .run_count   (scan_run_count),
    .spill       (scan_spill),
    .key_ce      (scan_key_ce),
    .key_addr    (scan_key_addr),
    .key_rdata   (sorted_key_rdata),
    .run_ce      (scan_run_ce),
    .run_we      (scan_run_we),
    .run_addr    (scan_run_addr),
    .run_wdata   (scan_run_wdata),
    .run_rdata   (run_rdata),
    .hist_ren    (scan_hist_ren),
    .hist_raddr  (scan_hist_raddr),
    .hist_rdata  (hist_rdata),
    .hist_wen    (scan_hist_wen),
    .hist_waddr  (scan_hist_waddr),
    .hist_wdata  (scan_hist_wdata),
    .hist_wmask  (scan_hist_wmask)
  );

  // pair phase
  logic        list_valid;
  logic        list_ready;
  logic        list_pass;
  logic        list_last;
  logic [9:0]  list_start;
  logic [9:0]  list_end;
  logic        list_own;
  logic [2:0]  list_cell;
  logic [7:0]  list_meets;
  logic        union_req_valid;
  logic        union_req_ready;
  logic [8:0]  union_req_a;
  logic [8:0]  union_req_b;
  logic        wb_valid;
  logic [8:0]  wb_child;
  logic [8:0]  wb_parent;
  logic        result_valid;
  logic [8:0]  result_a;
  logic [8:0]  result_b;
  logic [8:0]  result_root;
  logic [1:0]       pair_key_ce;
  logic [1:0][8:0]  pair_key_position;
  logic [1:0][KEY_WORD_W-1:0] pair_key_rdata;

  pcc_lookup u_lookup (
    .clk         (gclk),
    .rst_n       (core_rst_n),
    .start       (pair_start),
    .point_count (point_count),
    .run_count   (run_count),
    .spill       (scan_spill),
    .cell_move   (cell_move),
    .list_valid  (list_valid),
    .list_ready  (list_ready),
    .list_pass   (list_pass),
    .list_last   (list_last),
    .list_start  (list_start),
    .list_end    (list_end),
    .list_own    (list_own),
    .list_cell   (list_cell),
    .list_meets  (list_meets),
    .run_ce      (lookup_run_ce),
    .run_we      (lookup_run_we),
    .run_addr    (lookup_run_addr),
    .run_wdata   (lookup_run_wdata),
    .run_rdata   (run_rdata),
    .hist_ren    (lookup_hist_ren),
    .hist_raddr  (lookup_hist_raddr),
    .hist_rdata  (hist_rdata)
  );

  // key reads of the pair phase, position p in bank p[0], from buffer A or B as the sort left them
  assign stream_key_b_ce = pair_key_ce;
  assign stream_key_b_we = '0;
  assign stream_key_b_wdata = '0;
  assign pair_key_rdata = sorted_key_rdata;
  assign hash_move = cell_move;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      stream_key_b_addr[b] = stream_key_b_ce[b] ? pair_key_position[b][8:1] : 8'd0;
    end
  end

  pcc_pair_stream #(
    .LANES (LANES)
  ) u_pair_stream (
    .clk           (gclk),
    .rst_n         (core_rst_n),
    .start         (pair_start),
    .cfg_threshold (cfg_threshold),
    .done          (pair_done),
    .list_valid    (list_valid),
    .list_ready    (list_ready),
    .list_pass     (list_pass),
    .list_last     (list_last),
    .list_start    (list_start),
    .list_end      (list_end),
    .list_own      (list_own),
    .list_cell     (list_cell),
    .list_meets    (list_meets),
    .req_valid     (union_req_valid),
    .req_ready     (union_req_ready),
    .req_a         (union_req_a),
    .req_b         (union_req_b),
    .wb_valid      (wb_valid),
    .wb_child      (wb_child),
    .wb_parent     (wb_parent),
    .result_valid  (result_valid),
    .result_a      (result_a),
    .result_b      (result_b),
    .result_root   (result_root),
    .key_ce        (pair_key_ce),
    .key_position  (pair_key_position),
    .key_rdata     (pair_key_rdata),
    .coord_ce      (stream_coord_ce),
    .coord_we      (stream_coord_we),
    .coord_addr    (stream_coord_addr),
    .coord_wdata   (stream_coord_wdata),
    .coord_rdata   (coord_rdata)
  );

  pcc_union u_union (
    .clk          (gclk),
    .rst_n        (core_rst_n),
    .req_valid    (union_req_valid),
    .req_ready    (union_req_ready),
    .req_a        (union_req_a),
    .req_b        (union_req_b),
    .wb_valid     (wb_valid),
    .wb_child     (wb_child),
    .wb_parent    (wb_parent),
    .result_valid (result_valid),
    .result_a     (result_a),
    .result_b     (result_b),
    .result_root  (result_root),
    .idle         (union_idle),
    .parent_ce    (union_parent_ce),
    .parent_we    (union_parent_we),
    .parent_addr  (union_parent_addr),
    .parent_wdata (union_parent_wdata),
    .parent_rdata (parent_rdata)
  );

  // labels
  logic         label_valid;
  logic         label_ready;
  logic [127:0] label_data;
  logic [7:0]   label_keep;
  logic         label_last;

  pcc_label u_label (
    .clk          (gclk),
    .rst_n        (core_rst_n),
    .init_start   (label_init_start),
    .start        (label_start),
    .point_count  (point_count),
    .read_done    (label_read_done),
    .init_done    (label_init_done),
    .busy         (label_busy),
    .table_busy   (label_table_busy),
    .label_valid  (label_valid),
    .label_ready  (label_ready),
    .label_data   (label_data),
    .label_keep   (label_keep),
    .label_last   (label_last),
    .parent_ce    (label_parent_ce),
    .parent_we    (label_parent_we),
    .parent_addr  (label_parent_addr),
    .parent_wdata (label_parent_wdata),
    .parent_rdata (parent_rdata),
    .table_ce     (label_run_ce),
    .table_we     (label_run_we),
    .table_addr   (label_run_addr),
    .table_wdata  (label_run_wdata),
    .table_rdata  (run_rdata)
  );

  // read_done only matters inside the label unit
  logic unused_label;
  assign unused_label = label_read_done;

  // output stage
  logic out_ready_q;

  assign label_ready = out_ready_q;
  assign label_last_sent = out_valid && out_last;

  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      out_ready_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_ready_q <= out_ready;
      out_valid <= label_valid && out_ready_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (label_valid && out_ready_q) begin
      out_label <= label_data;
    end
  end

  // keep and last are reset as well, so that no control output is unknown while out_valid is low
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      out_keep <= 8'd0;
      out_last <= 1'b0;
    end else if (label_valid && out_ready_q) begin
      out_keep <= label_keep;
      out_last <= label_last;
    end
  end

  assign work_idle = !tile_held && seq_ready && union_idle && !label_busy
                     && skid_count == 4'd0 && !in_valid_q && !out_valid;

  // one owner a bank
  function automatic int owners(input logic [7:0] enables);
    return $countones(enables);
  endfunction

  // checks wait for the first core reset, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst_n && checks_on) begin
      for (int bank = 0; bank < 2; bank++) begin
        assert (owners({5'd0, ingest_key_a_ce[bank], sort_key_a_ce[bank], keys_in_a && sorted_key_ce[bank]}) <= 1)
          else $error("%m: key buffer A bank %0d has two owners", bank);
        assert (owners({6'd0, sort_key_b_ce[bank], !keys_in_a && sorted_key_ce[bank]}) <= 1)
          else $error("%m: key buffer B bank %0d has two owners", bank);
        assert (owners({6'd0, scan_key_ce[bank], stream_key_b_ce[bank]}) <= 1)
          else $error("%m: sorted key bank %0d has two readers", bank);
        assert (!(keys_in_a && key_a_we[bank]))
          else $error("%m: key buffer A bank %0d written while it holds the sorted keys", bank);
        assert (owners({5'd0, scan_run_ce[bank], lookup_run_ce[bank], label_run_ce[bank]}) <= 1)
          else $error("%m: run table bank %0d has two owners", bank);
        assert (owners({6'd0, ingest_coord_ce[bank], stream_coord_ce[bank]}) <= 1)
          else $error("%m: coordinate bank %0d has two owners", bank);
        assert (owners({6'd0, union_parent_ce[bank], label_parent_ce[bank]}) <= 1)
          else $error("%m: parent bank %0d has two owners", bank);
        assert (owners({5'd0, sort_hist_ren[bank] | sort_hist_wen[bank],
                        scan_hist_ren[bank] | scan_hist_wen[bank], lookup_hist_ren[bank]}) <= 1)
          else $error("%m: register file %0d has two owners", bank);
      end
    end
  end

  // the root gate stays open while a tile is held
  always_ff @(posedge clk) begin
    if (core_rst_n && checks_on) begin
      assert (!tile_held || gate_enable)
        else $error("%m: root clock gate closed while a tile is held");
    end
  end

  // no beat is lost in the skid buffer
  always_ff @(posedge gclk) begin
    if (core_rst_n && checks_on) begin
      assert (!(in_valid_q && skid_count == 4'(SKID_DEPTH) && !skid_pop))
        else $error("%m: input skid buffer overflow");
    end
  end

endmodule
