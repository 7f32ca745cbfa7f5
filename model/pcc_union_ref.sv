module pcc_union_ref (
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

  // one side of a request, the node to read next or its root once done
  typedef struct {
    logic [8:0] node;
    logic       done;
    logic [9:0] size;
    logic       halve;
    logic [8:0] low;
    logic [9:0] low_size;
    logic       write;
    logic       read;
  } side_t;

  typedef struct {
    logic       valid;
    int         age;
    logic [8:0] request [2];
    side_t      side [2];
  } context_t;

  // roots are the request's roots until the link, then child and parent
  typedef struct {
    logic       valid;
    logic       recent;
    logic       linked;
    logic       empty;
    logic       drop;
    logic [8:0] root [2];
    logic [9:0] child_size;
    logic [9:0] sum;
    logic       absorbed;
    int         absorbed_by;
    logic [8:0] request [2];
  } entry_t;

  context_t find_addr;
  context_t find_data;
  context_t issue;
  context_t held [$];
  context_t waiting;
  int       taken;
  entry_t   flight [ENTRIES];
  int       head;
  int       tail;
  logic     second_write;

  // early compare for issue, and the links of the last two cycles
  logic [ENTRIES-1:0] issue_match [2];
  logic       link_valid;
  int         link_slot;
  logic [8:0] link_root [2];
  logic [9:0] link_size [2];
  logic [ENTRIES-1:0] link_match [2];
  logic       fresh_valid;
  int         fresh_slot;
  logic [8:0] fresh_root [2];

  // writeback schedule
  logic   child_write;
  logic   parent_write;
  logic   retire;
  entry_t top;

  always_comb begin
    top = flight[head];
    child_write = 1'b0;
    parent_write = 1'b0;
    retire = 1'b0;
    if (top.valid && top.linked) begin
      if (top.empty) begin
        retire = 1'b1;
      end else begin
        child_write = !second_write;
        parent_write = !top.drop && (second_write || top.root[0][0] != top.root[1][0]);
        retire = parent_write || top.drop;
      end
    end
  end

  assign wb_valid = retire && !top.empty;
  assign wb_child = wb_valid ? top.root[0] : 9'd0;
  assign wb_parent = wb_valid ? top.root[1] : 9'd0;

  // each request that leaves the table, with the root of its set
  assign result_valid = retire;
  assign result_a = top.request[0];
  assign result_b = top.request[1];
  assign result_root = top.empty ? top.root[0] : top.root[1];

  // a root written this cycle takes the link's result
  function automatic context_t checked(input context_t c, output logic moved);
    context_t result;
    result = c;
    moved = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (result.side[s].done && child_write && result.side[s].node == top.root[0]) begin
        result.side[s].node = top.root[1];
        result.side[s].size = top.sum;
        moved = 1'b1;
      end else if (result.side[s].done && parent_write && result.side[s].node == top.root[1]) begin
        result.side[s].size = top.sum;
      end
    end
    return result;
  endfunction

  // writeback first, then find reads, then halving writes
  logic [1:0] bank_busy;
  logic       drop;
  logic [1:0] read_grant;

  always_comb begin
    parent_ce = '0;
    parent_we = '0;
    parent_addr = '0;
    parent_wdata = '0;
    bank_busy = '0;
    read_grant = '0;

    if (child_write) begin
      parent_ce[top.root[0][0]] = 1'b1;
      parent_we[top.root[0][0]] = 1'b1;
      parent_addr[top.root[0][0]] = top.root[0][8:1];
      parent_wdata[top.root[0][0]] = {13'd0, top.child_size, top.root[1]};
      bank_busy[top.root[0][0]] = 1'b1;
    end
    if (parent_write) begin
      parent_ce[top.root[1][0]] = 1'b1;
      parent_we[top.root[1][0]] = 1'b1;
      parent_addr[top.root[1][0]] = top.root[1][8:1];
      parent_wdata[top.root[1][0]] = {13'd0, top.sum, top.root[1]};
      bank_busy[top.root[1][0]] = 1'b1;
    end

    drop = find_addr.valid && find_addr.side[0].node == find_addr.side[1].node;
    for (int s = 0; s < 2; s++) begin
      if (find_addr.valid && !drop && !find_addr.side[s].done && !bank_busy[find_addr.side[s].node[0]]) begin
        read_grant[s] = 1'b1;
        parent_ce[find_addr.side[s].node[0]] = 1'b1;
        parent_addr[find_addr.side[s].node[0]] = find_addr.side[s].node[8:1];
        bank_busy[find_addr.side[s].node[0]] = 1'b1;
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (find_addr.valid && find_addr.side[s].write && !bank_busy[find_addr.side[s].low[0]]) begin
        parent_ce[find_addr.side[s].low[0]] = 1'b1;
        parent_we[find_addr.side[s].low[0]] = 1'b1;
        parent_addr[find_addr.side[s].low[0]] = find_addr.side[s].low[8:1];
        parent_wdata[find_addr.side[s].low[0]] = {13'd0, find_addr.side[s].low_size, find_addr.side[s].node};
        bank_busy[find_addr.side[s].low[0]] = 1'b1;
      end
    end
  end

  // one cycle of the pipeline
  always @(posedge clk) begin
    context_t idle_context;
    context_t next_find_data;
    context_t next_issue;
    context_t data;
    context_t candidates [$];
    entry_t   next_flight [ENTRIES];
    logic     moved;
    logic     ignored;
    logic     full;
    logic     issue_go;
    logic [ENTRIES-1:0] match [2];
    logic [ENTRIES-1:0] next_issue_match [2];
    logic [8:0] word_parent;
    logic [9:0] word_size;
    int       owner [2];
    bit       owners [2][ENTRIES];
    int       candidate;
    logic [8:0] root [2];
    logic [9:0] size [2];
    logic     child_is_a;
    logic     busy;
    int       count;
    logic     older;
    context_t next_waiting;
    context_t waited;
    logic     waited_moved;
    logic     waiting_go;

    idle_context = '{valid: 1'b0, age: 0, request: '{default: '0}, side: '{default: '{default: '0}}};

    if (!rst_n) begin
      find_addr <= idle_context;
      find_data <= idle_context;
      issue <= idle_context;
      held.delete();
      waiting <= idle_context;
      taken <= 0;
      for (int i = 0; i < ENTRIES; i++) begin
        flight[i].valid <= 1'b0;
        flight[i].recent <= 1'b0;
      end
      head <= 0;
      tail <= 0;
      second_write <= 1'b0;
      link_valid <= 1'b0;
      fresh_valid <= 1'b0;
      req_ready <= 1'b0;
      idle <= 1'b1;
    end else begin
      candidates.delete();
      next_flight = flight;

      // held requests first in line, oldest first
      foreach (held[i]) begin
        candidates.push_back(checked(held[i], ignored));
      end

      // find_addr to find_data
      next_find_data = idle_context;
      if (find_addr.valid && !drop) begin
        next_find_data = checked(find_addr, ignored);
        for (int s = 0; s < 2; s++) begin
          next_find_data.side[s].read = read_grant[s];
          next_find_data.side[s].write = 1'b0;
        end
      end

      // a context with both roots waits outside the find loop for the older ones
      next_waiting = idle_context;
      waited = checked(waiting, waited_moved);
      older = 1'b0;
      foreach (held[i]) begin
        older |= held[i].age < waiting.age;
      end
      older |= find_addr.valid && !drop && find_addr.age < waiting.age;
      older |= issue.valid && (flight[tail].valid || flight[tail].recent) && issue.age < waiting.age;
      older |= find_data.valid && find_data.age < waiting.age;
      waiting_go = waiting.valid && !waited_moved && !older;

      // step each side that was read
      next_issue = idle_context;
      for (int s = 0; s < 2; s++) begin
        next_issue_match[s] = '0;
        for (int i = 0; i < ENTRIES; i++) begin
          if (flight[i].valid && (flight[i].root[0] == (waiting_go ? waiting : find_data).side[s].node
                                  || flight[i].root[1] == (waiting_go ? waiting : find_data).side[s].node)) begin
            next_issue_match[s][i] = 1'b1;
          end
        end
      end
      if (waiting_go) begin
        next_issue = waited;
      end else if (waiting.valid) begin
        next_waiting = waited;
      end
      if (find_data.valid) begin
        data = find_data;
        for (int s = 0; s < 2; s++) begin
          if (data.side[s].read) begin
            word_parent = parent_rdata[data.side[s].node[0]][8:0];
            word_size = parent_rdata[data.side[s].node[0]][18:9];
            if (word_parent == data.side[s].node) begin
              data.side[s].done = 1'b1;
              data.side[s].size = word_size;
            end else if (!data.side[s].halve) begin
              data.side[s].low = data.side[s].node;
              data.side[s].low_size = word_size;
              data.side[s].node = word_parent;
              data.side[s].halve = 1'b1;
            end else begin
              data.side[s].write = 1'b1;
              data.side[s].node = word_parent;
              data.side[s].halve = 1'b0;
            end
            data.side[s].read = 1'b0;
          end
        end
        data = checked(data, moved);
        // links issue in request order: no older request may remain in the unit
        older = 1'b0;
        foreach (held[i]) begin
          older |= held[i].age < data.age;
        end
        older |= find_addr.valid && !drop && find_addr.age < data.age;
        older |= issue.valid && (flight[tail].valid || flight[tail].recent) && issue.age < data.age;
        older |= waiting.valid && waiting.age < data.age;
        if (data.side[0].done && data.side[1].done && !moved && !older) begin
          next_issue = data;
        end else if (data.side[0].done && data.side[1].done && !moved && (!waiting.valid || waiting_go)) begin
          next_waiting = data;
        end else begin
          candidates.push_back(data);
        end
      end

      // issue, or replay when the next slot is taken
      full = flight[tail].valid || flight[tail].recent;
      issue_go = issue.valid && !full;
      for (int s = 0; s < 2; s++) begin
        match[s] = issue_match[s];
        if (link_valid && (link_root[0] == issue.side[s].node || link_root[1] == issue.side[s].node)) begin
          match[s][link_slot] = 1'b1;
        end
        if (fresh_valid && (fresh_root[0] == issue.side[s].node || fresh_root[1] == issue.side[s].node)) begin
          match[s][fresh_slot] = 1'b1;
        end
      end
      if (issue.valid && full) begin
        candidates.push_back(checked(issue, ignored));
      end

      // new request last
      if (req_valid && req_ready) begin
        data = idle_context;
        data.valid = 1'b1;
        data.age = taken;
        taken <= taken + 1;
        data.request = '{req_a, req_b};
        data.side[0].node = req_a;
        data.side[1].node = req_b;
        candidates.push_back(data);
      end

      assert (candidates.size() <= CONTEXTS)
        else $error("%m: %0d requests compete for the find stage", candidates.size());
      find_addr <= candidates.size() > 0 ? candidates[0] : idle_context;
      held.delete();
      for (int i = 1; i < candidates.size(); i++) begin
        held.push_back(candidates[i]);
      end
      find_data <= next_find_data;
      issue <= next_issue;
      waiting <= next_waiting;
      issue_match <= next_issue_match;

      // an empty link loses its pointer when its owner retires
      if (retire) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (flight[i].empty && flight[i].absorbed && flight[i].absorbed_by == head) begin
            next_flight[i].absorbed = 1'b0;
            next_flight[i].root = '{flight[head].root[1], flight[head].root[1]};
            next_flight[i].sum = flight[head].sum;
          end
        end
      end

      // link: a matched root takes the result of the newest link on its set
      fresh_valid <= link_valid;
      if (link_valid) begin
        for (int s = 0; s < 2; s++) begin
          owner[s] = -1;
          owners[s] = '{default: 1'b0};
          for (int i = 0; i < ENTRIES; i++) begin
            if (link_match[s][i]) begin
              candidate = flight[i].absorbed ? flight[i].absorbed_by : i;
              assert (owner[s] < 0 || (flight[candidate].root[1] == flight[owner[s]].root[1]
                                       && flight[candidate].sum == flight[owner[s]].sum))
                else $error("%m: a root is held by two links with different results");
              owner[s] = candidate;
              owners[s][candidate] = 1'b1;
            end
          end
          root[s] = owner[s] >= 0 ? flight[owner[s]].root[1] : link_root[s];
          size[s] = owner[s] >= 0 ? flight[owner[s]].sum : link_size[s];
        end
        next_flight[link_slot].linked = 1'b1;
        if (root[0] == root[1]) begin
          next_flight[link_slot].empty = 1'b1;
          next_flight[link_slot].root = '{root[0], root[0]};
          next_flight[link_slot].sum = owner[0] >= 0 ? size[0] : size[1];
          next_flight[link_slot].absorbed = 1'b0;
          for (int s = 0; s < 2; s++) begin
            for (int i = 0; i < ENTRIES; i++) begin
              if (owners[s][i] && flight[i].valid && !(retire && i == head)) begin
                next_flight[link_slot].absorbed = 1'b1;
                next_flight[link_slot].absorbed_by = i;
              end
            end
          end
          fresh_root <= '{root[0], root[0]};
        end else begin
          // link rule, the lower index becomes the root
          child_is_a = root[0] > root[1];
          next_flight[link_slot].root[0] = child_is_a ? root[0] : root[1];
          next_flight[link_slot].root[1] = child_is_a ? root[1] : root[0];
          next_flight[link_slot].child_size = child_is_a ? size[0] : size[1];
          next_flight[link_slot].sum = size[0] + size[1];
          fresh_root <= '{next_flight[link_slot].root[0], next_flight[link_slot].root[1]};
          for (int s = 0; s < 2; s++) begin
            for (int o = 0; o < ENTRIES; o++) begin
              if (owners[s][o]) begin
                next_flight[o].drop = 1'b1;
                for (int i = 0; i < ENTRIES; i++) begin
                  if (i == o || (flight[i].absorbed && flight[i].absorbed_by == o)) begin
                    next_flight[i].absorbed = 1'b1;
                    next_flight[i].absorbed_by = link_slot;
                  end
                end
              end
            end
          end
        end
      end
      fresh_slot <= link_slot;

      // writeback retires the head
      for (int i = 0; i < ENTRIES; i++) begin
        next_flight[i].recent = 1'b0;
      end
      if (retire) begin
        next_flight[head].valid = 1'b0;
        next_flight[head].recent = 1'b1;
        head <= (head + 1) % ENTRIES;
      end
      second_write <= child_write && !retire;

      // issue into the table at its tail
      link_valid <= issue_go;
      link_slot <= tail;
      link_root <= '{issue.side[0].node, issue.side[1].node};
      link_size <= '{issue.side[0].size, issue.side[1].size};
      link_match <= match;
      if (issue_go) begin
        next_flight[tail] = '{valid: 1'b1, recent: 1'b0, linked: 1'b0, empty: 1'b0, drop: 1'b0,
                              root: '{issue.side[0].node, issue.side[1].node},
                              child_size: '0, sum: '0, absorbed: 1'b0, absorbed_by: 0,
                              request: issue.request};
        tail <= (tail + 1) % ENTRIES;
      end
      flight <= next_flight;

      // ready and idle from the next state
      count = candidates.size() + (next_find_data.valid ? 1 : 0) + (next_issue.valid ? 1 : 0) + (next_waiting.valid ? 1 : 0);
      busy = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        busy |= next_flight[i].valid;
      end
      req_ready <= count < CONTEXTS;
      idle <= count == 0 && !busy;
    end
  end

endmodule
