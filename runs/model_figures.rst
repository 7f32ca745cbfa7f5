Reference model figures
=======================

The slice reference model (``model/pcc_slice_ref.sv``) was run on the design
review's tiles and on uniform runs by ``model/run_figures.sh``. It runs in
Verilator and gives the same figures in the four-state simulator. Every run
compares the labels with a plain connected-components computation over all
close candidate pairs, and the number of lane tests with the number of candidate
pairs. The label checks are 55 fixed cases at 2, 3, 6, 8 and 10 lanes plus 300
random tiles. All 355 pass in both configurations below, and in both
simulators.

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

As built, the union unit has two find contexts and replays a request whose root
matches an in-flight link. On the review's tiles most links join one growing
cluster, so consecutive requests name the same root and each waits for the
previous writeback. With the stream's hints working (requester hints) the model
gives at LANES 8::

    tile        L  tests  pair   eff   req xreq   bp lkup load red rep
    wall        8  15232  3444 0.553   560    2 1277   13   18  49 422
    patches     8  13957  4311 0.405   626    7 1652  124    7 118 423

An ideal union unit (every request linked at once) gives 2,150 and 2,655 pair
cycles on the same tiles, so the replays cost about 1,300 cycles a tile.

The proposed fix keeps the issue loop at one cycle. A root that matches an
in-flight link is no longer replayed. It takes that link's result instead: its
parent and the size sum, which the link stage provides one cycle later. Each
in-flight entry holds its two roots, its two request nodes and an absorbed-by
pointer to the newest link that took its result. A superseded size write is
dropped. A find whose node matches the table skips its read. When a link
retires, a waiting context whose root is in that entry takes the new parent and
size from the writeback instead of replaying. With three find contexts instead
of two, back-pressure falls from 1,277 to 74 cycles on the wall and replays from
422 to 3.

Pair stream: hints of the streamed points
-----------------------------------------

The pair stream as built writes root hints only for its lane points after each
batch. Most streamed points belong to forward runs that have not yet been lanes,
so their hints stay their own index, the filter never matches them, and every
close group sends a request::

    tile        L  tests  pair   eff   req xreq   bp lkup load red rep
    wall        8  15232  4408 0.432  1406   29 2230   13    1 895 359

Of the 1,406 requests, 895 find both sides in one set. The fix writes the hint
of a streamed point when its first request is sent, with the lane root that the
request names. That root belongs to the point's set once the request completes,
and the union unit never drops a request, so the filter stays correct. The model
gives 598 requests (87 redundant) on the wall with this rule, against 571 when the
hint is written after the union writeback.

Lane efficiency of the batch scheme
-----------------------------------

With both fixes the union unit is within 5% of an ideal one, and the remaining
shortfall lies in the batch scheme itself. A batch of LANES consecutive sorted points that spans two or three runs
streams the union of their forward neighbor runs, and each run of that union is
useful to only some of the lanes. The structural efficiency (lane tests over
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

LANES 8. "As built" is two find contexts with replay, two lane slots and lane
hints. "Proposed" is forwarding with the writeback snoop, three find contexts,
three lane slots and hints written at the request. The ideal column replaces the
union unit with an immediate link.

.. list-table::
   :header-rows: 1

   * - tile
     - pair cycles, as built
     - pair cycles, proposed
     - efficiency, as built
     - efficiency, proposed
     - efficiency, ideal union
     - back-pressure, as built
     - back-pressure, proposed
     - interval, as built
     - interval, proposed
   * - wall
     - 4,408
     - 2,223
     - 0.432
     - 0.857
     - 0.886
     - 2,230
     - 74
     - 6,668
     - 4,485
   * - cube
     - 6,039
     - 4,242
     - 0.372
     - 0.530
     - 0.537
     - 1,774
     - 49
     - 8,297
     - 6,498
   * - patches
     - 5,353
     - 2,781
     - 0.326
     - 0.627
     - 0.657
     - 2,725
     - 130
     - 7,613
     - 5,038
   * - runs-4
     - 4,659
     - 2,962
     - 0.431
     - 0.679
     - 0.684
     - 1,713
     - 22
     - 6,920
     - 5,224
   * - runs-6
     - 5,021
     - 3,164
     - 0.399
     - 0.633
     - 0.643
     - 1,905
     - 47
     - 7,271
     - 5,412
   * - runs-8
     - 4,576
     - 2,320
     - 0.437
     - 0.862
     - 0.888
     - 2,279
     - 68
     - 6,835
     - 4,579
   * - runs-12
     - 4,960
     - 2,590
     - 0.407
     - 0.780
     - 0.813
     - 2,426
     - 105
     - 7,186
     - 4,816

The other figures, with the proposed changes, at LANES 8:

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

Sizing
------

Pair cycles, efficiency and interval with the proposed changes:

.. list-table::
   :header-rows: 1

   * - tile
     - LANES 6
     - LANES 8
     - LANES 10
   * - wall
     - 3,442, 0.738, 5,698
     - 2,223, 0.857, 4,485
     - 2,536, 0.601, 4,796
   * - cube
     - 4,779, 0.628, 7,035
     - 4,242, 0.530, 6,498
     - 3,657, 0.492, 5,913
   * - patches
     - 3,486, 0.667, 5,743
     - 2,781, 0.627, 5,038
     - 2,500, 0.558, 4,757
   * - runs-4
     - 4,216, 0.636, 6,472
     - 2,962, 0.679, 5,224
     - 3,172, 0.507, 5,431
   * - runs-6
     - 3,010, 0.888, 5,258
     - 3,164, 0.633, 5,412
     - 2,843, 0.564, 5,095
   * - runs-8
     - 3,621, 0.736, 5,877
     - 2,320, 0.862, 4,579
     - 2,718, 0.589, 4,974
   * - runs-12
     - 3,074, 0.876, 5,302
     - 2,590, 0.780, 4,816
     - 2,394, 0.675, 4,618

Efficiency peaks where the runs fill the lanes exactly, and ten lanes help only
the cube and the patches. LANES stays at 8.

What the figures decided
------------------------

- The union unit needs in-flight forwarding, the writeback snoop and three find
  contexts. As built it cannot reach the interval on any tile.
- The pair stream writes the hint of a streamed point when it sends that point's
  first request.
- LANES stays at 8.
- The third lane slot removes 3 to 76 load-stall cycles (under 3%). It is
  optional.
- With both changes the wall, runs of 8 and runs of 12 meet 0.75 and 5,000
  cycles. Runs of 4 and 6, the patches and the cube do not (0.53 to 0.68,
  5,038 to 6,498 cycles). The limit is the batch scheme, and it stays open.

Not checked
-----------

The model freezes the stream for each extra request, while the pair stream RTL
queues close groups, so the model is pessimistic there by at most 10 cycles. The
lookup is modelled as 7 cycles a home run, one batch ahead, and streaming waits
for the whole batch's lookup. The RTL starts on the first candidate, so the
model's lookup stalls are an upper bound. The fixed phases are counts, not
simulation. The model has not been compared cycle by cycle with the RTL, whose
pair phase had not run on these tiles. Tiles whose points lie alone in their
cells take about 6,400 cycles, because each of 512 home runs costs 7 lookup
cycles. The requirement does not cover such tiles, but the sustained workload
must avoid them or it will miss its figure.
