Reference model figures
=======================

The slice reference model (``model/pcc_slice_ref.sv``) was run on the design
review's tiles and on uniform runs by ``model/run_figures.sh``. It runs in
Verilator and gives the same figures in the four-state simulator. Every run
compares the labels with a plain connected-components computation over all
close candidate pairs, and the number of lane tests with the number of candidate
pairs. The label checks are 55 fixed cases at 2, 3, 6, 8 and 10 lanes plus 300
random tiles. All 355 pass in the first, forwarding, built and planned
configurations below in Verilator. The four-state simulator was run on the
earlier revision of the model only.

The tiles place points at random in cells of 16 units (shift 4, threshold 256)
and deliver them in random order.

.. list-table::
   :header-rows: 1

   * - tile
     - cells
     - points a cell
     - candidate pairs
   * - wall
     - 8 x 8 in the x-z plane
     - 8
     - 15,232
   * - cube
     - 5 x 5 x 5
     - 4 or 5
     - 17,993
   * - patches
     - four tilted planes of 56 x 56 units
     - about 5
     - 13,957
   * - runs-4
     - 12 x 4 x 3 block, 128 filled
     - 4
     - 16,080
   * - runs-6
     - 15 x 4 x 2 block, 85 filled
     - 6
     - 16,035
   * - runs-8
     - 18 x 3 x 2 block
     - 8
     - 16,000
   * - runs-12
     - 24 x 2 x 1 block, 42 filled
     - 12
     - 16,164

The phases before the pair phase take fixed counts in the model: ingest 256,
prefix sums 192 and scatters 1,536, plus 2 cycles of pipeline latency for each of
eight phases (an estimate). The run scan, lookup, pair stream, union unit, hint
writes and label reads are simulated cycle by cycle.

Union unit: replays on the cluster root
---------------------------------------

The first union unit had two find contexts and replayed a request whose root
matched an in-flight link. On the review's tiles most links join one growing
cluster, so consecutive requests name the same root and each waited for the
previous writeback. With lane hints the model gave at LANES 8::

    tile        L  tests  pair   eff   req xreq   bp lkup load red rep
    wall        8  15232  4408 0.432  1406   29 2230   13    1 895 359
    patches     8  13957  5353 0.326  1762   42 2725   62    2 1254 385

An ideal union unit (every request linked at once) gives 2,150 and 2,655 pair
cycles on the same tiles.

The union unit now forwards instead. A root that matches an in-flight link
takes that link's parent and size sum in the link stage, a root written while
it is held takes the write's result, and three contexts feed the issue loop.
Replays fall from 359 to 29 on the wall and the back-pressure from 2,230 to
980 cycles. Most of what remains comes from the redundant requests of the next
section.

Pair stream: hints of the streamed points
-----------------------------------------

With lane hints alone, most streamed points belong to forward runs that have
not yet been lanes, so their hints stay their own index, the filter never
matches them, and every close group sends a request. On the wall 895 of the
1,406 requests find both sides in one set.

The pair stream now writes the hint of a streamed point when the point's
first request is taken, with the lane root that the request names. That root
belongs to the point's set once the request completes, and the union unit
never drops a request, so the filter stays correct. The RTL queues up to four
such hints, reads each coordinate word in an idle cycle of its bank and writes
it back with the new hint, and drops a hint when the queue is full. The model
writes each hint in one idle cycle. It gives 586 requests (75 redundant) on
the wall, and the back-pressure falls to 109 cycles.

Lane efficiency of the batch scheme
-----------------------------------

With both changes the union unit is within 2% of an ideal one (every request
linked at once) on the cube and on runs of 4 and 6, and within 11% on the
patches. The remaining shortfall lies in the batch scheme itself. A batch of
LANES consecutive sorted points that spans two or three runs streams the
union of their forward neighbor runs, and each run of that union is useful to
only some of the lanes. The structural efficiency (lane tests over
LANES times streamed points) is 0.543 on the cube, 0.694 on the patches, 0.709
on runs of 4 and 0.671 on runs of 6, while it is 0.82 to 0.90 where a batch holds
one run. Two alternatives were modelled and rejected:

- Batches of one run each (the scheme before the review): runs of 4 fall to
  0.463 and the patches to 0.513.
