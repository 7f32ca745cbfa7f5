Union protocol
==============

The union unit (``pcc_union``) keeps the clusters of one tile as a union-find
forest in the two parent banks. Each point ``i`` has one word in bank
``i[0]`` that holds ``{size[9:0], parent[8:0]}``. A point whose parent is
itself is a root, and its size field counts the points of its tree. The unit
takes one request a cycle at most, each naming two points, and joins their
trees. This page fixes the order of events in the unit where requests meet on
one root, and records what the protocol models found.

Requests
--------

A request is a pair of point numbers on ``req_a`` and ``req_b``, taken in a
cycle in which ``req_valid`` and ``req_ready`` are both high. Any point of a
tree may stand for its tree. The pair stream sends the root that it holds for
a home point (``req_a``) and the root held by a lane (``req_b``), both of
which are nodes of their points' sets, because a former root stays in its
set.

Requests issue, link and write back in the order in which they were taken.
The pair stream may name a node that an earlier request is still to join to
the set that the node stands for, so a later request must not link first. A
request whose two points turn out to be in one tree completes without a
write.

Pipeline
--------

A request occupies a find context until it issues. There are three contexts,
and ``req_ready`` is high when fewer than three are in use in the next cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work in its cycle
   * - find_addr
     - reads the parent word of each side that has no root yet, and performs
       a pending halving write; a context whose two nodes are equal completes
       here
   * - find_data
     - steps each side that was read: a word that points to itself gives the
       root and its size, otherwise the side moves to the parent, and every
       second step sets up a halving write of the node two levels down
   * - issue
     - issues into the next table slot, or replays when that slot is taken;
       the compare of both roots against every in-flight entry goes with the
       request to the link stage
   * - link
     - the cycle after issue, replaces each matched root by the parent and
       size sum of the link that now owns its set, then selects the child
       and forms the size sum
   * - writeback
     - writes the child word ``{size, parent}``, then the parent word
       ``{sum, parent}`` in the same cycle if it is in the other bank,
       otherwise in the next cycle, unless a later link has taken over the
       parent word

A context that still walks, or that is replayed, returns to find_addr. Each
context carries its rank, the number of older contexts in the unit, and goes
to issue only at rank 0. A context whose two roots are found at a higher rank
waits in a register of its own, outside the find loop, so that it takes no
find_addr cycle from the contexts that still walk. It keeps following the
writebacks there and goes to issue once it is the oldest. When that register
is taken, such a context returns to find_addr. Contexts enter find_addr in
this order: those held from the cycle before (oldest first), the one leaving
find_data without issuing, the replayed one, and last the new request. The
others wait in two holding registers.

The bank schedule gives each bank to the writeback first, then to the find
reads (side 0 before side 1), then to halving writes. A halving write that
finds its bank busy is dropped, which is safe because it only shortens a path
below a node that is no longer a root.

The in-flight table is a queue of six slots in issue order. Only its head
writes back, one link at a time. The entry leaves the table in the cycle of
its parent word write, or of its child word write when its parent word has
been taken over. The writeback bus (``wb_valid``, ``wb_child``,
``wb_parent``) is asserted in that same cycle. A slot is not issued into in
the cycle after it is freed, because a link stage may still read it then.

Write check
-----------

In every cycle, every context that holds a root (in find_addr, the holding
registers, find_data on its way to issue, and a replay on its way back)
compares that root with the parent-bank words written in that cycle. A root
that is the child of the write takes the link's parent and size sum. A root
that is the parent of the write takes the size sum. A root read in a cycle
is therefore either current at issue, or still in the in-flight table, where
the issue compare finds it.

A context in find_data whose root moves to a new parent in that cycle goes
back to find_addr instead of to issue, because its table compare was made
with the old root.

Forwarding
----------

Each in-flight entry holds two roots: the roots of its request until its
link, then its child and parent. Issue compares each root of the request
against the roots of every valid entry. The compare is made one cycle early
in find_data, and issue adds the compares against the entry in the link
stage and against the entry linked in the cycle before, whose roots were not
yet in the table.

