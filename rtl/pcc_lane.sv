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
  logic [2:0][15:0]  high_square;
  logic [2:0][15:0]  mixed_product;
  logic [2:0][15:0]  low_square;
  logic [2:0][32:0]  square;
  logic [34:0]       total;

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

  // byte products, d*d = hh<<16 + 2*hl<<8 + ll
  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      high_square[a] <= distance[a][15:8] * distance[a][15:8];
      mixed_product[a] <= distance[a][15:8] * distance[a][7:0];
      low_square[a] <= distance[a][7:0] * distance[a][7:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      square[a] <= {1'b0, high_square[a], low_square[a]} + {8'b0, mixed_product[a], 9'b0};
    end
  end

  assign total = {2'b0, square[0]} + {2'b0, square[1]} + {2'b0, square[2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close <= 1'b0;
    end else begin
      close <= valid[2] && total <= {1'b0, threshold};
    end
  end

endmodule
