Block pair phase
================

The broadcast pair phase took 3,047 to 3,536 cycles for 16,000 candidate pairs
(record "Pair phase against its rate"), because a window of four candidates
was broadcast only 4.4 to 5.0 times and a broadcast tested 3.6 of an engine's
four lanes. The block pair phase works on 2 x 2 x 2 cells and lets each lane
walk a candidate of its own through the homes that it meets, so a lane spends
no cycle on a home outside its candidate's cells, and a candidate loaded once
meets every home of the block cells beside it. The plan's "Pair stream and
lanes" gives the design, and the design review's fifth reading its faults.

A Python model of the scheme, built from the ``pair_rate`` tiles' points before
the RTL, counted every candidate pair exactly once on all 18 tiles and put the
phase at 2,058 to 2,216 cycles with a loader of two points a cycle, coordinate
banks of one read a cycle and no union back-pressure. The model was not kept.

Building it
-----------

Each row adds its change to the row above. The pair phase comes from ``make
probes`` on the top bench's ``pair_rate`` tiles at seed 1 (three tiles), and
the bound from the bench's ``STATUS`` reads, against limits of 2,671 to 2,673.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - change
     - pair phase (cycles)
     - bench bound
   * - first build: four slots a lane, request queue of 12
     - 2,570, 2,646, 2,474
     - 2,853 (fails)
   * - six slots a lane
     - 2,499, 2,584, 2,474
     - 2,854 (fails)
   * - drop by the last waiting pair's home root (review F1)
     - 2,451, 2,522, 2,399
     - 2,650 (passes)
   * - request queue of 24
     - 2,395, 2,489, 2,361
     - 2,854 (fails)
   * - requests name the lower root first, which the held roots take
     - 2,320, 2,428, 2,278
     - 2,650 (passes)
   * - four slots, held roots and queued requests following results only, no
       index compare at the end of the pipeline, header in the cycle of the
       last reads, request queue of 63 (148df58)
     - 2,257, 2,315, 2,310
     - 2,446 (passes)
   * - request queue of 40 (bccdaff, as built)
     - 2,300, 2,417, 2,310
     - 2,650 (passes)

The bench's bound is the time between the last ``STATUS`` read before the phase
and the first after it, so it moves in steps of one read (about 204 cycles)
and passes a tile reliably only below about 2,450 cycles.

With six slots and a queue of 24 the slice synthesized to 124,340 cells, above
what one level of the sign-off command fits on this machine. The changes of
the row after took it to 109,554, which the sign-off command's size check
refused (109,210 cells without buffers and ties, against 108,000), so the
queue came down to 40 (107,490 cells, 107,480 counted). Trials that were not kept: eight slots a lane
(2,320, 2,393, 2,286 at a queue of 24, for about 1,800 more registers), and a
backlog of 32 requests behind a queue of 12 that follows no report (2,286,
2,418, 2,298, slower than a queue of 63 that follows results).

Figures of the RTL as built
---------------------------

Commit bccdaff, simulator, both revisions.

.. list-table::
   :header-rows: 1

   * - run
     - seeds
     - base rule
     - late rule
     - limit
   * - ``pair_rate``, pair phase from the probes
     - 1 to 6
     - 2,225 to 2,466 cycles (0.81 to 0.90 tests per lane per cycle)
     - 2,263 to 2,496 (0.80 to 0.89)
     - 2,667
   * - ``pair_rate``, bench bound
     - 1 to 6
     - 2,446 to 2,650, every tile passes
     - 2,446 to 2,650 but 2,854 on the second tile of seed 3, which fails
     - 2,667 to 2,673
   * - ``one_box``, steady intervals
     - 1 to 16
     - means 4,035 to 4,243, up to 4,511
     - means 4,068 to 4,268, up to 4,473
     - 5,000
   * - ``three_pass``, steady intervals
     - 1 to 6
     - means 4,559 to 4,781, up to 4,980
     - means 4,628 to 4,756, up to 4,918
     - 5,000
   * - ``eight_loaded``, slowest slice
     - 1 to 6
     - means up to 4,363, up to 4,665
     - means up to 4,369, up to 4,444
     - 5,000
   * - slice bench ``workload``, ``bench_tile_cycles``
     - 1
     - 4,040
     - 3,975
     - 5,000
   * - top bench ``workload``, ``bench_tile_cycles``
     - 1
     - 4,128
     - not read
     - 5,000

