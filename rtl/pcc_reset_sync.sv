module pcc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // asserted at once, released two edges after the raw reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test mode hands the raw reset to the logic. An OR and not a mux, because stage2 is
  // low whenever rst_n is, and a mux's consensus term would pass the raw reset in function.
  assign sync_rst_n = stage2 | (test_mode & rst_n);

endmodule
