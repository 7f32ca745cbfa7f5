module pcc_run_hash
  import pcc_pkg::*;
(
  input  logic [23:0] key,
  output logic [7:0]  bucket,
  output logic [5:0]  tag
);

  logic [13:0] hash;

  // Every bit folds about ten key bits of all three axes, so cells on a
  // lattice of even or power-of-two steps still spread over both files.
  always_comb begin
    for (int i = 0; i < 14; i++) begin
      hash[i] = ^(key & RUN_HASH_MASK[i]);
    end
  end

  assign bucket = hash[7:0];
  assign tag = hash[13:8];

endmodule
