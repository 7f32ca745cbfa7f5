module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
  logic        known;
  int unsigned read_count;
  int unsigned write_count;
  realtime     last_read_time;

  // masked write replaces the selected bits
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the address being written returns X
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else begin
      rdata_out <= 'x;
    end
  end

  // access counts and checks
  initial begin
    known = 1'b0;
    read_count = 0;
    write_count = 0;
    last_read_time = -1.0;
  end

  always @(posedge rclk) begin
    if (!$isunknown({ren_in, wen_in})) begin
      known <= 1'b1;
    end
    assert (!known || !$isunknown({ren_in, wen_in}))
      else $error("%m: ren_in or wen_in unknown");
    if (ren_in === 1'b1) begin
      assert ($realtime != last_read_time)
        else $error("%m: second read in one cycle");
      assert (!$isunknown(raddr_in))
        else $error("%m: read with unknown address");
      last_read_time <= $realtime;
      read_count <= read_count + 1;
    end
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      write_count <= write_count + 1;
      assert (!$isunknown({waddr_in, wmask_in}))
        else $error("%m: write with unknown address or mask");
    end
  end

endmodule
