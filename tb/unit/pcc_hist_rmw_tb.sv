module pcc_hist_rmw_tb;

  logic        clk;
  logic        rst_n;
  logic        forget;
  logic        req_valid;
  logic        req_read;
  logic [6:0]  req_addr;
  logic [1:0]  req_field;
  logic        wr_valid;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;

  logic        result_valid;
  logic [63:0] result_word;
  logic [15:0] result_field;
  logic        hist_ren;
  logic [6:0]  hist_raddr;
  logic [63:0] hist_rdata;
  logic        hist_wen;
  logic [6:0]  hist_waddr;
  logic [63:0] hist_wdata;
  logic [63:0] hist_wmask;

  logic        ref_result_valid;
  logic [63:0] ref_result_word;
  logic [15:0] ref_result_field;
  logic        ref_ren;
  logic [6:0]  ref_raddr;
  logic        ref_wen;
  logic [6:0]  ref_waddr;
  logic [63:0] ref_wdata;
  logic [63:0] ref_wmask;

  int          errors;
  int          checks;
  int          forwards;
  logic        last_increment;

  pcc_hist_rmw dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .forget       (forget),
    .req_valid    (req_valid),
    .req_read     (req_read),
    .req_addr     (req_addr),
    .req_field    (req_field),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .result_valid (result_valid),
    .result_word  (result_word),
    .result_field (result_field),
    .hist_ren     (hist_ren),
    .hist_raddr   (hist_raddr),
    .hist_rdata   (hist_rdata),
    .hist_wen     (hist_wen),
    .hist_waddr   (hist_waddr),
    .hist_wdata   (hist_wdata),
    .hist_wmask   (hist_wmask)
  );

  fakeregfile_128x64 u_rf (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (hist_ren),
    .raddr_in  (hist_raddr),
    .rdata_out (hist_rdata),
    .wen_in    (hist_wen),
    .waddr_in  (hist_waddr),
    .wdata_in  (hist_wdata),
    .wmask_in  (hist_wmask)
  );

  pcc_hist_rmw_ref u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .forget       (forget),
    .req_valid    (req_valid),
    .req_read     (req_read),
    .req_addr     (req_addr),
    .req_field    (req_field),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .result_valid (ref_result_valid),
    .result_word  (ref_result_word),
    .result_field (ref_result_field),
    .hist_ren     (ref_ren),
    .hist_raddr   (ref_raddr),
    .hist_rdata   (hist_rdata),
    .hist_wen     (ref_wen),
    .hist_waddr   (ref_waddr),
    .hist_wdata   (ref_wdata),
    .hist_wmask   (ref_wmask)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // cycle by cycle comparison
  always @(posedge clk) begin
    if (rst_n) begin
      checks <= checks + 1;
      if (result_valid !== ref_result_valid
          || hist_ren !== ref_ren || hist_raddr !== ref_raddr
          || hist_wen !== ref_wen || hist_waddr !== ref_waddr
          || hist_wdata !== ref_wdata || hist_wmask !== ref_wmask) begin
        errors <= errors + 1;
        $display("MISMATCH pins at %0t: wen %b/%b waddr %h/%h wdata %h/%h", $time,
                 hist_wen, ref_wen, hist_waddr, ref_waddr, hist_wdata, ref_wdata);
      end
      if (ref_result_valid && (result_word !== ref_result_word || result_field !== ref_result_field)) begin
        errors <= errors + 1;
        $display("MISMATCH result at %0t: word %h/%h field %h/%h", $time,
                 result_word, ref_result_word, result_field, ref_result_field);
      end
      if (dut.d_valid && (dut.forward_w || dut.forward_h)) begin
        forwards <= forwards + 1;
      end
    end
  end

  task automatic idle();
    req_valid = 1'b0;
    req_read = 1'b0;
    req_addr = 7'd0;
    req_field = 2'd0;
    wr_valid = 1'b0;
    wr_addr = 7'd0;
    wr_data = 64'd0;
    forget = 1'b0;
  endtask

  task automatic step();
    last_increment = req_valid && !req_read;
    @(negedge clk);
    idle();
  endtask

  // one random request; a direct write only where no increment enters the write stage
  task automatic random_cycle(input int addr_span, input int fixed_addr, input int read_pct, input int write_pct);
    if ($urandom_range(99) < 85) begin
      req_valid = 1'b1;
      req_read = $urandom_range(99) < read_pct;
      req_addr = (fixed_addr >= 0) ? 7'(fixed_addr) : 7'($urandom_range(addr_span - 1));
      req_field = (fixed_addr >= 0) ? 2'd1 : 2'($urandom_range(3));
    end
    if (!last_increment && $urandom_range(99) < write_pct) begin
      wr_valid = 1'b1;
      wr_addr = 7'($urandom_range(addr_span - 1));
      wr_data = {$urandom, $urandom};
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
    forwards = 0;
    last_increment = 1'b0;
    idle();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // fill every word
    for (int a = 0; a < 128; a++) begin
      wr_valid = 1'b1;
      wr_addr = 7'(a);
      wr_data = {$urandom, $urandom};
      step();
    end

    // random increments and reads over the whole file
    repeat (3000) begin
      random_cycle(128, -1, 20, 0);
      step();
    end

    // one bucket, back to back
    repeat (600) begin
      random_cycle(128, 5, 0, 0);
      step();
    end

    // few words, with reads and direct writes among the increments
    repeat (3000) begin
      random_cycle(3, -1, 30, 25);
      step();
    end

    // forget, then count into low words
    repeat (3) step();
    forget = 1'b1;
    step();
    repeat (2000) begin
      random_cycle(64, -1, 10, 5);
      step();
    end
    repeat (3) step();
    forget = 1'b1;
    random_cycle(4, -1, 0, 0);
    step();
    repeat (1000) begin
      random_cycle(4, -1, 10, 0);
      step();
    end

    // forget while a high word is being written, as the sort does
    repeat (3) step();
    wr_valid = 1'b1;
    wr_addr = 7'd100;
    wr_data = {$urandom, $urandom};
    step();
    forget = 1'b1;
    wr_valid = 1'b1;
    wr_addr = 7'd101;
    wr_data = {$urandom, $urandom};
    random_cycle(64, -1, 0, 0);
    step();
    repeat (500) begin
      random_cycle(64, -1, 10, 0);
      step();
    end

    // read back every word
    repeat (3) step();
    for (int a = 0; a < 128; a++) begin
      req_valid = 1'b1;
      req_read = 1'b1;
      req_addr = 7'(a);
      step();
    end
    repeat (4) step();

    if (forwards == 0) begin
      errors = errors + 1;
      $display("no forwarding was exercised");
    end
    $display("pcc_hist_rmw_tb: %0d cycles compared, %0d forwarded", checks, forwards);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("pcc_hist_rmw_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