A root that matches an entry is not replayed. In the link stage it takes the
parent and size sum of the entry that owns the matched set, which is the
matched entry itself or the entry named by its absorbed-by pointer. Every
owner's link is registered by then. After a link that took a result, every
entry owned by the same entry, and the owner itself, points to the new link,
so a pointer is never more than one step long. The new link writes the
owner's parent word as its own child or parent word, so the owner's parent
word write is dropped.

When both roots of a request come out equal after forwarding, the entry is
kept but marked empty. Its root is the common root and its sum the size taken
from the forwarded side. It points to the owner of its roots while that owner
is still in the table, and the pointer is cleared when the owner retires,
because the owner is older and its slot may be issued into again while the
empty entry waits at the head. Its own root and sum then equal the owner's
final result. An empty entry leaves the head in one cycle without a write and
raises no writeback.

A retired slot is not issued into in the cycle after its retirement, and its
data stay until the end of the cycle after that. A link stage that matched
the slot in the cycle of its retirement therefore still finds its parent and
sum. Issue replays only on a full table.

Results
-------

The unit reports every request whose entry leaves the in-flight table, so
that a client can keep the roots it holds in their sets.

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``result_valid``
     - high for one cycle as an entry retires, in the cycle of its parent word
       write (or of its child word write when the parent word was taken
       over), which is the cycle of the writeback bus; an empty link retires
       with ``result_valid`` alone
   * - ``result_a``, ``result_b``
     - ``req_a`` and ``req_b`` of the request as it was taken
   * - ``result_root``
     - the parent of the entry's link, or the common root of an empty link

Each request that issues is reported exactly once, in issue order. A request
whose two nodes are equal when it enters find_addr completes there and is not
reported. ``result_root`` is a node of the set that joins both nodes. It is
that set's root at the report unless a later link in the table has taken over
the parent word, in which case the later link's writeback follows.

Held roots and hints
--------------------

The pair stream holds roots in five places: a root for each lane's candidate,
loaded from the hint field of its coordinate word, a root for each home in the
home ring, loaded the same way, the home root of each candidate's last waiting
close pair, the roots of the group stage, and both nodes of every queued
request. Each follows the union unit's results, registered for one cycle, in
every cycle in which it is not loaded. The checks that read these roots (at
the end of a lane's pipeline, in the group stage and at the head of the
request queue) also apply the other two reports of the cycle:

.. list-table::
   :header-rows: 1

   * - report
     - a held node that equals
     - becomes
   * - result
     - ``result_a`` or ``result_b``
     - ``result_root``
   * - writeback
     - ``wb_child``
     - ``wb_parent``
   * - request taken
     - its ``req_b``
     - its ``req_a``

The last rule holds because the union unit completes every request it takes,
so the two sets are joined from then on. A request names the lower of its two
roots as ``req_a``, and when the group stage commits it, every held root (not
the queued requests) equal to the higher root takes the lower. A queued
request whose two nodes have become equal is dropped at the head of the queue.
A request that enters an empty queue is sent in the next cycle even where a
report of that cycle makes its nodes equal, and the union unit completes it in
find_addr.

When a candidate's slot is freed, a candidate whose root differs from the hint
it was loaded with writes that root back as the hint of its point, in a cycle
in which its coordinate bank has no queued read. A write that finds the hint
queue full is dropped. Every held root and hint lies in
the set that the requests already sent give its point, so a missed update or
an old hint only costs a redundant request and never drops a needed one.

Timing
------

.. list-table::
   :header-rows: 1

   * - case
     - cycle of the last write, counted from the request's handshake cycle 0
   * - two roots in different banks, no contention
     - 5
   * - two roots in one bank, no contention
     - 8

