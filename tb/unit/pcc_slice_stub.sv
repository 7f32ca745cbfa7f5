// stand-in for the slice in the top's unit bench: the real ring node, a late-ready
// input skid, and a label per point that repeats the point's x coordinate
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

  logic core_rst_n;
  logic ring_sync_rst_n;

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

  assign scan_out = scan_en ? scan_in : 5'd0;

  // ring node with the stand-in's status
  logic        tile_start;
  logic [3:0]  cfg_shift;
  logic [33:0] cfg_threshold;
  logic [31:0] tiles_done;
  logic        ring_pending;

  pcc_ring_node #(.LANES(LANES)) u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_sync_rst_n),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_frame        (ring_in_frame),
    .ring_out_valid       (ring_out_valid),
    .ring_out_frame       (ring_out_frame),
    .ring_pending         (ring_pending),
    .tile_start           (tile_start),
    .cfg_shift            (cfg_shift),
    .cfg_threshold        (cfg_threshold),
    .status_phase         (4'd0),
    .status_tile_held     (1'b0),
    .status_dropped       (1'b0),
    .status_dropped_count (8'd0),
    .status_tiles         (tiles_done),
    .status_tile_cycles   (32'd0)
  );

  // input: boundary register, four-beat skid, ready two cycles ahead of the beats
  logic         first_valid;
  logic [196:0] first_beat;
  logic [196:0] skid[$];
  logic [1:0]   ready_history;
  int           init_count;
  int           busy;
  logic         in_tile;
  logic         ingest_phase;
  logic [15:0]  tile_labels[$];
  logic [136:0] out_beats[$];
  logic         out_ready_copy;
  int           protocol_errors;

  initial protocol_errors = 0;

  always @(posedge clk) begin
    tile_start <= 1'b0;
    if (!core_rst_n) begin
      first_valid <= 1'b0;
      skid.delete();
      ready_history <= 2'b00;
      in_ready <= 1'b0;
      init_count <= 0;
      busy <= 0;
      in_tile <= 1'b0;
      ingest_phase <= 1'b0;
      out_beats.delete();
      out_valid <= 1'b0;
      out_ready_copy <= 1'b0;
      tiles_done <= 32'd0;
    end else begin
      first_valid <= in_valid;
      first_beat <= {in_last, in_keep, in_point};
      if (first_valid) begin
        if (skid.size() == 4) begin
          protocol_errors++;
          $display("ERROR %0t: %m skid overflow", $time);
        end
        skid.push_back(first_beat);
      end
      if (init_count < 256) begin
        init_count <= init_count + 1;
      end

      // ingest two points a cycle, then sort and pair for a while
      ingest_phase <= !ingest_phase;
      if (busy != 0) begin
        busy <= busy - 1;
      end else if (skid.size() != 0 && ingest_phase) begin
        logic [196:0] beat;
        beat = skid.pop_front();
        if (!in_tile) begin
          tile_start <= 1'b1;
          tile_labels.delete();
        end
        in_tile <= !beat[196];
        for (int i = 0; i < 4; i++) begin
          if (beat[192 + i]) begin
            tile_labels.push_back(beat[48 * i +: 16]);
          end
        end
        if (beat[196]) begin
          busy <= 20 + $urandom_range(300);
          if (tile_labels.size() == 0) begin
            out_beats.push_back({1'b1, 8'd0, 128'd0});
          end
          while (tile_labels.size() != 0) begin
            logic [136:0] out_beat;
            out_beat = '0;
            for (int j = 0; j < 8 && tile_labels.size() != 0; j++) begin
              out_beat[16 * j +: 16] = tile_labels.pop_front();
              out_beat[128 + j] = 1'b1;
            end
            out_beat[136] = tile_labels.size() == 0;
            out_beats.push_back(out_beat);
          end
        end
      end
      in_ready <= init_count >= 256 && skid.size() + 32'(first_valid) + 32'(in_ready) + 32'(ready_history[0]) + 32'(ready_history[1]) < 4;
      ready_history <= {ready_history[0], in_ready};

      // labels leave under the late-ready rule, with gaps
      out_ready_copy <= out_ready;
      if (out_ready_copy && out_beats.size() != 0 && $urandom_range(4) != 0) begin
        logic [136:0] out_beat;
        out_beat = out_beats.pop_front();
        out_valid <= 1'b1;
        {out_last, out_keep, out_label} <= out_beat;
        if (out_beat[136]) begin
          tiles_done <= tiles_done + 32'd1;
        end
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
