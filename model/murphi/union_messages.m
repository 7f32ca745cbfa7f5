const
  POINTS: 4;
  ENTRIES: 2;
  CONTEXTS: 3;
  REQUESTS: 3;
  DEPTH: 2;

  -- a write notice also hits a read that is still on its way
  WATCH_OPEN_READS: true;

  -- retire notices reach issue behind the find results, through find
  RETIRE_THROUGH_FIND: true;

  -- a replayed request reads its roots again
  REPLAY_REREADS: true;

  -- compare the parent of a write as well as its child
  CHECK_PARENT: true;

  -- an owner and the entries it absorbed point to the link that takes its result
  MOVE_ABSORBED: true;

type
  point_t: 0..POINTS-1;
  size_t: 1..2*POINTS;
  side_index_t: 0..1;
  slot_t: 0..ENTRIES-1;
  id_t: 0..REQUESTS-1;
  offered_t: 0..REQUESTS;
  depth_t: 0..DEPTH;
  place_t: 0..DEPTH-1;
  contexts_t: 0..CONTEXTS;

  kind_t: enum {
    READ,
    READ_DATA,
    FOUND,
    TAKEN,
    REPLAY,
    LINK,
    WRITE,
    WRITE_DONE,
    WRITTEN,
    RETIRE
  };

  word_t: record
    size: size_t;
    parent: point_t;
  end;

  message_t: record
    kind: kind_t;
    id: id_t;
    side: side_index_t;
    point: array [side_index_t] of point_t;
    size: array [side_index_t] of size_t;
    word: word_t;
    slot: slot_t;
    forward: array [side_index_t] of boolean;
    from: array [side_index_t] of slot_t;
  end;

  channel_t: record
    count: depth_t;
    queue: array [place_t] of message_t;
  end;

  step_t: enum { SEND, WAIT, DONE };

  side_t: record
    step: step_t;
    node: point_t;
    size: size_t;
    stale: boolean;
  end;

  job_t: record
    valid: boolean;
    id: id_t;
    side: array [side_index_t] of side_t;
  end;

  -- roots are the request's roots until the link, then child and parent
  entry_t: record
    valid: boolean;
    id: id_t;
    root: array [side_index_t] of point_t;
  end;

  -- a link's result stays readable until its slot is linked again
  result_t: record
    parent: point_t;
    sum: size_t;
    absorbed: boolean;
    absorbed_by: slot_t;
  end;

  link_t: record
    busy: boolean;
    slot: slot_t;
    child: point_t;
    parent: point_t;
    sum: size_t;
    acks: 0..2;
  end;

var
  memory: array [point_t] of word_t;

  find_to_bank: channel_t;
  bank_to_find: channel_t;
  find_to_issue: channel_t;
  issue_to_find: channel_t;
  issue_to_link: channel_t;
  link_to_bank: channel_t;
  bank_to_link: channel_t;
  link_to_find: channel_t;
  link_to_issue: channel_t;

  job: job_t;
  replay: job_t;
  answers_due: contexts_t;
  table: array [slot_t] of entry_t;
  result: array [slot_t] of result_t;
  link: link_t;

  component: array [point_t] of point_t;
  offered: offered_t;
  completed: array [id_t] of boolean;
  open_requests: offered_t;

procedure empty(var c: channel_t);
begin
  undefine c;
  c.count := 0;
end;

function room(c: channel_t): boolean;
begin
  return c.count < DEPTH;
end;

procedure send(var c: channel_t; m: message_t);
begin
  assert c.count < DEPTH "channel overflow";
  c.queue[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c: channel_t);
