module pcc_ingress (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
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

  // compact beat: {dest, last, keep[3:0], points}
  logic [199:0] packed_beat;

  always_comb begin
    packed_beat[199:197] = s_axis_tdest;
    packed_beat[196] = s_axis_tlast;
    for (int i = 0; i < 4; i++) begin
      packed_beat[192 + i] = s_axis_tkeep[8 * i];
      packed_beat[48 * i +: 48] = s_axis_tdata[64 * i +: 48];
    end
  end

  // hold the ingress until every slice has raised in_ready once since reset
  logic [7:0] ready_seen;
  logic       started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 8'd0;
      started <= 1'b0;
    end else begin
      ready_seen <= ready_seen | slice_ready;
      started <= &ready_seen;
    end
  end

  // west edge register; s_axis_tready comes from flops alone
  logic         input_ready;
  logic         head_valid;
  logic         head_ready;
  logic [199:0] head_beat;
  logic [2:0]   head_dest;

  pcc_register_slice #(.WIDTH(200)) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_axis_tvalid && started),
    .in_ready  (input_ready),
    .in_data   (packed_beat),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_beat)
  );

  assign s_axis_tready = input_ready && started;
  assign head_dest = head_beat[199:197];

  // credits, one per free FIFO entry
  logic [7:0][3:0] credit_count;
  logic [7:0]      credit_ok;
  logic [3:0][7:0] return_stage;
  logic            send;

  assign send = head_valid && credit_ok[head_dest];
  assign head_ready = send;

  logic [7:0][3:0] credit_next;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_next[s] = credit_count[s] + {3'd0, return_stage[0][s]} - {3'd0, send && head_dest == 3'(s)};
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
    if (send) begin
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

  credit_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    credit_count[0] <= CREDITS && credit_count[1] <= CREDITS && credit_count[2] <= CREDITS && credit_count[3] <= CREDITS
    && credit_count[4] <= CREDITS && credit_count[5] <= CREDITS && credit_count[6] <= CREDITS && credit_count[7] <= CREDITS);

endmodule
