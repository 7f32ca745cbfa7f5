module pcc_union (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [8:0]           req_a,
  input  logic [8:0]           req_b,

  output logic                 wb_valid,
  output logic [8:0]           wb_child,
  output logic [8:0]           wb_parent,

  output logic                 idle,

  output logic [1:0]           parent_ce,
  output logic [1:0]           parent_we,
  output logic [1:0][7:0]      parent_addr,
  output logic [1:0][31:0]     parent_wdata,
  input  logic [1:0][31:0]     parent_rdata
);

  localparam int ENTRIES = 6;

  typedef struct packed {
    logic       write;
    logic [9:0] low_size;
    logic [8:0] low;
    logic       halve;
    logic [9:0] size;
    logic       done;
    logic [8:0] node;
  } side_t;

  typedef struct packed {
    logic        valid;
    side_t [1:0] side;
  } context_t;

  context_t find_addr;
  context_t find_data;
  context_t issue;
  context_t held;
  logic [1:0] data_read;
  logic [ENTRIES-1:0] issue_match;

  logic [ENTRIES-1:0] flight_valid;
  logic [ENTRIES-1:0] flight_linked;
  logic [8:0]         flight_root [ENTRIES][2];
  logic [9:0]         flight_child_size [ENTRIES];
  logic [9:0]         flight_sum [ENTRIES];
  logic [ENTRIES-1:0] tail;
  logic [ENTRIES-1:0] head;
  logic               second_write;

  logic       link_valid;
  logic [ENTRIES-1:0] link_slot;
  logic [8:0] link_root [2];
  logic [9:0] link_size [2];

  // head of the in-flight table
  logic       head_valid;
  logic       head_linked;
  logic [8:0] head_child;
  logic [8:0] head_parent;
  logic [9:0] head_child_size;
  logic [9:0] head_sum;

  always_comb begin
    head_valid = |(head & flight_valid);
    head_linked = |(head & flight_linked);
    head_child = '0;
    head_parent = '0;
    head_child_size = '0;
    head_sum = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_child |= {9{head[i]}} & flight_root[i][0];
      head_parent |= {9{head[i]}} & flight_root[i][1];
      head_child_size |= {10{head[i]}} & flight_child_size[i];
      head_sum |= {10{head[i]}} & flight_sum[i];
    end
  end

  // writeback of the head link
  logic child_write;
  logic parent_write;

  assign child_write = head_valid && head_linked && !second_write;
  assign parent_write = head_valid && head_linked && (second_write || head_child[0] != head_parent[0]);

  assign wb_valid = parent_write;
  assign wb_child = parent_write ? head_child : 9'd0;
  assign wb_parent = parent_write ? head_parent : 9'd0;

  function automatic logic written(input logic [8:0] node);
    return (child_write && head_child == node) || (parent_write && head_parent == node);
  endfunction

  // a root whose word is written this cycle is read again
  function automatic context_t checked(input context_t c);
    context_t result;
    result = c;
    for (int s = 0; s < 2; s++) begin
      if (written(c.side[s].node)) begin
        result.side[s].done = 1'b0;
      end
    end
    return result;
  endfunction

  // writeback first, then find reads, then halving writes
  logic [1:0] write_busy;
  logic       drop;
  logic [1:0] read_want;
  logic [1:0] read_grant;
  logic [1:0] read_busy;
  logic [1:0] halve_grant;
  logic       read_bank [2];
  logic       low_bank [2];

  always_comb begin
    write_busy = '0;
    write_busy[head_child[0]] = child_write;
    write_busy[head_parent[0]] = write_busy[head_parent[0]] | parent_write;

    drop = find_addr.valid && find_addr.side[0].node == find_addr.side[1].node;
    for (int s = 0; s < 2; s++) begin
      read_bank[s] = find_addr.side[s].node[0];
      low_bank[s] = find_addr.side[s].low[0];
      read_want[s] = find_addr.valid && !drop && !find_addr.side[s].done;
    end

    read_grant[0] = read_want[0] && !write_busy[read_bank[0]];
    read_grant[1] = read_want[1] && !write_busy[read_bank[1]] && !(read_grant[0] && read_bank[0] == read_bank[1]);
    read_busy = write_busy;
    for (int s = 0; s < 2; s++) begin
      read_busy[read_bank[s]] = read_busy[read_bank[s]] | read_grant[s];
    end

    halve_grant[0] = find_addr.valid && find_addr.side[0].write && !read_busy[low_bank[0]];
    halve_grant[1] = find_addr.valid && find_addr.side[1].write && !read_busy[low_bank[1]]
                     && !(halve_grant[0] && low_bank[0] == low_bank[1]);
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      parent_ce[b] = write_busy[b] || (read_grant[0] && read_bank[0] == 1'(b)) || (read_grant[1] && read_bank[1] == 1'(b))
                     || (halve_grant[0] && low_bank[0] == 1'(b)) || (halve_grant[1] && low_bank[1] == 1'(b));
      parent_we[b] = write_busy[b] || (halve_grant[0] && low_bank[0] == 1'(b)) || (halve_grant[1] && low_bank[1] == 1'(b));
      parent_addr[b] = '0;
      parent_wdata[b] = '0;
      if (child_write && head_child[0] == 1'(b)) begin
        parent_addr[b] |= head_child[8:1];
        parent_wdata[b] |= {13'd0, head_child_size, head_parent};
      end
      if (parent_write && head_parent[0] == 1'(b)) begin
        parent_addr[b] |= head_parent[8:1];
        parent_wdata[b] |= {13'd0, head_sum, head_parent};
      end
      for (int s = 0; s < 2; s++) begin
        if (read_grant[s] && read_bank[s] == 1'(b)) begin
          parent_addr[b] |= find_addr.side[s].node[8:1];
        end
        if (halve_grant[s] && low_bank[s] == 1'(b)) begin
          parent_addr[b] |= find_addr.side[s].low[8:1];
          parent_wdata[b] |= {13'd0, find_addr.side[s].low_size, find_addr.side[s].node};
        end
      end
    end
  end

  // step each side that was read
  context_t stepped;
  logic     both_done;

  always_comb begin
    // the word's upper bits are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] word;
    /* verilator lint_on UNUSEDSIGNAL */
    stepped = find_data;
    for (int s = 0; s < 2; s++) begin
      word = parent_rdata[find_data.side[s].node[0]];
      if (data_read[s]) begin
        if (word[8:0] == find_data.side[s].node) begin
          stepped.side[s].done = 1'b1;
          stepped.side[s].size = word[18:9];
        end else if (!find_data.side[s].halve) begin
          stepped.side[s].low = find_data.side[s].node;
          stepped.side[s].low_size = word[18:9];
          stepped.side[s].node = word[8:0];
          stepped.side[s].halve = 1'b1;
        end else begin
          stepped.side[s].write = 1'b1;
          stepped.side[s].node = word[8:0];
          stepped.side[s].halve = 1'b0;
        end
      end
    end
    stepped = checked(stepped);
    both_done = stepped.side[0].done && stepped.side[1].done;
  end

  // The table was compared with these roots one cycle early, so the issue
  // loop compares only the link issued last cycle.
  logic new_match;
  logic full;
  logic conflict;
  logic issue_go;
  logic replay;

  always_comb begin
    new_match = 1'b0;
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < 2; s++) begin
        new_match |= link_root[r] == issue.side[s].node;
      end
    end
    new_match &= link_valid;
    full = |(tail & flight_valid);
    conflict = new_match || |(issue_match & flight_valid) || full;
    issue_go = issue.valid && !conflict;
    replay = issue.valid && conflict;
  end

  // early compare of the roots on their way to issue
  logic [ENTRIES-1:0] next_issue_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      next_issue_match[i] = 1'b0;
      for (int r = 0; r < 2; r++) begin
        for (int s = 0; s < 2; s++) begin
          next_issue_match[i] |= flight_root[i][r] == find_data.side[s].node;
        end
      end
      next_issue_match[i] &= flight_valid[i];
    end
  end

  // returns to find_addr, held first, then find_data, issue and new requests
  context_t arrival;
  context_t data_return;
  context_t issue_return;
  context_t held_return;
  logic     data_back;
  logic     accept;
  context_t next_find_addr;
  context_t next_held;
  context_t next_find_data;
  context_t next_issue;

  always_comb begin
    accept = req_valid && req_ready;
    arrival = '0;
    arrival.valid = 1'b1;
    arrival.side[0].node = req_a;
    arrival.side[1].node = req_b;

    data_back = find_data.valid && !both_done;
    data_return = stepped;
    issue_return = checked(issue);
    held_return = checked(held);

    next_find_addr = '0;
    next_held = '0;
    if (held.valid) begin
      next_find_addr = held_return;
      if (data_back) begin
        next_held = data_return;
      end else if (replay) begin
        next_held = issue_return;
      end else if (accept) begin
        next_held = arrival;
      end
    end else if (data_back) begin
      next_find_addr = data_return;
      if (replay) begin
        next_held = issue_return;
      end else if (accept) begin
        next_held = arrival;
      end
    end else if (replay) begin
      next_find_addr = issue_return;
      if (accept) begin
        next_held = arrival;
      end
    end else if (accept) begin
      next_find_addr = arrival;
    end

    next_find_data = checked(find_addr);
    for (int s = 0; s < 2; s++) begin
      next_find_data.side[s].write = 1'b0;
    end
    next_find_data.valid = find_addr.valid && !drop;

    next_issue = stepped;
    next_issue.valid = find_data.valid && both_done;
  end

  // stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      find_addr.valid <= 1'b0;
      find_data.valid <= 1'b0;
      issue.valid <= 1'b0;
      held.valid <= 1'b0;
    end else begin
      find_addr <= next_find_addr;
      find_data <= next_find_data;
      issue <= next_issue;
      held <= next_held;
    end
  end

  always_ff @(posedge clk) begin
    data_read <= read_grant;
    issue_match <= next_issue_match;
  end

  // link rule, the lower index becomes the root
  logic       child_is_a;
  logic [8:0] link_child;
  logic [8:0] link_parent;
  logic [9:0] link_child_size;

  assign child_is_a = link_root[0] > link_root[1];
  assign link_child = child_is_a ? link_root[0] : link_root[1];
  assign link_parent = child_is_a ? link_root[1] : link_root[0];
  assign link_child_size = child_is_a ? link_size[0] : link_size[1];

  always_ff @(posedge clk) begin
    link_root[0] <= issue.side[0].node;
    link_root[1] <= issue.side[1].node;
    link_size[0] <= issue.side[0].size;
    link_size[1] <= issue.side[1].size;
    link_slot <= tail;
  end

  // Roots go into the free tail slot every cycle, so that only the valid bit
  // waits for the issue decision.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (tail[i] && !flight_valid[i]) begin
        flight_root[i][0] <= issue.side[0].node;
        flight_root[i][1] <= issue.side[1].node;
      end
      if (link_valid && link_slot[i]) begin
        flight_root[i][0] <= link_child;
        flight_root[i][1] <= link_parent;
        flight_child_size[i] <= link_child_size;
        flight_sum[i] <= link_size[0] + link_size[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_linked <= '0;
      tail <= ENTRIES'(1);
      head <= ENTRIES'(1);
      second_write <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (issue_go && tail[i]) begin
          flight_valid[i] <= 1'b1;
        end else if (parent_write && head[i]) begin
          flight_valid[i] <= 1'b0;
        end
        if (link_valid && link_slot[i]) begin
          flight_linked[i] <= 1'b1;
        end else if (parent_write && head[i]) begin
          flight_linked[i] <= 1'b0;
        end
      end
      if (issue_go) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
      if (parent_write) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      end
      second_write <= child_write && !parent_write;
      link_valid <= issue_go;
    end
  end

  // ready and idle from the next state
  logic [2:0] next_count;
  logic [ENTRIES-1:0] next_flight_valid;

  always_comb begin
    next_count = 3'(next_find_addr.valid) + 3'(next_held.valid) + 3'(next_find_data.valid) + 3'(next_issue.valid);
    next_flight_valid = flight_valid;
    if (parent_write) begin
      next_flight_valid &= ~head;
    end
    if (issue_go) begin
      next_flight_valid |= tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      idle <= 1'b1;
    end else begin
      req_ready <= next_count < 3'd2;
      idle <= next_count == 3'd0 && next_flight_valid == '0;
    end
  end

endmodule
