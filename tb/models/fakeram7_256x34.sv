module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic [33:0] mem [256];
  logic        known;

  // a write replaces the word, and the data out after it is undefined
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // controls known from the first clean cycle on
  initial known = 1'b0;

  always @(posedge clk) begin
    if (!$isunknown(ce_in)) begin
      known <= 1'b1;
    end
    assert (!known || !$isunknown(ce_in))
      else $error("%m: ce_in unknown");
    if (ce_in === 1'b1) begin
      assert (!$isunknown({we_in, addr_in}))
        else $error("%m: access with unknown we_in or addr_in");
    end
  end

endmodule
