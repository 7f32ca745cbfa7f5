module pcc_register_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // the spare register takes the beat that arrives while the output stalls
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             advance;

  assign in_ready = !spare_valid;
  assign accept = in_valid && !spare_valid;
  assign advance = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_valid || accept;
      spare_valid <= 1'b0;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && spare_valid) begin
      out_data <= spare_data;
    end else if (advance && accept) begin
      out_data <= in_data;
    end
    if (!advance && accept) begin
      spare_data <= in_data;
    end
  end

endmodule