The same-bank case needs two passes through find_addr for its two reads and
two writes for its link. An entry at the head of the table leaves it two
cycles after its issue cycle, or three when its two words share a bank, or
one cycle after its link when its parent word was taken over or it is
empty. A run of same-bank links therefore writes back one link in two cycles
and can fill the table, in which case issue replays.

Link rule
---------

The base revision makes the lower index the root. The late change makes the
larger cluster the root, with the lower index on ties, using the sizes after
forwarding. The write check and forwarding keep those sizes current, so the
size compare needs no stage of its own before the link, and the change is
the one assignment of ``child_is_a`` in the link stage. Requests, issue and
replay are the same in both revisions.

Under the late rule a set's root depends on the order of its links, so the
final forest is fixed only up to the choice of roots. Each link must then
keep the root of the larger of its two sets, counted from the links before it,
which the union unit bench checks link by link on the writeback bus.

Protocol models
---------------

Two Murphi models in ``model/murphi/`` describe the forwarding scheme with
three contexts. ``make model`` runs them with rumur (the Debian package of
that name, which the make fragment installs when it runs as root) on two
threads, and fails when a model reports an error or runs past 300 seconds.
The times below are from that command.

.. list-table::
   :header-rows: 1

   * - run
     - model and size
     - states
     - time (s)
   * - union_messages
     - messages between find, issue, link and one parent bank: 4 points, 3
       contexts, 2 in-flight entries, 3 requests on any pairs, channels two
       messages deep
     - 1,516,000
     - 36
   * - union_pipeline
     - the pipeline above, cycle by cycle: 4 points in 2 banks, 3 contexts, 2
       in-flight entries, 4 requests on any two points at any cycle
     - 1,079,321
     - 33
   * - union_pipeline_deep
     - the same with 5 points and 3 requests
     - 367,721
     - 9
   * - union_pipeline_lanes
     - requests from 2 lanes as the pair stream forms them, with the lane
       filter, the streamed point's hint written or not at each request, and
       2 lane loads or lane hint writes: 4 points, 3 requests
     - 5,691,910
     - 132
   * - union_pipeline_late
     - union_pipeline with the late link rule
     - 1,067,728
     - 24

The pipeline model at 5 points and 4 requests was run once outside ``make
model`` and found no error in 9,227,646 states (255 s on two threads). It is
left out of ``make model`` because it runs close to the limit.

Both models check that each link writes only words of current roots, that it
takes the root of each side's set and the current size of that set, and that
whenever no request is open the forest has exactly the connected components
of the requested pairs, with the size of each component at its root (and, in
the base revision, the lowest point as root). Each request completes exactly
once. In the message model, a state with no request open is reachable from
every state. In the pipeline model, some request completes at least every 24
cycles while any is open, a matched entry and its owner are still readable at
the link, matched entries agree on their result, at most three contexts
exist, every lane root and hint lies in its point's requested set, and the
latencies of the Timing section hold. The pipeline model keeps the forest as the
links decide it next to the forest in the banks and checks both. The message
model treats every message that arrives in a state that does not expect it
as an error.

Findings
--------

The models of the replay scheme, which came first, found that the issue loop
of the architecture (Union unit and the issue loop) holds but its check of
recent writebacks does not, in two ways. Both requirements carry over to
forwarding.

The check must compare the parent of each write as well as the child. A root
that becomes the parent of another link stays a root, so a check of the child
alone lets a request issue with the old size of that root, and the size sum
comes out short. Sequence U1 below shows it in the pipeline, and M4 in the
message model.

The check must cover every cycle in which a root is held, not the last few
cycles. A root is held across a walk of any depth (the base rule builds paths
as long as the cluster), across the three-cycle replay loop, and while the
other side of its request waits for its bank. With a window of the last two
cycles, U2 links a point that is no longer a root after one replay. With a
window of four, U3 links under a former root while the other side waits for
its bank. With a window of six, U4 fails after a walk of two levels. No fixed
window is enough at 512 points.

The message model adds three conditions that any implementation of the check
must keep, each of which failed when removed:

