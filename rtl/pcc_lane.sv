module pcc_lane
  import pcc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [POINT_W-1:0]      home,
  input  logic [POINT_W-1:0]      point,
  input  logic [THRESHOLD_W-1:0]  threshold,
  output logic                    close
);

  logic [2:0]        valid;
  logic [2:0][15:0]  distance;
  logic [2:0][33:0]  square_sum;
  logic [2:0][33:0]  square_carry;
  logic [33:0]       total;

  // three rows to two; every row is taken modulo 2^34, which the total never reaches
  function automatic logic [1:0][33:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // carry-save tree over 16 rows, taking rows from the front and adding results at the back
  function automatic logic [1:0][33:0] reduce16(input logic [15:0][33:0] rows);
    logic [43:0][33:0] queue;
    for (int r = 0; r < 16; r++) begin
      queue[r] = rows[r];
    end
    for (int k = 0; k < 14; k++) begin
      logic [1:0][33:0] pair;
      pair = compress(queue[3*k], queue[3*k+1], queue[3*k+2]);
      queue[16+2*k] = pair[0];
      queue[17+2*k] = pair[1];
    end
    return {queue[43], queue[42]};
  endfunction

  function automatic logic [1:0][33:0] reduce6(input logic [5:0][33:0] rows);
    logic [13:0][33:0] queue;
    for (int r = 0; r < 6; r++) begin
      queue[r] = rows[r];
    end
    for (int k = 0; k < 4; k++) begin
      logic [1:0][33:0] pair;
      pair = compress(queue[3*k], queue[3*k+1], queue[3*k+2]);
      queue[6+2*k] = pair[0];
      queue[7+2*k] = pair[1];
    end
    return {queue[13], queue[12]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], in_valid};
    end
  end

  // absolute difference per axis
  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      logic signed [16:0] forward;
      logic        [15:0] backward;
      forward = $signed({point[16*a+15], point[16*a +: 16]}) - $signed({home[16*a+15], home[16*a +: 16]});
      backward = home[16*a +: 16] - point[16*a +: 16];
      distance[a] <= forward[16] ? backward : forward[15:0];
    end
  end

  // square in carry-save form: row i is d[i] * (2^2i + 2^(2i+2) * (d >> (i+1)))
  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      logic [15:0][33:0] rows;
      logic [1:0][33:0]  pair;
      for (int i = 0; i < 16; i++) begin
        logic [33:0] upper;
        upper = 34'(distance[a] >> (i + 1));
        rows[i] = distance[a][i] ? ((upper << (2 * i + 2)) | (34'd1 << (2 * i))) : '0;
      end
      pair = reduce16(rows);
      square_sum[a] <= pair[0];
      square_carry[a] <= pair[1];
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0][33:0] rows;
    logic [1:0][33:0] pair;
    for (int a = 0; a < 3; a++) begin
      rows[2*a] = square_sum[a];
      rows[2*a+1] = square_carry[a];
    end
    pair = reduce6(rows);
    total <= pair[0] + pair[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close <= 1'b0;
    end else begin
      close <= valid[2] && total <= threshold;
    end
  end

endmodule
