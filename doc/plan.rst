Merganser-PCC specification
===========================

Merganser-PCC clusters ground-removed lidar points for eight sensors on ASAP7
at 1.2 GHz. Each sensor has its own slice (``pcc_slice``). A slice takes tiles
of up to 512 points, places every point in a cell of a programmable size, tests
the candidate pairs in neighboring cells against a programmable squared
distance, joins the close pairs with union-find and returns one label per
point. The top (``pcc_top``) holds the distributor, one input FIFO for each
slice, the label collector, the register ring's entry and exit, and the clock
and reset distribution. What is seen at the ports and in the registers,
including the clustering rule and the label format, is specified in the
interface specification. The integration notes cover the block's views,
clocks, resets and power hand-off.

Function and throughput
-----------------------

The throughput target is set by the slice. At ``LANES`` = 8, a 512-point tile
with 16,000 candidate pairs must leave a slice every 5,000 cycles (4.17 us),
which is 0.75 useful pair tests per lane per cycle. ``LANES`` is the sizing
parameter of ``pcc_slice`` (default 8, accepted 2 to 10). As built, the
slice takes 6,159 cycles in the slice testbench's workload run. The top's
takes 6,660 with the ingress credits and took 7,017 under the release ingress
contract. The cycle budget gives the measured phases and a planned change that
the reference model puts at 4,553 cycles or less.

The top's paths have ample margin at that rate:

.. list-table::
   :header-rows: 1

   * - path
     - load at 5,000 cycles a tile in every slice
     - capacity
   * - ingress, 4 points a beat
     - 8 tiles of 128 beats in 5,000 cycles (20%)
     - one beat a cycle; a slice ingests 2 points a cycle, so one tile takes
       256 cycles and eight take 2,048
   * - egress, 8 labels a beat
     - 8 tiles of 64 beats in 5,000 cycles (10%)
     - one beat a cycle; a slice sends a tile at a beat every two cycles, so
       a tile holds the collector for about 130 cycles and eight for 1,050
   * - input FIFO credits
     - round trip to the far column about 14 cycles
     - 8 beats a slice

Full ingress throughput needs the ingress contract of the interface
specification. The front end interleaves the tiles of different sensors and
presents a beat only where ``s_axis_dest_ready`` allows it, so a slice that
finishes early takes its next tile without waiting for the tiles ahead of it
on ``s_axis``. A front end that sends whole tiles in rotation over the sensors
still works, but then such a slice waits for those tiles and the top's
interval follows the slowest slice in flight.

Slice
-----

A slice works on one tile at a time. Its sequencer (``pcc_seq``) runs the
phases below, and their codes appear in ``STATUS``. The labels of tile N are
found during the ingest and sort of tile N+1 and are held in the run table
until they have left the slice. The run scan of tile N+1 waits for the run
table (phase 3), and its pair phase waits (phase 4) until the label unit has
rewritten the parent words, because the pair phase writes the parent banks.

.. list-table::
   :header-rows: 1

   * - phase
     - code
     - units
     - work
   * - ingest
     - 1
     - ``pcc_ingest``
     - Takes up to 2 points a cycle, quantizes each axis to an 8-bit cell
       (arithmetic shift, modulo 256), forms the 24-bit Morton key, writes
       the coordinate word and {key, index} to key buffer A, and counts digit
       0 of even points in hist0 and of odd points in hist1.
   * - sort
     - 2
     - ``pcc_sort``, ``pcc_hist_rmw``
     - Three LSD passes on 8-bit digits (A to B, B to A, A to B). Each pass is
       a prefix sum of 64 words and a stable scatter of one key a cycle with a
       read-modify-write of the bucket offset, while the other register file
       counts the next digit. The first prefix sum adds both files' counts.
       When every key has the same third digit, the third pass copies A to B
       two keys a cycle without a prefix sum.
   * - run scan
     - 3
     - ``pcc_run_scan``
     - Waits while the run table still holds the previous tile's labels. Then
       reads two sorted keys a cycle from key buffer B, writes one run-table
       entry {key, start} for each distinct key and inserts the run into the
       hash index.
   * - wait
     - 4
     - ``pcc_seq``
     - Holds until the label unit has found the previous tile's labels and
       rewritten the parent words.
   * - pairs
     - 5
     - ``pcc_lookup``, ``pcc_pair_stream``, ``pcc_lane``, ``pcc_union``
     - Finds the forward neighbor runs of each batch, streams them past the
       lanes and sends union requests.
   * - drain
     - 6
     - ``pcc_union``
     - Completes the links in flight.
   * - hand-off
     - 7
     - ``pcc_label``
     - Starts the label unit on the finished forest once it is free, then
       returns to idle.
   * - init
     - 8
     - ``pcc_label``
     - After reset only: writes every parent word to itself with size 1.

The label unit (``pcc_label``) follows each point to its root with two
walkers, one for the even and one for the odd points, each in point order and
each at its own pace. A walk ends at a word that points to itself, at a word
with the direct bit, or at a parent whose root is already known. The unit keeps
eight known nodes, which are the roots found in the tile and the nodes whose
parent turned out to be known. A walker reads the own words of its points one a
cycle. When a word ends no walk, its parent is read two cycles later, and the
own word read behind it is dropped and read again, so that no read address
depends on read data of the same cycle. A point whose walk took more than two
reads has its word rewritten to point straight to its root. The labels are
written into the run table, which is free during the next tile's ingest and
sort:

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - label table entry
     - point i in run bank i[0], word i[8:2], bits 15:0 for i[1] = 0 and
       31:16 for i[1] = 1, so that each walker writes one bank
   * - read back
     - beat k from words 2k and 2k + 1 of both banks, one beat every two
       cycles, once every walk is over
   * - parent words
     - rewritten to themselves with size 1 once every walk is over, 256
       cycles, while the beats are read back

A tile therefore holds the collector for 128 cycles, however long its walks
take. On the slice testbench's workload tiles a walk takes 300 to 390 cycles.
The ring node and the wake control are described under clocks and gating.

Cycle budget
~~~~~~~~~~~~

At ``LANES`` = 8 and a 512-point tile with 16,000 candidate pairs:

.. list-table::
   :header-rows: 1

   * - phase
     - derivation
     - cycles
   * - ingest
     - 512 points at 2 a cycle
     - 256
   * - prefix sums
     - 3 passes x 256 buckets at 4 a word
     - 192
   * - scatters
     - 3 passes x 512 keys at 1 a cycle
     - 1,536
   * - run scan
     - 512 keys at 2 a cycle
     - 256
   * - lookup and pair tests
     - 16,000 / (8 lanes x 0.75)
     - 2,667
   * - union drain
     - in-flight links at the end
     - 30
   * - labels, read back and parent reinitialization
     - walks, then 128 cycles of read back beside 256 of reinitialization,
       overlapped with the next tile's ingest and sort (1,984 cycles)
     - 0
   * - tile interval
     -
     - 4,937

The margin is 63 cycles, so the pair phase must be bound by the lanes alone.
The pipeline latency between phases, about 2 cycles each, is not in the budget
and takes 16 of the 63.