- A write that lands while a read is on its way must hit that read (M1). In
  the pipeline this is the check of the data in find_data against the write
  of the same cycle.
- An entry must not leave the table before the contexts have seen its write
  (M2). In the pipeline both happen in one cycle, and issue compares against
  the table as it stood at the start of that cycle.
- A replayed context that keeps its roots must be checked on its way back
  (M3). The pipeline checks the replay in the cycle of the replay.

The architecture's latency of 6 cycles holds only for roots in different
banks (see Timing). The six-entry table is still enough in the sense that a
full table only causes replays, which the models cover at two entries.

The models of the forwarding scheme found one fault in the RTL. An empty
entry pointed to its owner for as long as it stayed in the table. The owner
is older and may retire first, and with a full table its slot is issued into
again while the empty entry waits at the head. A link that matched the empty
entry then took the new entry's roots (requests (0, 1), (0, 1) and (0, 3) in
the pipeline model with two entries). The pointer is now set only while the
owner is in the table and cleared when the owner retires, and the empty
entry's sum is taken from the forwarded side, so that its own result equals
the owner's.

Each of the following was removed in turn and the model failed:

.. list-table::
   :header-rows: 1

   * - condition
     - model
     - failure
   * - the write check compares the parent of a write (``CHECK_PARENT``)
     - both
     - link uses a stale size
   * - issue compares the entry in the link stage and the one linked a cycle
       before (``COMPARE_RECENT_LINKS``)
     - pipeline
     - link uses a stale size
   * - a write notice hits a read on its way (``WATCH_OPEN_READS``)
     - messages
     - link on a former root
   * - retire notices pass find behind the found roots
       (``RETIRE_THROUGH_FIND``)
     - messages
     - link uses a stale size
   * - a replayed request reads its roots again (``REPLAY_REREADS``)
     - messages
     - link on a former root
   * - an owner's absorbed entries move to the new link (``MOVE_ABSORBED``)
     - messages with 3 entries and 4 requests (9,236,450 states, 75 s)
     - link misses the set of its request

The message model lets issue take a request only after the link before it
has taken its result. Without that condition a request that issues between
an entry's issue and its link compares against the entry's request roots,
misses the root that the entry forwards to, and links with a stale size. In
the pipeline the link follows its issue by one cycle, and the pipeline model
shows that the compare against the request roots of the link stage is enough
there. An owner that retires before the early compare has already moved the
roots of the entries that matched it.

The return of a context whose root moves in find_data is kept in the RTL,
although the pipeline model finds no failure without it at 4 points and 4
requests or at 5 points and 3 requests.

Decisions
---------

.. list-table::
   :header-rows: 1

   * - question the architecture left open
     - decision
   * - how many requests are in find at once
     - three contexts, with two holding registers
   * - order into find_addr
     - held, continuing walk (or waiting for an older request while the
       waiting register is taken), replay, new request
   * - order of issue
     - the order in which the requests were taken
   * - bank priority
     - writeback, find reads, halving writes; a halving write without a bank
       is dropped
   * - order of the two writes of a link
     - child word first, parent word with it or in the next cycle
   * - cycle of the writeback bus and of retirement
     - the parent word write
   * - writeback order
     - issue order, one link at a time; a parent word taken over by a later
       link is not written
   * - a root that matches an in-flight entry
     - takes the parent and sum of the entry that owns its set, in the link
       stage
   * - a full table
     - replay, also when the next slot was freed in the cycle before
   * - an empty link
     - leaves without a write; points to its owner while the owner is in the
       table
   * - a request whose nodes meet
     - completes in find_addr without a write
   * - stale root found by the check
     - the side takes the parent and sum of the write; no read and no
       replay
   * - source of hints
     - the roots of freed candidates, written in cycles without a queued read
       of their coordinate bank
   * - what a retiring entry reports
     - its request's two nodes and the parent of its link, empty links
       included
   * - lane root in its load cycle
     - takes the loaded hint and misses that cycle's writeback

