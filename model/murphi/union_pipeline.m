const
  POINTS: 4;
  LANES: 2;
  ENTRIES: 2;
  CONTEXTS: 3;
  REQUESTS: 4;

  -- cycle of the last write of a link on two fresh roots in different banks, from its handshake
  LATENCY: 5;

  -- cycles with requests open and none completing
  QUIET: 24;

  -- requests on any two points, without lanes (false: from the lanes, with MOVES loads and hint writes)
  FREE_PAIRS: true;
  MOVES: 0;

  -- the write check also updates the size of a root that is the parent of a write
  CHECK_PARENT: true;

  -- issue also compares the entry in the link stage and the one linked in the cycle before
  COMPARE_RECENT_LINKS: true;

  -- late change: larger cluster becomes root, lower index on ties
  LINK_BY_SIZE: false;

type
  point_t: 0..POINTS-1;
  size_t: 1..2*POINTS;
  side_index_t: 0..1;
  bank_t: 0..1;
  lane_t: 0..LANES-1;
  slot_t: 0..ENTRIES-1;
  held_t: 0..CONTEXTS-2;
  id_t: 0..REQUESTS-1;
  offered_t: 0..REQUESTS;
  moves_t: 0..MOVES;
  age_t: 0..LATENCY+4;
  quiet_t: 0..QUIET;
  candidate_t: 0..CONTEXTS+2;

  word_t: record
    size: size_t;
    parent: point_t;
  end;

  side_t: record
    node: point_t;
    done: boolean;
    size: size_t;
    halve: boolean;
    low: point_t;
    low_size: size_t;
    write: boolean;
    read: boolean;
    data: word_t;
  end;

  context_t: record
    valid: boolean;
    id: id_t;
    side: array [side_index_t] of side_t;
  end;

  -- roots are the request's roots until the link, then child and parent
  entry_t: record
    valid: boolean;
    recent: boolean;
    stale: boolean;
    linked: boolean;
    empty: boolean;
    drop: boolean;
    absorbed: boolean;
    absorbed_by: slot_t;
    id: id_t;
    root: array [side_index_t] of point_t;
    child_size: size_t;
    sum: size_t;
  end;

  match_t: array [side_index_t] of array [slot_t] of boolean;

  lane_rec_t: record
    home: point_t;
    root: point_t;
  end;

var
  memory: array [point_t] of word_t;
  hint: array [point_t] of point_t;
  lane: array [lane_t] of lane_rec_t;

  find_addr: context_t;
  find_data: context_t;
  issue: context_t;
  held: array [held_t] of context_t;
  issue_match: match_t;

  flight: array [slot_t] of entry_t;
  head: slot_t;
  tail: slot_t;
  second_write: boolean;

  link_valid: boolean;
  link_slot: slot_t;
  link_root: array [side_index_t] of point_t;
  link_size: array [side_index_t] of size_t;
  link_match: match_t;
  fresh_valid: boolean;
  fresh_slot: slot_t;
  fresh_root: array [side_index_t] of point_t;
  req_ready: boolean;

  -- the forest as the links decide it, ahead of the writes
  logical: array [point_t] of word_t;

  component: array [point_t] of point_t;
  offered: offered_t;
  moves_left: moves_t;
  completed: array [id_t] of boolean;
  open_requests: offered_t;
  quiet_cycles: quiet_t;
  probe_active: boolean;
  probe_id: id_t;
  probe_same_bank: boolean;
  probe_age: age_t;
  probe_root: array [side_index_t] of point_t;

function bank(p: point_t): bank_t;
begin
  return p % 2;
end;

function tree_root(p: point_t): point_t;
var
  node: point_t;
  steps: 0..POINTS;
begin
  node := p;
  steps := 0;
  while memory[node].parent != node do
    assert steps < POINTS - 1 "parent pointers form a cycle";
    node := memory[node].parent;
    steps := steps + 1;
  end;
  return node;
end;

function logical_root(p: point_t): point_t;
var
  node: point_t;
  steps: 0..POINTS;
begin
  node := p;
  steps := 0;
  while logical[node].parent != node do
    assert steps < POINTS - 1 "links form a cycle";
    node := logical[node].parent;
    steps := steps + 1;
  end;
  return node;
end;

function component_size(p: point_t): size_t;
var
  count: 0..POINTS;
