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
  logic [3:0][33:0]  partial;
  logic              inside_limit;

  // three rows to two; every row stays below the sum of squares, so no carry is lost
  function automatic logic [1:0][35:0] compress(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // carry-save tree, taking rows from the front and adding results at the back
  function automatic logic [3:0][33:0] reduce(input logic [47:0][33:0] rows);
    logic [135:0][35:0] queue;
    for (int r = 0; r < 48; r++) begin
      queue[r] = {2'b0, rows[r]};
    end
    for (int k = 0; k < 44; k++) begin
      logic [1:0][35:0] pair;
      pair = compress(queue[3*k], queue[3*k+1], queue[3*k+2]);
      queue[48+2*k] = pair[0];
      queue[49+2*k] = pair[1];
    end
    return {queue[135][33:0], queue[134][33:0], queue[133][33:0], queue[132][33:0]};
  endfunction

  // a + b + carry_in by a parallel prefix, returned as {carry out, sum}, since a
  // ripple carry chain does not fit in a cycle
  function automatic logic [35:0] prefix_sum(input logic [34:0] a, input logic [34:0] b, input logic carry_in);
    logic [34:0] generate_bit;
    logic [34:0] propagate_bit;
    logic [34:0] half;
    generate_bit = a & b;
    propagate_bit = a ^ b;
    half = propagate_bit;
    generate_bit[0] = generate_bit[0] | (propagate_bit[0] & carry_in);
    for (int k = 0; k < 6; k++) begin
      for (int i = 34; i >= 0; i--) begin
        if (((i >> k) & 1) == 1) begin
          logic [5:0] j;
          j = 6'(((i >> k) << k) - 1);
          generate_bit[i] = generate_bit[i] | (propagate_bit[i] & generate_bit[j]);
          propagate_bit[i] = propagate_bit[i] & propagate_bit[j];
        end
      end
    end
    return {generate_bit[34], half ^ {generate_bit[33:0], carry_in}};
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
      logic [16:0] forward;
      logic [15:0] backward;
      forward = 17'(prefix_sum(35'($signed(point[16*a +: 16])), ~35'($signed(home[16*a +: 16])), 1'b1));
      backward = 16'(prefix_sum(35'(home[16*a +: 16]), ~35'(point[16*a +: 16]), 1'b1));
      distance[a] <= forward[16] ? backward : forward[15:0];
    end
  end

  // sum of squares as four rows: row i of an axis is d[i] * (2^2i + 2^(2i+2) * (d >> (i+1)))
  always_ff @(posedge clk) begin
    logic [47:0][33:0] rows;
    for (int a = 0; a < 3; a++) begin
      for (int i = 0; i < 16; i++) begin
        logic [33:0] upper;
        upper = 34'(distance[a] >> (i + 1));
        rows[16*a+i] = distance[a][i] ? ((upper << (2 * i + 2)) | (34'd1 << (2 * i))) : '0;
      end
    end
    partial <= reduce(rows);
  end

  // threshold minus the four rows, in 36 bits, is not negative
  always_ff @(posedge clk) begin
    logic [1:0][35:0] first;
    logic [1:0][35:0] second;
    logic [1:0][35:0] third;
    logic [1:0][35:0] last;
    logic             carry;
    first = compress({2'b0, threshold}, ~{2'b0, partial[0]}, ~{2'b0, partial[1]});
    second = compress(~{2'b0, partial[2]}, ~{2'b0, partial[3]}, 36'd4);
    third = compress(first[0], first[1], second[0]);
    last = compress(third[0], third[1], second[1]);
    carry = 1'(prefix_sum(last[0][34:0], last[1][34:0], 1'b0) >> 35);
    inside_limit <= !(last[0][35] ^ last[1][35] ^ carry);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close <= 1'b0;
    end else begin
      close <= valid[2] && inside_limit;
    end
  end

endmodule
