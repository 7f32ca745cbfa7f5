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

  output logic                 result_valid,
  output logic [8:0]           result_a,
  output logic [8:0]           result_b,
  output logic [8:0]           result_root,

  output logic                 idle,

  output logic [1:0]           parent_ce,
  output logic [1:0]           parent_we,
  output logic [1:0][7:0]      parent_addr,
  output logic [1:0][31:0]     parent_wdata,
  input  logic [1:0][31:0]     parent_rdata
);

  localparam int CONTEXTS = 3;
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
    logic            valid;
    logic [1:0]      rank;
    logic [1:0][8:0] request;
    side_t [1:0]     side;
  } context_t;

  context_t find_addr;
  context_t find_data;
  context_t issue;
  context_t held [CONTEXTS-1];
  context_t waiting;
  logic [1:0] data_read;

  // roots are the request's roots until the link, then child and parent
  logic [ENTRIES-1:0] flight_valid;
  logic [ENTRIES-1:0] flight_recent;
  logic [ENTRIES-1:0] flight_linked;
  logic [ENTRIES-1:0] flight_empty;
  logic [ENTRIES-1:0] flight_drop;
  logic [ENTRIES-1:0] flight_absorbed;
  logic [ENTRIES-1:0] flight_absorbed_by [ENTRIES];
  logic [8:0]         flight_root [ENTRIES][2];
  logic [8:0]         flight_request [ENTRIES][2];
  logic [9:0]         flight_child_size [ENTRIES];
  logic [9:0]         flight_sum [ENTRIES];
  logic [ENTRIES-1:0] tail;
  logic [ENTRIES-1:0] head;
  logic               second_write;

  logic               link_valid;
  logic [ENTRIES-1:0] link_slot;
  logic [8:0]         link_root [2];
  logic [9:0]         link_size [2];
  logic [ENTRIES-1:0] link_match [2];
  logic [ENTRIES-1:0] issue_match [2];
  logic               fresh_valid;
  logic [ENTRIES-1:0] fresh_slot;
  logic [8:0]         fresh_root [2];

  // head of the in-flight table
  logic       head_ready;
  logic       head_empty;
  logic       head_drop;
  logic [8:0] head_child;
  logic [8:0] head_parent;
  logic [9:0] head_child_size;
  logic [9:0] head_sum;
  logic [8:0] head_request [2];

  always_comb begin
    head_ready = |(head & flight_valid & flight_linked);
    head_empty = |(head & flight_empty);
    head_drop = |(head & flight_drop);
    head_child = '0;
    head_parent = '0;
    head_child_size = '0;
    head_sum = '0;
    head_request = '{default: '0};
    for (int i = 0; i < ENTRIES; i++) begin
      head_child |= {9{head[i]}} & flight_root[i][0];
      head_parent |= {9{head[i]}} & flight_root[i][1];
      head_child_size |= {10{head[i]}} & flight_child_size[i];
      head_sum |= {10{head[i]}} & flight_sum[i];
      head_request[0] |= {9{head[i]}} & flight_request[i][0];
      head_request[1] |= {9{head[i]}} & flight_request[i][1];
    end
  end

  // writeback of the head link
  logic child_write;
  logic parent_write;
  logic retire;

  assign child_write = head_ready && !head_empty && !second_write;
  assign parent_write = head_ready && !head_empty && !head_drop && (second_write || head_child[0] != head_parent[0]);
  assign retire = head_ready && (head_empty || head_drop || parent_write);

  assign wb_valid = retire && !head_empty;
  assign wb_child = wb_valid ? head_child : 9'd0;
  assign wb_parent = wb_valid ? head_parent : 9'd0;

  // the request's two nodes and the root of their set as its entry retires
  assign result_valid = retire;
  assign result_a = head_request[0];
  assign result_b = head_request[1];
  assign result_root = head_parent;

  // a root written this cycle takes the link's result
  function automatic context_t checked(input context_t c);
    context_t result;
    result = c;
    for (int s = 0; s < 2; s++) begin
      if (c.side[s].done && child_write && c.side[s].node == head_child) begin
        result.side[s].node = head_parent;
        result.side[s].size = head_sum;
      end else if (c.side[s].done && parent_write && c.side[s].node == head_parent) begin
        result.side[s].size = head_sum;
      end
    end
    return result;
  endfunction

  function automatic logic moved(input context_t c);
    return child_write && ((c.side[0].done && c.side[0].node == head_child) || (c.side[1].done && c.side[1].node == head_child));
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

  // Links issue in the order the requests were taken: a request may name a node that
  // an older one still in find has yet to join to the set it stands for. A context's
  // rank counts the older contexts still in the unit.
  logic issue_go;

  function automatic context_t ranked(input context_t c);
    context_t result;
    result = c;
    if (issue_go && issue.rank < c.rank) begin
      result.rank = result.rank - 2'd1;
    end
    if (drop && find_addr.rank < c.rank) begin
      result.rank = result.rank - 2'd1;
    end
    return result;
  endfunction

  // step each side that was read
  context_t stepped;
  logic     stepped_moved;
  logic     both_done;
  logic     found;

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
    stepped_moved = moved(stepped);
    stepped = ranked(checked(stepped));
    found = stepped.side[0].done && stepped.side[1].done && !stepped_moved;
    both_done = found && stepped.rank == 2'd0;
  end

  // a context with both roots that waits for an older one leaves the find loop
  context_t waiting_now;
  logic     waiting_moved;
  logic     waiting_go;
  logic     park;

  always_comb begin
    waiting_moved = moved(waiting);
    waiting_now = ranked(checked(waiting));
    waiting_go = waiting.valid && !waiting_moved && waiting_now.rank == 2'd0;
    park = find_data.valid && found && !both_done && (!waiting.valid || waiting_go);
  end

  // The table was compared with these roots one cycle early, so the issue
  // loop compares only the links of the last two cycles, whose roots were not
  // yet in the table. A root never replays on a match: it takes the result of
  // the link it matches, one stage later.
  logic [ENTRIES-1:0] match [2];
  logic full;
  logic replay;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      match[s] = issue_match[s];
      if (link_valid && (link_root[0] == issue.side[s].node || link_root[1] == issue.side[s].node)) begin
        match[s] |= link_slot;
      end
      if (fresh_valid && (fresh_root[0] == issue.side[s].node || fresh_root[1] == issue.side[s].node)) begin
        match[s] |= fresh_slot;
      end
    end
    full = |(tail & (flight_valid | flight_recent));
    issue_go = issue.valid && !full;
    replay = issue.valid && full;
  end

  // early compare of the roots on their way to issue
  logic [ENTRIES-1:0] next_issue_match [2];
  logic [8:0]         issue_node [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      issue_node[s] = waiting_go ? waiting.side[s].node : find_data.side[s].node;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        next_issue_match[s][i] = flight_valid[i]
                                 && (flight_root[i][0] == issue_node[s] || flight_root[i][1] == issue_node[s]);
      end
    end
  end

  // returns to find_addr: held first, then find_data, issue and new requests
  context_t arrival;
  context_t candidate [CONTEXTS+2];
  context_t next_find_addr;
  context_t next_held [CONTEXTS-1];
  context_t next_find_data;
  context_t next_issue;
  context_t next_waiting;
  logic     accept;

  always_comb begin
    int taken;
    accept = req_valid && req_ready;
    arrival = '0;
    arrival.valid = accept;
    arrival.rank = 2'(find_addr.valid && !drop) + 2'(find_data.valid) + 2'(replay) + 2'(waiting.valid);
    for (int h = 0; h < CONTEXTS - 1; h++) begin
      arrival.rank += 2'(held[h].valid);
    end
    arrival.request = {req_b, req_a};
    arrival.side[0].node = req_a;
    arrival.side[1].node = req_b;

    for (int h = 0; h < CONTEXTS - 1; h++) begin
      candidate[h] = ranked(checked(held[h]));
    end
    candidate[CONTEXTS-1] = stepped;
    candidate[CONTEXTS-1].valid = find_data.valid && !both_done && !park;
    candidate[CONTEXTS] = ranked(checked(issue));
    candidate[CONTEXTS].valid = replay;
    candidate[CONTEXTS+1] = arrival;

    next_find_addr = '0;
    for (int h = 0; h < CONTEXTS - 1; h++) begin
      next_held[h] = '0;
    end
    taken = 0;
    for (int c = 0; c < CONTEXTS + 2; c++) begin
      if (candidate[c].valid) begin
        if (taken == 0) begin
          next_find_addr = candidate[c];
        end
        for (int h = 0; h < CONTEXTS - 1; h++) begin
          if (taken == h + 1) begin
            next_held[h] = candidate[c];
          end
        end
        taken++;
      end
    end

    next_find_data = ranked(checked(find_addr));
    for (int s = 0; s < 2; s++) begin
      next_find_data.side[s].write = 1'b0;
    end
    next_find_data.valid = find_addr.valid && !drop;

    next_issue = waiting_go ? waiting_now : stepped;
    next_issue.valid = waiting_go || (find_data.valid && both_done);

    next_waiting = park ? stepped : waiting_now;
    next_waiting.valid = park || (waiting.valid && !waiting_go);
  end

  // stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      find_addr.valid <= 1'b0;
      find_data.valid <= 1'b0;
      issue.valid <= 1'b0;
      waiting.valid <= 1'b0;
      for (int h = 0; h < CONTEXTS - 1; h++) begin
        held[h].valid <= 1'b0;
      end
    end else begin
      find_addr <= next_find_addr;
      find_data <= next_find_data;
      issue <= next_issue;
      waiting <= next_waiting;
      held <= next_held;
    end
  end

  always_ff @(posedge clk) begin
    data_read <= read_grant;
    issue_match <= next_issue_match;
  end

  // a matched root takes the parent and size of the newest link on its set
  logic [ENTRIES-1:0] owner [2];
  logic [1:0]         forward;
  logic [8:0]         root [2];
  logic [9:0]         size [2];
  logic               same;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      owner[s] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (link_match[s][i]) begin
          owner[s] |= flight_absorbed[i] ? flight_absorbed_by[i] : ENTRIES'(1) << i;
        end
      end
      forward[s] = |owner[s];
      root[s] = forward[s] ? 9'd0 : link_root[s];
      size[s] = forward[s] ? 10'd0 : link_size[s];
      for (int i = 0; i < ENTRIES; i++) begin
        root[s] |= {9{owner[s][i]}} & flight_root[i][1];
        size[s] |= {10{owner[s][i]}} & flight_sum[i];
      end
    end
    same = root[0] == root[1];
  end

  // link rule, the lower index becomes the root
  logic       child_is_a;
  logic [8:0] link_child;
  logic [8:0] link_parent;
  logic [9:0] link_child_size;

  assign child_is_a = root[0] > root[1];
  assign link_child = child_is_a ? root[0] : root[1];
  assign link_parent = child_is_a ? root[1] : root[0];
  assign link_child_size = child_is_a ? size[0] : size[1];

  always_ff @(posedge clk) begin
    link_root[0] <= issue.side[0].node;
    link_root[1] <= issue.side[1].node;
    link_size[0] <= issue.side[0].size;
    link_size[1] <= issue.side[1].size;
    link_match <= match;
    link_slot <= tail;
    fresh_slot <= link_slot;
    fresh_root[0] <= same ? root[0] : link_child;
    fresh_root[1] <= same ? root[0] : link_parent;
  end

  // Roots go into the free tail slot every cycle, so that only the valid bit
  // waits for the issue decision.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      // An empty link that a later link took over ends with that link's result.
      if (retire && flight_empty[i] && flight_absorbed[i] && flight_absorbed_by[i] == head) begin
        flight_root[i][0] <= head_parent;
        flight_root[i][1] <= head_parent;
        flight_sum[i] <= head_sum;
      end
      if (tail[i] && !flight_valid[i] && !flight_recent[i]) begin
        flight_root[i][0] <= issue.side[0].node;
        flight_root[i][1] <= issue.side[1].node;
        flight_request[i][0] <= issue.request[0];
        flight_request[i][1] <= issue.request[1];
      end
      if (link_valid && link_slot[i]) begin
        flight_root[i][0] <= same ? root[0] : link_child;
        flight_root[i][1] <= same ? root[0] : link_parent;
        flight_child_size[i] <= link_child_size;
        flight_sum[i] <= same ? (forward[0] ? size[0] : size[1]) : size[0] + size[1];
      end
    end
  end

  // An empty link points to the older owner of its set only while that owner
  // is in the table. Its own root and sum equal the owner's final result, so
  // the pointer is dropped when the owner retires, before the slot is reused.
  logic owner_live;

  assign owner_live = ((owner[0] | owner[1]) & flight_valid & ~(retire ? head : '0)) != '0;

  // Every link that takes a result becomes the owner of that set, and the
  // older link leaves the size write of its root to it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (link_valid && link_slot[i] && same) begin
        flight_absorbed_by[i] <= owner[0] | owner[1];
      end
      if (link_valid && !same) begin
        for (int s = 0; s < 2; s++) begin
          if (owner[s][i] || (flight_absorbed[i] && (flight_absorbed_by[i] & owner[s]) != '0 && forward[s])) begin
            flight_absorbed_by[i] <= link_slot;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_recent <= '0;
      flight_linked <= '0;
      flight_empty <= '0;
      flight_drop <= '0;
      flight_absorbed <= '0;
      tail <= ENTRIES'(1);
      head <= ENTRIES'(1);
      second_write <= 1'b0;
      link_valid <= 1'b0;
      fresh_valid <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (retire && flight_empty[i] && flight_absorbed_by[i] == head) begin
          flight_absorbed[i] <= 1'b0;
        end
        if (link_valid && link_slot[i]) begin
          flight_linked[i] <= 1'b1;
          flight_empty[i] <= same;
          flight_absorbed[i] <= same && owner_live;
        end
        if (link_valid && !same) begin
          for (int s = 0; s < 2; s++) begin
            if (owner[s][i]) begin
              flight_drop[i] <= 1'b1;
            end
            if (owner[s][i] || (flight_absorbed[i] && (flight_absorbed_by[i] & owner[s]) != '0 && forward[s])) begin
              flight_absorbed[i] <= 1'b1;
            end
          end
        end
        flight_recent[i] <= retire && head[i];
        if (retire && head[i]) begin
          flight_valid[i] <= 1'b0;
        end
        if (issue_go && tail[i]) begin
          flight_valid[i] <= 1'b1;
          flight_linked[i] <= 1'b0;
          flight_empty[i] <= 1'b0;
          flight_drop[i] <= 1'b0;
          flight_absorbed[i] <= 1'b0;
        end
      end
      if (issue_go) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
      if (retire) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      end
      second_write <= child_write && !retire;
      link_valid <= issue_go;
      fresh_valid <= link_valid;
    end
  end

  // ready and idle from the next state
  logic [2:0] next_count;
  logic [ENTRIES-1:0] next_flight_valid;

  always_comb begin
    next_count = 3'(next_find_addr.valid) + 3'(next_find_data.valid) + 3'(next_issue.valid) + 3'(next_waiting.valid);
    for (int h = 0; h < CONTEXTS - 1; h++) begin
      next_count += 3'(next_held[h].valid);
    end
    next_flight_valid = flight_valid;
    if (retire) begin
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
      req_ready <= next_count < 3'(CONTEXTS);
      idle <= next_count == 3'd0 && next_flight_valid == '0;
    end
  end

endmodule
