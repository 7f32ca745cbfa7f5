module pcc_lane_tb;

  import pcc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                   in_valid = 1'b0;
  logic [POINT_W-1:0]     home = '0;
  logic [POINT_W-1:0]     point = '0;
  logic [THRESHOLD_W-1:0] threshold = '0;
  logic                   close;

  pcc_lane u_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .home      (home),
    .point     (point),
    .threshold (threshold),
    .close     (close)
  );

  int    errors = 0;
  int    checks = 0;
  bit    expected [$];
  bit    issued [$];

  function automatic longint square_distance(logic [POINT_W-1:0] a, logic [POINT_W-1:0] b);
    longint sum = 0;
    for (int axis = 0; axis < 3; axis++) begin
      longint d = longint'($signed(a[16*axis +: 16])) - longint'($signed(b[16*axis +: 16]));
      sum += d * d;
    end
    return sum;
  endfunction

  function automatic logic [15:0] coordinate(int kind);
    case (kind)
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'hffff;
      default: return 16'($urandom);
    endcase
  endfunction

  // four cycles from input to close
  always @(posedge clk) begin
    if (rst_n) begin
      issued.push_back(in_valid);
      if (issued.size() > 4) begin
        bit was_valid;
        bit want;
        was_valid = issued.pop_front();
        want = 1'b0;
        if (was_valid) begin
          want = expected.pop_front();
        end
        checks++;
        if (close !== want) begin
          $error("close %b, expected %b", close, want);
          errors++;
        end
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    // the threshold is held for a block of points, as it is for a tile
    for (int block = 0; block < 400; block++) begin
      logic [POINT_W-1:0] first_home;
      logic [POINT_W-1:0] first_point;
      longint first_distance;
      for (int axis = 0; axis < 3; axis++) begin
        first_home[16*axis +: 16] = coordinate($urandom_range(0, 7));
        first_point[16*axis +: 16] = coordinate($urandom_range(0, 7));
      end
      first_distance = square_distance(first_home, first_point);
      case ($urandom_range(0, 3))
        0: threshold = THRESHOLD_W'(first_distance);
        1: threshold = (first_distance == 0) ? '0 : THRESHOLD_W'(first_distance - 1);
        2: threshold = '1;
        default: threshold = THRESHOLD_W'({$urandom, $urandom}) >> $urandom_range(0, 30);
      endcase
      for (int n = 0; n < 50; n++) begin
        logic [POINT_W-1:0] a;
        logic [POINT_W-1:0] b;
        if (n % 5 == 0) begin
          a = first_home;
          b = first_point;
        end else begin
          for (int axis = 0; axis < 3; axis++) begin
            a[16*axis +: 16] = coordinate($urandom_range(0, 7));
            b[16*axis +: 16] = coordinate($urandom_range(0, 7));
          end
          if (n % 3 == 0) begin
            b = a + POINT_W'($urandom_range(0, 255));
          end
        end
        @(negedge clk);
        in_valid = ($urandom_range(0, 4) != 0);
        home = a;
        point = b;
        if (in_valid) begin
          expected.push_back(square_distance(a, b) <= longint'(threshold));
        end
      end
      @(negedge clk);
      in_valid = 1'b0;
      repeat (5) @(negedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (8) @(posedge clk);
    if (errors == 0 && checks > 20000) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