Measured cycles
"""""""""""""""

The phases of the ``workload`` runs of both testbenches were counted at commit
15b07d8 (seed 1) by probes bound into ``pcc_seq`` and ``pcc_pair_stream``
(``model/pcc_accounting.sv``, run by ``model/run_accounting.sh slice`` and
``top``). The probes sit beside the unchanged benches, which stay port-only,
and both runs still print the benches' figures and pass. The interval is taken
between the last labels of two tiles, so it is the next tile's own phases plus
the wait for its first beat, plus any lengthening of its label read back
against the tile before. The slice column is the bench's second tile, which
gives ``FIGURE tile_cycles`` 6,159. The top column is slice 2's second tile,
which gives the top's 7,017.

.. list-table::
   :header-rows: 1

   * - phase
     - budget
     - slice bench
     - top bench, slice 2
   * - wait for the next tile's first beat
     - 0
     - 0
     - 503
   * - ingest, with the cycle of the tile start
     - 256
     - 261
     - 261
   * - sort
     - 1,728
     - 1,422 (third digit of one value)
     - 1,773 (several values)
   * - run scan and hash inserts
     - 256
     - 263
     - 263
   * - wait for the label unit
     - 0
     - 1
     - 1
   * - lookup and pair tests
     - 2,667
     - 4,135
     - 4,138
   * - union drain and hand-off
     - 30
     - 5
     - 5
   * - labels later than the previous tile's
     - 0
     - 72 (518 against 446 cycles)
     - 73 (553 against 480)
   * - interval
     - 4,937
     - 6,159
     - 7,017

The other tiles give the same fixed phases (ingest 260, run scan 261 to 264,
sort 1,422 or 1,773), and the pair phase takes 3,838 to 4,593 cycles over the
sixteen tiles of the top run and 3,989 to 4,135 over the slice run's three.

Every pair cycle has one cause, counted in the order of the table below. The
lane limit is the lane tests over 8, and the structural loss is the streamed
points less that limit (structural efficiency 0.529 and 0.541).

.. list-table::
   :header-rows: 1

   * - pair phase cycles
     - slice bench
     - top bench, slice 2
   * - lane limit (lane tests / 8)
     - 1,993 (15,940 tests)
     - 1,978 (15,828)
   * - structural loss of the batch scheme
     - 1,773
     - 1,681
   * - union back-pressure (stream out of credit while the union unit holds a
       request)
     - 173
     - 235
   * - further requests of one point (out of credit while requests flow)
     - 88
     - 127
   * - lookup stalls (no candidate run)
     - 12
     - 12
   * - lane slot not loaded (coordinate and key bank conflicts, hint writes)
     - 42
     - 59
   * - restart after a stall, other
     - 20
     - 22
   * - last point to done, start
     - 34
     - 24
   * - pair phase
     - 4,135
     - 4,138

The bank conflicts and hint writes cost little stream time. The lane slot
loader lost a coordinate bank to a stream read in 713 cycles and to a hint
write in 291, and a key bank to a stream read in 301, but the stream waited for
an unloaded slot in only 42. The hint queue wrote 1,160 words and read 648, and
dropped 149 hints. Against the budget, the structural loss of the batch scheme
is the one large item (1,773 cycles), followed by the sort when the third digit
has several values (1,773 against 1,422) and, at the top, the wait for the next
tile.

At the top, a slice whose tile ends before the slices ahead of it in the
rotation waits until their tiles have been taken, because the distributor
sends the beats in ``s_axis`` order and a beat for a busy slice holds every
beat behind it once that slice's input FIFO is full. In the top run the waits
before the second tiles were 0, 0, 36, 61, 400, 474, 503 and 680 cycles. The
858 cycles between the two benches' figures are 503 cycles of this wait, 351
cycles of the longer sort (slice 2's second tile has a third digit of several
values, the slice bench's tiles do not), 3 cycles of pair phase and 1 of label
timing. The wait is set by the ingress contract's fixed rotation together with
the spread of the slices' own times (5,790 to 6,672 cycles for the first
tiles), not by the FIFO depth, which could only remove it with a whole tile of
128 beats for each slice, nor by the distributor, which sends a beat whenever
its slice has a credit.

Fixed phases as built
"""""""""""""""""""""

The unit testbenches of the ingest and sort and of the lookup measure the
fixed phases of a 512-point tile as below.

.. list-table::
   :header-rows: 1

   * - phase
     - derivation
     - cycles
   * - ingest
     - 512 points at 2 a cycle, and the last beat
     - 256 to 261
   * - sort, third digit of several values
     - 3 prefix sums of 64 words, 3 scatters of 512 keys, the clear of 32
       words, and the pipeline between them
     - 1,772
   * - sort, third digit of one value
     - 2 prefix sums and scatters, then a copy of 256 words of both banks
       while words 0 to 63 of the register files are cleared
     - 1,421
   * - run scan
     - 512 keys at 2 a cycle, and the reads of the hash inserts
     - 256 to 320

