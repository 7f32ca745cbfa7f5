module pcc_seq
  import pcc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  output logic               ingest_accept,
  input  logic               tile_start,
  input  logic               ingest_done,
  input  logic [COUNT_W-1:0] ingest_point_count,
  input  logic [7:0]         ingest_dropped_count,

  output logic               sort_start,
  input  logic               sort_done,

  output logic               scan_start,
  input  logic               scan_done,
  input  logic [COUNT_W-1:0] scan_run_count,

  output logic               pair_start,
  input  logic               pair_done,
  input  logic               union_idle,

  output logic               label_init_start,
  output logic               label_start,
  input  logic               label_init_done,
  input  logic               label_busy,
  input  logic               label_last_sent,

  output logic [COUNT_W-1:0] point_count,
  output logic [COUNT_W-1:0] run_count,
  output logic               ready,
  output logic               tile_held,

  output logic [3:0]         status_phase,
  output logic               status_dropped,
  output logic [7:0]         status_dropped_count,
  output logic [31:0]        status_tiles,
  output logic [31:0]        status_tile_cycles
);

  typedef enum logic [3:0] {
    PHASE_IDLE = 4'd0,
    PHASE_INGEST = 4'd1,
    PHASE_SORT = 4'd2,
    PHASE_RUN_SCAN = 4'd3,
    PHASE_WAIT_LABEL = 4'd4,
    PHASE_PAIRS = 4'd5,
    PHASE_DRAIN = 4'd6,
    PHASE_HANDOFF = 4'd7,
    PHASE_INIT = 4'd8
  } phase_t;

  phase_t      phase;
  logic        init_pending;
  logic        parents_free;
  logic [1:0]  drain_wait;

  // start stamps of the tiles whose labels have not all left
  logic [31:0]      now;
  logic [3:0][31:0] stamp;
  logic [1:0]       stamp_write;
  logic [1:0]       stamp_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_INIT;
      init_pending <= 1'b1;
      parents_free <= 1'b0;
      drain_wait <= 2'd0;
      sort_start <= 1'b0;
      scan_start <= 1'b0;
      pair_start <= 1'b0;
      label_start <= 1'b0;
      label_init_start <= 1'b0;
    end else begin
      sort_start <= 1'b0;
      scan_start <= 1'b0;
      pair_start <= 1'b0;
      label_start <= 1'b0;
      label_init_start <= init_pending;
      init_pending <= 1'b0;
      if (label_init_done) begin
        parents_free <= 1'b1;
      end

      case (phase)
        PHASE_INIT: begin
          if (label_init_done) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_IDLE: begin
          if (tile_start) begin
            phase <= PHASE_INGEST;
          end
        end
        PHASE_INGEST: begin
          if (ingest_done) begin
            if (ingest_point_count == '0) begin
              phase <= PHASE_HANDOFF;
            end else begin
              phase <= PHASE_SORT;
              sort_start <= 1'b1;
            end
          end
        end
        PHASE_SORT: begin
          if (sort_done) begin
            phase <= PHASE_RUN_SCAN;
            scan_start <= 1'b1;
          end
        end
        PHASE_RUN_SCAN: begin
          if (scan_done) begin
            phase <= PHASE_WAIT_LABEL;
          end
        end
        PHASE_WAIT_LABEL: begin
          if (parents_free) begin
            phase <= PHASE_PAIRS;
            pair_start <= 1'b1;
          end
        end
        PHASE_PAIRS: begin
          drain_wait <= 2'd0;
          if (pair_done) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          // the union unit may show idle for a cycle or two after its last request
          if (drain_wait != 2'd3) begin
            drain_wait <= drain_wait + 2'd1;
          end else if (union_idle) begin
            phase <= PHASE_HANDOFF;
          end
        end
        PHASE_HANDOFF: begin
          if (!label_busy && !label_start) begin
            phase <= PHASE_IDLE;
            label_start <= 1'b1;
            parents_free <= 1'b0;
          end
        end
        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  // tile figures
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_count <= '0;
      run_count <= '0;
      status_dropped <= 1'b0;
      status_dropped_count <= 8'd0;
    end else begin
      if (ingest_done) begin
        point_count <= ingest_point_count;
        status_dropped_count <= ingest_dropped_count;
        if (ingest_dropped_count != 8'd0) begin
          status_dropped <= 1'b1;
        end
      end
      if (scan_done) begin
        run_count <= scan_run_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 32'd0;
      stamp_write <= 2'd0;
      stamp_read <= 2'd0;
      status_tiles <= 32'd0;
      status_tile_cycles <= 32'd0;
    end else begin
      now <= now + 32'd1;
      if (tile_start) begin
        stamp_write <= stamp_write + 2'd1;
      end
      if (label_last_sent) begin
        stamp_read <= stamp_read + 2'd1;
        status_tiles <= status_tiles + 32'd1;
        status_tile_cycles <= now - stamp[stamp_read];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      stamp[stamp_write] <= now;
    end
  end

  assign ingest_accept = phase == PHASE_IDLE || phase == PHASE_INGEST;
  assign ready = phase != PHASE_INIT;
  assign tile_held = phase != PHASE_IDLE && phase != PHASE_INIT;
  assign status_phase = phase;

  // checks wait for the first core reset, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(tile_start && phase != PHASE_IDLE))
        else $error("%m: tile start outside the idle phase");
      assert (!(pair_start && !parents_free))
        else $error("%m: pair phase before the parent banks were reinitialized");
      assert (!(label_last_sent && stamp_read == stamp_write))
        else $error("%m: last label beat of no tile");
    end
  end

endmodule