begin
  count := 0;
  for q: point_t do
    if component[q] = component[p] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_context(var c: context_t);
begin
  undefine c;
  c.valid := false;
end;

procedure tidy_side(var s: side_t);
begin
  if !s.done then
    undefine s.size;
  end;
  if !s.halve & !s.write then
    undefine s.low;
    undefine s.low_size;
  end;
  if !s.read then
    undefine s.data;
  end;
end;

procedure tidy_context(var c: context_t);
begin
  if c.valid then
    for s: side_index_t do
      tidy_side(c.side[s]);
    end;
  else
    clear_context(c);
  end;
end;

procedure clear_probe();
begin
  probe_active := false;
  undefine probe_id;
  undefine probe_same_bank;
  undefine probe_age;
  undefine probe_root;
end;

procedure complete(id: id_t);
begin
  assert !completed[id] "request completed twice";
  completed[id] := true;
  open_requests := open_requests - 1;
  quiet_cycles := 0;
  if probe_active & probe_id = id then
    clear_probe();
  end;
end;

procedure join_component(a: point_t; b: point_t);
var
  old_label: point_t;
  new_label: point_t;
begin
  if component[a] != component[b] then
    if component[a] < component[b] then
      new_label := component[a];
      old_label := component[b];
    else
      new_label := component[b];
      old_label := component[a];
    end;
    for p: point_t do
      if component[p] = old_label then
        component[p] := new_label;
      end;
    end;
  end;
end;

function next_slot(i: slot_t): slot_t;
begin
  return (i + 1) % ENTRIES;
end;

-- a held root written this cycle takes the link's result
function checked(c: context_t; child_write: boolean; parent_write: boolean; child: point_t; parent: point_t;
                 sum: size_t): context_t;
var
  result: context_t;
begin
  result := c;
  if c.valid then
    for s: side_index_t do
      if c.side[s].done & child_write & c.side[s].node = child then
        result.side[s].node := parent;
        result.side[s].size := sum;
      elsif c.side[s].done & CHECK_PARENT & parent_write & c.side[s].node = parent then
        result.side[s].size := sum;
      end;
    end;
  end;
  return result;
end;

procedure clock(request_valid: boolean; request_id: id_t; request_a: point_t; request_b: point_t;
                load_valid: boolean; load_lane: lane_t; load_point: point_t;
                hint_valid: boolean; hint_lane: lane_t);
var
  busy: array [bank_t] of boolean;
  ready: boolean;
  child_write: boolean;
  parent_write: boolean;
  retire: boolean;
  child: point_t;
  parent: point_t;
  sum: size_t;
  drop: boolean;
  read_grant: array [side_index_t] of boolean;
  stepped: context_t;
  moved: boolean;
  both_done: boolean;
  match: match_t;
  next_match: match_t;
  full: boolean;
  issue_go: boolean;
  owner: array [side_index_t] of slot_t;
  forward: array [side_index_t] of boolean;
  root: array [side_index_t] of point_t;
  size: array [side_index_t] of size_t;
  same: boolean;
  child_is_a: boolean;
  link_child: point_t;
  link_parent: point_t;
  candidates: array [candidate_t] of context_t;
  count: candidate_t;
  next_find_data: context_t;
  next_issue: context_t;
  fresh: context_t;
  word: word_t;
  next_count: candidate_t;
  was_absorbed: boolean;
  candidate: slot_t;
  owner_live: boolean;
  owners: match_t;
