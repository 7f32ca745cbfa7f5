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
parameter of ``pcc_slice`` (default 8, accepted 2 to 10). The pair phase works
on blocks of 2 x 2 x 2 cells, and each lane walks a candidate of its own
through the homes that the candidate meets (see "Pair stream and lanes"). On
16,000-pair tiles in one cube it runs at 0.80 to 0.90 tests per lane per cycle
(2,225 to 2,496 cycles against 2,667, both revisions). Such tiles leave a
slice at steady intervals of up to 4,511 cycles, tiles whose sort needs its
third pass up to 4,980, and with all eight sensors loaded the slowest slice
takes up to 4,665 (top bench runs ``pair_rate``, ``one_box``, ``three_pass``
and ``eight_loaded`` in the simulator, over 6 or 16 seeds). The cycle budget
gives the derivation and the measured figures. One check still fails: the top
bench bounds the phase by the ``STATUS`` reads around it, which adds up to a
read of about 204 cycles at each end, and on the late rule's second
``pair_rate`` tile at seed 3 that bound is 2,854 cycles against 2,671, though
the phase itself takes 2,496.

The top's paths carry that rate on average:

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

A slice holds only 14 beats of its next tile while it sorts and pairs, and
the ingress feeds at most two slices at their ingest rate at once. Slices that
finish together therefore wait for their next tiles' beats, which the margin of
the slice's own interval absorbs (``eight_loaded``).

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
       0 of even points in hist0 and of odd points in hist1. Keeps the lowest
       signed offset of each axis from the first point's cell and gives the
       tile's move at the end (``cell_move``, that lowest cell rounded down
       to a multiple of 8 in x and y and of 4 in z, so that digit 0 and its
       counts stand).
   * - sort
     - 2
     - ``pcc_sort``, ``pcc_hist_rmw``
     - LSD passes on 8-bit digits (A to B, B to A, A to B). Each pass is a
       prefix sum of 64 words and a stable scatter of one key a cycle with a
       read-modify-write of the bucket offset, while the other register file
       counts the next digit. The first prefix sum adds both files' counts.
       The first scatter subtracts the move from every cell, so it writes and
       counts moved keys. When every moved key has the same third digit, the
       third pass is skipped, the keys stay in buffer A (``keys_in_a``) and
       words 0 to 63 of the register files are cleared.
   * - run scan
     - 3
     - ``pcc_run_scan``
     - Waits while the run table still holds the previous tile's labels. Then
       reads two sorted keys a cycle from key buffer A or B, writes one
       run-table entry {key, start} for each distinct key and inserts the run
       into the hash index by its unmoved cell.
   * - wait
     - 4
     - ``pcc_seq``
     - Holds until the label unit has found the previous tile's labels and
       rewritten the parent words.
   * - pairs
     - 5
     - ``pcc_lookup``, ``pcc_pair_stream``, ``pcc_lane``, ``pcc_union``
     - Lists the own runs and the neighbouring cells of each block of runs,
       walks each candidate through its homes in a lane of its own, and sends
       union requests.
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

At ``LANES`` = 8 and a 512-point tile with 16,000 candidate pairs, with n
points in the tile for the sort:

.. list-table::
   :header-rows: 1

   * - phase
     - derivation
     - cycles
   * - ingest
     - 512 points at 2 a cycle
     - 256
   * - sort, third pass skipped
     - 2 prefix sums of 64 words, 2 scatters of 512 keys at 1 a cycle, the
       clear of 64 words and the pipeline between them (2n + 202)
     - 1,226
   * - sort, three passes
     - 3 prefix sums, 3 scatters, the clear of 32 words and the pipeline
       between them (3n + 236)
     - 1,772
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
       overlapped with the next tile's ingest and sort (1,482 cycles or more)
     - 0
   * - tile interval
     - with the third pass skipped, or with three passes
     - 4,435 or 4,981

The margin is 565 cycles when the sort skips its third pass and 19 when it
does not. The third digit of a moved key holds bits 6 and 7 of x and bits 5
to 7 of y and z, and the move leaves the lowest cell at 0 to 7 in x and y and
at 0 to 3 in z. The pass is therefore skipped for every tile that spans at
most 57 cells in x, 25 in y and 29 in z. The pipeline latency between phases,
about 2 cycles each, is not in the budget.

