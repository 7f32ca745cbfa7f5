module pcc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [7:0]   s_axis_dest_ready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic [2:0]   s_axis_tdest,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic [2:0]   m_axis_tdest,
  output logic         m_axis_tlast,

  input  logic         ring_in_valid,
  input  logic [45:0]  ring_in_frame,
  output logic         ring_out_valid,
  output logic [45:0]  ring_out_frame,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [42:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [42:0]  scan_out
);

  // resets of the top's own logic; the slices synchronize the raw resets themselves
  logic core_sync_rst_n;
  logic ring_sync_rst_n;

  pcc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_sync_rst_n)
  );

  pcc_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  // distributor and its broadcast bus
  logic [3:0]        bus_valid;
  logic [3:0][2:0]   bus_dest;
  logic [3:0][196:0] bus_beat;
  logic [7:0]        credit_return;
  logic [7:0]        ready_copy;

  pcc_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_sync_rst_n),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_dest_ready (s_axis_dest_ready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tdest      (s_axis_tdest),
    .s_axis_tlast      (s_axis_tlast),
    .slice_ready       (ready_copy),
    .credit_return     (credit_return),
    .bus_valid         (bus_valid),
    .bus_dest          (bus_dest),
    .bus_beat          (bus_beat)
  );

  // slice links
  logic [7:0]        in_valid;
  logic [7:0]        in_ready;
  logic [7:0][191:0] in_point;
  logic [7:0][3:0]   in_keep;
  logic [7:0]        in_last;
  logic [7:0]        out_valid;
  logic [7:0]        out_ready;
  logic [7:0][127:0] out_label;
  logic [7:0][7:0]   out_keep;
  logic [7:0]        out_last;

  // input FIFOs beside the slices, slice s in column s mod 4
  pcc_input_fifo u_fifo0 (
    .clk           (clk),
    .rst_n         (core_sync_rst_n),
    .write         (bus_valid[0] && bus_dest[0] == 3'd0),
    .write_beat    (bus_beat[0]),
    .credit_return (credit_return[0]),
    .ready_copy    (ready_copy[0]),
    .in_valid      (in_valid[0]),
    .in_ready      (in_ready[0]),
    .in_point      (in_point[0]),
    .in_keep       (in_keep[0]),
    .in_last       (in_last[0])
  );

  pcc_input_fifo u_fifo1 (
    .clk           (clk),
    .rst_n         (core_sync_rst_n),
    .write         (bus_valid[1] && bus_dest[1] == 3'd1),
    .write_beat    (bus_beat[1]),
    .credit_return (credit_return[1]),
    .ready_copy    (ready_copy[1]),
    .in_valid      (in_valid[1]),
    .in_ready      (in_ready[1]),
    .in_point      (in_point[1]),
    .in_keep       (in_keep[1]),
    .in_last       (in_last[1])
  );

  pcc_input_fifo u_fifo2 (
    .clk           (clk),
    .rst_n         (core_sync_rst_n),
    .write         (bus_valid[2] && bus_dest[2] == 3'd2),
    .write_beat    (bus_beat[2]),
    .credit_return (credit_return[2]),
    .ready_copy    (ready_copy[2]),
    .in_valid      (in_valid[2]),
    .in_ready      (in_ready[2]),
    .in_point      (in_point[2]),
    .in_keep       (in_keep[2]),
    .in_last       (in_last[2])
  );

  pcc_input_fifo u_fifo3 (
    .clk           (clk),
    .rst_n         (core_sync_rst_n),
    .write         (bus_valid[3] && bus_dest[3] == 3'd3),
    .write_beat    (bus_beat[3]),
    .credit_return (credit_return[3]),
    .ready_copy    (ready_copy[3]),
    .in_valid      (in_valid[3]),
    .in_ready      (in_ready[3]),
    .in_point      (in_point[3]),
    .in_keep       (in_keep[3]),
    .in_last       (in_last[3])
  );

  pcc_input_fifo u_fifo4 (
    .clk           (clk),
    .rst_n         (core_sync_rst_n),
    .write         (bus_valid[0] && bus_dest[0] == 3'd4),
    .write_beat    (bus_beat[0]),
    .credit_return (credit_return[4]),
    .ready_copy    (ready_copy[4]),
    .in_valid      (in_valid[4]),
    .in_ready      (in_ready[4]),
    .in_point      (in_point[4]),
    .in_keep       (in_keep[4]),
    .in_last       (in_last[4])
  );

  pcc_input_fifo u_fifo5 (
    .clk           (clk),
    .rst_n         (core_sync_rst_n),
    .write         (bus_valid[1] && bus_dest[1] == 3'd5),
    .write_beat    (bus_beat[1]),
    .credit_return (credit_return[5]),
    .ready_copy    (ready_copy[5]),
    .in_valid      (in_valid[5]),
    .in_ready      (in_ready[5]),
    .in_point      (in_point[5]),
    .in_keep       (in_keep[5]),
    .in_last       (in_last[5])
  );

  pcc_input_fifo u_fifo6 (
    .clk           (clk),
    .rst_n         (core_sync_rst_n),
    .write         (bus_valid[2] && bus_dest[2] == 3'd6),
    .write_beat    (bus_beat[2]),
    .credit_return (credit_return[6]),
    .ready_copy    (ready_copy[6]),
    .in_valid      (in_valid[6]),
    .in_ready      (in_ready[6]),
    .in_point      (in_point[6]),
    .in_keep       (in_keep[6]),
    .in_last       (in_last[6])
  );

  pcc_input_fifo u_fifo7 (
    .clk           (clk),
    .rst_n         (core_sync_rst_n),
    .write         (bus_valid[3] && bus_dest[3] == 3'd7),
    .write_beat    (bus_beat[3]),
    .credit_return (credit_return[7]),
    .ready_copy    (ready_copy[7]),
    .in_valid      (in_valid[7]),
    .in_ready      (in_ready[7]),
    .in_point      (in_point[7]),
    .in_keep       (in_keep[7]),
    .in_last       (in_last[7])
  );

  // register ring: top entry, slices 0 to 3, 7 to 4, top exit
  logic [8:0]       ring_valid;
  logic [8:0][45:0] ring_frame;

  pcc_top_ring u_top_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .host_in_valid  (ring_in_valid),
    .host_in_frame  (ring_in_frame),
    .host_out_valid (ring_out_valid),
    .host_out_frame (ring_out_frame),
    .entry_valid    (ring_valid[0]),
    .entry_frame    (ring_frame[0]),
    .exit_valid     (ring_valid[8]),
    .exit_frame     (ring_frame[8])
  );

  // slices
  pcc_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid[0]),
    .in_ready       (in_ready[0]),
    .in_point       (in_point[0]),
    .in_keep        (in_keep[0]),
    .in_last        (in_last[0]),
    .out_valid      (out_valid[0]),
    .out_ready      (out_ready[0]),
    .out_label      (out_label[0]),
    .out_keep       (out_keep[0]),
    .out_last       (out_last[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_frame (ring_frame[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4:0]),
    .scan_out       (scan_out[4:0])
  );

  pcc_slice u_slice1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid[1]),
    .in_ready       (in_ready[1]),
    .in_point       (in_point[1]),
    .in_keep        (in_keep[1]),
    .in_last        (in_last[1]),
    .out_valid      (out_valid[1]),
    .out_ready      (out_ready[1]),
    .out_label      (out_label[1]),
    .out_keep       (out_keep[1]),
    .out_last       (out_last[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_frame  (ring_frame[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_frame (ring_frame[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5])
  );

  pcc_slice u_slice2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid[2]),
    .in_ready       (in_ready[2]),
    .in_point       (in_point[2]),
    .in_keep        (in_keep[2]),
    .in_last        (in_last[2]),
    .out_valid      (out_valid[2]),
    .out_ready      (out_ready[2]),
    .out_label      (out_label[2]),
    .out_keep       (out_keep[2]),
    .out_last       (out_last[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_frame  (ring_frame[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_frame (ring_frame[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10])
  );

  pcc_slice u_slice3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid[3]),
    .in_ready       (in_ready[3]),
    .in_point       (in_point[3]),
    .in_keep        (in_keep[3]),
    .in_last        (in_last[3]),
    .out_valid      (out_valid[3]),
    .out_ready      (out_ready[3]),
    .out_label      (out_label[3]),
    .out_keep       (out_keep[3]),
    .out_last       (out_last[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_frame  (ring_frame[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_frame (ring_frame[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15])
  );

  pcc_slice u_slice4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid[4]),
    .in_ready       (in_ready[4]),
    .in_point       (in_point[4]),
    .in_keep        (in_keep[4]),
    .in_last        (in_last[4]),
    .out_valid      (out_valid[4]),
    .out_ready      (out_ready[4]),
    .out_label      (out_label[4]),
    .out_keep       (out_keep[4]),
    .out_last       (out_last[4]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_frame  (ring_frame[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_frame (ring_frame[8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[24:20]),
    .scan_out       (scan_out[24:20])
  );

  pcc_slice u_slice5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid[5]),
    .in_ready       (in_ready[5]),
    .in_point       (in_point[5]),
    .in_keep        (in_keep[5]),
    .in_last        (in_last[5]),
    .out_valid      (out_valid[5]),
    .out_ready      (out_ready[5]),
    .out_label      (out_label[5]),
    .out_keep       (out_keep[5]),
    .out_last       (out_last[5]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_frame  (ring_frame[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_frame (ring_frame[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[29:25]),
    .scan_out       (scan_out[29:25])
  );

  pcc_slice u_slice6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid[6]),
    .in_ready       (in_ready[6]),
    .in_point       (in_point[6]),
    .in_keep        (in_keep[6]),
    .in_last        (in_last[6]),
    .out_valid      (out_valid[6]),
    .out_ready      (out_ready[6]),
    .out_label      (out_label[6]),
    .out_keep       (out_keep[6]),
    .out_last       (out_last[6]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_frame  (ring_frame[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_frame (ring_frame[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[34:30]),
    .scan_out       (scan_out[34:30])
  );

  pcc_slice u_slice7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid[7]),
    .in_ready       (in_ready[7]),
    .in_point       (in_point[7]),
    .in_keep        (in_keep[7]),
    .in_last        (in_last[7]),
    .out_valid      (out_valid[7]),
    .out_ready      (out_ready[7]),
    .out_label      (out_label[7]),
    .out_keep       (out_keep[7]),
    .out_last       (out_last[7]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_frame  (ring_frame[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_frame (ring_frame[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:35]),
    .scan_out       (scan_out[39:35])
  );

  // collector
  pcc_egress u_egress (
    .clk           (clk),
    .rst_n         (core_sync_rst_n),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_label     (out_label),
    .out_keep      (out_keep),
    .out_last      (out_last),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tlast  (m_axis_tlast)
  );

  // the top's own chains are stitched in the layout
  assign scan_out[42:40] = 3'b000;

endmodule