A third digit holds bits 5 to 7 of the cell coordinates, so it has one value
whenever a tile lies within 32 cells in y and z and within 64 cells in x
without crossing such a boundary. Two keys a cycle in every scatter would need
four read-modify-writes a cycle in the first two passes (an offset and the next
digit's count for each key), which the two register files cannot serve, so the
scatters stay at one key a cycle.

The slice testbench's workload run measured the interval below, on the reset
configuration with three tiles. Each row adds its change to the row above it.

.. list-table::
   :header-rows: 1

   * - design
     - ``FIGURE tile_cycles``
   * - linear hash, union unit with replay, hints of lane points only
     - 8,534
   * - hash of all key bits, probe queues for each file
     - 8,496
   * - copy of a third digit of one value
     - 8,145
   * - labels kept in the run table until they leave, faster label walks
     - 7,922
   * - union unit with forwarding and three contexts, hints of streamed
       points written at the request
     - 6,159

A tile whose points lie alone in their cells has 512 home runs, and the lookup
spends 9 cycles on each with 7 probe slots, so such a tile takes about 6,400
cycles of lookup. Its pair count is small, and the throughput target does not
cover it.

Planned change
""""""""""""""

The change below is planned and not built. It replaces the batch scheme of the
pair stream, whose structural loss is the one large item of the measured table,
with a broadcast of home points against windows of candidates, and it skips the
sort's third pass where the third digit has one value. An earlier plan with two
candidate streams on disjoint lanes was modelled and reviewed (design review,
"Third review", case T1) and was not built, because with the moved run order,
several seeds and the model's shortfall against the RTL it did not reach 5,000
cycles.

*Segments.* The pair phase works through the runs in sorted order, one segment
at a time. A segment is a single home run, or two runs that follow each other
in the sorted order and lie in one row at columns x and x + 1 (the Morton order
places cells 2k and 2k + 1 of a row next to each other). A row is a line of
cells with the same y and z, and a column is a cell's x. Columns are held as
offsets from the segment's lowest home column less one, modulo 256, so that
neighbors across the 8-bit wrap of the cells (columns 255 and 0) stay
neighbors.

*Candidate list.* The segment's candidate list holds the points of every cell
that its homes must be tested against. For each column c from the lowest home
column less one to the highest home column plus one, the list takes first the
own row's cell c + 1, when c or c + 1 is a home column, and then the cells
(c, y - 1, z + 1), (c, y, z + 1), (c, y + 1, z + 1) and (c, y + 1, z). A cell
that holds no run is left out. The twelve neighbor-row cells of columns h - 1
to h + 1 and the own row's cell h + 1 are the thirteen forward neighbors of a
home in column h, and the own row's cell h is the home's own run.

*Enables.* A candidate in a neighbor row at column c is tested against every
home in columns c - 1 to c + 1. A candidate of the own row at column c is tested
against the homes of column c - 1, and against the homes of column c at a lower
position. Every candidate pair is therefore tested exactly once: a pair of
neighbor cells when the lower cell's segment is worked, and a pair in one cell
by the home at the lower position.

*Windows and engines.* The list is cut into windows of four candidates in list
order. Two engines of four lanes work on the windows. Each engine holds three
windows, one that it works on and two that load, and a window goes to the
engine with more free windows when its first candidate is read. A window
holds as many candidates as its engine has lanes. For its window,
an engine broadcasts the segment's homes one a cycle to its four lanes, from the
first home whose column is at least the window's lowest column less one to the
last home that any candidate of the window is tested against. A home in that
range for which no lane is enabled still takes its cycle. Both engines feed the
lane pipeline of four stages as built, so that each lane compares its candidate
with the broadcast home, and at ``LANES`` other than 8 the engines have
``LANES`` / 2 lanes each, the first engine one more for an odd ``LANES``.

*Home buffer and passes.* The segment's homes are held in a home buffer of 16
points (coordinates, index, position, column offset and root) that both
engines read each cycle. A segment of more than 16 points is worked in passes
of at most 16 homes in position order, and each pass reads its candidate list
again. An entry is written when the own row's point of the pass returns from
the list, and a valid bit is set then. A window reaches only homes whose
own-row cell comes earlier in the list, or homes of its own cell at a lower
position, but the coordinate queues return points out of list order, so an
engine holds its broadcast at a home whose entry is not yet valid. The buffer
is a ring: an entry is freed when the last window that broadcasts it is
finished, and the loader waits while the ring is full, so that passes and
segments overlap. A pass never holds more homes than the ring, so the windows
that free its entries need no later entry.

*Loader.* The loader reads the list in order with two key-buffer reads a cycle
(position p in bank p[0]) and queues the coordinate read of each index in a
queue of four for its coordinate bank (index i in bank i[0]). A queued read
takes its bank before a hint write. A candidate enters its window with its
coordinates and its hint, which becomes its lane root. The loader waits while
the lookup has not found the next cell, while the coordinate queue is full, and
while the next window has no engine.

*Lookup.* For each column the lookup probes the four neighbor-row cells and,
where it is not a run of the segment, the own row's cell c + 1, with the bucket
reads and confirms of the hash index as built. The segment's own runs come from
the run table. The lookup works at most 24 probes ahead of the loader.

*Requests.* At the end of the lane pipeline the close lanes of a broadcast are
grouped by lane root. A lane is already joined when its root equals the home's
root, its root equals the home's index, or its index equals the home's root.
One request {home index, home root, lane root} is formed for each group that is
not joined. Every close lane, and every lane whose root equals a close lane's,
then takes the home's root. The requests of both engines enter one queue of
12, engine 0 first. An engine whose requests do not fit holds its last stage
and its broadcast, and changes no root until its requests enter the queue.

*Union results.* The union unit keeps its request, issue and replay rules. It
reports each link that it writes back (the old root and its new parent) and,
for each request that it links or finds redundant, the request's two nodes and
the root that results. A lane root, a home root or a node of a queued request
that equals a reported node takes the reported root, and a queued request whose
two nodes become equal leaves the queue without being sent. When the union
unit takes a request, every held root that equals the request's lane root
takes its home root, since the two sets are joined from then on. With the
union unit's reference and a queue of eight, the worst tile took 5,188 cycles
without the replacement at the take.

*Hints.* When an engine finishes a window, each candidate whose lane root
differs from its hint writes the root as its new hint through the hint queue of
eight, in idle cycles of its coordinate bank. The coordinate macro has no bit
mask, so each entry holds the candidate's coordinates with its index and root
and writes the whole word in one bank cycle. A hint that finds the queue full
is dropped, which costs only a later redundant request. Homes write no hint.

*Sort.* At the end of ingest the cells are moved down by the lowest offset of
the tile from its first point, rounded down to a multiple of 8 in x and y and
of 4 in z, which leaves digit 0 (x[2:0], y[2:0], z[1:0]) and the counts taken
during ingest unchanged (design review, case T2). The key buffers and the run
table hold the Morton keys of the moved cells, and the neighbor keys of the
lookup are formed from them, since a move of every cell keeps the neighbors.
The hash index takes the key of the unmoved cell (the moved cell plus the move)
so that the index places each cell as before. When the third digit of the moved
keys has one value, which holds for every tile within 33 cells in x and 25 in y
and z, the third pass is skipped and the keys stay in buffer A. The run scan,
the loader and the lookup then read buffer A. The sort takes 1,229 cycles
instead of 1,421 (two passes and a clear of 64 words) or 1,772.

The reference model (``model/run_figures.sh``, configuration ``broadcast``)
gives the figures below over the tile seeds 1 to 8. It steps the union unit's
cycle-exact reference, with the result output added, and the rest of the
change as the rules above give it. All 355 label checks pass. Efficiency is the
lane tests over 8 lanes and the pair phase's cycles, so it includes the union
unit's back-pressure, the loader's waits and the start of each segment.

.. list-table::
   :header-rows: 1

   * - tile
     - candidate pairs
     - pair phase cycles
     - efficiency
     - requests
     - interval
   * - wall
     - 15,232
     - 2,399 to 2,432
     - 0.783 to 0.794
     - 522 to 536
     - 4,164 to 4,197
   * - cube 5 x 5 x 5
     - 17,993
     - 2,497 to 2,622
     - 0.858 to 0.901
     - 623 to 736
     - 4,266 to 4,389
   * - planar patches
     - 13,722 to 14,927
     - 2,620 to 2,724
     - 0.642 to 0.685
     - 578 to 615
     - 4,388 to 4,491
   * - runs of 4, 6, 8 and 12
     - 16,000 to 16,164
     - 2,218 to 2,644
     - 0.764 to 0.906
     - 524 to 670
     - 3,983 to 4,401
   * - bench block 9 x 4 x 4
     - 15,288 to 16,561
     - 2,594 to 2,696
     - 0.724 to 0.773
     - 620 to 739
     - 4,359 to 4,465
   * - bench block 6 x 6 x 4
     - 15,766 to 17,221
     - 2,558 to 2,781
     - 0.715 to 0.774
     - 631 to 737
     - 4,328 to 4,553
   * - bench block 12 x 4 x 3
     - 14,458 to 15,509
     - 2,445 to 2,634
     - 0.712 to 0.754
     - 646 to 708
     - 4,217 to 4,400
   * - bench block 6 x 5 x 5
     - 15,294 to 16,644
     - 2,458 to 2,712
     - 0.750 to 0.778
     - 634 to 722
     - 4,227 to 4,479

Every tile comes to 4,553 cycles or less, 147 under the 4,700 set for the
slice. The bench blocks run at 0.71 to 0.78 tests per lane per cycle with the
union unit's back-pressure counted (600 to 1,000 cycles of it a tile), so the
specification's 0.75 is not reached on every block, and the interval is met
with the help of the sort's skipped pass. The choice of the parameters came
from the same model, as the worst tile over the seeds: one engine of eight
lanes gave 4,738 cycles and four engines of two lanes 4,535. The other
parameters (a home buffer of 12 or 32 points, two windows for each engine, a
request queue of 8, the row order inside blocks of 32 cells, and the runs
without the union results or without the replacement at the take) were
compared on the transaction model's union unit before it was replaced, where
a home buffer of 12 points cost about 330 cycles, 32 points gained about 80,
two windows cost about 100, and the row order gained nothing.

The cost of the change:

.. list-table::
   :header-rows: 1

   * - item
     - cost
   * - memories
     - none; the twelve macros and their words stay, and each bank keeps one
       access a cycle
   * - bank traffic
     - 2,800 to 3,300 candidate reads a tile on the key and coordinate banks
       of the bench blocks (each candidate is read once for each segment that
       needs it), and 650 to 810 hint writes
   * - registers
     - about 4,400 added: the home buffer (16 x 85 bits), six windows of four
       candidates (24 x 85 bits), the request queue (12 x 28 bits), the hint
       queue (8 x 66 bits), the loader's queues and the lookup's column state;
       about 1,450 removed with the two lane slots of eight lanes and the group
       queue
   * - cells
     - about 6,000 to 9,000 more than the 60,275 of the slice, mostly the
       registers above, two 16-way read ports of the home buffer and the
       compares of the union results; the slice outline at 62% grows by
       about 7% to 10%, beyond the release 1.0 outline
   * - union unit
     - rules unchanged; a result output (two nodes and a root) beside the
       link writeback
   * - histogram pipeline and hash index
     - unchanged, with their cycle-exact reference; the digit counts are taken
       as before, and the index hashes the unmoved cells
   * - parent banks and label unit
     - unchanged
   * - top
     - see "Ingress credits" below

The RTL changes:

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``pcc_pair_stream``
     - rewritten: segments and passes, the loader and its queues, the home
       buffer, two engines with three windows each, enables, grouping, the
       request queue and its snoop, hint writes at window end
   * - ``pcc_lookup``
     - column probes of a segment in list order instead of the thirteen
       offsets of a batch
   * - ``pcc_lane``
     - none
   * - ``pcc_union``
     - result output for each linked or redundant request
   * - ``pcc_sort``, ``pcc_ingest``
     - the move at the end of ingest, the skipped third pass, the flag of the
       buffer that holds the keys
   * - ``pcc_run_scan``, ``pcc_slice``
     - reads of buffer A after a skipped pass, the hash of unmoved cells,
       memory ownership

The risks are these. The margin of 147 cycles rests on a model of the planned
pair stream, whose error against its RTL is not known until the RTL is built,
although its union unit is the cycle-exact reference. The
candidate reads rise from about 2,000 to about 3,300 a tile, and the engines
then wait for their windows for 390 to 630 engine cycles a tile, so any further
load on the coordinate banks comes off the margin. The home buffer's read port
and the lane enables lie on the path into the lanes, and the snoop compares on
the union's result path. A tile with a run of more than 16 points takes
several passes and reads its candidates again, so such tiles (the wall, runs of
12) run at about 0.78.

Ingress credits
"""""""""""""""

The top tells the front end, for each sensor, whether a beat for that sensor
will be accepted, and the front end may interleave the beats of tiles for
different sensors and present only those. The new output
``s_axis_dest_ready[7:0]`` holds one bit for each sensor. Each sensor's beats
stay in order, and a tile still ends with ``s_axis_tlast`` on its own
``s_axis_tdest``. No slice port changes. The slice's ``in_ready`` cannot show
whether a slice is free, because it stays high while the slice's input buffer
has room, so the bits come from the distributor's credits.

.. list-table::
   :header-rows: 1

   * - bit s in cycle t
     - bit s in cycle t + 1 is high when, after the transfers of cycle t
   * - low
     - the credits of FIFO s less the beats for s in the input register and
       its spare are at least 1
   * - high
     - the same count is at least 2, since a beat that the bit allows may
       arrive in cycle t + 1 unseen

Like ``s_axis_tready``, every bit is low during a core reset and until every
slice has raised ``in_ready`` once after it. ``s_axis_tready`` keeps its rule,
so a front end that ignores the bits sees the release contract. A busy slice
takes at most 14 beats of its next tile (8 in the input FIFO and 6 in its input
buffer), and then its bit falls and the front end serves other sensors. The
cost is 11 flops (the bits and the destination of the beat in the input
stage's spare register), about 150 cells and one output.

With the released slice, the top testbench's workload run gives 6,660 cycles
against 7,017 under the release contract, on the same tiles. The slices'
intervals between their two tiles fall from 5,961 to 7,017 cycles to 5,923 to
6,660. The phases behind the remaining excess over the slice testbench's
6,159 cycles were not counted.

The top model (``model/pcc_top_ref.sv``, run by ``model/run_top.sh``) follows
the distributor, the bus, the credit return, the input FIFOs and each slice's
port register, input buffer and ingest, register by register, and takes each
tile's phases after ingest from the slice model. The label walks take a fixed
345 cycles, and the collector grants whole tiles in round robin at a beat every
two cycles. Six tiles for each sensor are queued at the start, and each
interval is taken between the last label beats of two tiles at ``m_axis``.
With the slice of the planned change (``+broadcast``) the largest interval
over the slices and the tiles after the first is:

.. list-table::
   :header-rows: 1

   * - seed
     - largest own time
     - release contract
     - credits, front end in rotation
     - credits, tile with the most beats sent first
   * - 1
     - 4,713
     - 5,001
     - 4,764
     - 4,752
   * - 2
     - 4,649
     - 4,786
     - 5,192
     - 4,775
   * - 3
     - 4,704
     - 4,828
     - 4,778
     - 5,008
   * - 4
     - 4,623
     - 4,837
     - 5,344
     - 4,757
   * - 5
     - 4,707
     - 4,741
     - 5,067
     - 4,833
   * - 6
     - 4,716
     - 4,720
     - 5,161
     - 4,912
   * - 7
     - 4,650
     - 4,797
     - 4,765
     - 4,680
   * - 8
     - 4,625
     - 4,723
     - 5,141
     - 4,715

The credits remove the rotation wait, but with slices whose own times lie
within a few hundred cycles of each other the gain is small, and a front end
that goes on in rotation whenever a bit falls shares the bus among slices
that come free together, stretches their ingest to about 1,010 cycles and
does worse than the release contract. With the tile that has the most beats
sent served first, the figure is 4,680 to 5,008 cycles, over 5,000 at one
seed of eight. The remaining excess over a slice's own time is mostly the wait
for the collector (up to about 380 cycles in the model), which grants one
slice's tile at a time. The top's figure of 5,000 cycles is therefore not yet
shown in the model, and the collector is the next cause to address. The
model's tiles are drawn like the top testbench's, and their own times reach
4,716 cycles against 4,553 on the slice model's blocks. That difference was
not analysed.

Model calibration
"""""""""""""""""

The model's configuration ``asbuilt`` (``+buffers=2 +requesthints +sortbuilt
+pairsbuilt``) runs phases 5 and 6 cycle by cycle as they are built. The run
scan's inserts fill the hash index in the order in which each register file
takes them. The lookup issues its probes, retries and confirms as
``pcc_lookup`` does, and the pair stream with its lane slots, lanes, group
queue and hint writes follows ``pcc_pair_stream``. Union requests go to the
union unit's cycle-exact reference, whose parent banks the model holds. The
tests and the causes of the pair cycles are counted as the probes count them.

