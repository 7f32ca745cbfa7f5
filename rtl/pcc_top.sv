module pcc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic [2:0]   s_axis_tdest,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic [2:0]   m_axis_tdest,
  output logic         m_axis_tlast,

  input  logic         ring_in_valid,
  input  logic [45:0]  ring_in_frame,
  output logic         ring_out_valid,
  output logic [45:0]  ring_out_frame,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [42:0]  scan_in,
  output logic [42:0]  scan_out
);

endmodule
