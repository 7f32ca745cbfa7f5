module pcc_hist_rmw_ref (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        forget,
  input  logic        req_valid,
  input  logic        req_read,
  input  logic [6:0]  req_addr,
  input  logic [1:0]  req_field,
  input  logic        wr_valid,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,

  output logic        result_valid,
  output logic [63:0] result_word,
  output logic [15:0] result_field,

  output logic        hist_ren,
  output logic [6:0]  hist_raddr,
  input  logic [63:0] hist_rdata,
  output logic        hist_wen,
  output logic [6:0]  hist_waddr,
  output logic [63:0] hist_wdata,
  output logic [63:0] hist_wmask
);

  // Every access takes effect at the clock edge that ends its request cycle,
  // in this order: forget, direct write, request. The pins then show the
  // direct write one cycle later and the request's result and write two
  // cycles later, as the pipeline does.

  logic [63:0] words [128];
  logic        written [64];

  logic        result_valid_1;
  logic [63:0] result_word_1;
  logic [15:0] result_field_1;
  logic        write_valid_1;
  logic [6:0]  write_addr_1;
  logic [63:0] write_word_1;
  logic        write_valid_2;
  logic [6:0]  write_addr_2;
  logic [63:0] write_word_2;

  // the model keeps its own copy of the words
  logic        unused_rdata;
  assign unused_rdata = ^hist_rdata;

  function automatic logic [63:0] view(input logic [6:0] addr);
    if (!addr[6] && !written[addr[5:0]]) begin
      return 64'd0;
    end
    return words[addr];
  endfunction

  assign hist_ren = req_valid;
  assign hist_raddr = req_valid ? req_addr : 7'd0;

  // the state is updated in program order within the edge
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic        write_now;
    logic [6:0]  write_addr_now;
    logic [63:0] write_word_now;

    write_now = 1'b0;
    write_addr_now = 7'd0;
    write_word_now = 64'd0;

    if (!rst_n || forget) begin
      for (int i = 0; i < 64; i++) begin
        written[i] = 1'b0;
      end
    end

    if (rst_n && wr_valid) begin
      words[wr_addr] = wr_data;
      if (!wr_addr[6]) begin
        written[wr_addr[5:0]] = 1'b1;
      end
      write_now = 1'b1;
      write_addr_now = wr_addr;
      write_word_now = wr_data;
    end

    old_word = view(req_addr);
    new_word = old_word;
    new_word[16*req_field +: 16] = old_word[16*req_field +: 16] + 16'd1;
    if (rst_n && req_valid && !req_read) begin
      words[req_addr] = new_word;
      if (!req_addr[6]) begin
        written[req_addr[5:0]] = 1'b1;
      end
    end

    // result and increment write two cycles on
    result_valid_1 <= rst_n && req_valid;
    result_word_1 <= old_word;
    result_field_1 <= old_word[16*req_field +: 16];
    result_valid <= rst_n && result_valid_1;
    result_word <= result_word_1;
    result_field <= result_field_1;

    write_valid_1 <= rst_n && req_valid && !req_read;
    write_addr_1 <= req_addr;
    write_word_1 <= new_word;

    // direct write one cycle on
    write_valid_2 <= rst_n && (write_valid_1 || write_now);
    write_addr_2 <= write_valid_1 ? write_addr_1 : write_addr_now;
    write_word_2 <= write_valid_1 ? write_word_1 : write_word_now;
  end
  /* verilator lint_on BLKSEQ */

  assign hist_wen = write_valid_2;
  assign hist_waddr = write_valid_2 ? write_addr_2 : 7'd0;
  assign hist_wdata = write_valid_2 ? write_word_2 : 64'd0;
  assign hist_wmask = {64{write_valid_2}};

endmodule
