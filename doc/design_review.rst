Design review
=============

The architecture was reviewed once before design work, by reviewers who had
only the requirements and the architecture, by reading concrete cases through
it. Each finding below (R1 to R11) has the case that failed, its severity, the
fix that is now in the design and the runs that cover it. The rows P1 to P6
are faults of the union protocol as the architecture gave it, which the
protocol models found later (see the union protocol, Findings). No
requirement was eased.

Runs are named by bench and test: ``slice NAME`` and ``top NAME`` are the
``+test=NAME`` runs of ``pcc_slice_tb`` and ``pcc_top_tb``, and unit benches
are named by module (``tb/unit/``). A check that no run makes yet is marked
open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - R1
     - After the last beat of a tile, ``in_ready`` and ``out_valid`` are low
       during the sort, so a gate that watches the ports closes in the first
       prefix sum and the labels never leave. A slice that keeps
       ``in_ready`` high never sleeps. A beat sent while the top still saw
       ready arrives two edges after ``in_ready`` falls.
     - serious
     - ``pcc_wake`` closes the gate only after three quiet cycles in which
       no tile is held, the union unit is idle, the label unit is done, the
       skid buffer and input register are empty and no ring access is
       pending. It wakes on ``in_valid`` or a ring request and resets awake.
     - slice sleep and top sleep (one tile then silence, a beat and a ring
       request in each cycle around the sleep point, status read of a
       sleeping slice); slice workload (slice asleep after its last labels);
       ``pcc_wake_tb``; assertion ``sleep_only_idle`` in ``pcc_wake``
   * - R2
     - Threshold 121, shift 4: A = (6,15,0) and C = (15,6,0) share a cell
       and are 162 apart, q = (16,16,0) in a forward cell is 101 from both.
       With one request per streamed point only (q, A) is sent and C stays
       alone.
     - serious
     - The pair stream groups the close lanes of a streamed point by a joined
       matrix and sends one request per group, stalling one cycle per extra
       request.
     - slice chains and top chains (the triple, its mirror images and orders,
       the triple among other points, chains and rings, against a flood
       fill); ``pcc_pair_stream_tb``
   * - R3
     - Points 0 and 1 with digit 0 of 0x00 and 0x04 need two reads of one
       ``fakeregfile_128x64`` in a cycle, so ingest falls to one key a cycle
       and the interval to 5,193 cycles.
     - serious
     - Even points are counted in ``u_mem_hist0`` and odd points in
       ``u_mem_hist1``, and the first prefix sum adds both.
     - slice ingest and top ingest (paired keys in one bucket, one word and
       different words, ingest within 256 cycles plus latency);
       ``pcc_ingest_sort_tb``; ``pcc_hist_rmw_tb``; the read check of the
       register file model
   * - R4
     - A wall of 8 x 8 cells with 8 points each needs 832 binary-search
       lookups of 7 reads, 2,912 cycles on two run-table banks, and a 5 x 5 x
       5 cube needs 5,688.
     - serious
     - A hash index of runs in both register files, four {run index, key
       tag} fields a bucket, with a run-table read only on a tag match.
     - slice shapes (wall and cube, labels against a flood fill);
       ``pcc_lookup_tb`` (lookup cycles per tile kind). The limit of 2,667
       cycles for the pair phase is reported but not checked, which is open.
   * - R5
     - Planar patches give about 2,460 requests in the pair phase. With finds
       of 2 to 3 reads and 2 writes a link, the parent banks need at least
       2,971 cycles, about 3,947 with realistic finds.
     - serious
     - Lanes hold their home point's root from the writeback bus, coordinate
       words hold a root hint, and equal roots or hints drop the request.
     - Murphi run union_pipeline_lanes (lane roots and hints stay in their
       sets); ``pcc_union_tb`` (bank accesses reported); slice shapes
       (planar patches); slice workload (``tile_cycles`` at most 5,000)
   * - R6
     - Batches that stream only their home run's neighbors waste the other
       lanes: runs of 6 points reach 0.675 tests per lane-cycle (interval
       5,235) and runs of 4 reach 0.46 (6,590).
     - serious
     - Batches of consecutive sorted points across runs, each candidate run
       streamed once per batch, with a per-lane enable.
     - slice shapes (uniform runs of 4, 6, 8 and 12 points); slice workload
       and top workload (``tile_cycles`` at most 5,000). Lane efficiency is
       reported by the reference model and not checked in the RTL benches,
       which is open.
   * - R7
     - After three configuration writes a ring reset alone sets the toggle
       request to 0, and the core takes it as a write of the reset values.
       A core reset alone replays the last access or lets the next one
       complete without the core.
     - serious
     - Four-phase level handshakes, each reset synchronized into the other
       domain to clear that side, held data without reset, and an error
       status for an access open at a reset.
     - slice ring_reset, slice core_reset, slice resets and the same runs of
       the top; ``pcc_ring_node_tb`` (a reset of either domain in every core
       cycle of an open read and of a pending commit)
   * - R8
     - ``m_axis_tready`` low for 2,000 cycles holds tile N's labels past tile
       N+1's ingest and sort (1,984 cycles), and N+1's parent initialization
       overwrites N's forest.
     - serious
     - The sequencer writes no parent word of tile N+1 until the label unit
       has read tile N's last point.
     - slice backpressure and top backpressure (two tiles queued, egress
       held for 3,000 cycles, labels checked)
   * - R9
     - Eight sensors sending beats round robin give each slice one beat in
       eight cycles, so ingest takes 1,024 cycles and the interval is 5,705.
     - serious
     - The ingress contract in the interface specification: a tile is
       contiguous on one ``s_axis_tdest`` and tiles rotate over the sensors.
       Interleaved beats are legal and slower.
     - top workload (under the contract, ``tile_cycles`` at most 5,000); top
       interleave (no point lost)
   * - R10
     - A 34-bit threshold written in two words with a tile start between them
       gives one tile old upper and new lower bits (0x1_0000_2710).
     - minor
     - Shadow registers and a commit write that takes effect at the next tile
       start.
     - slice registers and top registers (halves written across a tile
       boundary, read back)
   * - R11
     - The credit round trip to the far column is about 14 cycles, so 2
       credits give slices 3 and 7 four points in 14 cycles and ingest of
       896 cycles.
     - minor
     - An 8-beat input FIFO beside each slice at the top with 8 credits.
     - top ingest (128 beats to each far-column slice alone within 256
       cycles plus latency). The check that the credit counter never reaches
       zero is open.
   * - P1
     - Union requests (1, 0) at cycle 0 and (0, 3) at cycle 3: the second
       request holds root 0 with size 1 while the first makes 0 the parent of
       1. A check of recent writebacks that compares only the child misses
       it, and size[0] ends at 2 instead of 3 (sequences U1 and M4).
     - serious
     - Each held root is compared with the child word and the parent word in
       the cycle each is written, and read again on a match.
     - Murphi runs union_pipeline and union_messages; ``pcc_union_tb``
       (U1 at every spacing from 0 to 9 idle cycles, against the reference
       model), and M4, which M1 covers with the same requests.
   * - P2
     - A check over a fixed window of recent cycles misses a write to a root
       that was read earlier and held through a replay, a bank wait or a
       walk: requests (0, 2) at 0 and (1, 2) at 4 link point 2 under 1 after
       2 joined 0 with a two-cycle window, and windows of four and six fail
       the same way (U2 to U4).
     - serious
     - The check runs in every cycle on every held root, in find, in the
       holding register, on the way to issue and on a replay.
     - Murphi run union_pipeline; ``pcc_union_tb`` (deep chains, rings).
       Sequences U2 to U4 at their cycles.
   * - P3
     - A write that lands while the read of its root is in flight is missed
       by a check of found roots only (M1).
     - serious
     - find_data checks the returned root against the write of its own cycle.
     - Murphi run union_messages; ``pcc_union_tb`` runs M1 at every gap from
       0 to 10.
   * - P4
     - An in-flight entry that leaves the table before the find contexts
       have seen its write lets a stale root issue: requests (0, 2), (1, 3),
       (0, 2) link a point that is no longer a root (M2).
     - serious
     - The entry leaves the table in the cycle of its parent word write, the
       same cycle in which the contexts check it, and issue compares against
       the table as it stood at the start of the cycle.
     - Murphi run union_messages; ``pcc_union_tb`` runs M2 at every pair of
       gaps from 0 to 10.
   * - P5
     - A replayed request that keeps its roots misses a write that lands
       while it returns to find (M3).
     - serious
     - The replay is checked in the cycle of the replay, like every other
       held root.
     - Murphi run union_messages; ``pcc_union_tb`` runs M3 at every gap from
       0 to 10.
   * - P6
     - A union on two fresh roots in one bank writes its last word 8 cycles
       after its handshake, not within 6, because its two reads and its two
       writes share a bank.
     - minor
     - None needed: the in-flight table of 6 entries still suffices, and a
       full table only replays. The union protocol gives 5 and 8 cycles.
     - Murphi run union_pipeline (both latencies); ``pcc_union_tb``
       (``union_latency_cycles`` and ``union_latency_same_bank_cycles``)

