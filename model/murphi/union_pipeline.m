const
  POINTS: 5;
  LANES: 2;
  ENTRIES: 2;
  CONTEXTS: 2;
  REQUESTS: 4;
  LATENCY: 6;

  -- cycles with requests open and none completing
  QUIET: 24;

  -- requests on any two points, without lanes (false: from the lanes, with MOVES loads and hint writes)
  FREE_PAIRS: true;
  MOVES: 0;

  -- check every held root against every write (false: only the last WINDOW cycles before issue)
  CHECK_EVERY_CYCLE: true;
  WINDOW: 2;

  -- compare the parent of a write as well as its child
  CHECK_PARENT: true;

  -- late change: larger cluster becomes root, lower index on ties
  LINK_BY_SIZE: false;

type
  point_t: 0..POINTS-1;
  size_t: 1..2*POINTS;
  side_index_t: 0..1;
  bank_t: 0..1;
  lane_t: 0..LANES-1;
  slot_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  id_t: 0..REQUESTS-1;
  offered_t: 0..REQUESTS;
  moves_t: 0..MOVES;
  age_t: 0..LATENCY+3;
  window_t: 0..WINDOW-2;
  quiet_t: 0..QUIET;
  candidate_count_t: 0..4;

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

  entry_t: record
    id: id_t;
    root: array [side_index_t] of point_t;
    size: array [side_index_t] of size_t;
    linked: boolean;
    child: point_t;
    parent: point_t;
    child_size: size_t;
    sum: size_t;
  end;

  lane_rec_t: record
    home: point_t;
    root: point_t;
  end;

  written_t: record
    valid: boolean;
    child: point_t;
    parent: point_t;
  end;

  write_t: record
    child_write: boolean;
    parent_write: boolean;
    head: entry_t;
  end;

var
  memory: array [point_t] of word_t;
  hint: array [point_t] of point_t;
  lane: array [lane_t] of lane_rec_t;

  find_addr: context_t;
  find_data: context_t;
  issue: context_t;
  held: context_t;
  flight: array [slot_t] of entry_t;
  flight_count: count_t;
  link_pending: boolean;
  second_write: boolean;
  req_ready: boolean;

  recent: array [window_t] of write_t;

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

procedure complete(id: id_t);
begin
  assert !completed[id] "request completed twice";
  completed[id] := true;
  open_requests := open_requests - 1;
  quiet_cycles := 0;
  if probe_active & probe_id = id then
    probe_active := false;
    undefine probe_id;
    undefine probe_same_bank;
    undefine probe_age;
    undefine probe_root;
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

function child_is_first(e: entry_t): boolean;
begin
  if LINK_BY_SIZE & e.size[0] != e.size[1] then
    return e.size[0] < e.size[1];
  end;
  return e.root[0] > e.root[1];
end;

-- each word is compared in the cycle it is written
function hit(node: point_t; child_write: boolean; parent_write: boolean; head: entry_t): boolean;
begin
  return (child_write & head.child = node) | (CHECK_PARENT & parent_write & head.parent = node);
end;

procedure clock(request_valid: boolean; request_id: id_t; request_a: point_t; request_b: point_t;
                load_valid: boolean; load_lane: lane_t; load_point: point_t;
                hint_valid: boolean; hint_lane: lane_t);
var
  busy: array [bank_t] of boolean;
  child_write: boolean;
  parent_write: boolean;
  head: entry_t;
  written: written_t;
  drop: boolean;
  read_grant: array [side_index_t] of boolean;
  candidates: array [0..3] of context_t;
  candidate_count: candidate_count_t;
  next_find_data: context_t;
  next_issue: context_t;
  data: context_t;
  fresh: context_t;
  conflict: boolean;
  retire: boolean;
  first_write: boolean;
  word: word_t;
  address: point_t;
  first: boolean;
  stale: boolean;
  next_count: candidate_count_t;
