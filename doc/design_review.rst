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
