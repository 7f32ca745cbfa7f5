module pcc_input_fifo (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write,
  input  logic [196:0] write_beat,

  output logic         credit_return,
  output logic         ready_copy,

  output logic         in_valid,
  input  logic         in_ready,
  output logic [191:0] in_point,
  output logic [3:0]   in_keep,
  output logic         in_last
);

  logic [7:0][196:0] entry;
  logic [2:0]        write_pointer;
  logic [2:0]        read_pointer;
  logic [3:0]        count;
  logic              pop;

  // the slice link may be sent to only while the registered copy of in_ready is high
  assign pop = count != 4'd0 && ready_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      ready_copy <= 1'b0;
      in_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      ready_copy <= in_ready;
      in_valid <= pop;
      credit_return <= pop;
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, write} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (write && write_pointer == 3'(e)) begin
        entry[e] <= write_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {in_last, in_keep, in_point} <= entry[read_pointer];
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    write |-> count != 4'd8);

endmodule