begin
  -- latency probe and progress
  if probe_active then
    probe_age := probe_age + 1;
  end;
  if open_requests > 0 then
    assert quiet_cycles < QUIET "no request completes";
    quiet_cycles := quiet_cycles + 1;
  end;

  -- writeback schedule
  child_write := false;
  parent_write := false;
  undefine head;
  if flight_count > 0 then
    head := flight[0];
    if head.linked then
      if second_write then
        parent_write := true;
      else
        child_write := true;
        parent_write := bank(head.child) != bank(head.parent);
      end;
    end;
  end;

  written.valid := parent_write;
  if parent_write then
    written.child := head.child;
    written.parent := head.parent;
  else
    undefine written.child;
    undefine written.parent;
  end;

  for b: bank_t do
    busy[b] := false;
  end;

  -- a link may only move roots and must see their current sizes
  if child_write then
    assert memory[head.child].parent = head.child "link child is no longer a root";
    assert memory[head.parent].parent = head.parent "link parent is no longer a root";
    for s: side_index_t do
      assert memory[head.root[s]].size = head.size[s] "link uses a stale size";
    end;
    memory[head.child].parent := head.parent;
    memory[head.child].size := head.child_size;
    busy[bank(head.child)] := true;
  end;
  if parent_write then
    assert memory[head.parent].parent = head.parent "link parent is no longer a root";
    assert head.sum <= POINTS "size sum exceeds the tile";
    memory[head.parent].size := head.sum;
    busy[bank(head.parent)] := true;
  end;

  -- find reads after writeback, side 0 first
  drop := find_addr.valid & find_addr.side[0].node = find_addr.side[1].node;
  for s: side_index_t do
    read_grant[s] := false;
    if find_addr.valid & !drop & !find_addr.side[s].done & !busy[bank(find_addr.side[s].node)] then
      read_grant[s] := true;
      busy[bank(find_addr.side[s].node)] := true;
    end;
  end;

  -- halving writes take what is left
  for s: side_index_t do
    if find_addr.valid & find_addr.side[s].write & !busy[bank(find_addr.side[s].low)] then
      assert memory[find_addr.side[s].low].parent != find_addr.side[s].low "halving write on a root";
      memory[find_addr.side[s].low].parent := find_addr.side[s].node;
      memory[find_addr.side[s].low].size := find_addr.side[s].low_size;
      busy[bank(find_addr.side[s].low)] := true;
    end;
  end;

  candidate_count := 0;
  for i: 0..3 do
    clear_context(candidates[i]);
  end;

  -- held request first in line
  if held.valid then
    candidates[candidate_count] := held;
    candidate_count := candidate_count + 1;
  end;

  -- find_addr to find_data
  clear_context(next_find_data);
  if find_addr.valid & drop then
    complete(find_addr.id);
  elsif find_addr.valid then
    next_find_data := find_addr;
    for s: side_index_t do
      next_find_data.side[s].read := read_grant[s];
      next_find_data.side[s].write := false;
      if read_grant[s] then
        next_find_data.side[s].data := memory[find_addr.side[s].node];
      end;
    end;
  end;

  -- find_data: step each side that was read
  clear_context(next_issue);
  if find_data.valid then
    data := find_data;
    for s: side_index_t do
      if data.side[s].read then
        word := data.side[s].data;
        if word.parent = data.side[s].node then
          data.side[s].done := true;
          data.side[s].size := word.size;
        elsif !data.side[s].halve then
          data.side[s].low := data.side[s].node;
          data.side[s].low_size := word.size;
          data.side[s].node := word.parent;
          data.side[s].halve := true;
        else
          data.side[s].write := true;
          data.side[s].node := word.parent;
          data.side[s].halve := false;
        end;
        data.side[s].read := false;
      end;
    end;
    if data.side[0].done & data.side[1].done then
      next_issue := data;
    else
      candidates[candidate_count] := data;
      candidate_count := candidate_count + 1;
    end;
  end;

  -- issue or replay against the table as it stood at the start of the cycle
  conflict := false;
  if issue.valid then
    conflict := flight_count = ENTRIES;
    for i: slot_t do
      if i < flight_count then
        for r: side_index_t do
          for s: side_index_t do
            if flight[i].root[r] = issue.side[s].node then
              conflict := true;
            end;
          end;
        end;
      end;
    end;
    if conflict then
      candidates[candidate_count] := issue;
      candidate_count := candidate_count + 1;
    end;
  end;

  -- new request last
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
    candidates[candidate_count] := fresh;
    candidate_count := candidate_count + 1;
  end;

  -- every held root is checked against this cycle's write
  if CHECK_EVERY_CYCLE then
    for i: 0..3 do
      if i < candidate_count then
        for s: side_index_t do
          if candidates[i].side[s].done then
            if hit(candidates[i].side[s].node, child_write, parent_write, head) then
              candidates[i].side[s].done := false;
            end;
          end;
        end;
      end;
    end;
    if next_find_data.valid then
      for s: side_index_t do
        if next_find_data.side[s].done then
          if hit(next_find_data.side[s].node, child_write, parent_write, head) then
            next_find_data.side[s].done := false;
          end;
        end;
      end;
    end;
  end;

  -- roots on their way to issue, against this write and in the windowed variant the ones before it
  if next_issue.valid then
    for s: side_index_t do
      stale := hit(next_issue.side[s].node, child_write, parent_write, head);
      if !CHECK_EVERY_CYCLE then
        for w: window_t do
          if hit(next_issue.side[s].node, recent[w].child_write, recent[w].parent_write, recent[w].head) then
            stale := true;
          end;
        end;
      end;
      if stale then
        next_issue.side[s].done := false;
      end;
    end;
    if !(next_issue.side[0].done & next_issue.side[1].done) then
      candidates[candidate_count] := next_issue;
      candidate_count := candidate_count + 1;
      clear_context(next_issue);
    end;
  end;

  assert candidate_count <= CONTEXTS "more requests than find contexts";

  -- link: child select
  if link_pending then
    first := child_is_first(flight[flight_count - 1]);
    alias e: flight[flight_count - 1] do
      if first then
        e.child := e.root[0];
        e.parent := e.root[1];
        e.child_size := e.size[0];
      else
        e.child := e.root[1];
        e.parent := e.root[0];
        e.child_size := e.size[1];
      end;
      e.sum := e.size[0] + e.size[1];
      e.linked := true;
    end;
  end;

  -- writeback retires the head
  retire := parent_write;
  first_write := child_write;
  if retire then
    complete(flight[0].id);
    for i: slot_t do
      if i + 1 < flight_count then
        flight[i] := flight[i + 1];
      end;
    end;
    flight_count := flight_count - 1;
    undefine flight[flight_count];
  end;
  second_write := first_write & !retire;

  -- issue into the in-flight table
  link_pending := false;
  if issue.valid & !conflict then
    alias e: flight[flight_count] do
      undefine e;
      e.id := issue.id;
      for s: side_index_t do
        e.root[s] := issue.side[s].node;
        e.size[s] := issue.side[s].size;
      end;
      e.linked := false;
    end;
    flight_count := flight_count + 1;
    link_pending := true;
  end;

  -- next contexts
  if candidate_count > 0 then
    find_addr := candidates[0];
  else
    clear_context(find_addr);
  end;
  if candidate_count > 1 then
    held := candidates[1];
  else
    clear_context(held);
  end;
  find_data := next_find_data;
  issue := next_issue;

  if find_addr.valid then
    for s: side_index_t do
      find_addr.side[s].read := false;
      tidy_side(find_addr.side[s]);
    end;
  end;
  if held.valid then
    for s: side_index_t do
      held.side[s].read := false;
      tidy_side(held.side[s]);
    end;
  end;
  if find_data.valid then
    for s: side_index_t do
      tidy_side(find_data.side[s]);
    end;
  end;
  if issue.valid then
    for s: side_index_t do
      issue.side[s].read := false;
      tidy_side(issue.side[s]);
    end;
  end;

  next_count := candidate_count;
  if next_find_data.valid then
    next_count := next_count + 1;
  end;
  if next_issue.valid then
    next_count := next_count + 1;
  end;
  req_ready := next_count < CONTEXTS;

  -- recent writes for the windowed check
  if !CHECK_EVERY_CYCLE then
    for w: window_t do
      if w > 0 then
        recent[WINDOW - 1 - w] := recent[WINDOW - 2 - w];
      end;
    end;
    recent[0].child_write := child_write;
    recent[0].parent_write := parent_write;
    if child_write | parent_write then
      recent[0].head := head;
    else
      undefine recent[0].head;
    end;
  end;

  -- lane roots follow the writeback bus
  for l: lane_t do
    if written.valid & lane[l].root = written.child then
      lane[l].root := written.parent;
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
      assert probe_age <= LATENCY + 2 "union took too long";
    else
      assert probe_age <= LATENCY "union took too long";
    end;
  end;