begin
  if probe_active then
    probe_age := probe_age + 1;
  end;
  if open_requests > 0 then
    assert quiet_cycles < QUIET "no request completes";
    quiet_cycles := quiet_cycles + 1;
  end;

  -- writeback of the head entry
  ready := flight[head].valid & flight[head].linked;
  child_write := ready & !flight[head].empty & !second_write;
  parent_write := ready & !flight[head].empty & !flight[head].drop &
                  (second_write | bank(flight[head].root[0]) != bank(flight[head].root[1]));
  retire := ready & (flight[head].empty | flight[head].drop | parent_write);
  child := 0;
  parent := 0;
  sum := 1;
  if child_write | parent_write then
    child := flight[head].root[0];
    parent := flight[head].root[1];
    sum := flight[head].sum;
  end;

  for b: bank_t do
    busy[b] := false;
  end;
  if child_write then
    assert memory[child].parent = child "link child is no longer a root";
    memory[child].parent := parent;
    memory[child].size := flight[head].child_size;
    busy[bank(child)] := true;
  end;
  if parent_write then
    assert memory[parent].parent = parent "link parent is no longer a root";
    memory[parent].size := sum;
    busy[bank(parent)] := true;
  end;

  -- find reads after the writeback, side 0 first, then halving writes
  drop := find_addr.valid & find_addr.side[0].node = find_addr.side[1].node;
  for s: side_index_t do
    read_grant[s] := false;
    if find_addr.valid & !drop & !find_addr.side[s].done & !busy[bank(find_addr.side[s].node)] then
      read_grant[s] := true;
      busy[bank(find_addr.side[s].node)] := true;
    end;
  end;
  for s: side_index_t do
    if find_addr.valid & find_addr.side[s].write & !busy[bank(find_addr.side[s].low)] then
      assert memory[find_addr.side[s].low].parent != find_addr.side[s].low "halving write on a root";
      memory[find_addr.side[s].low].parent := find_addr.side[s].node;
      memory[find_addr.side[s].low].size := find_addr.side[s].low_size;
      busy[bank(find_addr.side[s].low)] := true;
    end;
  end;

  -- find_data: step each side that was read
  stepped := find_data;
  if find_data.valid then
    for s: side_index_t do
      if stepped.side[s].read then
        word := stepped.side[s].data;
        if word.parent = stepped.side[s].node then
          stepped.side[s].done := true;
          stepped.side[s].size := word.size;
        elsif !stepped.side[s].halve then
          stepped.side[s].low := stepped.side[s].node;
          stepped.side[s].low_size := word.size;
          stepped.side[s].node := word.parent;
          stepped.side[s].halve := true;
        else
          stepped.side[s].write := true;
          stepped.side[s].node := word.parent;
          stepped.side[s].halve := false;
        end;
        stepped.side[s].read := false;
        undefine stepped.side[s].data;
      end;
    end;
  end;
  moved := false;
  both_done := false;
  if stepped.valid then
    for s: side_index_t do
      if stepped.side[s].done & child_write then
        if stepped.side[s].node = child then
          moved := true;
        end;
      end;
    end;
    stepped := checked(stepped, child_write, parent_write, child, parent, sum);
    both_done := stepped.side[0].done & stepped.side[1].done & !moved;
  end;

  -- early compare of the roots on their way to issue
  for s: side_index_t do
    for i: slot_t do
      next_match[s][i] := false;
      if find_data.valid & flight[i].valid then
        next_match[s][i] := flight[i].root[0] = find_data.side[s].node | flight[i].root[1] = find_data.side[s].node;
      end;
    end;
  end;

  -- issue: the early compare, the entry in the link stage and the one linked a cycle ago
  for s: side_index_t do
    for i: slot_t do
      match[s][i] := false;
      if issue.valid then
        match[s][i] := issue_match[s][i];
      end;
      if COMPARE_RECENT_LINKS & issue.valid then
        if link_valid & link_slot = i & (link_root[0] = issue.side[s].node | link_root[1] = issue.side[s].node) then
          match[s][i] := true;
        end;
        if fresh_valid & fresh_slot = i & (fresh_root[0] = issue.side[s].node | fresh_root[1] = issue.side[s].node) then
          match[s][i] := true;
        end;
      end;
    end;
  end;
  full := flight[tail].valid | flight[tail].recent;
  issue_go := issue.valid & !full;

  -- link: a matched root takes the parent and sum of the newest link on its set
  undefine owner;
  for s: side_index_t do
    for i: slot_t do
      owners[s][i] := false;
    end;
  end;
  undefine root;
  undefine size;
  same := false;
  if link_valid then
    for s: side_index_t do
      forward[s] := false;
      for i: slot_t do
        if link_match[s][i] then
          assert flight[i].valid | flight[i].recent | flight[i].stale "matched entry no longer readable";
          if flight[i].absorbed then
            candidate := flight[i].absorbed_by;
          else
            candidate := i;
          end;
          assert flight[candidate].valid | flight[candidate].recent | flight[candidate].stale
            "owner no longer readable";
          if forward[s] then
            assert flight[candidate].root[1] = flight[owner[s]].root[1] &
                   flight[candidate].sum = flight[owner[s]].sum "matched entries have two results";
          end;
          forward[s] := true;
          owner[s] := candidate;
          owners[s][candidate] := true;
        end;
      end;
      if forward[s] then
        assert flight[owner[s]].linked "owner not yet linked";
        root[s] := flight[owner[s]].root[1];
        size[s] := flight[owner[s]].sum;
      else
        root[s] := link_root[s];
        size[s] := link_size[s];
      end;
      assert logical_root(link_root[s]) = root[s] "link on a former root";
      assert logical[root[s]].size = size[s] "link uses a stale size";
    end;
    same := root[0] = root[1];
    if LINK_BY_SIZE & size[0] != size[1] then
      child_is_a := size[0] < size[1];
    else
      child_is_a := root[0] > root[1];
    end;
    if child_is_a then
      link_child := root[0];
      link_parent := root[1];
    else
      link_child := root[1];
      link_parent := root[0];
    end;

    alias e: flight[link_slot] do
      e.linked := true;
      e.empty := same;
      if same then
        e.root[0] := root[0];
        e.root[1] := root[0];
        if forward[0] then
          e.sum := size[0];
        else
          e.sum := size[1];
        end;
        undefine e.child_size;

        -- an empty link points to its owner only while the owner stays in the table
        owner_live := false;
        for s: side_index_t do
          for i: slot_t do
            if owners[s][i] & flight[i].valid & !(retire & i = head) then
              owner_live := true;
              e.absorbed_by := i;
            end;
          end;
        end;
        if forward[0] & forward[1] then
          assert size[0] = size[1] "one set has two sizes";
        end;
        e.absorbed := owner_live;
        if !owner_live then
          undefine e.absorbed_by;
        end;
      else
        e.root[0] := link_child;
        e.root[1] := link_parent;
        e.sum := size[0] + size[1];
        assert e.sum <= POINTS "size sum exceeds the tile";
        if child_is_a then
          e.child_size := size[0];
        else
          e.child_size := size[1];
        end;
        logical[link_child].parent := link_parent;
        logical[link_parent].size := e.sum;
      end;
    end;

    -- every owner, and every entry it absorbed, now points to the new link
    if !same then
      for i: slot_t do
        was_absorbed := flight[i].absorbed;
        for s: side_index_t do
          if owners[s][i] then
            flight[i].drop := true;
            flight[i].absorbed := true;
            flight[i].absorbed_by := link_slot;
          elsif was_absorbed then
            if owners[s][flight[i].absorbed_by] then
              flight[i].absorbed := true;
              flight[i].absorbed_by := link_slot;
            end;
          end;
        end;
      end;
    end;
  end;

  -- A retired slot is not issued into in the next cycle, and its data last
  -- until the end of the cycle after that.
  for i: slot_t do
    flight[i].stale := flight[i].recent;
    flight[i].recent := false;
  end;
  if retire then
    complete(flight[head].id);
    for i: slot_t do
      if flight[i].empty & flight[i].absorbed then
        if flight[i].absorbed_by = head then
          flight[i].absorbed := false;
          undefine flight[i].absorbed_by;
        end;
      end;
    end;
    flight[head].valid := false;
    flight[head].recent := true;
    head := next_slot(head);
  end;
  second_write := child_write & !retire;

  -- contexts into find_addr: held, find_data unfinished, replay, new request
  count := 0;
  for i: candidate_t do
    clear_context(candidates[i]);
  end;
  for h: held_t do
    if held[h].valid then
      candidates[count] := checked(held[h], child_write, parent_write, child, parent, sum);
      count := count + 1;
    end;
  end;
  if stepped.valid & !both_done then
    candidates[count] := stepped;
    count := count + 1;
  end;
  if issue.valid & full then
    candidates[count] := checked(issue, child_write, parent_write, child, parent, sum);
    count := count + 1;
  end;
  if request_valid then
    assert req_ready "request offered without ready";
    undefine fresh;
    fresh.valid := true;
    fresh.id := request_id;
    fresh.side[0].node := request_a;
    fresh.side[1].node := request_b;
    for s: side_index_t do
      fresh.side[s].done := false;
      fresh.side[s].halve := false;
      fresh.side[s].write := false;
      fresh.side[s].read := false;
    end;
    candidates[count] := fresh;
    count := count + 1;
  end;
  assert count <= CONTEXTS "more requests than find contexts";

  clear_context(next_find_data);
  if find_addr.valid & drop then
    complete(find_addr.id);
  elsif find_addr.valid then
    next_find_data := checked(find_addr, child_write, parent_write, child, parent, sum);
    for s: side_index_t do
      next_find_data.side[s].write := false;
      next_find_data.side[s].read := read_grant[s];
      if read_grant[s] then
        next_find_data.side[s].data := memory[find_addr.side[s].node];
      end;
    end;
  end;

  clear_context(next_issue);
  if both_done then
    next_issue := stepped;
  end;

  -- the issued entry goes into the tail slot
  if issue_go then
    alias e: flight[tail] do
      undefine e;
      e.valid := true;
      e.recent := false;
      e.stale := false;
      e.linked := false;
      e.empty := false;
      e.drop := false;
      e.absorbed := false;
      e.id := issue.id;
      e.root[0] := issue.side[0].node;
      e.root[1] := issue.side[1].node;
    end;
  end;

  -- stage registers
  fresh_valid := link_valid;
  if link_valid then
    fresh_slot := link_slot;
    fresh_root := flight[link_slot].root;
  else
    undefine fresh_slot;
    undefine fresh_root;
  end;
  link_valid := issue_go;
  if issue_go then
    link_slot := tail;
    for s: side_index_t do
      link_root[s] := issue.side[s].node;
      link_size[s] := issue.side[s].size;
    end;
    link_match := match;
    tail := next_slot(tail);
  else
    undefine link_slot;
    undefine link_root;
    undefine link_size;
    undefine link_match;
  end;
  if next_issue.valid then
    issue_match := next_match;
  else
    undefine issue_match;
  end;

  if count > 0 then
    find_addr := candidates[0];
  else
    clear_context(find_addr);
  end;
  for h: held_t do
    if count > h + 1 then
      held[h] := candidates[h + 1];
    else
      clear_context(held[h]);
    end;
  end;
  find_data := next_find_data;
  issue := next_issue;

  for s: side_index_t do
    find_addr.side[s].read := false;
    issue.side[s].read := false;
    for h: held_t do
      held[h].side[s].read := false;
    end;
  end;
  tidy_context(find_addr);
  tidy_context(find_data);
  tidy_context(issue);
  for h: held_t do
    tidy_context(held[h]);
  end;
  for i: slot_t do
    if !flight[i].valid & !flight[i].recent & !flight[i].stale then
      undefine flight[i];
      flight[i].valid := false;
      flight[i].recent := false;
      flight[i].stale := false;
      flight[i].linked := false;
      flight[i].empty := false;
      flight[i].drop := false;
      flight[i].absorbed := false;
    end;
  end;

  next_count := count;
  if next_find_data.valid then
    next_count := next_count + 1;
  end;
  if next_issue.valid then
    next_count := next_count + 1;
  end;
  assert next_count <= CONTEXTS "more requests than find contexts";
  req_ready := next_count < CONTEXTS;

  -- lane roots follow the writeback bus, except in their load cycle
  if retire & (child_write | parent_write) then
    for l: lane_t do
      if lane[l].root = child then
        lane[l].root := parent;
      end;
    end;
  end;
  if load_valid then
    lane[load_lane].home := load_point;
    lane[load_lane].root := hint[load_point];
  end;
  if hint_valid then
    hint[lane[hint_lane].home] := lane[hint_lane].root;
  end;

  if open_requests = 0 then
    quiet_cycles := 0;
  end;

  if probe_active then
    if probe_same_bank then
      assert probe_age <= LATENCY + 3 "union took too long";
    else
      assert probe_age <= LATENCY "union took too long";
    end;
  end;