``make model-calibration`` (``model/run_calibration.sh``) runs the
``workload`` test of both testbenches with the probes at seeds 1 to 8. A probe
bound into the slice writes each tile's points, shift and threshold as the
slice holds them at the pair start (``+tiles=``). The model runs on those tiles
(``+tilefile=``), and the script prints each tile's phases 5 and 6 from both,
the error, and whether every cause of the breakdown is equal. It fails when a
tile differs by more than 2%, a testbench fails or a label check fails. Given
the transaction model's options (``model/run_calibration.sh +buffers=2
+requesthints +sortbuilt``) it fails, as the last column shows.

.. list-table::
   :header-rows: 1

   * - testbench
     - seed
     - tiles
     - phases 5 and 6, RTL and as-built model
     - largest error, as-built model
     - error, transaction model
   * - slice
     - 1
     - 3
     - 3,993 to 4,139
     - 0.00%
     - -5.00% to -3.13%
   * - slice
     - 2
     - 3
     - 3,967 to 4,270
     - 0.00%
     - -6.30% to -4.60%
   * - slice
     - 3
     - 3
     - 4,048 to 4,348
     - 0.00%
     - -5.98% to -2.96%
   * - slice
     - 4
     - 3
     - 3,906 to 4,264
     - 0.00%
     - -6.32% to -2.70%
   * - slice
     - 5
     - 3
     - 4,062 to 4,200
     - 0.00%
     - -5.93% to -3.54%
   * - slice
     - 6
     - 3
     - 4,191 to 4,293
     - 0.00%
     - -6.92% to -3.77%
   * - slice
     - 7
     - 3
     - 4,053 to 4,093
     - 0.00%
     - -5.43% to -3.13%
   * - slice
     - 8
     - 3
     - 4,093 to 4,153
     - 0.00%
     - -6.65% to -2.64%
   * - top
     - 1
     - 16
     - 3,842 to 4,597
     - 0.00%
     - -7.91% to +1.07%
   * - top
     - 2
     - 16
     - 3,839 to 4,333
     - 0.00%
     - -6.87% to -1.30%
   * - top
     - 3
     - 16
     - 4,051 to 4,353
     - 0.00%
     - -6.27% to -1.99%
   * - top
     - 4
     - 16
     - 3,914 to 4,314
     - 0.00%
     - -6.94% to -1.65%
   * - top
     - 5
     - 16
     - 3,911 to 4,412
     - 0.00%
     - -8.50% to -1.13%
   * - top
     - 6
     - 16
     - 3,981 to 4,400
     - 0.00%
     - -8.16% to -2.40%
   * - top
     - 7
     - 16
     - 3,870 to 4,364
     - 0.00%
     - -6.25% to -2.23%
   * - top
     - 8
     - 16
     - 3,925 to 4,456
     - 0.00%
     - -6.71% to -1.22%