The bound of the late rule's seed 3 is the one run that fails: the probes give
2,496 cycles for that tile, but the phase spans one more ``STATUS`` read than
on the other tiles. The intervals of ``three_pass`` at seed 6 come within 20
cycles of the limit, because the sort's three passes and the run scan leave
about 2,450 cycles of each interval to the pair phase.

The figures below are those of 148df58 (request queue of 63).

On the second ``pair_rate`` tile of seed 1 the eight lanes test in 16,022 of
18,520 lane cycles. Of the other 2,498, 1,544 wait for a new candidate's
coordinates, 791 pass with no candidate in the lane and 131 with every slot
walked but still holding results, so the loader is the limit: 428 of its
cycles find no lane with a free slot and 460 find only one for two candidates.
The union unit refuses the head of the request queue in 912 cycles of the tile
and takes 581 requests.

Layout
------

The slice's outline grows with its synthesized area to 201.96 x 184.95 um, and
the top's to 867.888 x 436.32 um (plan, "Floorplan"). The core was sized for
the request queue of 63 (21,271 um2 of cells and macros); the queue of 40
(20,865 um2) places at 63.1%. The flow's own timing of the finished databases,
extracted, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - setup
     - hold
     - global route overflow
     - router DRC
     - floorplan check
   * - ``pcc_slice``
     - 148df58
     - +2.41 ps
     - +9.44 ps
     - 32 tracks on 32 edges
     - 0
     - pass, 67.1% utilization
   * - ``pcc_top``
     - 148df58
     - +10.94 ps
     - +10.31 ps
     - 2 tracks on 2 edges
     - 0
     - pass, 23.8% of the free core
   * - ``pcc_slice``
     - bccdaff
     - +8.80 ps
     - +9.33 ps
     - 40 tracks on 40 edges
     - 0
     - pass, 63.1% placed, 65.8% finished
   * - ``pcc_top``
     - bccdaff
     - +57.24 ps
     - +7.89 ps
     - 3 tracks on 3 edges
     - 0
     - pass, 23.5% of the free core

::

  pcc_slice 6_final worst setup slack 8.80, worst hold slack 9.33
  PASS utilization: 65.8% of a 200.9 x 183.9 um core (target 62% +- 6)
  pcc_top 6_final worst setup slack 57.24, worst hold slack 7.89

Faults found on the way
-----------------------

- With six slots a lane, slots 4 and 5 were first written by the deferred
  mask write, so their pass record read X in the cycle after a slot was taken
  and the pass release went X in the four-state simulator, which hung the top
  bench. The pass record and first ring entry are now written when the slot is
  taken.
- The pair stream unit bench sorted its keys by a 32-bit product of key and
  1,024, so keys above 2^21 came out of key order, and the lookup's skip of
  empty neighbour blocks, which relies on key order, then missed pairs (tile 74,
  seed 1). The sort key is 64 bits now.
- ``three_pass`` at seed 4 drew a tile whose moved x cells reach only 63, so
  the sort could skip its third pass. Such a draw is now drawn again.

Not done
--------

- The rate at ``LANES`` = 10 was not measured. The review's model put it at 0.60
  to 0.74 tests per lane per cycle before its fix F1, and 0.87 to 0.95 after.
- The coordinate banks follow the point index's lowest bit (review F3), so a
  tile whose even and odd points lie apart loses rate. No run covers it.
- ``pcc_pair_stream_tb`` passes at ``LANES`` 3, 8 and 10. At 2 it fails its
  check that some lane waited for a home with the odd coordinate bank held:
  with two lanes the held bank fills its queue before a candidate behind the
  home finds a slot, and the hazard is not reached.
- The reference model (``model/pcc_slice_ref.sv``) still steps the broadcast
  pair phase and was not run.
