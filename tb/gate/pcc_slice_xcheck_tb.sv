`timescale 1ns/1ps

module pcc_slice_xcheck_tb;

  localparam real PERIOD_NS = 0.833;
  localparam real RESET_NS = 100.0;
  localparam int LIMIT_CYCLES = 6000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [191:0] in_point = 'x;
  logic [3:0]   in_keep = 'x;
  logic         in_last = 1'bx;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_label;
  logic [7:0]   out_keep;
  logic         out_last;
  logic         ring_in_valid = 1'b0;
  logic [45:0]  ring_in_frame = 'x;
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
  string  port_names[5] = '{"in_ready", "out_valid", "out_keep", "out_last", "ring_out_valid"};
  longint unknown_cycles[5];
  longint first_unknown[5];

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
      check_port(0, $isunknown(in_ready), $sformatf("%b", in_ready));
      check_port(1, $isunknown(out_valid), $sformatf("%b", out_valid));
      check_port(2, $isunknown(out_keep), $sformatf("%b", out_keep));
      check_port(3, $isunknown(out_last), $sformatf("%b", out_last));
      if (out_valid === 1'b1) begin
        label_beats++;
        tiles_done += out_last === 1'b1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      ring_checks++;
      check_port(4, $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
      ring_frames += ring_out_valid === 1'b1;
    end
  end

  // label link: ready in three cycles of four
  always @(negedge clk) begin
    out_ready <= rst_n === 1'b1 && cycle % 4 != 3;
  end

  // point link: a beat only behind a registered ready, unused data left unknown
  logic [191:0] beats[3];
  logic [3:0] keeps[3] = '{4'b1111, 4'b1011, 4'b0111};
  logic ready_seen = 1'b0;
  int next_beat = -1;

  initial begin
    for (int p = 0; p < 12; p++) begin
      beats[p / 4][48 * (p % 4) +: 48] = {16'(p % 3), 16'(5 * (p % 4)), 16'(3 * p)};
    end
  end

  always @(posedge clk) begin
    ready_seen <= in_ready === 1'b1;
  end

  always @(negedge clk) begin
    in_valid <= 1'b0;
    in_point <= 'x;
    in_keep <= 'x;
    in_last <= 1'bx;
    if (next_beat >= 0 && next_beat < 3 && ready_seen) begin
      in_valid <= 1'b1;
      in_point <= beats[next_beat];
      in_keep <= keeps[next_beat];
      in_last <= next_beat == 2;
      next_beat++;
    end
  end

  // ring: ID reads for every node field, an empty slot behind each
  task automatic ring_read(int node);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_frame <= {2'd0, 4'(node), 8'h00, 32'h0};
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_frame <= 'x;
    repeat (4) @(negedge ring_clk);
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
        for (int node = 0; node < 16; node++) begin
          ring_read(node);
        end
      end
    join

    while (tiles_done == 0 && cycle < LIMIT_CYCLES) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    if (tiles_done != 1 || label_beats != 2) begin
      report($sformatf("%0d tiles and %0d label beats seen, expected 1 and 2", tiles_done, label_beats));
    end
    if (ring_frames == 0) begin
      report("no ring frame seen");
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