- Each neighbor pair tested in the batch of the run with the larger key, with
  the run scan overlapped with the pair phase (saves the scan's 256 cycles):
  the streamed points are then the older points, whose hints are stale, so
  requests double (1,049 against 571 on the wall) and every tile is slower.

A stream that issues two points in a cycle whose candidate runs serve disjoint
lanes would recover most of the loss. The model bounds it, without bank
conflicts, at structural efficiencies of 0.93 (cube), 0.93 (patches), 0.98
(runs of 4) and 0.95 (runs of 6). Such a stream needs two coordinate and two key
reads a cycle, which the banks give only when the parities differ, so the real
figure is lower. It was not modelled further.

Figures before and after
------------------------

LANES 8, from ``model/run_figures.sh`` on commit 204b313. "First" is two
find contexts with replay, two lane slots and lane hints. "Forwarding" adds
the union unit's forwarding, the write check that moves a root and three
contexts. "Built" adds the hints written at the request and is the RTL of
this revision. "Three slots" adds a third lane slot, which the RTL does not
have. Each cell gives pair cycles, efficiency and interval.

.. list-table::
   :header-rows: 1

   * - tile
     - first
     - forwarding
     - built
     - three slots
   * - wall
     - 4,408, 0.432, 6,668
     - 3,162, 0.602, 5,422
     - 2,284, 0.834, 4,546
     - 2,226, 0.855, 4,490
   * - cube
     - 6,039, 0.372, 8,297
     - 5,111, 0.440, 7,370
     - 4,257, 0.528, 6,513
     - 4,246, 0.530, 6,502
   * - patches
     - 5,353, 0.326, 7,613
     - 3,997, 0.436, 6,257
     - 2,954, 0.591, 5,211
     - 2,890, 0.604, 5,147
   * - runs-4
     - 4,659, 0.431, 6,920
     - 3,442, 0.584, 5,705
     - 2,983, 0.674, 5,245
     - 2,968, 0.677, 5,230
   * - runs-6
     - 5,021, 0.399, 7,271
     - 3,836, 0.523, 6,086
     - 3,182, 0.630, 5,435
     - 3,175, 0.631, 5,425
   * - runs-8
     - 4,576, 0.437, 6,835
     - 3,168, 0.631, 5,426
     - 2,430, 0.823, 4,691
     - 2,337, 0.856, 4,596
   * - runs-12
     - 4,960, 0.407, 7,186
     - 3,693, 0.547, 5,919
     - 2,775, 0.728, 4,999
     - 2,589, 0.780, 4,813

Requests and union back-pressure in cycles, LANES 8:

.. list-table::
   :header-rows: 1

   * - tile
     - first
     - forwarding
     - built
   * - wall
     - 1,406, 2,230
     - 1,406, 980
     - 586, 109
   * - cube
     - 1,652, 1,774
     - 1,654, 847
     - 637, 61
   * - patches
     - 1,762, 2,725
     - 1,762, 1,352
     - 760, 295
   * - runs-4
     - 1,325, 1,713
     - 1,325, 487
     - 528, 35

The other figures, from the earlier record's configuration (three slots, hints written after the union writeback), at LANES 8:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - model
   * - parent-bank accesses a cycle, pair phase and drain
     - 2
     - mean 0.41 to 0.72, peak 2 (as built 0.91 to 1.14)
   * - register-file reads for lookup a cycle
     - 2
     - peak 2, mean 1.56 to 2.00 while the lookup runs
   * - run-table reads for lookup a cycle
     - 2
     - peak 2, mean 0.68 to 1.99 while the lookup runs
   * - union drain
     - 30
     - 0 to 6 cycles
   * - run scan
     - 256
     - 252 to 257 cycles
   * - label reads and parent reinitialization
     - 2,240 (next tile's ingest, sort and run scan)
     - 954 to 1,749 cycles
   * - extra-request stalls
     -
     - 0 to 10 cycles
   * - lookup stalls (one batch ahead, 7 cycles a home run)
     -
     - 13 to 124 cycles

The wall needs 1,749 label cycles because its one cluster of 512 points leaves
deep trees. That fits the window with 491 cycles to spare. The label unit as
built rewrites points reached in three or more reads, which the model does
not, so the model's figure is an upper bound.

Slice bench
-----------

The slice bench's ``workload`` run sends three back-to-back tiles of 512
points, uniform over blocks of 144 to 150 cells (runs of about 3.5 points,
about 16,000 candidate pairs), and prints the interval between them.

.. list-table::
   :header-rows: 1

   * - commit
     - RTL
     - ``tile_cycles``
   * - d7a9694
     - first union unit, lane hints
     - 8,534
   * - 1bf2307
     - union unit with forwarding and three contexts
     - 7,599
   * - 204b313
     - hints written at the request
     - 6,567

The other ten runs pass on 204b313, except ``ingest``, which fails as before
on a tile whose points share hash buckets. A count of pair stream signals
in the workload run of 204b313 (a probe bound into the simulation, not part
of the bench) gives for each tile::

    pair cycles 4005 streamed 3671 requests 867 backpressure 743 no_credit 244 wait_slot 35 wait_candidate 33 hints 745 dropped 138 written 627
    pair cycles 4170 streamed 3766 requests 913 backpressure 793 no_credit 304 wait_slot 40 wait_candidate 41 hints 784 dropped 154 written 652
    pair cycles 4006 streamed 3643 requests 874 backpressure 763 no_credit 261 wait_slot 25 wait_candidate 57 hints 737 dropped 161 written 610

The stream issues a point in 92% of the pair cycles. It waits on the group
queue's credit for 244 to 304 cycles, for a lane slot for 25 to 40 and for
candidates for 33 to 57. The union unit holds off requests for 743 to 793
cycles, which the group queue mostly absorbs. The lanes test about 16,000
pairs in 3,643 to 3,766 streamed points, a structural efficiency of 0.54,
the figure the model gives for the cube (0.543). The interval is therefore set
by the batch scheme on these volumetric tiles, not by the union unit.

The sign-off command's bench check on commit ddc9675 gives
``bench_tile_cycles=6567`` for the slice, with every run passing except
``ingest``. The top bench's workload run gives 10,088 cycles on commit
ac3c7e3 (the same RTL) against 9,152 on d7a9694, although its last tile ends 590 cycles
earlier (``busy_end_ns`` 14,602 against 15,094). Its figure is the time
between the ends of each slice's two tiles. The first tiles now end about
1,200 cycles earlier, while the second tiles still reach the slices one after
another through the distributor, which the figure then counts. This reading
was not checked further.

On main at f1012ad, which holds this RTL together with the later changes of
the sort, hash index and label units, the sign-off bench check passes all
eleven slice runs with ``bench_tile_cycles=6159``.

A hint queue of eight entries instead of four was tried on 204b313 with the same probe. It
halves the dropped hints (56 to 76 a tile) but leaves the requests at 852 to
924 and the interval at 6,573 cycles, so the queue stays at four.

The union, pair stream and lane unit benches pass in Verilator, and the union
and pair stream benches also in the four-state simulator, on the RTL of
20fe077. In the pair stream's unit bench, whose union stand-in links at once, the
requests fall from 1,202 to 1,008 on the wall and from 1,166 to 796 on the
cube with the hints written at the request, and the pair cycles stay within
10 cycles.

Sizing
------

Pair cycles, efficiency and interval with the RTL of this revision (built):

.. list-table::
   :header-rows: 1

   * - tile
     - LANES 6
     - LANES 8
     - LANES 10
   * - wall
     - 3,443, 0.737, 5,699
     - 2,284, 0.834, 4,546
     - 2,552, 0.597, 4,811
   * - cube
     - 4,811, 0.623, 7,067
     - 4,257, 0.528, 6,513
     - 3,649, 0.493, 5,905
   * - patches
     - 3,665, 0.635, 5,922
     - 2,954, 0.591, 5,211
     - 2,596, 0.538, 4,859
   * - runs-4
     - 4,238, 0.632, 6,494
     - 2,983, 0.674, 5,245
     - 3,187, 0.505, 5,446
   * - runs-6
     - 3,069, 0.871, 5,322
     - 3,182, 0.630, 5,435
     - 2,880, 0.557, 5,132
   * - runs-8
     - 3,717, 0.717, 5,973
     - 2,430, 0.823, 4,691
     - 2,840, 0.563, 5,096
   * - runs-12
     - 3,123, 0.863, 5,347
     - 2,775, 0.728, 4,999
     - 2,519, 0.642, 4,744

Efficiency peaks where the runs fill the lanes exactly, and ten lanes help only
the cube and the patches. LANES stays at 8.

What the figures decided
------------------------

- The union unit forwards, moves held roots on a write and has three
  contexts. Its pair cycles are within 1% to 11% of an ideal union unit's.
- The pair stream writes the hint of a streamed point when it sends that
  point's first request.
- LANES stays at 8.
- The third lane slot removes 1 to 96 load-stall cycles in the model and 25
  to 40 in the RTL's workload run. It is left out.
- The wall and runs of 8 and 12 meet 5,000 cycles in the model. Runs of 4 and
  6, the patches and the cube do not (5,211 to 6,513 cycles), nor does the
  slice bench's workload (6,567). The limit is the batch scheme on runs
  shorter than the lanes, and it stays open. A stream that issues two points
  a cycle whose candidate runs serve disjoint lanes would lift the structural
  efficiency to 0.93 (cube) and 0.98 (runs of 4) without bank conflicts. It
  needs two coordinate and two key reads a cycle, two points into each lane's
  input mux and two group entries a cycle, and was not built.

Cycle accounting and the planned change
---------------------------------------

The probes of ``model/pcc_accounting.sv`` are bound into ``pcc_seq`` and
``pcc_pair_stream`` by ``model/run_accounting.sh``, which builds each
sign-off bench unchanged with them and runs ``test=workload`` (seed 1, commit
15b07d8). Both runs pass and print the benches' figures (6,159 and 7,017). The
slice bench's second tile, and slice 2's second tile at the top::

    ACCOUNT pcc_slice_tb.dut.u_seq.u_account tile 1 ingest 260 sort 1422 run_scan 263 wait_label 1 pairs 4135 drain 4 handoff 1 total 6087
    ACCOUNT pcc_slice_tb.dut.u_pair_stream... pairs 4135 streamed 3766 tests 15940 structural 0.529 stall_union 173 stall_requests 88 wait_lookup 12 wait_load 42
    ACCOUNT pcc_top_tb.dut.u_slice2.u_seq.u_account tile 0 wait_next_tile 503
    ACCOUNT pcc_top_tb.dut.u_slice2.u_seq.u_account tile 1 ingest 260 sort 1773 run_scan 263 wait_label 1 pairs 4138 drain 4 handoff 1 total 6441

The pair phase is 4,135 cycles, of which 1,993 are the lane limit and 1,773
the structural loss of the batch scheme. Union back-pressure, further requests,
lookup and lane-slot loads take 315 cycles together. The top's figure is 858
cycles above the slice's because slice 2 waited 503 cycles for its next tile
behind slower slices in the rotation and its tile sorted in 1,773 cycles
instead of 1,422. The specification's cycle budget gives the full tables.

The model now has the sort's cycles as built (``+sortbuilt``: 1,421 or 1,772
by the third digit) and the blocks of the slice bench's workload
(``+blocks``). With these, the as-built configuration gives 4,243 to 6,561
cycles. The planned configuration adds:

.. list-table::
   :header-rows: 1

   * - option
     - change
   * - ``+sortskip``
     - third digit taken from cells moved so that the first point sits at
       (32, 16, 16); a third pass of one value skipped, 1,229 cycles
       (estimate)
   * - ``+dual``
     - two streams on runs of one batch with disjoint lane sets
   * - ``+queue=4``
     - queued key and coordinate reads, 4 for each bank
   * - ``+groups=12``
     - group queue of 12 requests, so that requests stop the stream only when
       it is full
   * - ``+buffers=3``, ``+ahead=2``
     - a third lane slot, the lookup two batches ahead

.. list-table:: Interval, LANES 8, ``model/run_figures.sh`` at this commit
   :header-rows: 1

   * - tile
     - as built
     - planned
   * - wall
     - 4,243
     - 3,832
   * - cube
     - 6,561
     - 4,708
   * - patches
     - 5,259
     - 4,723
   * - runs-4
     - 4,942
     - 4,103
   * - runs-6
     - 5,138
     - 4,281
   * - runs-8
     - 4,388
     - 3,906
   * - runs-12
     - 4,720
     - 4,174
   * - block 9 x 4 x 4
     - 5,838
     - 4,496
   * - block 6 x 6 x 4
     - 6,192
     - 4,647
   * - block 12 x 4 x 3
     - 5,570
     - 4,283
   * - block 6 x 5 x 5
     - 6,150
     - 4,470

All 355 label checks pass in the planned configuration. With two lane slots and no
group queue, two streams alone give 3,232 pair cycles on the cube (5,536 with
the sort as built, 4,993 with the shorter one), because the model stops both
streams for every request beyond the first. The group queue, the third slot
and the second batch of lookup take the cube to 2,947 and 4,708. A
choice of the longest fitting run for the idle stream instead of the first
changed the intervals by less than 65 cycles and was dropped.

The existing ``+lookahead`` option, which lets the lookup run without bound,
fails 8 of the 355 label checks (in ``chain`` and ``soak`` tiles) with or
without the planned options, so its figures are not used. ``+ahead=2`` passes.

Not checked
-----------

The model freezes the stream for each extra request, while the pair stream RTL
queues close groups, so the model is pessimistic there by at most 10 cycles. The
lookup is modelled as 7 cycles a home run, one batch ahead, and streaming waits
for the whole batch's lookup. The RTL starts on the first candidate, so the
model's lookup stalls are an upper bound. The fixed phases are counts, not
simulation. The model has not been compared cycle by cycle with the RTL, and
the RTL has not run the model's tiles. On the slice bench's uniform blocks the
RTL's structural efficiency (0.54) is the model's figure for the cube. The
model writes a streamed point's hint in one bank cycle, while the RTL reads
and writes the word and drops hints when its queue is full. Tiles whose points lie alone in their
cells take about 6,400 cycles, because each of 512 home runs costs 7 lookup
cycles. The requirement does not cover such tiles, but the sustained workload
must avoid them or it will miss its figure.

The planned configuration has not run on RTL. Its sort figure is an estimate
from the measured 1,421 cycles, not a simulation. The model frees the
coordinate banks for hints and loads only when no stream read is queued, and
does not delay a point's lane test by its wait in a read queue. The rotation
wait of the top under the planned change was not simulated.
