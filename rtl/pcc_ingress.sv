module pcc_ingress (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  output logic [7:0]            s_axis_dest_ready,
  input  logic [255:0]          s_axis_tdata,
  input  logic [31:0]           s_axis_tkeep,
  input  logic [2:0]            s_axis_tdest,
  input  logic                  s_axis_tlast,

  input  logic [7:0]            slice_ready,
  input  logic [7:0]            credit_return,

  output logic [3:0]            bus_valid,
  output logic [3:0][2:0]       bus_dest,
  output logic [3:0][196:0]     bus_beat
);

  localparam logic [3:0] CREDITS = 4'd8;

  // compact beat: {dest one-hot, dest, last, keep[3:0], points}
  logic [207:0] packed_beat;

  always_comb begin
    packed_beat[207:200] = 8'd1 << s_axis_tdest;
    packed_beat[199:197] = s_axis_tdest;
    packed_beat[196] = s_axis_tlast;
    for (int i = 0; i < 4; i++) begin
      packed_beat[192 + i] = s_axis_tkeep[8 * i];
      packed_beat[48 * i +: 48] = s_axis_tdata[64 * i +: 48];
    end
  end

  // west edge register
  logic         input_ready;
  logic         head_valid;
  logic         head_ready;
  logic [207:0] head_beat;
  logic [2:0]   head_dest;

  pcc_register_slice #(.WIDTH(208)) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_axis_tvalid && s_axis_tready),
    .in_ready  (input_ready),
    .in_data   (packed_beat),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_beat)
  );

  assign head_dest = head_beat[199:197];

  // s_axis_tready is a flop of its own, which follows the spare register of the input
  // stage and stays low until every slice has raised in_ready once since reset
  logic [7:0] ready_seen;
  logic       spare_next;

  assign spare_next = head_valid && !head_ready && (!input_ready || (s_axis_tvalid && s_axis_tready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 8'd0;
      s_axis_tready <= 1'b0;
    end else begin
      ready_seen <= ready_seen | slice_ready;
      s_axis_tready <= &ready_seen && !spare_next;
    end
  end

  ready_follows_input: assert property (@(posedge clk) disable iff (!rst_n)
    s_axis_tready |-> input_ready);

  // credits, one per free FIFO entry
  logic [7:0][3:0] credit_count;
  logic [7:0]      credit_ok;
  logic [3:0][7:0] return_stage;
  logic            send;

  assign send = head_valid && (head_beat[207:200] & credit_ok) != 8'd0;
  assign head_ready = send;

  logic [7:0][3:0] credit_next;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_next[s] = credit_count[s] + {3'd0, return_stage[0][s]} - {3'd0, send && head_beat[200 + s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= {8{CREDITS}};
      credit_ok <= 8'hff;
    end else begin
      credit_count <= credit_next;
      for (int s = 0; s < 8; s++) begin
        credit_ok[s] <= credit_next[s] != 4'd0;
      end
    end
  end

  // credit return, one stage a column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_stage <= '0;
    end else begin
      return_stage[3] <= credit_return & 8'h88;
      return_stage[2] <= return_stage[3] | (credit_return & 8'h44);
      return_stage[1] <= return_stage[2] | (credit_return & 8'h22);
      return_stage[0] <= return_stage[1] | (credit_return & 8'h11);
    end
  end

  // broadcast bus, one stage a column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 4'd0;
    end else begin
      bus_valid <= {bus_valid[2:0], send};
    end
  end

  always_ff @(posedge clk) begin
    // loaded with every head, so that only bus_valid waits for the credit check
    if (head_valid) begin
      bus_dest[0] <= head_dest;
      bus_beat[0] <= head_beat[196:0];
    end
    for (int c = 1; c < 4; c++) begin
      if (bus_valid[c - 1]) begin
        bus_dest[c] <= bus_dest[c - 1];
        bus_beat[c] <= bus_beat[c - 1];
      end
    end
  end

  // destination of the beat in the input stage's spare register
  logic [2:0] spare_dest;
  logic       spare_valid;

  assign spare_valid = !input_ready;

  always_ff @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready && head_valid && !head_ready) begin
      spare_dest <= s_axis_tdest;
    end
  end

  // credit bits
  // A high bit may be answered by a beat in the next cycle that its next value cannot see,
  // so while a bit is high it holds one credit back for that beat.
  logic [7:0][4:0] room;
  logic [7:0]      dest_ready_next;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      room[s] = {1'b0, credit_count[s]} + {4'd0, return_stage[0][s]}
                - {4'd0, head_valid && head_beat[200 + s]} - {4'd0, spare_valid && spare_dest == 3'(s)}
                - {4'd0, s_axis_tvalid && s_axis_tready && s_axis_tdest == 3'(s)};
      dest_ready_next[s] = !room[s][4] && room[s] >= (s_axis_dest_ready[s] ? 5'd2 : 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_dest_ready <= 8'd0;
    end else begin
      s_axis_dest_ready <= &ready_seen ? dest_ready_next : 8'd0;
    end
  end

  credit_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    credit_count[0] <= CREDITS && credit_count[1] <= CREDITS && credit_count[2] <= CREDITS && credit_count[3] <= CREDITS
    && credit_count[4] <= CREDITS && credit_count[5] <= CREDITS && credit_count[6] <= CREDITS && credit_count[7] <= CREDITS);

endmodule