begin
  for i: place_t do
    if i + 1 < c.count then
      c.queue[i] := c.queue[i + 1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.queue[c.count];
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

procedure complete(id: id_t);
begin
  assert !completed[id] "request completed twice";
  completed[id] := true;
  open_requests := open_requests - 1;
end;

procedure start_side(var s: side_t; p: point_t);
begin
  undefine s;
  s.step := SEND;
  s.node := p;
  s.stale := false;
end;

function contexts(): contexts_t;
var
  count: contexts_t;
begin
  count := answers_due;
  if job.valid then
    count := count + 1;
  end;
  if replay.valid then
    count := count + 1;
  end;
  return count;
end;

startstate "reset"
begin
  for p: point_t do
    memory[p].size := 1;
    memory[p].parent := p;
    component[p] := p;
  end;
  empty(find_to_bank);
  empty(bank_to_find);
  empty(find_to_issue);
  empty(issue_to_find);
  empty(issue_to_link);
  empty(link_to_bank);
  empty(bank_to_link);
  empty(link_to_find);
  empty(link_to_issue);
  undefine job;
  job.valid := false;
  undefine replay;
  replay.valid := false;
  answers_due := 0;
  for s: slot_t do
    undefine table[s];
    table[s].valid := false;
    undefine result[s];
  end;
  undefine link;
  link.busy := false;
  offered := 0;
  for i: id_t do
    completed[i] := false;
  end;
  open_requests := 0;
end;

-- pair stream

ruleset a: point_t; b: point_t do
  rule "request"
    a < b & offered < REQUESTS & !job.valid & !replay.valid & contexts() < CONTEXTS
  ==>
  begin
    job.valid := true;
    job.id := offered;
    start_side(job.side[0], a);
    start_side(job.side[1], b);
    join_component(a, b);
    offered := offered + 1;
    open_requests := open_requests + 1;
  end;
end;

-- find

rule "find takes a replay"
  !job.valid & replay.valid
==>
begin
  job := replay;
  undefine replay;
  replay.valid := false;
end;

ruleset s: side_index_t do
  rule "find reads"
    job.valid & job.side[s].step = SEND & room(find_to_bank)
  ==>
  var
    m: message_t;
  begin
    undefine m;
    m.kind := READ;
    m.id := job.id;
    m.side := s;
    m.point[0] := job.side[s].node;
    send(find_to_bank, m);
    job.side[s].step := WAIT;
    job.side[s].stale := false;
  end;
end;

rule "find sends its roots"
  job.valid & job.side[0].step = DONE & job.side[1].step = DONE & room(find_to_issue)
==>
var
  m: message_t;
begin
  if job.side[0].node = job.side[1].node then
    complete(job.id);
  else
    undefine m;
    m.kind := FOUND;
    m.id := job.id;
    for s: side_index_t do
      m.point[s] := job.side[s].node;
      m.size[s] := job.side[s].size;
    end;
    send(find_to_issue, m);
    answers_due := answers_due + 1;
  end;
  undefine job;
  job.valid := false;
end;

rule "find takes read data"
  bank_to_find.count > 0
==>
var
  m: message_t;
begin
  m := bank_to_find.queue[0];
  pop(bank_to_find);
  assert m.kind = READ_DATA "find got an unexpected message";
  assert job.valid & job.id = m.id "read data for no request";
  alias s: job.side[m.side] do
    assert s.step = WAIT "read data that was not asked for";
    if s.stale then
      s.step := SEND;
    elsif m.word.parent = s.node then
      s.step := DONE;
      s.size := m.word.size;
    else
      s.node := m.word.parent;
      s.step := SEND;
    end;
    s.stale := false;
  end;
end;

rule "find takes a write notice"
  link_to_find.count > 0 & (!RETIRE_THROUGH_FIND | room(find_to_issue))
==>
var
  m: message_t;
  hit: boolean;
begin
  m := link_to_find.queue[0];
  pop(link_to_find);
  assert m.kind = WRITTEN "find got an unexpected message";
  if job.valid then
    for s: side_index_t do
      hit := job.side[s].node = m.point[0] | (CHECK_PARENT & job.side[s].node = m.point[1]);
      if hit & job.side[s].step = DONE then
        job.side[s].node := m.point[1];
        job.side[s].size := m.size[1];
      elsif hit & job.side[s].step = WAIT & WATCH_OPEN_READS then
        job.side[s].stale := true;
      end;
    end;
  end;
  if replay.valid then
    for s: side_index_t do
      hit := replay.side[s].node = m.point[0] | (CHECK_PARENT & replay.side[s].node = m.point[1]);
      if hit & replay.side[s].step = DONE then
        replay.side[s].node := m.point[1];
        replay.side[s].size := m.size[1];
      end;
    end;
  end;
  if RETIRE_THROUGH_FIND then
    m.kind := RETIRE;
    send(find_to_issue, m);
  end;
end;

rule "find takes an answer"
  issue_to_find.count > 0
==>
var
  m: message_t;
  returned: job_t;
begin
  m := issue_to_find.queue[0];
  pop(issue_to_find);
  assert answers_due > 0 "answer for no request";
  answers_due := answers_due - 1;
  if m.kind = REPLAY then
    undefine returned;
    returned.valid := true;
    returned.id := m.id;
    for s: side_index_t do
      start_side(returned.side[s], m.point[s]);
      if !REPLAY_REREADS then
        returned.side[s].step := DONE;
        returned.side[s].size := m.size[s];
      end;
    end;
    if !job.valid then
      job := returned;
    else
      assert !replay.valid "replay with no room";
      replay := returned;
    end;
  else
    assert m.kind = TAKEN "find got an unexpected message";
  end;
end;

-- issue

-- A request issues only once the link before it has taken its result, as in
-- the pipeline, where the link follows its issue by one cycle.
rule "issue takes a message"
  find_to_issue.count > 0 &
  (find_to_issue.queue[0].kind = RETIRE | (room(issue_to_find) & issue_to_link.count = 0))
==>
var
  m: message_t;
  answer: message_t;
  free: slot_t;
  found_free: boolean;
begin
  m := find_to_issue.queue[0];
  pop(find_to_issue);
  if m.kind = RETIRE then
    assert table[m.slot].valid & table[m.slot].id = m.id "retire of a free entry";
    undefine table[m.slot];
    table[m.slot].valid := false;
  else
    assert m.kind = FOUND "issue got an unexpected message";
    found_free := false;
    undefine free;
    for s: side_index_t do
      m.forward[s] := false;
    end;
    for e: slot_t do
      if table[e].valid then
        for r: side_index_t do
          for s: side_index_t do
            if table[e].root[r] = m.point[s] then
              m.forward[s] := true;
              m.from[s] := e;
            end;
          end;
        end;
      elsif !found_free then
        found_free := true;
        free := e;
      end;
    end;
    answer := m;
    undefine answer.forward;
    undefine answer.from;
    if !found_free then
      answer.kind := REPLAY;
    else
      answer.kind := TAKEN;
      table[free].valid := true;
      table[free].id := m.id;
      table[free].root := m.point;
      m.kind := LINK;
      m.slot := free;
      for s: side_index_t do
        if !m.forward[s] then
          undefine m.from[s];
        end;
      end;
      send(issue_to_link, m);
    end;
    send(issue_to_find, answer);
  end;
end;

rule "issue takes a retire"
  link_to_issue.count > 0
==>
var
  m: message_t;
begin
  m := link_to_issue.queue[0];
  pop(link_to_issue);
  assert m.kind = RETIRE "issue got an unexpected message";
  assert table[m.slot].valid & table[m.slot].id = m.id "retire of a free entry";
  undefine table[m.slot];
  table[m.slot].valid := false;
end;

-- link and writeback: lower index becomes the root

rule "link takes an entry"
  issue_to_link.count > 0 & !link.busy & link_to_bank.count = 0 & room(link_to_find) & room(link_to_issue)
==>
var
  m: message_t;
  child_write: message_t;
  parent_write: message_t;
  child_side: side_index_t;
  owner: array [side_index_t] of slot_t;
  found: array [side_index_t] of point_t;
  notice: message_t;
begin
  m := issue_to_link.queue[0];
  found := m.point;
  pop(issue_to_link);
  assert m.kind = LINK "link got an unexpected message";

  -- a matched root takes the parent and sum of the newest link on its set
  for s: side_index_t do
    if m.forward[s] then
      if result[m.from[s]].absorbed then
        owner[s] := result[m.from[s]].absorbed_by;
      else
        owner[s] := m.from[s];
      end;
      m.point[s] := result[owner[s]].parent;
      m.size[s] := result[owner[s]].sum;
    end;
    assert memory[m.point[s]].parent = m.point[s] "link on a former root";
    assert tree_root(found[s]) = m.point[s] "link misses the set of its request";
    assert memory[m.point[s]].size = m.size[s] "link uses a stale size";
  end;

  -- both sides in one set: the entry leaves without a write
  if m.point[0] = m.point[1] then
    table[m.slot].root := m.point;
    result[m.slot].parent := m.point[0];
    result[m.slot].sum := m.size[0];
    result[m.slot].absorbed := m.forward[0] | m.forward[1];
    if m.forward[0] then
      result[m.slot].absorbed_by := owner[0];
    elsif m.forward[1] then
      result[m.slot].absorbed_by := owner[1];
    else
      undefine result[m.slot].absorbed_by;
    end;
    undefine notice;
    notice.kind := RETIRE;
    notice.id := m.id;
    notice.slot := m.slot;
    if RETIRE_THROUGH_FIND then
      notice.kind := WRITTEN;
      notice.point := m.point;
      notice.size[1] := m.size[0];
      send(link_to_find, notice);
    else
      send(link_to_issue, notice);
    end;
      complete(m.id);
  else
    if m.point[0] > m.point[1] then
      child_side := 0;
    else
      child_side := 1;
    end;

    -- every owner, and every entry it absorbed, now points to this link
    for s: side_index_t do
      if m.forward[s] then
        for i: slot_t do
          if i = owner[s] then
            result[i].absorbed := true;
            result[i].absorbed_by := m.slot;
          elsif MOVE_ABSORBED & i != m.slot & !isundefined(result[i].absorbed) then
            if result[i].absorbed then
              if result[i].absorbed_by = owner[s] then
                result[i].absorbed_by := m.slot;
              end;
            end;
          end;
        end;
      end;
    end;
    table[m.slot].root[0] := m.point[child_side];
    table[m.slot].root[1] := m.point[1 - child_side];
    result[m.slot].parent := m.point[1 - child_side];
    result[m.slot].sum := m.size[0] + m.size[1];
    result[m.slot].absorbed := false;
    undefine result[m.slot].absorbed_by;
    link.busy := true;
    link.slot := m.slot;
    link.child := m.point[child_side];
    link.parent := m.point[1 - child_side];
    link.sum := m.size[0] + m.size[1];
    link.acks := 2;

    child_write := m;
    child_write.kind := WRITE;
    child_write.side := child_side;
    child_write.word.parent := link.parent;
    child_write.word.size := m.size[child_side];
    send(link_to_bank, child_write);

    parent_write := m;
    parent_write.kind := WRITE;
    parent_write.side := 1 - child_side;
    parent_write.word.parent := link.parent;
    parent_write.word.size := m.size[0] + m.size[1];
    send(link_to_bank, parent_write);
  end;
end;

rule "link takes a write acknowledge"
  bank_to_link.count > 0 & room(link_to_find) & room(link_to_issue)
==>
var
  m: message_t;
  notice: message_t;
begin
  m := bank_to_link.queue[0];
  pop(bank_to_link);
  assert m.kind = WRITE_DONE "link got an unexpected message";
  assert link.busy & link.acks > 0 & m.slot = link.slot "acknowledge for no write";
  link.acks := link.acks - 1;
  if link.acks = 0 then
    undefine notice;
    notice.kind := WRITTEN;
    notice.id := m.id;
    notice.slot := link.slot;
    notice.point[0] := link.child;
    notice.point[1] := link.parent;
    notice.size[1] := link.sum;
    send(link_to_find, notice);
    if !RETIRE_THROUGH_FIND then
      notice.kind := RETIRE;
      send(link_to_issue, notice);
    end;
    complete(m.id);
    undefine link;
    link.busy := false;
  end;
end;

-- parent banks

rule "bank serves a read"
  find_to_bank.count > 0 & room(bank_to_find)
==>
var
  m: message_t;
begin
  m := find_to_bank.queue[0];
  pop(find_to_bank);
  assert m.kind = READ "bank got an unexpected message";
  m.kind := READ_DATA;
  m.word := memory[m.point[0]];
  send(bank_to_find, m);
end;

rule "bank serves a write"
  link_to_bank.count > 0 & room(bank_to_link)
==>
var
  m: message_t;
  target: point_t;
begin
  m := link_to_bank.queue[0];
  pop(link_to_bank);
  assert m.kind = WRITE "bank got an unexpected message";
  target := m.point[m.side];
  assert memory[target].parent = target "link moves a point that is no longer a root";
  assert memory[target].size = m.size[m.side] "link uses a stale size";
  assert m.word.size <= POINTS "size sum exceeds the tile";
  memory[target] := m.word;
  m.kind := WRITE_DONE;
  undefine m.word;
  send(bank_to_link, m);
end;

invariant "drained forest equals the components"
  open_requests = 0 ->
    forall p: point_t do
      tree_root(p) = component[p] & memory[tree_root(p)].size = component_size(p)
    end;

liveness "every request completes"
  open_requests = 0;
