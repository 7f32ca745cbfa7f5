module pcc_wake (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic ring_pending,
  input  logic work_idle,
  output logic gate_enable,
  output logic ready_enable
);

  logic ring_pending_sync;

  pcc_sync u_ring_pending_sync (
    .clk (clk),
    .d   (ring_pending),
    .q   (ring_pending_sync)
  );

  // sleep after three quiet cycles in a row
  logic       quiet;
  logic       asleep;
  logic [1:0] quiet_count;

  assign quiet = work_idle && !in_valid && !ring_pending_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asleep <= 1'b0;
      quiet_count <= 2'd0;
      ready_enable <= 1'b0;
    end else begin
      ready_enable <= 1'b1;
      if (!quiet) begin
        asleep <= 1'b0;
        quiet_count <= 2'd0;
      end else if (!asleep) begin
        if (quiet_count == 2'd2) begin
          asleep <= 1'b1;
          quiet_count <= 2'd0;
        end else begin
          quiet_count <= quiet_count + 2'd1;
        end
      end
    end
  end

  // a beat opens the gate in its own cycle, so the first register behind the gate takes it
  assign gate_enable = !rst_n || !asleep || in_valid;

  // checks wait for the first core reset, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  gate_closes_after_quiet: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    $fell(gate_enable) |-> $past(quiet) && $past(quiet, 2) && $past(quiet, 3));

  gate_open_when_pending: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    ring_pending_sync |=> gate_enable);

  gate_open_when_busy: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !work_idle |=> gate_enable);

endmodule