Second review
-------------

A second reading of the architecture gave six more cases (S1 to S6). Each was
run on the design as it stands. Only S4 holds, and it is the open tile-interval
goal.

.. list-table::
   :header-rows: 1
   :widths: 4 34 32 30

   * - id
     - case
     - outcome
     - run
   * - S1
     - Runs that find their hash bucket full are lost from the run index, so
       joins through them are missed.
     - Already handled. A full bucket spills to the next word, as the
       interface specification fixes, and lookups probe to the tile's longest
       spill. Labels equal the reference.
     - slice ingest: 512 runs with 333 spilled (188 joins through them,
       10,312 cycles), and one chain of 229 spilled runs over 34 words
       (15,562 cycles)
   * - S2
     - Emission of a one-cluster tile takes 767 parent reads, and the
       collector serializes eight such tiles past 5,000 cycles.
     - Wrong for this design. The label unit keeps known roots, so a point
       needs one read. Emission of a 512-point tile takes 123 cycles at
       ``m_axis``.
     - top egress: largest interval 5,440 cycles, inside the open goal
   * - S3
     - A shadow write between ``COMMIT`` and the next tile start changes the
       committed set.
     - Already handled. Shadow writes end in an error response while a commit
       is pending, and the next tile uses the committed pair.
     - slice registers, with a tile being clustered
   * - S4
     - One candidate stream for eight lanes cannot reach 0.75 tests per lane
       per cycle.
     - Still open, listed as the tile-interval goal. The cube of 17,326
       pairs ran at 0.528 pairs per lane per cycle in the pairing phases
       (4,101 cycles). Two streams on disjoint lanes are not built.
     - slice shapes (printed notes)
   * - S5
     - A sleeping slice lowers ``in_ready``, so the top never sends the beat
       that would wake it.
     - Already handled. ``in_ready`` stays high through sleep, and a beat on
       ``in_valid`` opens the root gate in its own cycle.
     - top sleep: tiles to sleeping slices beside busy ones, taken in 43 and
       88 cycles, longest beat wait 7 cycles
   * - S6
     - About 600 ps of insertion leaves no time for the top's output delays.
     - Wrong against the sign-off limits, which count port budgets from the
       mean register arrival. The specification now states that reference
       and the integrator's duty that goes with it.
     - flat timing: from the ``clk`` port, egress setup -246.3 ps at SS
       (mean arrival 458.4 ps)

