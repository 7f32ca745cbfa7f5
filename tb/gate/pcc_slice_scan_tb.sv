`timescale 1ns/1ps

module pcc_slice_scan_tb;
  import pcc_scan_pkg::*;

  localparam int CHAINS = 5;

  // both clocks at 100 MHz in shift mode, in phase
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_label;
  logic [7:0]   out_keep;
  logic         out_last;
  logic         ring_out_valid;
  logic [45:0]  ring_out_frame;

  pcc_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_point(192'b0),
    .in_keep(4'b0),
    .in_last(1'b0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_label(out_label),
    .out_keep(out_keep),
    .out_last(out_last),
    .ring_in_valid(1'b0),
    .ring_in_frame(46'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5.0 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  scan_plan plan;
  string table_path;
  int seed = 1;

  initial begin
    plan = new();
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("chains=%s", table_path) || !plan.load(table_path)) begin
      $display("SCAN FAIL: no chain table");
      $error("no chain table");
      $finish;
    end
    foreach (plan.chain[c]) begin
      if (plan.in_bit[c] >= CHAINS || plan.out_bit[c] >= CHAINS) begin
        $display("SCAN FAIL: chain %0d names a port bit past %0d", plan.chain[c], CHAINS - 1);
        $error("chain table does not fit the ports");
        $finish;
      end
    end
    plan.draw();

    // sample what the last edges shifted out, then present the next bit
    for (int t = 0; t < plan.cycles; t++) begin
      @(negedge clk);
      foreach (plan.chain[c]) begin
        plan.compare(c, t, scan_out[plan.out_bit[c]]);
        scan_in[plan.in_bit[c]] = plan.scan_bit(c, t);
      end
    end

    if (plan.summary() == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts", plan.chain.size(), plan.cycles);
    end else begin
      $display("SCAN FAIL");
      $error("scan chains do not shift as reported");
    end
    $finish;
  end

endmodule
