module pcc_ring_node #(
  parameter int LANES = 8
) (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ring_in_valid,
  input  logic [45:0]  ring_in_frame,
  output logic         ring_out_valid,
  output logic [45:0]  ring_out_frame,

  output logic         ring_pending,

  input  logic         tile_start,
  output logic [3:0]   cfg_shift,
  output logic [33:0]  cfg_threshold,

  input  logic [3:0]   status_phase,
  input  logic         status_tile_held,
  input  logic         status_dropped,
  input  logic [7:0]   status_dropped_count,
  input  logic [31:0]  status_tiles,
  input  logic [31:0]  status_tile_cycles
);

endmodule