end;

function unit_empty(): boolean;
var
  empty: boolean;
begin
  empty := !find_addr.valid & !find_data.valid & !issue.valid & !link_valid;
  for h: held_t do
    empty := empty & !held[h].valid;
  end;
  for i: slot_t do
    empty := empty & !flight[i].valid;
  end;
  return empty;
end;

startstate "reset"
begin
  for p: point_t do
    memory[p].size := 1;
    memory[p].parent := p;
    logical[p].size := 1;
    logical[p].parent := p;
    hint[p] := p;
    component[p] := p;
  end;
  for l: lane_t do
    lane[l].home := l;
    lane[l].root := l;
  end;
  clear_context(find_addr);
  clear_context(find_data);
  clear_context(issue);
  for h: held_t do
    clear_context(held[h]);
  end;
  undefine issue_match;
  for i: slot_t do
    undefine flight[i];
    flight[i].valid := false;
    flight[i].recent := false;
    flight[i].stale := false;
    flight[i].linked := false;
    flight[i].empty := false;
    flight[i].drop := false;
    flight[i].absorbed := false;
  end;
  head := 0;
  tail := 0;
  second_write := false;
  link_valid := false;
  undefine link_slot;
  undefine link_root;
  undefine link_size;
  undefine link_match;
  fresh_valid := false;
  undefine fresh_slot;
  undefine fresh_root;
  req_ready := true;
  offered := 0;
  moves_left := MOVES;
  for i: id_t do
    completed[i] := false;
  end;
  open_requests := 0;
  quiet_cycles := 0;
  clear_probe();
