module pcc_hist_rmw (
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

  // read stage
  logic        d_valid;
  logic        d_read;
  logic [6:0]  d_addr;
  logic [1:0]  d_field;

  // write stage and the word written one cycle earlier
  logic        w_valid;
  logic [6:0]  w_addr;
  logic [63:0] w_word;
  logic        h_valid;
  logic [6:0]  h_addr;
  logic [63:0] h_word;

  // words 0 to 63 written since the last forget
  logic [63:0] written;

  logic        forward_w;
  logic        forward_h;
  logic        stored;
  logic [63:0] base;
  logic [63:0] bumped;
  logic        d_increment;

  assign hist_ren = req_valid;
  assign hist_raddr = req_valid ? req_addr : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_read <= req_read;
    d_addr <= req_addr;
    d_field <= req_field;
  end

  // newest copy of the word
  // The register file returns X for a word read while it is written, and the
  // word written in the current cycle is not stored yet, so both are forwarded.
  assign forward_w = w_valid && (w_addr == d_addr);
  assign forward_h = h_valid && (h_addr == d_addr);
  assign stored = d_addr[6] || written[d_addr[5:0]];

  always_comb begin
    if (forward_w) begin
      base = w_word;
    end else if (forward_h) begin
      base = h_word;
    end else if (stored) begin
      base = hist_rdata;
    end else begin
      base = '0;
    end
  end

  // increment one field
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      if (d_field == 2'(f)) begin
        bumped[16*f +: 16] = base[16*f +: 16] + 16'd1;
      end else begin
        bumped[16*f +: 16] = base[16*f +: 16];
      end
    end
  end

  assign d_increment = d_valid && !d_read;

  // result two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_word <= base;
    result_field <= base[16*d_field +: 16];
  end

  // write stage takes an increment or a direct write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      h_valid <= 1'b0;
    end else begin
      w_valid <= d_increment || wr_valid;
      h_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d_increment) begin
      w_addr <= d_addr;
      w_word <= bumped;
    end else begin
      w_addr <= wr_addr;
      w_word <= wr_data;
    end
    h_addr <= w_addr;
    h_word <= w_word;
  end

  assign hist_wen = w_valid;
  assign hist_waddr = w_valid ? w_addr : 7'd0;
  assign hist_wdata = w_valid ? w_word : 64'd0;
  assign hist_wmask = {64{w_valid}};

  // written flags
  always_ff @(posedge clk) begin
    if (!rst_n || forget) begin
      written <= '0;
    end else if (w_valid && !w_addr[6]) begin
      written[w_addr[5:0]] <= 1'b1;
    end
  end

  // checks wait for the first core reset, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // usage rules
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(wr_valid && d_increment))
        else $error("%m: direct write meets an increment in the write stage");
      assert (!(forget && (d_valid || (w_valid && !w_addr[6]))))
        else $error("%m: forget while a low word is in flight");
    end
  end

endmodule
