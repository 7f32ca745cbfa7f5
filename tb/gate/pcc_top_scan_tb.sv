`timescale 1ns/1ps

module pcc_top_scan_tb;
  import pcc_scan_pkg::*;

  localparam int CHAINS = 43;

  // both clocks at 100 MHz in shift mode, in phase
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic         s_axis_tready;
  logic [7:0]   s_axis_dest_ready;
  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic [2:0]   m_axis_tdest;
  logic         m_axis_tlast;
  logic         ring_out_valid;
  logic [45:0]  ring_out_frame;

  pcc_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_dest_ready(s_axis_dest_ready),
    .s_axis_tdata(256'b0),
    .s_axis_tkeep(32'b0),
    .s_axis_tdest(3'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tlast(m_axis_tlast),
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