end;

rule "idle cycle"
  open_requests > 0
==>
begin
  clock(false, 0, 0, 0, false, 0, 0, false, 0);
end;

procedure offer(a: point_t; b: point_t; node_a: point_t; node_b: point_t; filtered: boolean);
var
  id: id_t;
begin
  id := offered;
  offered := offered + 1;
  join_component(a, b);
  if filtered then
    completed[id] := true;
    clock(false, 0, 0, 0, false, 0, 0, false, 0);
  else
    open_requests := open_requests + 1;

    -- a later request on one of the probe's roots is contention
    if probe_active then
      if tree_root(node_a) = probe_root[0] | tree_root(node_a) = probe_root[1] |
         tree_root(node_b) = probe_root[0] | tree_root(node_b) = probe_root[1] then
        clear_probe();
      end;
    elsif unit_empty() & memory[node_a].parent = node_a & memory[node_b].parent = node_b then
      probe_active := true;
      probe_id := id;
      probe_same_bank := bank(node_a) = bank(node_b);
      probe_age := 0;
      probe_root[0] := node_a;
      probe_root[1] := node_b;
    end;
    clock(true, id, node_a, node_b, false, 0, 0, false, 0);
  end;
end;

-- The pair stream asks for the streamed point's hint and the lane's root, and
-- may write that root as the streamed point's hint when the request is sent.
ruleset l: lane_t; q: point_t; write_hint: boolean do
  rule "pair from lane"
    !FREE_PAIRS & offered < REQUESTS & req_ready & q != lane[l].home &
    (!write_hint | (lane[l].root != hint[q] & lane[l].home != hint[q]))
  ==>
  var
    root: point_t;
  begin
    root := lane[l].root;
    offer(lane[l].home, q, hint[q], root, root = hint[q] | lane[l].home = hint[q]);
    if write_hint then
      hint[q] := root;
    end;
  end;
