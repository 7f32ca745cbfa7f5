module pcc_run_hash (
  input  logic [23:0] key,
  output logic [7:0]  bucket,
  output logic [5:0]  tag
);

  logic [7:0] x;
  logic [7:0] y;
  logic [7:0] z;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      x[b] = key[3*b];
      y[b] = key[3*b+1];
      z[b] = key[3*b+2];
    end
  end

  // both are linear modulo 256, so a neighbor's hash is the home's plus a constant
  assign bucket = x + (y << 7) + (y << 6) + (y << 1) + y + (z << 4) + z;
  assign tag = y[5:0] + (z[5:0] << 2) + z[5:0];

endmodule
