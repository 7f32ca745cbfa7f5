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

  import pcc_pkg::*;

  localparam logic [3:0] SHIFT_RESET = 4'd4;
  localparam logic [33:0] THRESHOLD_RESET = 34'd256;
  localparam logic [31:0] ID_VALUE = {16'h5043, 8'd1, 8'(LANES)};

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_REQUEST,
    ACCESS_REPLY
  } access_t;

  // each reset seen in the other domain
  logic core_running;
  logic ring_running;

  pcc_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_running)
  );

  pcc_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_running)
  );

  // handshake levels
  logic status_req;
  logic status_ack;
  logic commit_req;
  logic commit_ack;
  logic status_req_sync;
  logic status_ack_sync;
  logic commit_req_sync;
  logic commit_ack_sync;

  pcc_sync #(.WIDTH(2)) u_request_sync (
    .clk (clk),
    .d   ({commit_req, status_req}),
    .q   ({commit_req_sync, status_req_sync})
  );

  pcc_sync #(.WIDTH(2)) u_ack_sync (
    .clk (ring_clk),
    .d   ({commit_ack, status_ack}),
    .q   ({commit_ack_sync, status_ack_sync})
  );

  // data held across the crossings, without reset
  logic [2:0]  access_select;
  logic [31:0] status_word;
  logic [31:0] reply_data;
  logic [3:0]  commit_shift;
  logic [33:0] commit_threshold;

  // ring side registers
  access_t     access;
  logic        reply_error;
  logic [7:0]  reply_addr;
  logic [3:0]  shift_shadow;
  logic [33:0] threshold_shadow;
  logic        commit_pending;
  logic [1:0]  error_flags;

  // incoming slot
  logic [1:0]  in_kind;
  logic [3:0]  in_hops;
  logic [7:0]  in_addr;
  logic [31:0] in_data;
  logic        in_request;
  logic        in_write;
  logic        in_mine;

  assign in_kind = ring_in_frame[45:44];
  assign in_hops = ring_in_frame[43:40];
  assign in_addr = ring_in_frame[39:32];
  assign in_data = ring_in_frame[31:0];
  assign in_request = ring_in_valid && (in_kind == KIND_READ || in_kind == KIND_WRITE);
  assign in_write = in_kind == KIND_WRITE;
  assign in_mine = in_request && in_hops == 4'd0;

  // register access decode
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        open_access;
  logic        write_shift;
  logic        write_threshold_lo;
  logic        write_threshold_hi;
  logic        write_commit;
  logic        read_error;
  logic        refused_busy;
  logic        refused_core;

  always_comb begin
    answer = 1'b0;
    answer_error = 1'b0;
    answer_data = 32'd0;
    open_access = 1'b0;
    write_shift = 1'b0;
    write_threshold_lo = 1'b0;
    write_threshold_hi = 1'b0;
    write_commit = 1'b0;
    read_error = 1'b0;
    refused_busy = in_mine && access != ACCESS_IDLE;
    refused_core = 1'b0;

    if (in_mine && access == ACCESS_IDLE) begin
      answer = 1'b1;
      case (in_addr)
        8'h00: begin
          answer_error = in_write;
          answer_data = in_write ? 32'd0 : ID_VALUE;
        end
        8'h01: begin
          answer_error = in_write && commit_pending;
          write_shift = in_write && !commit_pending;
          answer_data = in_write ? 32'd0 : {28'd0, shift_shadow};
        end
        8'h02: begin
          answer_error = in_write && commit_pending;
          write_threshold_lo = in_write && !commit_pending;
          answer_data = in_write ? 32'd0 : threshold_shadow[31:0];
        end
        8'h03: begin
          answer_error = in_write && commit_pending;
          write_threshold_hi = in_write && !commit_pending;
          answer_data = in_write ? 32'd0 : {30'd0, threshold_shadow[33:32]};
        end
        8'h04: begin
          write_commit = in_write;
          answer_data = in_write ? 32'd0 : {31'd0, commit_pending};
        end
        8'h05: begin
          answer_error = in_write;
          read_error = !in_write;
          answer_data = in_write ? 32'd0 : {30'd0, error_flags};
        end
        8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D: begin
          if (in_write) begin
            answer_error = 1'b1;
          end else if (!core_running) begin
            answer_error = 1'b1;
            refused_core = 1'b1;
          end else begin
            answer = 1'b0;
            open_access = 1'b1;
          end
        end
        default: begin
          answer_error = 1'b1;
        end
      endcase
    end
  end

  // core access sequence
  access_t access_next;
  logic    status_req_next;
  logic    capture_reply;
  logic    ended_by_reset;
  logic    insert_reply;

  assign insert_reply = access == ACCESS_REPLY && !ring_in_valid;

  always_comb begin
    access_next = access;
    status_req_next = status_req;
    capture_reply = 1'b0;
    ended_by_reset = 1'b0;
    case (access)
      ACCESS_IDLE: begin
        if (open_access) begin
          access_next = status_ack_sync ? ACCESS_WAIT : ACCESS_REQUEST;
          status_req_next = !status_ack_sync;
        end
      end
      ACCESS_WAIT: begin
        if (!core_running) begin
          access_next = ACCESS_REPLY;
          ended_by_reset = 1'b1;
        end else if (!status_ack_sync) begin
          access_next = ACCESS_REQUEST;
          status_req_next = 1'b1;
        end
      end
      ACCESS_REQUEST: begin
        if (!core_running) begin
          access_next = ACCESS_REPLY;
          status_req_next = 1'b0;
          ended_by_reset = 1'b1;
        end else if (status_ack_sync) begin
          access_next = ACCESS_REPLY;
          status_req_next = 1'b0;
          capture_reply = 1'b1;
        end
      end
      default: begin
        if (insert_reply) begin
          access_next = ACCESS_IDLE;
        end
      end
    endcase
  end

  // outgoing slot
  logic        out_valid_next;
  logic [45:0] out_frame_next;

  always_comb begin
    out_valid_next = 1'b0;
    out_frame_next = ring_in_frame;
    // a request refused while an access is open counts its hop too, so no later node
    // takes it and the exit turns it into an error response
    if ((ring_in_valid && !in_mine) || refused_busy) begin
      out_valid_next = 1'b1;
      if (in_request) begin
        out_frame_next[43:40] = in_hops - 4'd1;
      end
    end else if (answer) begin
      out_valid_next = 1'b1;
      out_frame_next = {answer_error ? KIND_ERROR : KIND_RESPONSE, 4'd0, in_addr, answer_error ? 32'd0 : answer_data};
    end else if (insert_reply) begin
      out_valid_next = 1'b1;
      out_frame_next = {reply_error ? KIND_ERROR : KIND_RESPONSE, 4'd0, reply_addr, reply_error ? 32'd0 : reply_data};
    end
  end

  // ring side state
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_frame <= '0;
      access <= ACCESS_IDLE;
      status_req <= 1'b0;
      reply_error <= 1'b0;
      reply_addr <= 8'd0;
      ring_pending <= 1'b0;
      shift_shadow <= SHIFT_RESET;
      threshold_shadow <= THRESHOLD_RESET;
      commit_pending <= 1'b0;
      commit_req <= 1'b0;
      error_flags <= 2'b00;
    end else begin
      ring_out_valid <= out_valid_next;
      if (out_valid_next) begin
        ring_out_frame <= out_frame_next;
      end
      access <= access_next;
      status_req <= status_req_next;
      ring_pending <= status_req_next || access_next == ACCESS_WAIT || status_ack_sync || commit_ack_sync;

      if (open_access) begin
        reply_addr <= in_addr;
      end
      if (capture_reply || ended_by_reset) begin
        reply_error <= ended_by_reset;
      end

      if (write_shift) begin
        shift_shadow <= in_data[3:0];
      end
      if (write_threshold_lo) begin
        threshold_shadow[31:0] <= in_data;
      end
      if (write_threshold_hi) begin
        threshold_shadow[33:32] <= in_data[1:0];
      end

      // a commit stays pending over a core reset and is requested again after it
      if (commit_req && commit_ack_sync) begin
        commit_req <= 1'b0;
        commit_pending <= write_commit;
      end else begin
        if (write_commit) begin
          commit_pending <= 1'b1;
        end
        if (!core_running) begin
          commit_req <= 1'b0;
        end else if (commit_pending && !commit_req && !commit_ack_sync) begin
          commit_req <= 1'b1;
        end
      end

      error_flags <= (read_error ? 2'b00 : error_flags) | {refused_busy, ended_by_reset || refused_core};
    end
  end

  // held data, ring side
  always_ff @(posedge ring_clk) begin
    if (open_access) begin
      access_select <= in_addr[2:0];
    end
    if (capture_reply) begin
      reply_data <= status_word;
    end
    if (commit_pending && !commit_req && !commit_ack_sync && core_running) begin
      commit_shift <= shift_shadow;
      commit_threshold <= threshold_shadow;
    end
  end

  // core side
  logic core_idle;
  logic load_status;
  logic take_commit;
  logic dropped_sticky;
  logic [31:0] status_select;

  assign core_idle = !rst_n || !ring_running;
  assign load_status = status_req_sync && !status_ack && !core_idle;
  assign take_commit = tile_start && commit_req_sync && !commit_ack && !core_idle;

  always_ff @(posedge clk) begin
    if (core_idle) begin
      status_ack <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      status_ack <= status_req_sync;
      if (take_commit) begin
        commit_ack <= 1'b1;
      end else if (!commit_req_sync) begin
        commit_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_shift <= SHIFT_RESET;
      cfg_threshold <= THRESHOLD_RESET;
      dropped_sticky <= 1'b0;
    end else begin
      if (take_commit) begin
        cfg_shift <= commit_shift;
        cfg_threshold <= commit_threshold;
      end
      if (status_dropped) begin
        dropped_sticky <= 1'b1;
      end
    end
  end

  always_comb begin
    case (access_select)
      3'd0: status_select = {16'd0, status_dropped_count, 2'b00, dropped_sticky, status_tile_held, status_phase};
      3'd1: status_select = status_tiles;
      3'd2: status_select = status_tile_cycles;
      3'd3: status_select = {28'd0, cfg_shift};
      3'd4: status_select = cfg_threshold[31:0];
      default: status_select = {30'd0, cfg_threshold[33:32]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (load_status) begin
      status_word <= status_select;
    end
  end

  // checks wait for the first ring reset, because the state before it is arbitrary
  logic ring_checks_on = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_checks_on <= 1'b1;
    end
  end

  // a closed root gate with an access open would stall the ring
  pending_until_ack: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !ring_checks_on)
    status_req |-> ring_pending);

  one_access: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !ring_checks_on)
    status_req |-> access == ACCESS_REQUEST);

endmodule