Measured cycles
"""""""""""""""

The sign-off command's bench check of commit bccdaff (seed 1) gives the first
two rows. The slice testbench sends three tiles and takes the larger of their
two intervals. The top testbench sends four tiles to every sensor and takes the
largest interval from each slice's second tile on, so that the figure is taken
in steady state. The sort figures come from the ingest and sort unit bench,
which checks every tile against its formula. The last rows come from the top
bench's throughput runs on the same RTL in the simulator, at seeds 1 to 6
(``one_box`` at 1 to 16), for both revisions, with the pair phase counted by
``make probes``.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - budget
   * - slice testbench, ``FIGURE tile_cycles``
     - 4,040
     - 5,000
   * - top testbench, ``FIGURE tile_cycles``
     - 4,128
     - 5,000
   * - sort of 512 points, third pass skipped
     - 1,226
     - 1,226
   * - sort of 512 points, three passes
     - 1,772
     - 1,772
   * - pair phase, 16,000 pairs in one cube
     - 2,225 to 2,466 (late rule 2,263 to 2,496)
     - 2,667
   * - interval, one cube, third pass skipped
     - steady means 4,035 to 4,268, up to 4,511
     - 5,000
   * - interval, two cubes, three passes
     - steady means 4,559 to 4,781, up to 4,980
     - 5,000
   * - interval, slowest slice with all eight loaded
     - steady means up to 4,369, up to 4,665
     - 5,000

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
       points written at the request (release 1.0)
     - 6,159
   * - broadcast pair phase, the sort's move and skipped third pass
     - 4,765
   * - union unit issuing in the order of its requests
     - 4,822
   * - block pair phase
     - 4,040

Block pair phase as built
"""""""""""""""""""""""""

The pair phase works on blocks of 2 x 2 x 2 cells, and each lane walks a
candidate of its own through the homes of its block cells, so that no lane
slot is spent on a home that its candidate does not meet. The units are
described under "Hash index of runs", "Pair stream and lanes" and "Union unit
and the issue loop". It replaced a pair phase that broadcast the homes of one-
and two-run segments against windows of four candidates in two engines, which
took 3,047 to 3,536 cycles on the same tiles (run records "Pair phase against
its rate" and "Block pair phase").

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``pcc_lookup``
     - block gather beside the generation, list of own runs and the 28
       neighbour cells with the block cells each meets, two items a cycle
       from a prefix count, neighbour blocks known to be empty left out
   * - ``pcc_pair_stream``
     - item buffer, loader across cells, lanes with four candidate slots each
       and a walker each, home ring of 32 read by every lane, close-pair
       queues with the last home root of each candidate, one group stage,
       request queue of 40, hint stage
   * - ``pcc_slice``
     - list fields of the block list
   * - ``pcc_lane``, ``pcc_union``, ``pcc_label``, the sort and the run scan
     - none

The design review's fifth reading (F1 to F7) changed the plan before the RTL
was settled. Building it changed the figures below, each on the top bench's
``pair_rate`` tiles (seed 1, three tiles, pair phase from ``make probes``).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - as built
     - measured effect
   * - drop by the last waiting pair's home root (review F1)
     - each candidate slot keeps the home root of its last waiting close
       pair, and a later close pair of that candidate whose home root equals
       it is dropped at the end of the pipeline
     - 2,499 to 2,584 cycles fell to 2,399 to 2,522, and the pairs that waited
       for the group stage from about 1,500 to 950 a tile
   * - requests name the lower root first
     - the commit takes every held root equal to the higher root to the
       lower, which the base rule's link keeps
     - 2,361 to 2,489 fell to 2,278 to 2,428, with about 80 fewer requests a
       tile
   * - request queue of 40, following the union unit's results only
     - the queue absorbs the union unit's slow start of a tile, when every
       close pair is a request
     - 1 to 3% against 24 entries; 63 entries gave up to 4% more for 4,200
       cells, which the slice's size limit does not leave, and a backlog
       that follows no report was slower than a queue that does
   * - four candidate slots a lane, held roots following results only, no
       index compare at the end of the pipeline
     - chosen for area: six slots, full reports and the index compare took
       the slice to 124,340 cells
     - the slice synthesizes to 107,490 cells with the queue of 40, inside
       the size limit of 108,000; the pair phase took 0.1 to 2.5% more
       cycles than with six slots and full reports (both with a queue of
       24)
   * - a pass header taken in the cycle of the last reads of the pass before
     - the loader does not stop for a cycle at each pass
     - up to 1%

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

With the slice of release 1.0, the top testbench's workload run gives 6,660
cycles against 7,017 under the release contract, on the same tiles. The slices'
intervals between their two tiles fall from 5,961 to 7,017 cycles to 5,923 to
6,660. The phases behind the remaining excess over the slice testbench's
6,159 cycles were not counted. With the broadcast pair phase and four tiles
for every sensor, the run gives 4,915 cycles against the slice testbench's
4,765.

The top model (``model/pcc_top_ref.sv``, run by ``model/run_top.sh``) follows
the distributor, the bus, the credit return, the input FIFOs and each slice's
port register, input buffer and ingest, register by register, and takes each
tile's phases after ingest from the slice model. The label walks take a fixed
345 cycles, and the collector grants whole tiles in round robin at a beat every
two cycles. Six tiles for each sensor are queued at the start, and each
interval is taken between the last label beats of two tiles at ``m_axis``.
With the model's broadcast slice (``+broadcast``) the largest interval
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
+pairsbuilt``) runs phases 5 and 6 cycle by cycle as release 1.0 built them,
with the batch scheme of its pair stream. The calibration therefore measures
release 1.0's RTL and testbenches (commit e81573c), which the script takes from
the repository's history. The run scan's inserts fill the hash index in the
order in which each register file takes them. The lookup issues its probes,
retries and confirms as that release's ``pcc_lookup`` does, and the pair
stream with its lane slots, lanes, group queue and hint writes follows that
release's ``pcc_pair_stream``. Union requests go to the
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
     - read, after a skipped third pass
     - read (loader), after a skipped third pass
     -
   * - key B
     -
     - write, read
     - read, after three passes
     - read (loader), after three passes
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

Ingest writes the keys of the unmoved cells into key buffer A, and the first
scatter writes the moved keys into buffer B, so every later pass, the run
table and the sorted keys hold moved keys. The sort's ``keys_in_a`` names the
buffer that holds the sorted keys, from the end of the sort until the next
tile's ingest starts. The run scan and the pair stream read the sorted keys
through one port for each bank, which ``pcc_slice`` routes to buffer A or B by
that flag, and their reads never overlap. Buffer A is not written while it
holds the sorted keys.

The register file returns X for a read of the address written in the same
cycle, so the histogram pipeline and the hash insert forward the word written
in the previous cycle instead of reading it.

Hash index of runs
------------------

The run scan builds a hash index of the runs in both register files, which
are free after the last scatter. A bucket is one 64-bit word of four fields
{valid, run[8:0], tag[5:0]}. The index places each run by its unmoved cell, so
that it holds the cells as they were before the sort's move.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - key of the index
     - the Morton key of the unmoved cell, each axis of the stored cell plus
       the tile's move, modulo 256
   * - hash of that key
     - 14 bits, bit i the parity of the key bits selected by mask i of
       ``RUN_HASH_MASK`` in ``rtl/pcc_pkg.sv``; each mask selects 10 of the
       24 key bits, and the 14 masks are linearly independent
   * - bucket, register file and word
     - hash[7:0], bucket[0] and bucket[7:1]
   * - tag
     - hash[13:8]
   * - insert
     - in run order, which is the order of the moved keys, into the first
       free field of the bucket's word. A full word spills to the next word of
       the same file, and the run scan keeps the longest spill of each file
       (``spill``, in words).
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

The lookup (``pcc_lookup``) reads the run table one run a cycle in run order
and gathers the runs of the next block into registers while the current block
generates its list, so that one block follows the other without a gap. The
run behind the block's last run gives that run's stop and shows that the
block has ended. For each pass it generates the list of "Pair stream and
lanes", two items a cycle, and keeps them in a ring of 16 slots in list order.
The two items of a cycle are the first two still to come of a 37-bit vector
(the header, the eight own runs and the 28 table entries), found from a prefix
count rather than by two priority encoders one after the other. An own run
that ends before the pass's first home and a table entry that meets no
occupied cell of the block take no cycle. Runs come in key order, so a forward
neighbour block at offsets of 0 or +1 on every axis that wraps on no axis holds
no run when its key lies below the block of the run that follows, or when no
run follows, and its cells are left out without a probe. Every other table
entry is a probe. Its neighbour key is formed from the stored (moved) key,
hashed by its unmoved cell, and queued for the register file that its bucket
names (4 probes for each file). Each file reads one word a cycle, and a probe
that reads a word again or moves on to the next word goes ahead of the queue.
Matches wait in a confirm queue of 12, and a read is issued only while that
queue has room for every match in flight. Slots resolve out of order and are
handed on in order. In each cycle the hand-on passes over up to four slots,
drops the resolved cells without a run and moves at most one item into an
output buffer of two, whose room is known from registers.

Timing of the index
~~~~~~~~~~~~~~~~~~~

The run scan reads two keys a cycle, so it takes 256 cycles for 512 points.
Each new run costs one read of its register file for every word it passes, and
each file reads one word a cycle. A tile of 512 lone points therefore takes
290 to 320 cycles of run scan instead of 256, because the runs do not split
evenly between the files.

A pass generates a header, its own runs and up to 28 neighbour cells, two a
cycle, so a block with every cell occupied spends up to 19 cycles on a pass
while the pair stream spends about 30 on its loads, and a lone point in the
block's last cell needs 19 probes. A probe of file f reads at most S_f + 1
words, where S_f is the file's longest spill, and reads a word once more for
each further tag match in it. With a hash that spreads the tile, S is small
and the files share the reads.

.. list-table::
   :header-rows: 1

   * - tiles
     - longest spill S
     - lookup cycles
   * - 972 generated tiles (lattices of steps 1 to 32 on each axis, boxes,
       diagonal walls, lines, pairs a power of two apart, the slice bench's
       ingest tiles)
     - at most 7 words, 2.2 on average
     -
   * - lookup unit bench, tiles of lone points in random cells, seeds 1
       to 30 (190 tiles)
     -
     - 30% to 34% of the cycles of the lookup that listed one- and two-run
       segments, on the same tiles

The pair count of a tile of lone points is small, and the throughput target
does not cover it. No fixed hash bounds S for every tile. A tile whose cells are chosen
to share one bucket spills one word for every four runs (the unit bench does
this with up to 61 runs), and 512 such runs would read up to 128 words for
each probe.

Pair stream and lanes
---------------------

The pair phase works through the runs in sorted order, one block at a time. A
block is the occupied cells of a 2 x 2 x 2 group of cells whose stored keys
agree in bits 23 to 3, so its runs follow each other in run order. Within the
block, cell c = x0 + 2 y0 + 4 z0 from the lowest bit of each axis, and every
two cells of a block are neighbours. A block of more than 16 points is worked
in passes of at most 16 homes in position order, and each pass reads its list
again.

Every candidate pair lies either inside one block or between a block and one
of its 13 forward neighbour blocks, those at block offsets (dx, dy, dz) with
dz = +1, or dz = 0 and dy = +1, or dz = 0, dy = 0 and dx = +1, taken modulo
128 on each axis. The list of a pass therefore holds the block's own runs,
whose points are tested against the homes below them, and the cells of the
forward blocks that lie next to a cell of the block, whose points are tested
against the homes of the block cells that they meet. There are 28 such cells,
given below relative to the block's lowest cell (2 bx, 2 by, 2 bz), modulo 256
on each axis. An entry meets block cell (cx, cy, cz) when every axis differs
by at most one.

.. list-table::
   :header-rows: 1

   * - entries
     - cells
     - block cells met
   * - 0 to 15
     - dz = 2, dy from -1 to 2, dx from -1 to 2 (dx fastest)
     - those with cz = 1 within one cell in x and y
   * - 16 to 23
     - dy = 2, dz = 0 and 1, dx from -1 to 2
     - those with cy = 1 within one cell in x and z
   * - 24 to 27
     - dx = 2, dz = 0 and 1, dy = 0 and 1
     - those with cx = 1 within one cell in y and z

The lookup (see "Hash index of runs") hands the list on as items, one a cycle:

.. list-table::
   :header-rows: 1

   * - item
     - fields
   * - pass header
     - first and stop position of the pass's homes
   * - own run, for each run of the block that ends after the pass's first
       home
     - the block cell, the first position (at least the pass's first) and the
       stop
   * - neighbour cell, for each table entry that meets an occupied block cell
       and holds a run, in table order
     - the run's first and stop position, and the occupied block cells that
       the entry meets (8 bits)
   * - end of the list
     - none

A pair inside a block is met once, by its later point as an own candidate in
the pass that holds the earlier point as a home. A pair between two blocks is
met once, in the passes of the block that has the other among its forward
neighbours.

.. list-table::
   :header-rows: 1

   * - item
     - as built
   * - list items
     - two held from the lookup, so that its ready comes from a register
   * - lanes
     - ``LANES``, each with its own pipeline (``pcc_lane``)
   * - candidate slots
     - four for each lane, in order: one walking, the others loaded ahead or
       waiting for their results
   * - home ring
     - 32 entries of coordinates, index and root, each with a valid bit
   * - passes in the ring
     - at most 8, freed in pass order
   * - coordinate queues
     - eight reads for each bank
   * - close pairs waiting
     - eight for each lane
   * - request queue
     - 40 requests
   * - hint queue
     - 8 entries of index, root and coordinates, behind a stage of one

*Loader.* The loader reads up to two sorted keys a cycle, one from each bank
(position p in bank p[0]), from the current cell and the first item of the
list, so that the last point of one cell and the first of the next go out
together when their banks differ. A cycle later it queues the coordinate read
of each key's index for its bank (index i in bank i[0]). A pass header is taken
once every point of the previous pass is read, a pass record is free and the
ring has room for the pass's homes after the last entry still held, and the
pass's homes take the entries that follow. An own run's item sets the homes of
its block cell within the pass as a 16-bit mask. A point of an own run at a
position within the pass is a home, written to the ring entry of its position
when its coordinates return, and it is also a candidate of the homes below it.
A point of an own run beyond the pass is a candidate of every home of the pass.
A point of a neighbour cell is a candidate of the homes of the block cells in
its item's mask, and an item whose cells hold no home of the pass is passed
over without a read. The loader waits while the coordinate queues could
overflow, counting both key reads in flight against each bank, and while a
candidate finds no lane with a free slot.

*Lanes.* A candidate goes to the lane with the fewest tests waiting among the
lanes with a free slot, the lower lane on a tie, and the two candidates of a
cycle go to different lanes. A slot holds the candidate's coordinates, index,
root and hint, the 16-bit mask of its homes and the pass's first ring entry.
Each lane walks its oldest candidate through the set bits of its mask, lowest
first, one home a cycle, once the candidate's coordinates and that ring entry
are valid, and moves to its next candidate in the cycle after the last home.
The ring entry's coordinates and the candidate's enter the lane pipeline a
cycle later, and the lane computes the squared distance in four stages and
compares it with ``THRESHOLD``. A lane also waits while its waiting close
pairs and its tests in flight could fill its queue of eight.

*Grouping.* At the end of the pipeline, a close pair whose candidate root
equals the home's root is already joined and is dropped. So is a close pair
whose home root equals the home root of its candidate's last waiting pair,
because that pair joins the candidate to the home's set, or finds the two
joined, before any later request. Any other close pair waits in its lane's
queue as its slot and ring entry, and the slot keeps the pair's home root. One
waiting pair a cycle is taken from the lanes in turn, read a cycle later into
the group stage, and checked again with the roots as they are then. The pair
is joined there when the candidate root equals the home's root or index, or
the candidate index equals the home's root. A pair still not joined sends
the request (lower root, higher root) when the request queue has room, and in
that cycle every candidate root, ring root and kept home root equal to the
higher root takes the lower. The base rule's link keeps the lower root, so
the held roots are then the root of the joined set. The union unit links in
the order of its requests, so every later request that names the lower root
is linked after this one and joins two sets that a close pair joins. The
requests already in the queue keep their nodes.

*Roots held in the pair stream.* The candidate roots, the ring roots, the kept
home roots, the group stage and the queued requests follow the union unit's
results, registered for one cycle: a node that equals either node of a result
takes its root. The checks at the end of the pipeline, in the group stage and
at the head of the request queue also read their roots through the cycle's
other reports, where a node that equals the child of a writeback takes its
parent and, when the union unit takes a request, a node that equals its
higher root takes its lower root. The head of the request queue is presented
from registers. A head whose two nodes have become equal is dropped instead of
sent. A request that enters an empty queue is sent in the next cycle even where
a report of that cycle makes its nodes equal, and the union unit drops it.

*Freeing.* A slot is freed once its walk is over and none of its tests is in
the pipeline, in the lane's queue or in the group stage. A freed candidate
whose root differs from the hint it was loaded with writes that root as its
new hint. The grant goes to one lane a cycle in turn among the lanes that
asked in the cycle before, and the entry is staged for a cycle before it joins
the hint queue. The coordinate macro has no bit mask, so an entry holds the
candidate's coordinates and writes the whole word. The queue writes one entry
a cycle, the oldest whose bank has no queued read. A hint that finds the queue
full is dropped, which costs only a later redundant request. The oldest pass's
ring entries are freed together once the loader has moved past it, its homes
are written and no slot holds one of its candidates. Passes are freed in order,
so a new pass always takes entries that no live pass holds. The pair phase
ends once the list is worked, every slot and pass is free, and every request
and hint has left its queue.

Each lane reads the ring for its test (48 bits of coordinates, and the valid
bit of the entry it walks to) and again at the end of its pipeline (9 bits of
root), and the group stage reads root and index once more, so the ring is held
in registers with 17 read ports. With ``LANES`` = 8 the pair stream
synthesizes by itself to about 78,000 cells and 11,000 registers, against
52,000 and 7,600 for the broadcast pair phase before it.

Union unit and the issue loop
-----------------------------

The union unit (``pcc_union``) keeps the forest of the tile in the two parent
banks, with path halving in its finds and the lower index as the root of a
link. It accepts at most one request a cycle. Its stages are find (address and
data), issue, link and writeback. The issue stage compares both roots of the
request against both roots of every entry of a six-entry in-flight table and
issues, replaying only when the table is full. Requests issue in the order in
which they were taken, because a request of the pair stream may name a node
that an earlier request is still to join to its set (see "Roots held in the
pair stream"). A link of two roots in different banks writes back its last
word 5 cycles after the request is taken.
The union protocol document gives the pipeline, the write check, the bank
schedule and the Murphi models of the scheme.

A root that matches an in-flight entry is not replayed. It takes that entry's
result (its parent and size sum, ready at the entry's link stage) through an
absorbed-by pointer of each entry. A superseded size write is dropped, and a
root written while a context holds it takes the write's result. Three find contexts feed the issue
loop. An empty link (both roots in one set) points to its owner only while
the owner is in the table. With the late change's link rule, the size compare
takes the forwarded size sum.

The unit reports every request whose entry leaves the in-flight table on its
result output, in the cycle in which the entry retires, which is the cycle
of the writeback bus unless the link is empty. The report carries the
request's two nodes as they were taken and the parent of its link, which is
the common root for an empty link. A request whose two nodes are equal when it
reaches find_addr completes there without an entry and without a report. The
pair stream uses the reports to keep its held roots in their sets.

In the reference model the union back-pressure falls from 1,713 to 2,725
cycles a tile with replay to 35 to 295 cycles with forwarding and the hints of
release 1.0, and the pair cycles come within 1% to 11% of an ideal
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
   * - broadcast pair phase and the sort's skipped pass, four tiles for
       every sensor, intervals from each slice's second tile on
     - 663f572
     - 4,915
     - 4,765
   * - union unit issuing in the order of its requests
     - 17e52d9
     - 4,967
     - 4,822
   * - block pair phase, request queue of 40
     - bccdaff
     - 4,128
     - 4,040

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
       resets to the slices, bounded to 833 ps from the port (458 ps to the
       slice pins, 375 ps inside the slice); flops use the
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
done, the input buffer and input register are empty and no ring access is
pending. ``in_ready`` stays high while the slice sleeps. A beat on ``in_valid``
opens the gate in its own cycle, so the first register behind the gate takes
it, and a ring request opens it too. The gate is open during reset.

RTL freeze
----------

Release 1.0 froze its RTL at commit 81e8fe3, the revision whose layouts and
sign-off runs the run records give. The RTL of the block pair phase is frozen at
commit bccdaff. After a freeze an RTL change needs a reason from a report, a review or
a failing test, and the reason goes into its commit.

.. list-table:: Synthesis of the frozen RTL
   :header-rows: 1

   * - slice
     - release 1.0 (81e8fe3)
     - broadcast pair phase (17e52d9)
     - block pair phase (bccdaff)
   * - cells
     - 60,287
     - 83,505
     - 107,490
   * - registers
     - 13,407
     - 17,220
     - 20,492
   * - cell area (um2)
     - 13,933
     - 17,427
     - 20,865

The statement of work estimates 36,000 cells for a slice at ``LANES`` = 8, and
the slice is far above it in both revisions.

Floorplan
---------

The slice is hardened once and placed eight times. Slices route M1 to M6, the
top routes signals on M1 to M7, and M8 and M9 carry the top's power grid.

The slice outline follows from the 62% utilization. Synthesis of the RTL with a
request queue of 63 gave 21,271 um2 of cells and macros, and the repair, ties
and taps of placement add about 7.5% (as they did at 17e52d9), so the core was
sized for about 22,870 / 0.62 = 36,880 um2. The RTL frozen at bccdaff
synthesizes to 20,865 um2 and places at 63.1% of that core. Its width, 200.88
um inside the inset, is chosen so
that the top comes to about 2:1 (a slice width of its height plus 17 um with
the top's channels and spine), which also widens every macro channel, and the
height follows in 681 rows. The outlines exceed those of release 1.0 (25,179
um2 for the slice and 268,922 um2 for the top), which the limits carry as
goals, and the pending list gives both.

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - top
   * - die (um)
     - 201.96 x 184.95
     - 867.888 x 436.32
   * - die area (um2)
     - 37,353
     - 378,677
   * - derivation
     - core 200.88 x 183.87 = 36,936 um2, 63.1% at placement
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
     - M1 and M2 rails at 0.54 um, M5 straps 0.12 um at 2.7 um and M6
       straps 0.288 um at 5.4 um; supply pins are the M6 straps
     - 0.6% of the supply
   * - top
     - M8 straps 1.6 um at 20 um and M9 straps 0.8 um every 5 um over the
       die, down to the slices' M6 pins through M7; M1 and M2 rails and M5
       straps in the spine; bumps on M9 at a pitch set by the IR analysis
     - 1.4% of the supply

The 2% limit for each rail is shared because the drops add. The top takes the
larger share because its grid carries all eight slices' current across the
868 um die, while a slice grid carries only its own current over 185 um. Each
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
RTL's signals. The stage adds 90 cells, resizes 105 and moves 12, and it adds
no flop. The new cells compare the sizes, take the old select only on equal
sizes, and drive the link multiplexers into which synthesis folded the old
compare. Setup is repaired by threshold swaps first and then by sizing and
buffering. New and resized cells are legalized with every other cell locked,
which moves twelve cells, eleven of them resized, by at most 1.7 um, and the
changed nets are rerouted. The ECO netlist is proved equal to the synthesized patched RTL
register by register, and that netlist equal to the patched RTL.
The top's ECO revision is the base top's database with the ECO slice's views
and GDS (``make -f flow/flow.mk eco LEVEL=pcc_top``). Both have their own
sign-off configurations (``signoff/pcc_slice_eco.toml``,
``signoff/pcc_top_eco.toml``) with the same limits and a ``[frozen]`` table,
the slice's with goals that bound the cells added, moved and removed to 1% of
its 72,595 placed instances. The figures of the stage are in the run record
"Broadcast pair phase, first layout", section "Late-rule ECO on the new
slice".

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
with cycle counts: sort, run scan and hash index, lookup, pair phase, the union
unit with its bank traffic, hints and labels. It checks its labels against a
plain connected-components computation over all close candidate pairs, and
its tests against the candidate pair count. ``model/run_figures.sh`` runs the
batch scheme of release 1.0 and its earlier steps at 6, 8 and 10 lanes, and
the broadcast scheme (``+broadcast``) at 8 lanes over the tile seeds 1 to 8.
The cycle-accurate references of the union unit and the histogram pipeline are ``model/pcc_union_ref.sv`` and
``model/pcc_hist_rmw_ref.sv``. The block pair phase is checked by the unit
benches of the pair stream and the lookup (every candidate pair exactly once,
labels against a flood fill), and its rate by the top bench's throughput runs. The top testbench reports ``FIGURE tile_cycles``
on a sustained workload under the ingress contract, and the sign-off limits
are in ``signoff/``.

Open items
----------

- The rate at ``LANES`` other than 8 in the throughput runs; the pair stream
  unit bench runs at 2, 3, 8 and 10 for function only (design review, "Fifth
  review", F1).
- The coordinate bank of a point follows its index's lowest bit, so a tile
  whose even and odd points lie apart loses rate (design review, F3).
- The reference model ``model/pcc_slice_ref.sv`` steps the broadcast pair
  phase, not the block pair phase.
- The spill of tiles whose cells are chosen to share a bucket.
- The items that the sign-off runs of both revisions leave open, listed with
  their figures in ``tb/pending``.
