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
tree may stand for its tree. The pair stream sends the root hint of the
streamed point and the root held by the lane, both of which are former roots
of their points, because a former root stays in its set.

Requests may complete in any order. A later request can link before an
earlier one whose two points share a bank, so the order of writebacks on the
writeback bus is free, and only the final forest is specified. A request whose
two points turn out to be in one tree completes without a write.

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

A context that still walks, or that is replayed, returns to find_addr. Contexts
enter find_addr in this order: those held from the cycle before (oldest
first), the one leaving find_data with a side unfinished, the replayed one,
and last the new request. The others wait in two holding registers.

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
kept but marked empty. It points to the owner of its roots, leaves the head
in one cycle without a write, and raises no writeback.

A slot that retires stays readable for one cycle, so that a link stage that
matched it in the cycle of its retirement still finds its parent and sum.
Issue then replays only on a full table.

Lane roots and hints
--------------------

Each lane holds a root of its home point. It is loaded from the hint field of
the coordinate word and follows the writeback bus in every cycle except its
load cycle: when the lane root equals ``wb_child`` it becomes ``wb_parent``.
After a batch, each lane root is written back as the hint of its home point in
idle cycles of the coordinate bank. A request is dropped when the lane root or
the home point equals the streamed point's hint. Every lane root and hint is a
node that was once an ancestor of its point, so a missed update or an old hint
only costs a redundant request and never drops a needed one.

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
the one assignment of ``child_is_a`` in the link stage.

Protocol models
---------------

Two Murphi models in ``model/murphi/`` were checked before the union RTL was
written. They model the replay scheme that came before forwarding, with two
contexts, and have not yet been brought to forwarding, so the figures and
findings below hold for that scheme. The forwarding scheme is so far checked
only by the union unit bench. ``make model`` runs them with rumur (the Debian package of that name,
which the make fragment installs when it runs as root) and fails when a model
reports an error or runs past 300 seconds.

.. list-table::
   :header-rows: 1

   * - run
     - model and size
     - states
     - time (s)
   * - union_messages
     - messages between find, issue, link and one parent bank: 4 points, 2
       contexts, 2 in-flight entries, 3 requests on any pairs, channels two
       messages deep
     - 819,356
     - 20
   * - union_pipeline
     - the pipeline above, cycle by cycle: 5 points in 2 banks, 2 contexts, 2
       in-flight entries, 4 requests on any two points at any cycle
     - 3,416,555
     - 90
   * - union_pipeline_lanes
     - the same with requests from 2 lanes as the pair stream forms them, with
       the lane filter, and 2 lane loads or hint writes: 4 points, 4 requests
     - 3,909,420
     - 102
   * - union_pipeline_late
     - union_pipeline with the late link rule
     - 3,336,753
     - 86

Both models check the following. Ownership: no two in-flight entries share a
root, and each link writes only words of current roots. Data: each link uses
the current sizes of its roots, and whenever no request is open the forest
has exactly the connected components of the requested pairs, with the size of
each component at its root (and, in the base revision, the lowest point as
root). Order: each request completes exactly once. Progress: in the message
model, a state with no request open is reachable from every state; in the
pipeline model, some request completes at least every 24 cycles while any is
open. The pipeline model also checks that at most two contexts exist, that
every lane root and hint lies in its point's tree, and the latencies in the
table above. The message model treats every message that arrives in a state
that does not expect it as an error.

Findings
--------

The issue loop of the architecture (Union unit and the issue loop) holds, but
its check of recent writebacks does not, in two ways.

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

The architecture's latency of 6 cycles holds only for roots in different banks (see
Timing). The six-entry table is still enough in the sense that a full table
only causes replays, which the models cover at two entries.

Decisions
---------

.. list-table::
   :header-rows: 1

   * - question the architecture left open
     - decision
   * - how many requests are in find at once
     - three contexts, with two holding registers
   * - order into find_addr
     - held, continuing walk, replay, new request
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
   * - a request whose nodes meet
     - completes in find_addr without a write
   * - stale root found by the check
     - the side takes the parent and sum of the write; no read and no
       replay
   * - source of hints
     - lane roots after a batch, in idle coordinate cycles
   * - lane root in its load cycle
     - takes the loaded hint and misses that cycle's writeback

What the models leave out
-------------------------

The message model leaves out path halving, the bank split, the lanes and the
hints, and timing. It has one parent bank that serves one message at a time.

The pipeline model is scaled to 5 points (4 in the lane run), 2 in-flight
entries instead of 6, and 4 requests. Deeper walks than four levels, more
than two links in flight, and sequences longer than four requests are not
explored. The lanes run has 2 lanes with fixed batches and at most two lane
loads or hint writes, and leaves out the joined-matrix grouping of lanes, the
pair stream's own stalls, and the coordinate bank traffic other than hint
writes, which it reduces to a free choice in each cycle. Neither model covers
reset, parent-bank initialization, the label unit's reads, or the retimed
table compare of the RTL, which the union unit bench checks against the
reference model cycle by cycle.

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

The union unit bench must run all eight. It runs U1 to U4 at their cycles
and checks the forest and root sizes, and runs U1 also as pairs at every gap
from 0 to 9 idle cycles. The M sequences are not yet in the bench. It also
runs random, colliding, chain, star, ring, duplicate and reset streams against
the reference model, and, for forwarding, links on one root in successive
cycles, a retirement while a context waits, owners absorbed by a later link,
and one growing cluster. The slice bench cannot place a request at a chosen
cycle from the slice ports. It covers the same shapes (a point close to two
points that are not close to each other, and chains) in its ``chains`` and
``shapes`` runs, which check labels, sizes included, against a flood fill.

To reproduce a counterexample, set the named constant in a copy of the model
and run it. ``CHECK_PARENT`` false gives U1 and M4. ``CHECK_EVERY_CYCLE``
false gives U2 with ``WINDOW`` 2, and U3 and U4 with ``WINDOW`` 4 and 6 (with
``LATENCY`` 20 and ``QUIET`` 40, so that the slower finds of a windowed check
are not reported first). In the message model, ``WATCH_OPEN_READS``,
``RETIRE_THROUGH_FIND`` and ``REPLAY_REREADS`` false give M1, M2 and M3.