Third review
------------

The planned change of the cycle budget (two pair streams on disjoint lanes,
queued bank reads, a third lane slot, the sort of moved cells with a skipped
third pass, and a ready output for each sensor) was read against the
requirements and the interface specification and worked through case by case.
Nine cases fail (T1 to T9). T3 needs the RTL to settle, and the test that must
cover it is named. The reference model was run at commit 146b1f7 in the
planned configuration of ``model/run_figures.sh`` (``+lanes=8 +blocks
+requesthints +sortskip +dual +buffers=3 +queue=4 +groups=12 +ahead=2``), with
the model's own seed (0x2545f491) and with seeds 1 to 8. The runs used a copy
of the model that takes the seed from ``+seed=N`` and, for the moved order,
whose sort passes take their digits from ``morton(cell - first cell + (32, 16,
16))``. Neither change is in the repository.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The planned figures come from one seed and keep the as-built run
       order, because the model's sort still orders the unmoved keys. In the
       plan's own configuration the cube, given as 4,708 cycles, takes 4,702
       to 4,954 over seeds 1 to 8 (pair phase 3,189 at seed 3). With the
       moved order that the design produces, the 6 x 6 x 4 bench block takes
       4,956 cycles at the model's seed instead of 4,647 (pair phase 3,190
       instead of 2,883, union back-pressure 1,473 instead of 955), and the
       cube 4,498 to 4,943 over seeds 1 to 8. The worst margins, 44 and 46
       cycles, stand against a model shortfall of about 200 to 330 cycles on
       such pair phases.
     - serious
     - Derive the figures again with the moved order and over several seeds
       before the change is built. Once the model's shortfall is added, the
       change as planned does not reach 5,000 cycles on the cube or the
       bench's blocks, so it needs a further gain in the pair phase.
     - reference model, planned configuration with the moved order at
       several seeds; slice workload (``tile_cycles`` at most 5,000)
   * - T2
     - The move can take a tile that is sorted by a copy today out of the
       one-value case. SHIFT 4, cells x 100 to 107, y 64 to 83, z 20 to 23,
       first point at y = 64 (a scan that starts at the tile's edge). The
       third digit has one value as built (1,421 cycles), but the moved y
       runs from 16 to 35, so the third digit takes two values and the sort
       takes 1,772 cycles, 543 more than the plan's 1,229. The window is
       also one-sided. A point 16 cells above the first point in y or z, or
       32 in x, is out of range.
     - serious
     - Take the move at the end of ingest instead of at the first point.
       The ingest keeps the lowest and highest offset of each axis from the
       first point (signed 8 bits, so wrap-around is handled), and the move
       brings the lowest cell down by a multiple of 8 in x and y and of 4 in
       z. Such a move leaves digit 0 (x[2:0], y[2:0], z[1:0]) and the counts
       taken during ingest unchanged. It keeps in the one-value case every
       tile that has one value as built, and the case above sorts in 1,229
       cycles. It costs six 8-bit registers and their compares.
     - ``pcc_ingest_sort_tb``: tiles on either side of the first point, a
       tile across cells 255 and 0, and the case above, each with its sort
       cycles
   * - T3
     - The disjointness of the lane sets is checked when a run is taken, but
       a queued read delays one stream's points against the other's, by up
       to three cycles behind a queue of four. Runs in batch order R1 (lanes
       0 and 1), R2 (lanes 4 to 7), R4 (lanes 2 and 3) and R5 (lanes 0 and
       1). Stream 1 takes R1 and then R4, and stream 2 takes R2 and then R5,
       which is disjoint from R4. When R1's last point waits two cycles in
       the even coordinate bank's queue behind R2's reads, and R5's first
       point, taken two cycles later, finds the odd bank free, lanes 0 and 1
       receive two points in one cycle. Whether the lag arises depends on
       the bank arbitration and on how the two point pipelines line up,
       which the plan does not give. The model cannot show it, because it
       moves both streams' points together and delays neither.
     - serious
     - Needs the RTL. The two point pipelines must advance together, so
       that the points taken in one cycle reach the lanes in one cycle and
       a queued read holds both. Otherwise a run's lane set must stay
       reserved until its last point has passed the lanes.
     - ``pcc_pair_stream_tb``: the batch above with R1 and R2 in the even
       bank, and random batches with indices in one coordinate bank, with
       an assertion that no lane is enabled by both streams in one cycle;
       slice shapes and slice chains (labels against a flood fill)
   * - T4
     - The stream reads key bank p[0] and advances p by one a cycle, so two
       streams share a key bank either in every cycle or in none, not half
       of the time. Two streams that start on even positions in one cycle
       use each key bank once every cycle for as long as both run, and the
       lane loads of the next slot get no key-bank cycle until a stream
       stops.
     - minor
     - Start a stream one cycle later when its first position has the
       parity of the other stream's next read. The two then alternate banks
       for the whole overlap.
     - reference model (key backlog and loads per batch);
       ``pcc_pair_stream_tb`` (key-bank conflicts reported)
   * - T5
     - A bit of ``s_axis_dest_ready`` stays high for several cycles after
       the front end has started a tile for its sensor, while the beat is on
       the broadcast bus and in the slice's port registers. The FIFO is
       empty again, and the slice's free output has not yet fallen. A tile
       of one beat (four points or fewer, or an empty tile) sent to slice 0
       while the other seven are busy leaves bit 0 high in the cycle of the
       front end's next choice, so the next tile of sensor 0 is sent. It
       fills FIFO 0 and holds ``s_axis`` until slice 0 has finished its
       tile, a whole interval in which no other slice can be served.
     - serious
     - The top lowers bit s in the cycle after ``s_axis`` accepts a beat for
       sensor s, and raises it only once the FIFO is empty and the slice has
       reported its free output low and then high again. The interface
       specification gives the bit's latency.
     - top test with one-beat and empty tiles to a free slice while the
       others are busy: the bit falls in the cycle after the beat, and no
       tile waits behind a tile of its own sensor
   * - T6
     - ``tile_held`` is low in phase 8, so during the 256 cycles of parent
       initialization after a core reset every bit of
       ``s_axis_dest_ready`` is high while ``s_axis_tready`` is low.
     - minor
     - The bits are low during reset and initialization, as the interface
       specification already requires of the ready outputs, and fall within
       two cycles of ``rst_n`` falling.
     - top resets (the bits checked from reset until the first tile)
   * - T7
     - The bound of 261 cycles for the wait under the ready output fails
       when two slices come free during one ingest. Slices D, B and C start
       tiles at cycles 0, 261 and 522 with own times 4,647, 4,544 and 4,283
       (within the model's bench blocks). D is free at 4,647 and takes
       ``s_axis`` until 4,908. B and C are free at 4,805, and B comes first
       in the rotation. C waits until 5,169, that is 364 cycles, and with a
       next tile of 4,647 cycles its interval is 5,011. The top run's pair
       phases spread over 755 cycles, so three slices can wait behind one
       ingest.
     - serious
     - No fix within the contract. Choosing the slice that has waited
       longest instead of the next in rotation shortens the worst wait but
       does not bound it by one ingest. The top's figure must be taken from
       the top workload run, and the plan's estimate of 4,908 cycles
       withdrawn.
     - top workload (``tile_cycles`` at most 5,000) with the ready order,
       and the accounting probes' wait for the next tile's first beat
   * - T8
     - At the slice's own 0.173 um2 a synthesized cell (10,451 um2 of cells
       and taps for 60,275 cells), 6,000 to 9,000 more cells need 1,040 to
       1,560 um2, so the core at 62% grows by 6.7% to 10.1%, not 5%. The
       2,400 flops alone take about 700 um2 (0.29 um2 each), which puts the
       lower end near 8%. The top's outline follows the slice and is not in
       the cost table. With the slice width kept, the top grows by about 20
       to 30 um in height.
     - minor
     - Correct the cost, derive the new slice and top outlines in the
       floorplan, and run the floorplan check on the placed slice.
     - floorplan check (utilization 62% within 6 points) on the slice and
       the top
   * - T9
     - The statement that the labels do not depend on the run order holds
       for the base link rule only. Under the late change's rule, a chain
       with close pairs (0, 1), (1, 2) and (2, 3) ends with root 1 when the
       links come in the order (1, 2), (2, 3), (0, 1), and with root 0 in the
       order (0, 1), (1, 2), (2, 3). The moved sort and the two streams change
       the order of the links, so the ECO revision's roots change with them.
     - minor
     - Restrict the statement to the base revision. The ECO revision's
       benches compare the clusters and their sizes, and take as root any
       point of the cluster, unless the reference reproduces the RTL's link
       order.
     - the ECO revision's slice chains and slice shapes on the patched RTL

The union unit's request, issue and replay rules do not change under the
plan. It still takes one request a cycle, and the group queue only feeds it
faster. The protocol models (``make model``) therefore need no update, and no
new counterexample is expected from them. T3 lies in the pair stream's
delivery to the lanes, ahead of the union unit's request port, so the union
models cannot reach it. Two streams on disjoint lanes send the same kind of
requests as one, and the lane filter and the hints are kept for each point,
so a run of ``union_pipeline_lanes`` extended to two streams is not expected
to fail either.

The plan's figures were recomputed as below. The shortfall of the model
against the RTL was measured as 3,615 to 3,886 cycles against 3,989 to 4,135
on uniform blocks. It is 6.0% to 9.4% of the RTL's pair phase, but a model
figure must be scaled by 1.064 to 1.103 to reach the RTL's.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - recomputed
   * - cube (model, planned)
     - 4,708
     - 4,702 to 4,954 over seeds 1 to 8; 4,543 at the model's seed and 4,498
       to 4,943 over seeds 1 to 8 in the moved order
   * - margin of the patches
     - 277
     - 226 in the moved order at the model's seed
   * - margin of the 6 x 6 x 4 block
     - 353
     - 44 in the moved order at the model's seed
   * - shortfall on the planned pair phase
     - 170 to 260
     - 6.4% to 10.3% of the model's figure: cube 189 to 304 at the model's
       seed (4,897 to 5,012 cycles) and 204 to 328 at seed 3 (5,158 to
       5,282), 6 x 6 x 4 in the moved order 204 to 329 (5,160 to 5,285)
   * - top without the ready output
     - 4,647 + 4,647 - 4,283 = 5,011
     - 5,011 agrees; 4,956 + 4,956 - 4,283 = 5,629 in the moved order
   * - top with the ready output
     - 4,908 (4,647 + 261)
     - 5,011 or more (T7); 5,217 or more in the moved order (4,956 + 261)
   * - sort with the third pass skipped
     - 1,229
     - 1,226 (the RTL's copy state of 262 cycles replaced by its clear of 67)
   * - registers
     - about 2,400
     - 2,390 from the listed parts
   * - slice cells
     - 66,275 to 69,275
     - within the sign-off ceiling of 72,000
   * - slice outline
     - about 5% larger
     - 7% to 10% larger (T8)

The following were worked through and hold. The move is a bijection of each
axis modulo 256, so equal cells stay adjacent across the wrap from cell 255
to 0, and the copy of the model with the moved order passes all 355 label
checks. The keys left in buffer A are safe, because the next tile's ingest
starts only after the hand-off (phase 7). A clear of words 0 to 63 is what
the copy does today, and the prefix sums of the first two passes clear words
64 to 127. Each bank still takes one access a cycle, so no port is added. The
label unit's window shrinks from 1,984 to about 1,490 cycles against the 560
to 650 cycles that the slice bench's tiles need (walks of 300 to 390, then
256 cycles of read back). A front end that ignores the ready output sees
today's behavior, and the tiles of each sensor keep their order.

Fourth review
-------------

The fourth change of the pair phase (a broadcast of home points against
windows of candidates in two engines, a home buffer, column probes, a request
queue that the union unit's results keep fresh, and the sort's skipped third
pass) was read against the requirements, the plan as it stood before the RTL
and the interface specification, without the RTL, the model or the
testbenches, and worked through case by case with scripts of the reviewer's
own. Seven cases fail (R1 to R7). The plan was changed for each before the RTL
was written. The last column names the unit bench tests and the testbench runs
that now cover each case, and what of it was not run.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Columns are not defined at the 8-bit wrap of the cells. With 8-bit
       columns, two close points in cells x = 0 and x = 1 (one pair segment,
       no move) give a window whose range starts at column 0 - 1 = 255, so
       no home is broadcast and both points keep labels of size 1. A 9 x 4 x 4
       block at x = 0 loses 1,277 of its 15,265 pairs. With plain integer
       columns, a forward neighbor at moved column 255 of a home at column 0
       is never enabled (1,307 of 15,265 pairs lost on a block across 252 to
       4).
     - serious
     - Columns are held as offsets from the segment's lowest home column
       less one, modulo 256 (plan, "Pair stream and lanes").
     - ``pcc_pair_stream_tb``, the tile across the wrap (cells 253 to 2 on
       every axis, with a pair segment at x = 0 and 1);
       ``pcc_ingest_sort_tb``, tiles ``wrap`` and ``wrap wide``; slice
       random (wrapping pairs); reference model (the soak's wrap tiles)
   * - R2
     - The coordinate queues return points out of list order, so a home can
       reach the buffer after a later window on the other engine is loaded.
       A pair segment of cells 10 and 11 with six even-index neighbors and an
       odd-index candidate D in cell 12: D's window on engine 0 is complete
       at cycle 9, its home H0 returns at cycle 10, and the engine broadcasts
       H0's slot while it still holds a point of the last segment. The pair
       (H0, D) is missed, and a false pair can be joined.
     - serious
     - Each home entry has a valid bit, set when its point returns, and an
       engine holds its broadcast at an entry that is not valid.
     - ``pcc_pair_stream_tb``, the case's home of odd index behind a full
       odd coordinate queue, over 64 tiles, 60 of them with the odd bank
       held for 8 to 64 cycles; every broadcast is checked against a valid
       entry and the point of its position, and the bench fails unless an
       engine waits (1 wait at 8 lanes, 49 to 73 at 2, 3 and 10, commit
       d34d881); reference model
   * - R3
     - The plan emptied the home buffer at the end of a pass. If the loader
       waits for the empty buffer, every pass drains both engines and the
       bench blocks take 607 to 692 cycles more (about 5,100 a tile). If it
       does not wait, the next segment's homes overwrite entries that the
       last window of the segment still broadcasts, and labels go wrong.
     - serious
     - The buffer is a ring whose entries are freed by the last window that
       broadcasts them, the loader waits while the ring is full, and a pass
       never holds more homes than the ring.
     - ``pcc_pair_stream_tb``, runs and pair segments of 15, 16 and 17
       points back to back, and one cell of 512 points, with every broadcast
       checked as for R2 (this found the release of a pass across the wrap of
       the ring at ``LANES`` = 3, commit de233fc); reference model
   * - R4
     - An engine whose requests do not fit the queue holds its last stage,
       but if its close lanes have already taken the home's root, the stage
       is grouped again next cycle, finds every lane joined and sends no
       request, so two points that are close can end with two labels.
     - minor
     - A held stage changes no root. Roots change only in the cycle in which
       its requests enter the queue.
     - ``pcc_pair_stream_tb``, dense blocks and blobs with the union unit
       held off for 10 to 120 cycles at a time, checking in every cycle that
       a waiting group stage changes no root but by a union report, and
       failing when no stage waited; reference model
   * - R5
     - Windows were fixed at four candidates while engines have ``LANES`` / 2
       lanes. At ``LANES`` = 10 the fifth lane of each engine is idle, a
       bound of 0.70 to 0.72 tests a lane a cycle, and at 2 or 3 lanes a
       window of four is not defined.
     - minor
     - A window holds as many candidates as its engine has lanes.
     - ``pcc_pair_stream_tb`` at ``LANES`` 2, 3, 8 and 10. Not run: the
       reference model at ``LANES`` other than 8, and the slice testbench at
       2 and 10 lanes
   * - R6
     - The coordinate macro has no bit mask, so a hint write needs the whole
       word. The register count left out the hint queue, and the model's
       one-cycle hint write holds only if the queue keeps the coordinates.
     - minor
     - Each hint queue entry holds the candidate's coordinates with its index
       and root (8 x 66 bits), and writes the word in one bank cycle. Added
       to the cost.
     - ``pcc_pair_stream_tb``, every hint write checked to leave the
       coordinates unchanged and never to take a bank with a queued read;
       reference model (one bank cycle a hint)
   * - R7
     - The margin of 254 cycles came from the transaction model, which runs
       up to 8.5% short of the RTL on phases 5 and 6, so the worst tile could
       reach 4,695 cycles, and the top's rotation wait (503 cycles in the
       release run) comes on top.
     - minor
     - The broadcast scheme now steps the union unit's cycle-exact reference,
       and its figures are restated from it (worst tile 4,553 cycles over
       seeds 1 to 8). The top model runs the broadcast slice under both
       ingress contracts (plan, "Ingress credits"). The pair stream's own
       stepping is a model of the plan, not of RTL, so its error against the
       RTL is not known until the RTL is built.
     - slice workload (4,765 cycles) and top workload (4,915) in the sign-off
       bench check at 663f572; RTL pair phases 1.7% to 5.7% above the model's
       on the slice workload's tiles (commit 09d1a3c); reference model
       (``model/run_figures.sh``, ``model/run_top.sh``)

The following were worked through and hold. With columns counted as
offsets, the list, enable and range rules test every candidate pair exactly
once on generated blocks. The candidate reads recount to 2,872 to 3,492 a
tile, near the plan's 2,800 to 3,300. The sort's 1,229 cycles add up, the move
keeps digit 0, the ingest's counts and the neighbors, and the bound of 33 and
25 cells is conservative. A stale hint, a stale snoop or a request dropped from
the queue cannot make a label wrong, because every lane root, home root and
hint stays a member of its point's set. No deadlock was found between the
loader, the engines, the request queue and the union unit.

That last reading missed one case, which the late-rule slice's ``chains`` run
found after layout. A take writes the home's root into a lane's root before
the union unit has linked the two, so for a few cycles the lane's root is not
yet a member of its point's set. The union unit may link a younger request
first, and under the late rule two sets of one point each can then be joined
that share no close pair, so that the tie makes a root which has no close
point with a higher number (seed 1, roots 118 and 336). Under the base rule
the root does not depend on the order of links, so only the late-rule
revision was wrong. The union unit now issues in the order of its requests,
so every such root stands for its set by the time a link uses it. The star
tiles of the top bench's ``chains`` run then showed a second late-rule fault,
an empty link left with a superseded size sum, which is mended in the same
unit (run record "Ordered links, reset budget and pair rate").

The slice and top testbenches passed every run in the sign-off bench check at
commit 663f572, on the merged RTL. The unit benches of the pair stream and
the lookup were run on the pair phase before it was merged with the sort
change, the first at ``LANES`` 2, 3, 8 and 10. Both still connect the run
scan by its ports before that change, so they do not elaborate on the merged
RTL and have not been run on it. The lookup unit bench compares each tile's
list item by item with a list built from the runs, with and without a stalled
reader. The ingest and sort unit bench checks the move, ``keys_in_a``, the
sorted order, the run table, each run's place in the index by its unmoved cell
and the sort cycles, and the union unit bench compares the result output with
the reference in every cycle. Both elaborate on the merged RTL.

Fifth review
------------

The block pair phase (2 x 2 x 2 blocks of cells, a lane of its own for each
candidate walking the homes it meets, a home ring read by every lane, one
group stage for all lanes) was read against the requirements, the plan's
sections "Hash index of runs", "Pair stream and lanes" and "Union unit and the
issue loop" and the interface specification, without the RTL or the
testbenches, and worked through with a cycle model and enumeration scripts
of the reviewer's own. Two cases fail (F1, F2), two are risks (F3, F4) and
three are notes (F5 to F7). The plan was changed for F1, F2, F5 and F6 before
the RTL was settled, and the interface specification for F7.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The group stage takes one close pair a cycle for all lanes. A test
       walked in cycle t reaches the end of the pipeline at t + 4 and renames
       at t + 7, so the same candidate's next three close pairs also wait for
       the group stage. A wall of 8 x 7 cells gives 0.71 to 0.87 tests per
       lane per cycle at 8 lanes (seeds 1 to 12) and 0.60 to 0.74 at 10, with
       1,334 to 2,145 pairs queued for 553 to 605 requests.
     - fault
     - Each slot keeps the home root of its candidate's last waiting pair, and
       a later close pair with that home root is dropped at the end of the
       pipeline. Beyond the review, the request names the lower root first
       and every held root equal to the higher root takes the lower, the
       request queue holds 24 and each lane six candidates (run record "Block
       pair phase").
     - top ``pair_rate``, ``one_box``, ``three_pass`` and ``eight_loaded``
       (``make throughput``, both revisions, seeds as in the plan's measured
       cycles); ``make probes``. Not run at ``LANES`` = 10.
   * - F2
     - The section freed a pass's ring entries once its own candidates were
       done, so a later pass could free first, and a new pass that takes the
       entries after the last allocated one could then write over a live
       pass's homes, which also leaves the later pass's candidates waiting
       forever (3 to 4 of 60 dense model tiles hung).
     - fault
     - Passes are freed in pass order, the oldest first, so a new pass takes
       only entries that no live pass holds. The pair stream checks at every
       header that none of the new pass's entries is still valid.
     - assertion in ``pcc_pair_stream`` in every simulation;
       ``pcc_pair_stream_tb`` (tiles with the union unit held off for 10 to
       120 cycles at a time, ``LANES`` 2, 3, 8 and 10). The directed sequence
       of a held 16-home pass behind two 8-home passes is not written.
   * - F3
     - Coordinates are banked by the point index's lowest bit. A tile whose
       even points lie in one half and odd points in the other sends each
       dense region's reads to one bank (box of 5 x 5 x 5 cells: 0.72 to 0.82
       in the review's model).
     - risk
     - None. The bank of a point is the interface between ingest, the pair
       stream, the union unit and the label unit, and the testbenches draw
       points in random order. Kept as an open item.
     - not covered
   * - F4
     - The ring needs about 554 bits of 32:1 read selection and 2,144 flops,
       about 8% of the frozen slice, and the outline was derived at 62% from
       the frozen RTL.
     - risk
     - The slice was synthesized with the block pair phase and its outline
       derived again (plan, "Floorplan").
     - slice synthesis and placement
   * - F5
     - The ring's read ports were not stated in one place.
     - note
     - Stated in "Pair stream and lanes".
     - none needed
   * - F6
     - "The lower block's passes" is wrong at the wrap (blocks 127 and 0 meet
       in block 127's passes).
     - note
     - The plan names the block that has the other among its forward
       neighbours.
     - ``pcc_pair_stream_tb`` and ``pcc_lookup_tb`` tiles across the wrap
   * - F7
     - The interface specification said that a second link on one root is
       replayed after the first writes back, where the union unit forwards
       the first link's result and replays only with its table full.
     - note
     - The row of "Requests that meet" is brought into line.
     - ``pcc_union_tb``

The following were worked through and hold. The 28-entry table tests every
candidate pair exactly once and no other pair on 303 random tiles, 40 tiles
across the wrap of the cells, 180 single-block tiles with cells at pass edges
and a tile of 512 points in one cell. Every held name stays a member of its
point's set once the requests ahead of it are linked, so stale names only add
redundant requests. In the review's model every link joined two sets with a
close pair between them under both rules, with ``LANES`` from 2 to 10 and the
union unit held off for up to 2,950 cycles, and the close-pair queues cannot
overflow because a lane counts its tests in flight. A dense tile of 16,000
pairs needs 2,260 to 3,126 key reads, 909 to 1,211 list items and 730 to 1,070
run-table cycles, all inside 2,667 cycles.