All 152 tiles agree exactly, and so does every cause of the probes'
breakdown: lane tests, streamed points, union back-pressure, further requests,
lookup stalls, slot not loaded, restart, other and last point. The distinct
pairs tested equal the candidate pairs in every tile, and the model's labels
equal the testbench's expected labels. The model's stable sort of the keys
already gave the RTL's order of points and runs.

The items below closed the gap. Each figure is the mean over the 152 tiles,
in cycles of phases 5 and 6 a tile, as the probes count them.

.. list-table::
   :header-rows: 1

   * - item as built
     - cause in the breakdown
     - RTL and as-built model
     - transaction model
   * - union unit's cycle-exact reference (in-flight table, three find
       contexts, forwarding, bank schedule) in place of the model's own union
       approximation
     - union back-pressure
     - 185.7
     - 104.9
   * - issue credit of 12 for the points in the point pipeline and lanes
       together with the queued groups, and one request a cycle from the
       head group
     - further requests
     - 96.9
     - 15.0
   * - lane-root hints staged for a cycle and written in an idle cycle of
       their coordinate bank, which hold back the key loads of their lanes,
       and hints of streamed points read and rewritten through the queue of
       four
     - slot not loaded
     - 47.9
     - 1.3
   * - hand-over of the prepared run to the streamed run, batch-end markers,
       and the end of the phase once every hint is written
     - restart, other, last point
     - 48.0
     - 6.2
   * - lookup with the hash of all key bits, the index as the run scan fills
       it, probe queues, retries, the confirm queue and the candidate queue
       of 8
     - lookup stalls
     - 16.5
     - 86.3
   * - candidates streamed in the lookup's order, and a run that is both a
       forward neighbor and a home run of the batch streamed from its start,
       which tests its pairs with points before the batch a second time
     - lane tests
     - 15,860.3
     - 15,834.4
   * - phases 5 and 6
     -
     - 4,134.5
     - 3,950.4

The streamed points are equal in both models, so the structural loss of the
batch scheme was already modelled correctly. The transaction model understated
the union unit and the queues by about 250 cycles a tile and overstated the
lookup by about 70.

The runs take the times below on this machine, with six runs at a time.

.. list-table::
   :header-rows: 1

   * - run
     - tiles
     - time
   * - build of the slice testbench with the probes
     -
     - about 8 minutes
   * - build of the top testbench with the probes
     -
     - about 7 minutes
   * - slice testbench, ``workload`` with the probes
     - 3
     - 1.1 to 2.0 s
   * - top testbench, ``workload`` with the probes
     - 16
     - 6.2 to 9.9 s
   * - model on one run's tiles, as built
     - 16
     - 0.4 s
   * - ``make model-calibration`` with both testbenches built
     - 152
     - 26 s

Memories
--------

Each slice holds twelve kit macros behind the wrappers ``pcc_sram_256x34``,
``pcc_sram_256x64``, ``pcc_sram_256x32`` and ``pcc_rf_128x64``. The word
formats are fixed in ``rtl/pcc_pkg.sv``. Each macro takes one access a cycle,
and the register file takes one read and one write with a bit mask.

.. list-table::
   :header-rows: 1

   * - instances
     - master
     - size (um)
     - word
     - placement of entries
   * - ``u_mem_key_a0``, ``u_mem_key_a1``, ``u_mem_key_b0``, ``u_mem_key_b1``
     - fakeram7_256x34
     - 8.93 x 42.0
     - {0, key[23:0], index[8:0]}
     - position p in bank p[0], word p[8:1]
   * - ``u_mem_run0``, ``u_mem_run1``
     - fakeram7_256x34
     - 8.93 x 42.0
     - {0, key[23:0], start[8:0]}
     - run r in bank r[0], word r[8:1]
   * - ``u_mem_coord0``, ``u_mem_coord1``
     - fakeram_256x64
     - 16.72 x 42.0
     - {0, hint[8:0], z, y, x}
     - point i in bank i[0], word i[8:1]
   * - ``u_mem_parent0``, ``u_mem_parent1``
     - fakeram7_256x32
     - 8.36 x 42.0
     - {0, size[9:0], parent[8:0]}
     - point i in bank i[0], word i[8:1]
   * - ``u_mem_hist0``, ``u_mem_hist1``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - four 16-bit fields
     - bucket counts and offsets in the sort, then the hash index

The units that use each memory pair are listed below. A unit drives its memory
outputs to zero when it does not own the memory, and ``pcc_slice`` combines
them with OR.

