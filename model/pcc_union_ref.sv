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

  output logic                 idle,

  output logic [1:0]           parent_ce,
  output logic [1:0]           parent_we,
  output logic [1:0][7:0]      parent_addr,
  output logic [1:0][31:0]     parent_wdata,
  input  logic [1:0][31:0]     parent_rdata
);

  localparam int CONTEXTS = 2;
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
    logic  valid;
    side_t side [2];
  } context_t;

  typedef struct {
    logic [8:0] root [2];
    logic [9:0] size [2];
    logic       linked;
    logic [8:0] child;
    logic [8:0] parent;
    logic [9:0] child_size;
    logic [9:0] sum;
  } entry_t;

  context_t find_addr;
  context_t find_data;
  context_t issue;
  context_t held [$];
  entry_t   flight [$];
  logic     link_pending;
  logic     second_write;

  // writeback schedule
  logic       child_write;
  logic       parent_write;
  entry_t     head;

  always_comb begin
    child_write = 1'b0;
    parent_write = 1'b0;
    head = '{default: '0};
    if (flight.size() > 0) begin
      head = flight[0];
    end
    if (flight.size() > 0 && head.linked) begin
      if (second_write) begin
        parent_write = 1'b1;
      end else begin
        child_write = 1'b1;
        parent_write = head.child[0] != head.parent[0];
      end
    end
  end

  function automatic logic written(input logic [8:0] node);
    return (child_write && head.child == node) || (parent_write && head.parent == node);
  endfunction

  function automatic context_t checked(input context_t c);
    context_t result;
    result = c;
    for (int s = 0; s < 2; s++) begin
      if (result.side[s].done && written(result.side[s].node)) begin
        result.side[s].done = 1'b0;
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
      parent_ce[head.child[0]] = 1'b1;
      parent_we[head.child[0]] = 1'b1;
      parent_addr[head.child[0]] = head.child[8:1];
      parent_wdata[head.child[0]] = {13'd0, head.child_size, head.parent};
      bank_busy[head.child[0]] = 1'b1;
    end
    if (parent_write) begin
      parent_ce[head.parent[0]] = 1'b1;
      parent_we[head.parent[0]] = 1'b1;
      parent_addr[head.parent[0]] = head.parent[8:1];
      parent_wdata[head.parent[0]] = {13'd0, head.sum, head.parent};
      bank_busy[head.parent[0]] = 1'b1;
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

  assign wb_valid = parent_write;
  assign wb_child = parent_write ? head.child : 9'd0;
  assign wb_parent = parent_write ? head.parent : 9'd0;

  // one cycle of the pipeline
  always @(posedge clk) begin
    context_t idle_context;
    context_t next_find_data;
    context_t next_issue;
    context_t data;
    context_t candidates [$];
    logic     conflict;
    logic [8:0] word_parent;
    logic [9:0] word_size;
    logic     child_is_a;
    logic     retire;
    logic     first_write;
    int       count;

    idle_context = '{valid: 1'b0, side: '{default: '{default: '0}}};

    if (!rst_n) begin
      find_addr <= idle_context;
      find_data <= idle_context;
      issue <= idle_context;
      held.delete();
      flight.delete();
      link_pending <= 1'b0;
      second_write <= 1'b0;
      req_ready <= 1'b0;
      idle <= 1'b1;
    end else begin
      candidates.delete();
      conflict = 1'b0;
      retire = parent_write;
      first_write = child_write;

      // held requests first in line, oldest first
      foreach (held[i]) begin
        candidates.push_back(checked(held[i]));
      end

      // find_addr to find_data
      next_find_data = idle_context;
      if (find_addr.valid && !drop) begin
        next_find_data = checked(find_addr);
        for (int s = 0; s < 2; s++) begin
          next_find_data.side[s].read = read_grant[s];
          next_find_data.side[s].write = 1'b0;
        end
      end

      // step each side that was read
      next_issue = idle_context;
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
        data = checked(data);
        if (data.side[0].done && data.side[1].done) begin
          next_issue = data;
        end else begin
          candidates.push_back(data);
        end
      end

      // issue or replay
      if (issue.valid) begin
        conflict = flight.size() == ENTRIES;
        foreach (flight[i]) begin
          for (int r = 0; r < 2; r++) begin
            for (int s = 0; s < 2; s++) begin
              if (flight[i].root[r] == issue.side[s].node) begin
                conflict = 1'b1;
              end
            end
          end
        end
        if (conflict) begin
          candidates.push_back(checked(issue));
        end
      end

      // new request last
      if (req_valid && req_ready) begin
        data = idle_context;
        data.valid = 1'b1;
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

      // link rule, the lower index becomes the root
      if (link_pending) begin
        child_is_a = flight[$].root[0] > flight[$].root[1];
        flight[$].child = child_is_a ? flight[$].root[0] : flight[$].root[1];
        flight[$].parent = child_is_a ? flight[$].root[1] : flight[$].root[0];
        flight[$].child_size = child_is_a ? flight[$].size[0] : flight[$].size[1];
        flight[$].sum = flight[$].size[0] + flight[$].size[1];
        flight[$].linked = 1'b1;
      end

      // writeback retires the head
      if (retire) begin
        void'(flight.pop_front());
      end
      second_write <= first_write && !retire;

      // issue into the in-flight table
      link_pending <= 1'b0;
      if (issue.valid && !conflict) begin
        flight.push_back('{root: '{issue.side[0].node, issue.side[1].node},
                           size: '{issue.side[0].size, issue.side[1].size},
                           linked: 1'b0, child: '0, parent: '0, child_size: '0, sum: '0});
        link_pending <= 1'b1;
      end
      issue <= next_issue;

      // ready and idle from the next state
      count = candidates.size() + (next_find_data.valid ? 1 : 0) + (next_issue.valid ? 1 : 0);
      req_ready <= count < CONTEXTS;
      idle <= count == 0 && flight.size() == 0;
    end
  end

endmodule
