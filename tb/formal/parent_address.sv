module parent_address (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata
);

  logic [31:0] plain [256];
  logic [31:0] swapped [256];
  logic [31:0] plain_rdata;
  logic [31:0] swapped_rdata;
  logic        read_back;
  logic [7:0]  read_addr;

  // the word at one free address stands for all of them
  (* anyconst *) logic [7:0] watched;
  logic first = 1'b1;

  // the macro's port: a write leaves the read data undefined, so only reads are compared
  always_ff @(posedge clk) begin
    if (ce && we) begin
      plain[addr] <= wdata;
      swapped[addr ^ 8'h80] <= wdata;
    end
    if (ce && !we) begin
      plain_rdata <= plain[addr];
      swapped_rdata <= swapped[addr ^ 8'h80];
    end
    first <= 1'b0;
    read_back <= ce && !we;
    read_addr <= addr;
  end

  always @(*) begin
    if (first) begin
      assume (plain[watched] == swapped[watched ^ 8'h80]);
      assume (!read_back);
    end
    assert (plain[watched] == swapped[watched ^ 8'h80]);
    if (read_back && read_addr == watched) begin
      assert (plain_rdata == swapped_rdata);
    end
  end

endmodule