.. list-table::
   :header-rows: 1

   * - memory
     - ingest
     - sort
     - run scan
     - pairs and drain
     - labels
   * - key A
     - write
     - read, write
     -
     -
     -
   * - key B
     -
     - write, read
     - read
     - read (stream, lane loads)
     -
   * - run table
     -
     -
     - write
     - read (lookup)
     - label table (during the next tile's ingest and sort)
   * - coordinates
     - write (hint = index)
     -
     -
     - read, hint write
     -
   * - parent
     -
     -
     -
     - union unit
     - label unit (during the next tile's ingest and sort)
   * - hist
     - count
     - count, offsets
     - hash insert
     - hash read (lookup)
     -

The register file returns X for a read of the address written in the same
cycle, so the histogram pipeline and the hash insert forward the word written
in the previous cycle instead of reading it.

Hash index of runs
------------------

The run scan builds a hash index of the runs in both register files, which
are free after the third scatter. A bucket is one 64-bit word of four fields
{valid, run[8:0], tag[5:0]}.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - hash of a cell key
     - 14 bits, bit i the parity of the key bits selected by mask i of
       ``RUN_HASH_MASK`` in ``rtl/pcc_pkg.sv``; each mask selects 10 of the
       24 key bits, and the 14 masks are linearly independent
   * - bucket, register file and word
     - hash[7:0], bucket[0] and bucket[7:1]
   * - tag
     - hash[13:8]
   * - insert
     - in run order, into the first free field; a full word spills to the
       next word of the same file, and the run scan keeps the longest spill
       of each file (``spill``, in words)
   * - lookup
     - reads the bucket and compares the tags, and reads the next word only
       while the word is full and the probe has not yet passed the file's
       longest spill; a match is confirmed by reading runs r and r + 1 from
       both run-table banks, which gives the key, the start and the end

Every hash bit mixes bits of all three axes from the low to the high digit.
An earlier linear hash, (x + 195y + 17z) mod 256, put the register file at
the parity of x + y + z, so the cells of a lattice with even steps on every
axis all fell into one file, and steps of 4 or 8 used a quarter or an eighth
of its words. The slice bench's ingest tiles spilled up to 127 words with it,
and one tile took about 210,000 cycles.

The lookup works through the 13 forward neighbors of each home run in 7
slots, two offsets a slot. The forward neighbors are the offsets with dz = +1,
or dz = 0 and dy = +1, or dz = dy = 0 and dx = +1, so each unordered pair of
cells is found once. Each neighbor key is formed and hashed in its slot and
queued for the register file that its bucket names (4 entries for each file).
Each file reads one word a cycle, and a probe that reads a word again or
moves on to the next word goes ahead of the queue. Within a batch, a neighbor
already covered by an earlier home run of the same batch is not probed again.
The lookup works at most one batch ahead of the pair stream. Its queues hold
12 confirms and 8 candidates, and a read is issued only while the confirm
queue has room for every match in flight.

Timing of the index
~~~~~~~~~~~~~~~~~~~

The run scan reads two keys a cycle, so it takes 256 cycles for 512 points.
Each new run costs one read of its register file for every word it passes, and
each file reads one word a cycle. A tile of 512 lone points therefore takes
290 to 320 cycles of run scan instead of 256, because the runs do not split
evenly between the files.

Each home run takes 9 lookup cycles (load, wait and 7 slots) while the files
keep up. A probe of file f reads at most S_f + 1 words, where S_f is the
file's longest spill, and reads a word once more for each further tag match in
it. The worst case of a tile of R runs is therefore 13 R (S + 1) reads of one
file, when every probe falls into the same file. With a hash that spreads the
tile, S is small and the files share the reads.

.. list-table::
   :header-rows: 1

   * - tiles
     - longest spill S
     - lookup cycles for about 500 lone runs
   * - 972 generated tiles (lattices of steps 1 to 32 on each axis, boxes,
       diagonal walls, lines, pairs a power of two apart, the slice bench's
       ingest tiles)
     - at most 7 words, 2.2 on average
     -
   * - unit bench, lattices of power-of-two steps and pairs a power of two
       apart (490 to 512 runs)
     -
     - 5,557 to 6,960

A tile of lone points thus finishes within about 6,400 to 7,000 lookup
cycles, near the figure for lone points in the cycle budget. No fixed hash
bounds S for every tile. A tile whose cells are chosen to share one bucket
spills one word for every four runs (the unit bench does this with up to 61
runs, which take about 430 cycles of run scan and 840 of lookup), and 512 such
runs would read up to 128 words for each probe.

Pair stream and lanes
---------------------

A batch is the next ``LANES`` positions of the sorted keys, across run
boundaries. The pair stream loads their indices and coordinates into a lane
slot while the previous batch streams. It then streams each candidate run of
the batch once, one point a cycle. Lane l is enabled for a streamed point that
lies in a forward neighbor cell of its own cell, or in its own run at a higher
position. Every candidate pair is therefore tested exactly once.

Each lane (``pcc_lane``) computes the squared distance of two 16-bit signed
points (34 bits) in four stages and compares it with ``THRESHOLD``. For each
streamed point the close lanes are grouped by a lane-by-lane joined matrix of
the batch, and one union request is sent for each group not yet joined. The
requests carry the streamed point's hint and the group's lane root. A group is
known joined when a lane root or a lane index equals the streamed point's
hint, because a former root stays in its set. A queue of 12 groups keeps
extra requests from stalling the stream.

Each lane holds its home point's root, loaded from the hint field and updated
from the union writeback. After a batch, the pair stream writes each lane root
back as the hint of its home point in idle cycles of the coordinate banks.

Lane hints alone would leave most streamed points' hints at their own index,
because most streamed points have not yet been lanes. The pair stream
therefore also writes a streamed point's hint with the lane root of its first
request, once that request is taken. The point's index and the root wait in a
queue of four, and the coordinate word is read and written back with the new
hint in idle cycles of its bank. A hint that finds the queue full is dropped.
This is safe because the union unit never drops a request, so the lane root
joins the point's set. In the reference model the requests on the wall fall
from 1,406 to 586. In the slice bench's workload run 737 to 784 hints are
queued for each tile and 137 to 161 of them dropped.

Union unit and the issue loop
-----------------------------

The union unit (``pcc_union``) keeps the forest of the tile in the two parent
banks, with path halving in its finds and the lower index as the root of a
link. It accepts at most one request a cycle. Its stages are find (address and
data), issue, link and writeback. The issue stage compares both roots of the
request against both roots of every entry of a six-entry in-flight table and
issues, replaying only when the table is full. A link of two roots in
different banks writes back its last word 5 cycles after the request is taken.
The union protocol document gives the pipeline, the write check, the bank
schedule and the Murphi models of the scheme.

A root that matches an in-flight entry is not replayed. It takes that entry's
result (its parent and size sum, ready at the entry's link stage) through an
absorbed-by pointer of each entry. A superseded size write is dropped, and a
root written while a context holds it takes the write's result. Three find contexts feed the issue
loop. An empty link (both roots in one set) points to its owner only while
the owner is in the table. With the late change's link rule, the size compare
takes the forwarded size sum.

In the reference model the union back-pressure falls from 1,713 to 2,725
cycles a tile with replay to 35 to 295 cycles with forwarding and the hints of
the previous section, and the pair cycles come within 1% to 11% of an ideal
union unit's.

Top
---

The distributor (``pcc_ingress``) takes one beat a cycle from ``s_axis``,
keeps the 48 bits of each point and the keep bit, and sends the beat east on a
broadcast bus with one register stage a column. Each slice has an input FIFO
of eight beats (``pcc_input_fifo``) beside its pins. The distributor holds a
credit for each free FIFO entry and sends a beat only when its slice has one,
so a beat for a full FIFO holds every beat behind it. A FIFO sends to its
slice while its registered copy of ``in_ready`` is high and returns a credit
for each beat sent.

The collector (``pcc_egress``) takes each slice's label link into a buffer of
four beats and grants the egress to one slice at a time for a whole tile, in
round robin. The owner's beats run east on a merge chain with one register
stage a column to the output register. The last beat of a tile ends the grant,
and the next owner is chosen two cycles later.

A slice sends a tile only once all its labels are known, at a beat every two
cycles, so a tile holds the collector for about 130 cycles. Before the label
table, a slice sent its labels while it walked the forest and held the
collector for the whole walk, 990 to 1,310 cycles a tile. Eight such tiles
took longer than a slice's interval. A slice then waited for its grant with its
label unit stopped, and its next pair phase waited in phase 4 for up to 6,700
cycles.

Under the release ingress contract the remaining cost of the top over a lone
slice came from the rotation. The next tile of a slice that finished early
waited until the tiles ahead of it on ``s_axis`` had been ingested, 256 cycles
each, and such waits added up along the rotation (up to 590 cycles in a traced
copy of the workload run). Removing them by buffering would need a whole tile
for each slice, 8 x 128 beats of 197 bits. The ingress credits remove them
instead, by telling the front end which sensors it can serve.

The top testbench's workload run measured the interval below, the largest of
the eight slices, with the slice testbench's figure on the same design.

.. list-table::
   :header-rows: 1

   * - design
     - commit
     - top ``tile_cycles``
     - slice ``tile_cycles``
   * - labels sent while walking
     - d7a9694
     - 9,152
     - 8,534
   * - label table in the run table, eight known nodes
     - c617e52
     - 8,757
     - not run
   * - labels sent while walking, with the sort and hash changes
     - 5909ba4
     - 9,169
     - 8,145
   * - label table, with the sort and hash changes
     - 7b69529
     - 8,687
     - 7,860
   * - the same, label reads issued from registers
     - 8fce552
     - 8,668
     - 7,922
   * - as released, whole tiles in rotation
     - 6a497de
     - 7,017
     - not run
   * - ingress credits, the tile with the most beats sent first
     - 7b8d86b
     - 6,660
     - not run

Clocks, resets, scan and gating
-------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - clocks
     - ``clk`` 833 ps and ``ring_clk`` 10 ns, asynchronous; both 100 MHz from
       their own ports in shift mode
   * - crossings
     - four-phase level handshakes, two-flop synchronizers, held data without
       reset, each path bounded to 833 ps
   * - resets
     - one synchronizer for each domain in each level; the top passes the raw
       resets to the slices, bounded to 833 ps from the port; flops use the
       synchronized reset synchronously
   * - reset length
     - at least 80 ns with both clocks running (the interface specification
       gives the effect of each reset)
   * - scan
     - full scan; four ``clk`` chains and one ``ring_clk`` chain in each
       slice, two and one at the top, 43 chains to top ports; no chain mixes
       clocks or ends on a synchronizer's first stage
   * - clock gates
     - ICG cells whose test enable is ``scan_en`` or ``test_mode``; register
       banks with enables are gated in synthesis

Each slice gates its own ``clk`` at its root. The wake control (``pcc_wake``)
runs on the ungated clock. It closes the gate after three quiet cycles in a row
in which the sequencer holds no tile, the union unit is idle, the label unit is
done, the skid buffer and input register are empty and no ring access is
pending. ``in_ready`` stays high while the slice sleeps. A beat on ``in_valid``
opens the gate in its own cycle, so the first register behind the gate takes
it, and a ring request opens it too. The gate is open during reset.

RTL freeze
----------

The RTL is frozen at commit 81e8fe3, the revision whose layouts and sign-off
runs the run records give. After the freeze an RTL change needs a reason from
a report, a review or a failing test, and the reason goes into its commit.

Floorplan
---------

The slice is hardened once and placed eight times. Slices route M1 to M6, the
top routes signals on M1 to M7, and M8 and M9 carry the top's power grid.

The slice outline follows from the 62% utilization. The placement of the
frozen RTL holds 15,370 um2 of cells, taps and macros (of which 4,919 um2 are
the twelve macros). The core therefore needs 15,370 / 0.62 = 24,800 um2. Its
width was chosen so that every macro channel is at least 14 um wide and holds
tapped rows, and the height follows, in whole rows. The first outline, 173.34 x
130.95 um, was sized for 13,850 um2 before the throughput changes and placed
the frozen RTL at 68.7%. The run record "Slice outline from 62% utilization"
gives the channels.

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - top
   * - die (um)
     - 173.34 x 145.26
     - 753.41 x 356.94
   * - die area (um2)
     - 25,179
     - 268,922
   * - derivation
     - core 172.26 x 144.18 = 24,836 um2, 61.9% at placement
     - width 4 slices and 5 channels of 12 um; height 2 slices, 2 channels
       and a 40 um spine, about 2.1 to 1
   * - contents
     - key buffers A and B in the west and east edge columns with the
       histogram files at their north ends; run, coordinate and parent pairs
       face to face along the south edge; lookup, lanes and union unit north
       of their pairs; ingest, sort and label packing in the north band
     - slices in two rows of four, the north row mirrored in y so that both
       pin edges face the spine; distributor at the west end of the spine,
       input FIFOs beside each slice's pins, collector at the east end
   * - pins
     - north edge on M5: ring in and test at the west end, points west of
       the middle, clock and reset at the middle, labels east of it, ring out
       and scan out at the east end
     - ingress on the west edge and egress on the east edge at the spine's
       height on M4; ring, scan, clocks and resets on the south edge on M5
   * - channels
     - macro channels of 15.5 to 23.6 um, with tapped rows
     - 12 um between slices, wires only, because rows narrower than 14 um
       get no taps
   * - clock
     - pin at the middle of the north edge
     - trunk up the middle channel to the spine, branches to the eight slice
       pins

The power grid and its share of the IR drop:

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - static IR drop
   * - slice
     - M1 and M2 rails at 0.54 um, M5 straps 0.12 um and M6 straps 0.288 um
       at 5.4 um; supply pins are the M6 straps
     - 0.6% of the supply
   * - top
     - M8 and M9 straps 1.6 um at 20 um over the die, down to the slices'
       M6 pins through M7; M1 and M2 rails and M5 straps in the spine; bumps
       on M9 at a pitch set by the IR analysis
     - 1.4% of the supply

The 2% limit for each rail is shared because the drops add. The top takes the
larger share because its grid carries all eight slices' current across the
753 um die, while a slice grid carries only its own current over 145 um. Each
macro is counted at 1.5 mW at full access, which is an estimate.

Timing budgets
--------------

All budgets hold at SS, 0.63 V, 100 C with 5% OCV, and hold is checked at FF
as well. The macros have a typical view only, so their delays are derated
by 10% each way.

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - derivation
   * - core period
     - 833 ps
     - 1.2 GHz
   * - uncertainty
     - setup 25 ps, hold 8 ps
     -
   * - logic depth
     - about 20 to 25 gate levels between flops, about 12 after a macro
       output
     - a macro's clock to output is about 240 ps
   * - slice ports
     - 375 ps inside the slice, 458 ps on the top's side
     - every slice port is registered on both sides, and the top's side
       takes 55% of the period
   * - ingress ``s_axis_*``
     - 330 ps outside the top
     - front end adjacent
   * - egress ``m_axis_*``
     - 415 ps outside the top
     - tracker across the die
   * - ring ports
     - 4.5 ns outside the top; 55% of 10 ns on the top's side of a slice
     -
   * - clock skew
     - 40 ps inside a slice, 20 ps between slice clock pins
     - two slices and the pins between them give 40 + 20 + 40 = 100 ps of
       the 120 ps limit across the hierarchy, and 20 ps remain for the top's
       registers
   * - insertion delay
     - 300 ps top port to slice pin, 300 ps slice pin to registers, top
       registers matched to the slices
     - 600 ps of the 650 ps limit, with 50 ps for the root clock gate and
       the spread of the branches

The port budgets of the top count from the mean clock arrival at the top's
registers, as the sign-off limits take them. The front end and the tracker are
clocked from the same distribution as the engine, so their registers are
balanced to that arrival within the 120 ps skew across the hierarchy, and the
insertion delay appears on both sides of a port path. The integrator must keep
the neighbours' clock arrival within the 120 ps skew of the engine's mean
arrival. Timed from the ``clk`` port with no latency outside, the egress
outputs would need to be valid 393 ps after the edge at the port, which no
tree of about 500 ps can give. The flat timing script reports both readings
(see the record "Figures across the levels").

The critical loops are the union issue loop and the histogram
read-modify-write. Both are placed beside their macros, and both may use
SLVT cells.

SLVT share and idle power
-------------------------

Synthesis and repair may use LVT, RVT and SLVT cells. SLVT cells must be at
most 32% of the cells at each level. They are meant for the paths that
synthesis cannot close with LVT.

In idle, all slices are asleep and the ring clock runs. Standard-cell power in
idle must then be at most 15% of full load. Idle power is the top's clock
tree up to the eight root gates, each slice's wake logic and synchronizers on
the ungated clock, the ring domain at 100 MHz, and leakage. The input FIFOs at
the top hold about 12,600 flops and are clock gated when empty. The sustained
workload of the top testbench, followed by its idle window, gives the activity
for both figures.

Late change
-----------

The link rule changes from "lower point index becomes root" to "larger cluster
becomes root, lower index on ties", so that labels stay stable for the tracker.
The base revision ships without it, and both revisions are delivered.

The change is an ECO on the routed slice. A size compare of the two
roots (10 bits, with the forwarded sum where a root comes from an in-flight
link) feeds the child select. The union protocol document shows that the find
stage's sizes are kept current by the write check, so the compare needs no
stage of its own before the link, and the issue loop is unchanged. The result
enters the in-flight entry that the issue loop reads.

The RTL change is the one assignment of ``child_is_a`` in ``pcc_union``,
held in ``eco/rtl.patch``, and it adds no flop. The compare sits
in the link stage, between the link registers (``link_root``, ``link_size``,
``link_match``) with the table's sums on one side and the table entry
(``flight_root``, ``flight_child_size``) and ``fresh_root`` on the other. The
issue cycle compares only registers against the request's roots, so the issue
loop stays one cycle, while the link stage's path gains a 10-bit compare
behind the forwarding multiplexer. Its gates are counted when the slice is
synthesized with the patch.

The ECO leaves the macros, the top's database and the clock tree unchanged,
and it may add or move at most 1% of the slice's instances, with any new flop
on an existing clock leaf and in an existing scan chain. It is one stage on
the routed slice database (``make -f flow/flow.mk eco LEVEL=pcc_slice``,
``flow/pcc_slice/eco.tcl``). No net of the routed netlist carries an RTL name
in the link stage, so ``flow/pcc_slice/eco_nets.py`` finds the old select and
both size words by matching random evaluations of the netlist against the
RTL's signals. The stage adds 39 cells that compare the sizes and take the old
select only on equal sizes, places them with every other cell locked, reroutes
the changed nets, and repairs setup by threshold swaps alone, so that no cell
moves. It adds no flop. The ECO netlist is proved equal to the synthesized
patched RTL register by register, and that netlist equal to the patched RTL.
The top's ECO revision is the base top's database with the ECO slice's views
and GDS (``make -f flow/flow.mk eco LEVEL=pcc_top``). Both have their own
sign-off configurations (``signoff/pcc_slice_eco.toml``,
``signoff/pcc_top_eco.toml``) with the same limits and a ``[frozen]`` table,
the slice's with goals that bound the cells added, moved and removed to 1% of
its 72,595 placed instances. The figures of the stage are in the run record
"Slice ECO" (``runs/slice_eco.rst``).

``make eco`` copies ``rtl/``, ``model/`` and ``tb/`` to ``build/eco/`` and
applies ``eco/rtl.patch`` and ``eco/verification.patch`` to the copies. It
stops when a hunk does not apply exactly, so that a change under the patch is
seen at once. The second patch gives the new rule to the union unit's
reference, to the slice reference model and its label check, and to the union
unit bench, and gives the slice and top benches the label check of the
interface specification for this revision. ``make eco-union`` runs the union
unit bench on the patched copy (``ECO_RTL=rtl`` runs it on the base RTL).
``make eco-bench``, ``eco-coverage`` and ``eco-mutants`` run the sign-off
checks of both levels on the patched copy.

The union unit bench compares the design with its reference in every cycle,
checks each link on the writeback bus against the rule with the set sizes
that the links before it give, and checks the final forest. Four of its
earlier sequences now expect the root of the larger set (M1, M3, U4 and the
absorbed owner). In M3 with no gap the second request links first, because
both points of the first are in bank 1, and the root stays at 0. The directed
sequences of the late rule follow, with requests written as pairs.

.. list-table:: Directed sequences of the union unit bench
   :header-rows: 1

   * - sequence
     - requests
     - expected labels
     - base RTL
   * - larger set above
     - (5, 6), (6, 7), then (1, 7) or (7, 1), 12 cycles apart
     - root 5, size 4
     - fails
   * - equal sizes
     - (8, 9), (3, 4), then (9, 4) or (4, 9), and (2, 12) or (12, 2)
     - root 3, size 4; root 2, size 2
     - passes
   * - forwarded size
     - (1, 2), then (40, 41), (41, 42), (42, 1) in successive cycles
     - root 40, size 5
     - fails
   * - sizes past 127
     - chains of 300 and 150, 128 and 127, and 140 and 200 points, joined
       once settled, the larger at the higher index
     - the larger chain's root, size field 127
     - fails
   * - chain in flight
     - (1, 2), (2, 3), then (40, 41) to (44, 45) and (45, 3) in successive
       cycles, over six table slots
     - root 40, size 9
     - fails

In the forwarded sequence the last link takes 40's set from the table (3
points, against 2 at root 1), and the bench requires at least one link at
which a forwarded size places the root at the higher index. A copy of the
patched RTL that compares the link registers' sizes instead of the forwarded
ones fails that sequence and the three size sequences. A copy that compares
sizes saturated to 127 fails the size sequences alone. The bench passes on the
patched RTL with seeds 1 to 3. On the base RTL it fails with 37,523 errors,
the first a mismatch with the reference in cycle 55 of the random run.

The slice and top benches cannot see the order of the links. Under the late
rule they check that each label carries its cluster's size, that its root is
a point of the cluster with a close point above it, and that the cluster has
one root. The lowest point of a cluster always meets that check, so these
benches pass on the base RTL as well, and the rule itself is tested in the
union unit bench.

The sign-off checks below ran on the patched copy at commit 27eb7e6, each
with ``-j 3``.

.. list-table:: Front-end checks of the late-rule revision
   :header-rows: 1

   * - level
     - bench
     - coverage, lines and branches
     - mutants, all modules and control
   * - ``pcc_slice``
     - 11 of 11 runs pass, 25.5 s simulated, ``tile_cycles`` 6,028
     - 99.6% (2,288 of 2,297), 98.9% (864 of 874)
     - 26 of 30 with one more proved equivalent, 15 of 20 with two more
       (both pass)
   * - ``pcc_top``
     - 12 of 12 runs pass, 36.3 s simulated, ``tile_cycles`` 6,711
     - 99.6% (2,515 of 2,524), 98.9% (962 of 973)
     - 22 of 30 (fails against 26), 20 of 20

What coverage misses is what it misses in the base revision: the ring node's
wait for a late acknowledge, two default states and one arm of the union
unit's forwarded size sum. No mutant of either draw falls on the new compare.
The top's draw holds the same mutants as in the base revision, whose bench
caught 23 of them. The one more survivor is the lookup's ``generated_valid``
stuck at 1, which the base bench catches in ``random`` on seed 3, where a lost
probe splits a cluster of 13 points. With the late rule that cluster stays
whole, and seeds 1 to 8 of ``random`` do not catch the mutant either. The
late-rule bench catches it since 8a61d93 with a tile of its own in
``chains``, and the draw then stands at 24 of 30, with the six survivors of
the base draw (Testbenches, Figures).

The base benches were run once on the patched RTL, and every run of both
fails. Each of the 220 errors in the slice and 240 at the top is a label of
the right size whose root is not the lowest point of its cluster, for example
root 111 for a cluster of 31 points that holds point 0 (slice, ``resets``).
The patched benches pass on the base RTL, 11 of 11 and 12 of 12 runs.

Verification
------------

The reference model ``model/pcc_slice_ref.sv`` models one slice behaviorally
with cycle counts: sort, run scan and hash index, lookup, batches, grouping and
filtering, the union unit with its bank traffic, hints and labels. It checks
its labels against a plain connected-components computation over all close
candidate pairs, and its tests against the candidate pair count.
``model/run_figures.sh`` runs it at 6, 8 and 10 lanes, for the first union unit
and pair stream, for each change since, and with a third lane slot. The cycle-accurate references of the union unit and
the histogram pipeline are ``model/pcc_union_ref.sv`` and
``model/pcc_hist_rmw_ref.sv``. The top testbench reports ``FIGURE tile_cycles``
on a sustained workload under the ingress contract, and the sign-off limits
are in ``signoff/``.

Open items
----------

- The tile interval: 6,159 cycles in the slice testbench and 6,660 in the
  top's (7,017 under the release ingress contract) against 5,000. The
  structural loss of the batch scheme is the largest item of the measured
  budget. Under the release contract the top added the wait in the ingress
  rotation (503 cycles for slice 2 in the top workload run), which the credits
  remove. The planned
  change of the cycle budget was not built, because its review found that it
  misses 5,000 cycles once the model's shortfall and the moved run order are
  counted (design review, "Third review").
- The lookup time of tiles with mostly lone points (about 6,400 to 7,000
  cycles), and the spill of tiles whose cells are chosen to share a bucket.
- The items that the sign-off runs of both revisions leave open, listed with
  their figures in ``tb/pending``.
