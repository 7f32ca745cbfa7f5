`timescale 1ns/1ps

module pcc_top_xcheck_tb;

  localparam real PERIOD_NS = 0.833;
  localparam real RESET_NS = 100.0;
  localparam int LIMIT_CYCLES = 8000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [7:0]   s_axis_dest_ready;
  logic [255:0] s_axis_tdata = 'x;
  logic [31:0]  s_axis_tkeep = 'x;
  logic [2:0]   s_axis_tdest = 'x;
  logic         s_axis_tlast = 1'bx;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic [2:0]   m_axis_tdest;
  logic         m_axis_tlast;
  logic         ring_in_valid = 1'b0;
  logic [45:0]  ring_in_frame = 'x;
  logic         ring_out_valid;
  logic [45:0]  ring_out_frame;
  logic [42:0]  scan_out;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(43'b0),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  int errors = 0;
  longint cycle = 0;
  longint core_checks = 0;
  longint ring_checks = 0;
  int label_beats = 0;
  int tiles_done = 0;
  int ring_frames = 0;

  function automatic void report(string message);
    errors++;
    $display("ERROR time=%0.3f ns cycle=%0d: %s", $realtime, cycle, message);
  endfunction

  // the first unknown cycle of each port is printed, and the count at the end
  string  port_names[7] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tkeep", "m_axis_tlast", "m_axis_tdest", "ring_out_valid",
                            "s_axis_dest_ready"};
  longint unknown_cycles[7];
  longint first_unknown[7];

  function automatic void check_port(int port, bit unknown, string value);
    if (unknown) begin
      if (unknown_cycles[port] == 0) begin
        first_unknown[port] = cycle;
        report($sformatf("%s is %s", port_names[port], value));
      end
      unknown_cycles[port]++;
    end
  endfunction

  // control outputs, in every cycle once reset has ended
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      core_checks++;
      check_port(0, $isunknown(s_axis_tready), $sformatf("%b", s_axis_tready));
      check_port(1, $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid));
      check_port(2, $isunknown(m_axis_tkeep), $sformatf("%b", m_axis_tkeep));
      check_port(3, $isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast));
      check_port(4, $isunknown(m_axis_tdest), $sformatf("%b", m_axis_tdest));
      check_port(6, $isunknown(s_axis_dest_ready), $sformatf("%b", s_axis_dest_ready));
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        label_beats++;
        tiles_done += m_axis_tlast === 1'b1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      ring_checks++;
      check_port(5, $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
      ring_frames += ring_out_valid === 1'b1;
    end
  end

  // egress: ready in three cycles of four
  always @(negedge clk) begin
    m_axis_tready <= rst_n === 1'b1 && cycle % 4 != 3;
  end

  // ingress: one tile of ten points to each of two sensors, unused data left unknown
  logic [255:0] beats[3];
  logic [31:0] keeps[3] = '{32'h0101_0101, 32'h0101_0001, 32'h0001_0101};
  int sensors[2] = '{2, 6};
  int next_beat = -1;
  logic taken = 1'b0;

  initial begin
    for (int p = 0; p < 12; p++) begin
      beats[p / 4][64 * (p % 4) +: 64] = {16'bx, 16'(p % 3), 16'(5 * (p % 4)), 16'(3 * p)};
    end
  end

  always @(posedge clk) begin
    taken <= s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
  end

  // a beat is held until it is taken
  always @(negedge clk) begin
    if (s_axis_tvalid !== 1'b1 || taken) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= 'x;
      s_axis_tkeep <= 'x;
      s_axis_tdest <= 'x;
      s_axis_tlast <= 1'bx;
      if (next_beat >= 0 && next_beat < 6) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beats[next_beat % 3];
        s_axis_tkeep <= keeps[next_beat % 3];
        s_axis_tdest <= 3'(sensors[next_beat / 3]);
        s_axis_tlast <= next_beat % 3 == 2;
        next_beat++;
      end
    end
  end

  // ring: ID reads of the top and of two slices
  task automatic ring_read(int node);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_frame <= {2'd0, 4'(node), 8'h00, 32'h0};
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_frame <= 'x;
    repeat (14) @(negedge ring_clk);
  endtask

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    fork
      begin
        repeat (300) @(posedge clk);
        next_beat = 0;
      end
      begin
        ring_read(8);
        ring_read(2);
        ring_read(6);
      end
    join

    while (tiles_done < 2 && cycle < LIMIT_CYCLES) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    if (tiles_done != 2 || label_beats != 4) begin
      report($sformatf("%0d tiles and %0d label beats seen, expected 2 and 4", tiles_done, label_beats));
    end
    if (ring_frames != 3) begin
      report($sformatf("%0d ring frames seen, expected 3", ring_frames));
    end
    foreach (port_names[k]) begin
      if (unknown_cycles[k] > 0) begin
        $display("%s unknown in %0d cycles, first in cycle %0d", port_names[k], unknown_cycles[k], first_unknown[k]);
      end
    end
    $display("%0d core and %0d ring cycles checked, %0d label beats, %0d ring frames", core_checks, ring_checks,
             label_beats, ring_frames);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