What the models leave out
-------------------------

The message model leaves out path halving, the bank split, the lanes and the
hints, and timing. It has one parent bank that serves one message at a time,
and it links one entry at a time, so dropped parent words arise only in the
pipeline model.

Neither model has the result output or the pair stream's use of it. The union
unit bench compares the result output with the reference in every cycle and
checks that both nodes and the root of each result lie in one requested set.

The pipeline model is scaled to 4 or 5 points, 2 in-flight entries instead
of 6, and 3 or 4 requests. Deeper walks than four levels, more than two links
in flight, and sequences longer than four requests are not explored. The
lanes run has 2 lanes with fixed batches, at most two lane loads or lane hint
writes and three requests. It follows the batch scheme of release 1.0 and
writes a streamed point's hint when the request is sent, which is earlier than
that release's read and write, and leaves out the joined-matrix grouping of
lanes, the pair stream's own stalls, and the
coordinate bank traffic, which it reduces to a free choice in each cycle.
Neither model covers reset, parent-bank initialization, the label unit's
reads, or the retimed table compare of the RTL, which the union unit bench
checks against the reference model cycle by cycle.

Bench sequences
---------------

Each sequence below is given at the request port of ``pcc_union`` as pairs
with the cycle of their handshake, on a fresh forest. The expected result is
for the base rule. The message sequences (M) have no fixed timing and must be
run with every gap from 0 to 10 cycles between their requests.

.. list-table::
   :header-rows: 1

   * - name
     - requests (pair at cycle)
     - expected forest
     - fault it exposes
   * - U1
     - (1, 0) at 0, (0, 3) at 3
     - 1 and 3 under 0, size 3
     - check of the child only; gives size 2
   * - U2
     - (0, 2) at 0, (1, 2) at 4
     - one tree {0, 1, 2}, root 0, size 3
     - two-cycle window; links 2 under 1 after 2 has joined 0
   * - U3
     - (0, 2) at 0, (2, 4) at 5
     - one tree {0, 2, 4}, root 0, size 3
     - four-cycle window; links 4 under 2 after 2 has joined 0
   * - U4
     - (2, 3) at 0, (1, 4) at 6, (0, 2) at 7, (2, 4) at 12
     - one tree {0, 1, 2, 3, 4}, root 0, size 5
     - six-cycle window; links the former root 2 again after a walk
   * - M1
     - (1, 2), (0, 1)
     - 1 and 2 in tree 0, size 3
     - write not checked against a read on its way
   * - M2
     - (0, 2), (1, 3), (0, 2)
     - 2 under 0 and 3 under 1, sizes 2
     - entry retired before the contexts see its write; links a point that
       is no longer a root
   * - M3
     - (1, 3), (0, 1)
     - 1 and 3 in tree 0, size 3
     - replay not checked on its way back
   * - M4
     - (1, 2), (0, 1)
     - as M1
     - check of the child only

The union unit bench runs all eight. It runs U1 to U4 at their cycles and
checks the forest and root sizes, and runs U1 also as pairs at every gap
from 0 to 9 idle cycles. It runs M1 (which covers M4, whose requests are the
same) and M3 at every gap from 0 to 10, and M2 at every pair of gaps from 0
to 10, and checks the expected roots and sizes. It also runs random, colliding, chain, star, ring, duplicate and reset streams against
the reference model, and, for forwarding, links on one root in successive
cycles, a retirement while a context waits, owners absorbed by a later link,
and one growing cluster. The slice bench cannot place a request at a chosen
cycle from the slice ports. It covers the same shapes (a point close to two
points that are not close to each other, and chains) in its ``chains`` and
``shapes`` runs, which check labels, sizes included, against a flood fill.

To reproduce a failure, set the named constant of the table above to false
in a copy of the model and run it. The sequences U1 to U4 came from the
windowed check of the replay scheme's pipeline model, which the forwarding
model no longer has, and they stay in the bench as fixed sequences.