end;

function unit_empty(): boolean;
begin
  return !find_addr.valid & !find_data.valid & !issue.valid & !held.valid & flight_count = 0;
end;

startstate "reset"
begin
  for p: point_t do
    memory[p].size := 1;
    memory[p].parent := p;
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
  clear_context(held);
  undefine flight;
  flight_count := 0;
  link_pending := false;
  second_write := false;
  req_ready := true;
  for w: window_t do
    undefine recent[w];
    recent[w].child_write := false;
    recent[w].parent_write := false;
  end;
  if CHECK_EVERY_CYCLE then
    undefine recent;
  end;
  offered := 0;
  moves_left := MOVES;
  for i: id_t do
    completed[i] := false;
  end;
  open_requests := 0;
  quiet_cycles := 0;
  probe_active := false;
  undefine probe_id;
  undefine probe_same_bank;
  undefine probe_age;
  undefine probe_root;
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
        probe_active := false;
        undefine probe_id;
        undefine probe_same_bank;
        undefine probe_age;
        undefine probe_root;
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

-- the pair stream asks for the streamed point's hint and the lane's root
ruleset l: lane_t; q: point_t do
  rule "pair from lane"
    !FREE_PAIRS & offered < REQUESTS & req_ready & q != lane[l].home
  ==>
  begin
    offer(lane[l].home, q, hint[q], lane[l].root,
          lane[l].root = hint[q] | lane[l].home = hint[q]);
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

invariant "one link per root"
  forall i: slot_t do
    forall j: slot_t do
      (i < flight_count & j < flight_count & i != j) ->
        (flight[i].root[0] != flight[j].root[0] & flight[i].root[0] != flight[j].root[1] &
         flight[i].root[1] != flight[j].root[0] & flight[i].root[1] != flight[j].root[1])
    end
  end;

invariant "link roots differ"
  forall i: slot_t do
    i < flight_count -> flight[i].root[0] != flight[i].root[1]
  end;

invariant "hints and lane roots stay in their sets"
  (forall p: point_t do tree_root(hint[p]) = tree_root(p) end) &
  (forall l: lane_t do tree_root(lane[l].root) = tree_root(lane[l].home) end);

invariant "drained forest equals the components"
  open_requests = 0 ->
    forall p: point_t do
      tree_root(p) = tree_root(component[p]) &
      memory[tree_root(p)].size = component_size(p) &
      (LINK_BY_SIZE | tree_root(p) = component[p])
    end;

invariant "drained unit is empty"
  open_requests = 0 -> (unit_empty() & !link_pending & !second_write & req_ready);
