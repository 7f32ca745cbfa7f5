module pcc_sort
  import pcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          tile_start,
  input  logic [1:0]                    count_valid,
  input  logic [1:0][7:0]               count_bucket,

  input  logic                          start,
  input  logic [COUNT_W-1:0]            point_count,
  input  logic [2:0][7:0]               cell_move,
  output logic                          done,
  output logic                          keys_in_a,

  output logic [1:0]                    key_a_ce,
  output logic [1:0]                    key_a_we,
  output logic [1:0][7:0]               key_a_addr,
  output logic [1:0][KEY_WORD_W-1:0]    key_a_wdata,
  input  logic [1:0][KEY_WORD_W-1:0]    key_a_rdata,

  output logic [1:0]                    key_b_ce,
  output logic [1:0]                    key_b_we,
  output logic [1:0][7:0]               key_b_addr,
  output logic [1:0][KEY_WORD_W-1:0]    key_b_wdata,
  input  logic [1:0][KEY_WORD_W-1:0]    key_b_rdata,

  output logic [1:0]                    hist_ren,
  output logic [1:0][HIST_ADDR_W-1:0]   hist_raddr,
  input  logic [1:0][HIST_WORD_W-1:0]   hist_rdata,
  output logic [1:0]                    hist_wen,
  output logic [1:0][HIST_ADDR_W-1:0]   hist_waddr,
  output logic [1:0][HIST_WORD_W-1:0]   hist_wdata,
  output logic [1:0][HIST_WORD_W-1:0]   hist_wmask
);

  typedef enum logic [1:0] {
    IDLE,
    PREFIX,
    SCATTER,
    CLEAR
  } state_t;

  state_t               state;
  logic [1:0]           pass;
  logic [COUNT_W:0]     step;
  logic [COUNT_W-1:0]   points;
  logic                 last_step;
  logic                 skip;
  logic                 single;
  logic                 single_now;
  logic [7:0]           previous_digit;
  logic                 digit_seen;
  logic [COUNT_W:0]     clear_step;

  // register file requests
  logic [1:0]           forget;
  logic [1:0]           req_valid;
  logic [1:0]           req_read;
  logic [1:0][6:0]      req_addr;
  logic [1:0][1:0]      req_field;
  logic [1:0]           wr_valid;
  logic [1:0][6:0]      wr_addr;
  logic [1:0][63:0]     wr_data;
  logic [1:0]           result_valid;
  logic [1:0][63:0]     result_word;
  logic [1:0][15:0]     result_field;

  // prefix sum pipeline
  logic                 p1_valid;
  logic [1:0]           p1_pass;
  logic [5:0]           p1_word;
  logic                 p2_valid;
  logic [1:0]           p2_pass;
  logic [5:0]           p2_word;
  logic                 a_valid;
  logic [1:0]           a_pass;
  logic [5:0]           a_word;
  logic [3:0][COUNT_W-1:0] a_count;
  logic                 b_valid;
  logic [1:0]           b_pass;
  logic [5:0]           b_word;
  logic [3:0][COUNT_W-1:0] b_before;
  logic [COUNT_W-1:0]   b_total;
  logic [COUNT_W-1:0]   running;
  logic [63:0]          offsets;
  logic [3:0][COUNT_W-1:0] count;

  // scatter pipeline
  logic                 k1_valid;
  logic                 k1_bank;
  logic                 k1_from_b;
  logic [1:0]           k1_pass;
  logic                 k2_valid;
  logic [1:0]           k2_pass;
  logic                 k2_from_b;
  logic [KEY_WORD_W-1:0] k2_word;
  logic [KEY_WORD_W-1:0] k2_moved;
  logic                 k3_valid;
  logic                 k3_rf;
  logic                 k3_to_b;
  logic [KEY_WORD_W-1:0] k3_word;
  logic                 k4_valid;
  logic                 k4_rf;
  logic                 k4_to_b;
  logic [KEY_WORD_W-1:0] k4_word;
  logic                 k5_valid;
  logic                 k5_to_b;
  logic [INDEX_W-1:0]   k5_position;
  logic [KEY_WORD_W-1:0] k5_word;
  logic [7:0]           scatter_digit;
  logic [7:0]           count_digit;
  logic                 scatter_rf;

  logic                 issue_read;
  logic                 issue_key;
  logic                 tile_started;

  // phase control
  always_comb begin
    last_step = 1'b0;
    case (state)
      PREFIX: last_step = step == (COUNT_W+1)'(64);
      SCATTER: last_step = step == ((COUNT_W+1)'(points) + ((pass == 2'd3) ? (COUNT_W+1)'(2) : (COUNT_W+1)'(1)));
      CLEAR: last_step = step == (skip ? (COUNT_W+1)'(66) : (COUNT_W+1)'(32));
      default: last_step = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= 2'd1;
      step <= '0;
    end else begin
      step <= last_step ? '0 : step + 1'b1;
      case (state)
        IDLE: begin
          step <= '0;
          pass <= 2'd1;
          if (start && point_count != '0) begin
            state <= PREFIX;
          end
        end
        PREFIX: begin
          if (last_step) begin
            state <= SCATTER;
          end
        end
        SCATTER: begin
          if (last_step) begin
            if (pass == 2'd3 || (pass == 2'd2 && single_now)) begin
              state <= CLEAR;
            end else begin
              state <= PREFIX;
              pass <= pass + 2'd1;
            end
          end
        end
        CLEAR: begin
          if (last_step) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      points <= point_count;
    end
  end

  // A third digit of one value leaves the order as it is, so the third pass
  // is skipped and the sorted keys stay in key buffer A.
  assign single_now = single && !(k2_valid && k2_pass == 2'd2 && digit_seen && count_digit != previous_digit);

  always_ff @(posedge clk) begin
    if (state == PREFIX && pass == 2'd2) begin
      single <= 1'b1;
      digit_seen <= 1'b0;
    end else if (k2_valid && k2_pass == 2'd2) begin
      single <= single_now;
      digit_seen <= 1'b1;
      previous_digit <= count_digit;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCATTER && last_step) begin
      skip <= pass == 2'd2;
    end
  end

  // an empty tile needs no sort and leaves the register files as they are
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (state == IDLE && start && point_count == '0) || (state == CLEAR && last_step);
    end
  end

  // the flag holds until the next tile starts
  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      keys_in_a <= 1'b0;
    end else if (state == CLEAR && last_step) begin
      keys_in_a <= skip;
    end
  end

  // prefix sum reads
  assign issue_read = (state == PREFIX) && (step < (COUNT_W+1)'(64));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      p1_valid <= issue_read;
      p2_valid <= p1_valid;
      a_valid <= p2_valid;
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_pass <= pass;
    p1_word <= step[5:0];
    p2_pass <= p1_pass;
    p2_word <= p1_word;
    a_pass <= p2_pass;
    a_word <= p2_word;
    b_pass <= a_pass;
    b_word <= a_word;
  end

  // first pass adds the even and odd counts
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      case (p2_pass)
        2'd1: count[f] = result_word[0][16*f +: COUNT_W] + result_word[1][16*f +: COUNT_W];
        2'd2: count[f] = result_word[1][16*f +: COUNT_W];
        default: count[f] = result_word[0][16*f +: COUNT_W];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    a_count <= count;
    b_before[0] <= '0;
    b_before[1] <= a_count[0];
    b_before[2] <= a_count[0] + a_count[1];
    b_before[3] <= a_count[0] + a_count[1] + a_count[2];
    b_total <= (a_count[0] + a_count[1]) + (a_count[2] + a_count[3]);
  end

  always_ff @(posedge clk) begin
    if (issue_read && step == '0) begin
      running <= '0;
    end else if (b_valid) begin
      running <= running + b_total;
    end
  end

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      offsets[16*f +: 16] = 16'(running + b_before[f]);
    end
  end

  // After a skipped pass words 0 to 63 are cleared once the last count of the
  // second pass is written.
  assign clear_step = step - (COUNT_W+1)'(2);

  // offset and clearing writes
  // The third pass keeps buckets 0 to 127 in hist0 and 128 to 255 in hist1,
  // words 0 to 31 each, so that clearing after the last scatter takes 32 cycles.
  always_comb begin
    wr_valid = 2'b00;
    wr_addr = '0;
    wr_data = '0;
    if (b_valid) begin
      wr_valid = 2'b11;
      case (b_pass)
        2'd1: begin
          wr_addr[0] = {1'b0, b_word};
          wr_data[0] = offsets;
          wr_addr[1] = {1'b1, b_word};
        end
        2'd2: begin
          wr_addr[1] = {1'b0, b_word};
          wr_data[1] = offsets;
          wr_addr[0] = {1'b1, b_word};
        end
        default: begin
          if (!b_word[5]) begin
            wr_addr[0] = {1'b0, b_word};
            wr_data[0] = offsets;
            wr_addr[1] = {2'b01, b_word[4:0]};
          end else begin
            wr_addr[1] = {2'b00, b_word[4:0]};
            wr_data[1] = offsets;
            wr_addr[0] = {1'b0, b_word};
          end
        end
      endcase
    end else if (state == CLEAR && !skip && step < (COUNT_W+1)'(32)) begin
      wr_valid = 2'b11;
      wr_addr[0] = {2'b00, step[4:0]};
      wr_addr[1] = {2'b00, step[4:0]};
    end else if (state == CLEAR && skip && step >= (COUNT_W+1)'(2) && step < (COUNT_W+1)'(66)) begin
      wr_valid = 2'b11;
      wr_addr[0] = {1'b0, clear_step[5:0]};
      wr_addr[1] = {1'b0, clear_step[5:0]};
    end
  end

  // scatter reads one key a cycle
  assign issue_key = (state == SCATTER) && (step < (COUNT_W+1)'(points));

  always_comb begin
    key_a_ce = 2'b00;
    key_a_we = 2'b00;
    key_a_addr = '0;
    key_a_wdata = '0;
    key_b_ce = 2'b00;
    key_b_we = 2'b00;
    key_b_addr = '0;
    key_b_wdata = '0;
    if (issue_key) begin
      if (pass == 2'd2) begin
        key_b_ce[step[0]] = 1'b1;
        key_b_addr[step[0]] = step[INDEX_W-1:1];
      end else begin
        key_a_ce[step[0]] = 1'b1;
        key_a_addr[step[0]] = step[INDEX_W-1:1];
      end
    end
    if (k5_valid) begin
      if (k5_to_b) begin
        key_b_ce[k5_position[0]] = 1'b1;
        key_b_we[k5_position[0]] = 1'b1;
        key_b_addr[k5_position[0]] = k5_position[INDEX_W-1:1];
        key_b_wdata[k5_position[0]] = k5_word;
      end else begin
        key_a_ce[k5_position[0]] = 1'b1;
        key_a_we[k5_position[0]] = 1'b1;
        key_a_addr[k5_position[0]] = k5_position[INDEX_W-1:1];
        key_a_wdata[k5_position[0]] = k5_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k1_valid <= 1'b0;
      k2_valid <= 1'b0;
      k3_valid <= 1'b0;
      k4_valid <= 1'b0;
      k5_valid <= 1'b0;
    end else begin
      k1_valid <= issue_key;
      k2_valid <= k1_valid;
      k3_valid <= k2_valid;
      k4_valid <= k3_valid;
      k5_valid <= k4_valid;
    end
  end

  always_ff @(posedge clk) begin
    k1_bank <= step[0];
    k1_from_b <= pass == 2'd2;
    k1_pass <= pass;
    k2_pass <= k1_pass;
    k2_from_b <= k1_from_b;
    k2_word <= k1_from_b ? key_b_rdata[k1_bank] : key_a_rdata[k1_bank];
    k3_word <= k2_moved;
    k3_rf <= scatter_rf;
    k3_to_b <= !k2_from_b;
    k4_word <= k3_word;
    k4_rf <= k3_rf;
    k4_to_b <= k3_to_b;
    k5_word <= k4_word;
    k5_to_b <= k4_to_b;
    k5_position <= result_field[k4_rf][INDEX_W-1:0];
  end

  // the first scatter moves the cells, so its writes and the next counts see moved keys
  always_comb begin
    k2_moved = k2_word;
    if (k2_pass == 2'd1) begin
      k2_moved[INDEX_W +: KEY_W] = moved_key(k2_word[INDEX_W +: KEY_W], cell_move);
    end
  end

  // digits of the key word {0, key, index}
  always_comb begin
    case (k2_pass)
      2'd1: begin
        scatter_digit = k2_moved[INDEX_W +: 8];
        count_digit = k2_moved[INDEX_W+8 +: 8];
        scatter_rf = 1'b0;
      end
      2'd2: begin
        scatter_digit = k2_moved[INDEX_W+8 +: 8];
        count_digit = k2_moved[INDEX_W+16 +: 8];
        scatter_rf = 1'b1;
      end
      default: begin
        scatter_digit = k2_moved[INDEX_W+16 +: 8];
        count_digit = 8'd0;
        scatter_rf = k2_moved[INDEX_W+23];
      end
    endcase
  end

  // requests to the two pipelines
  always_comb begin
    req_valid = 2'b00;
    req_read = 2'b00;
    req_addr = '0;
    req_field = '0;
    if (issue_read) begin
      req_read = 2'b11;
      case (pass)
        2'd1: req_valid = 2'b11;
        2'd2: req_valid = 2'b10;
        default: req_valid = 2'b01;
      endcase
      req_addr[0] = {1'b0, step[5:0]};
      req_addr[1] = {1'b0, step[5:0]};
    end else if (k2_valid) begin
      if (k2_pass == 2'd3) begin
        req_valid[scatter_rf] = 1'b1;
        req_addr[scatter_rf] = {2'b00, scatter_digit[6:2]};
        req_field[scatter_rf] = scatter_digit[1:0];
      end else begin
        req_valid = 2'b11;
        req_addr[scatter_rf] = {1'b0, scatter_digit[7:2]};
        req_field[scatter_rf] = scatter_digit[1:0];
        req_addr[!scatter_rf] = {1'b0, count_digit[7:2]};
        req_field[!scatter_rf] = count_digit[1:0];
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        req_valid[r] = count_valid[r];
        req_addr[r] = {1'b0, count_bucket[r][7:2]};
        req_field[r] = count_bucket[r][1:0];
      end
    end
  end

  // counts of the next digit start from forgotten words
  // The tile's first count comes four cycles after its start, so the forget can wait a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_started <= 1'b0;
    end else begin
      tile_started <= tile_start;
    end
  end

  always_comb begin
    forget[0] = tile_started || (state == SCATTER && pass == 2'd2 && step == '0);
    forget[1] = tile_started || (state == SCATTER && pass == 2'd1 && step == '0);
  end

  for (genvar r = 0; r < 2; r++) begin : g_rmw
    pcc_hist_rmw u_rmw (
      .clk          (clk),
      .rst_n        (rst_n),
      .forget       (forget[r]),
      .req_valid    (req_valid[r]),
      .req_read     (req_read[r]),
      .req_addr     (req_addr[r]),
      .req_field    (req_field[r]),
      .wr_valid     (wr_valid[r]),
      .wr_addr      (wr_addr[r]),
      .wr_data      (wr_data[r]),
      .result_valid (result_valid[r]),
      .result_word  (result_word[r]),
      .result_field (result_field[r]),
      .hist_ren     (hist_ren[r]),
      .hist_raddr   (hist_raddr[r]),
      .hist_rdata   (hist_rdata[r]),
      .hist_wen     (hist_wen[r]),
      .hist_waddr   (hist_waddr[r]),
      .hist_wdata   (hist_wdata[r]),
      .hist_wmask   (hist_wmask[r])
    );
  end

  // checks wait for the first core reset, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(k4_valid && !result_valid[k4_rf]))
        else $error("%m: scatter position missing");
      assert (!(count_valid != 2'b00 && (state != IDLE)))
        else $error("%m: digit count during the sort");
    end
  end

endmodule