end;

ruleset a: point_t; b: point_t do
  rule "any pair"
    FREE_PAIRS & offered < REQUESTS & req_ready & a != b
  ==>
  begin
    offer(a, b, a, b, false);
  end;
end;

ruleset l: lane_t; h: point_t do
  rule "load lane"
    moves_left > 0 & offered < REQUESTS & lane[l].home != h
  ==>
  begin
    moves_left := moves_left - 1;
    clock(false, 0, 0, 0, true, l, h, false, 0);
  end;
end;

ruleset l: lane_t do
  rule "write hint"
    moves_left > 0 & hint[lane[l].home] != lane[l].root
  ==>
  begin
    moves_left := moves_left - 1;
    clock(false, 0, 0, 0, false, 0, 0, true, l);
  end;
end;

invariant "hints and lane roots stay in their sets"
  (forall p: point_t do component[hint[p]] = component[p] end) &
  (forall l: lane_t do component[lane[l].root] = component[lane[l].home] end);

invariant "drained forest equals the links"
  open_requests = 0 ->
    forall p: point_t do
      tree_root(p) = logical_root(p) & memory[tree_root(p)].size = logical[logical_root(p)].size
    end;

invariant "drained forest equals the components"
  open_requests = 0 ->
    forall p: point_t do
      tree_root(p) = tree_root(component[p]) &
      memory[tree_root(p)].size = component_size(p) &
      (LINK_BY_SIZE | tree_root(p) = component[p])
    end;

invariant "drained unit is empty"
  open_requests = 0 -> (unit_empty() & !second_write & req_ready);
