Pair phase against its rate
===========================

This record measures the pair phase and the tile interval of main (RTL at
17e52d9) over the tile sets of the top bench's throughput runs, and follows a
series of changes to the present pair phase on the ``pair_rate`` run. No RTL
change was kept, and nothing was laid out. All figures come from the
simulator, the exact pair phases from ``make probes``, the intervals from
``make throughput`` and from the same runs at more seeds.

Main over more seeds
--------------------

Every tile below has 16,000 to 16,040 candidate pairs in one cube of about six
cells a side (two cubes 60 cells apart for ``three_pass``). Labels equal the
reference in every run, and every run fails on its rate.

.. list-table:: Main (RTL at 17e52d9), simulator
   :header-rows: 1

   * - run
     - seeds
     - measured
     - limit
   * - ``pair_rate``, pair phase from the probes
     - 1 to 6, three tiles each
     - 3,047 to 3,536 cycles, 0.57 to 0.66 tests per lane per cycle
     - 2,667 to 2,673 cycles (0.75)
   * - ``pair_rate``, the bench's bound through ``STATUS``
     - 1 to 6
     - up to 3,670 cycles
     - as above
   * - ``three_pass``, steady intervals
     - 1 to 6
     - means 5,464 to 5,698, single intervals 5,232 to 6,043
     - 5,000
   * - ``one_box``, steady intervals
     - 1 to 16
     - means 4,880 to 5,152 (above 5,000 at 8 seeds), single intervals up to
       5,435; every seed has an interval above 5,000
     - 5,000
   * - ``eight_loaded``, slowest slice
     - 1 to 6
     - steady means 5,125 to 5,263, single intervals up to 5,509
     - 5,000

``one_box`` is new in the top bench. It sends six one-cube tiles to slice 0
under the ingress credits, so the sort skips its third pass, and holds every
interval from the third tile on to 5,000 cycles. ``make throughput`` runs it
at seeds 1 to 16, and it fails at all sixteen on main.

Where the cycles go
-------------------

On the second tile of ``pair_rate`` at seed 1 the phase takes 3,083 cycles
for 16,022 tests. The two engines broadcast in 2,388 and 2,075 cycles, at
3.6 tests a broadcast, and wait the rest of the time for windows (577 and 828
cycles) and for the request queue (118 and 180). The loader issues 3,470 loads
in 2,295 cycles: 1,175 cycles load two points, 654 load one because the cell
ends, and 408 load one because the coordinate queues have room for one. The
union unit takes 2.2 find rounds a request at one context a cycle, and
refuses the queue head in 753 cycles of the tile.

``make probes`` also counts the loader's cycles by the points they load, the
lane slots of the broadcasts and the windows that are broadcast at most
twice. On the first tile, 16,034 of the 17,928 slots of 4,482 broadcasts test
a pair, 499 (2.8%) hold no candidate because the window ended with its pass,
and 1,395 (7.8%) hold a candidate that the broadcast home does not meet.

The three tiles open 1,028, 901 and 939 windows, 4.4 to 5.0 broadcasts a
window, and 363, 157 and 197 of them (17 to 35%) are broadcast once or twice.
A window of four candidates costs the loader two cycles, so at 4.8
broadcasts a window the two engines already need 1.7 of the loader's two
points a cycle, homes aside. The windows of a single-cell segment, whose pass
holds one cell's homes (2.4 on average in these tiles), cannot keep both
engines busy, and buffers only carry the engines over short runs of them.

Changes to the present pair phase
---------------------------------

Each row adds its change to the row above it and was simulated on
``pair_rate`` at seed 1 (pair phase of slice 0's three tiles, from the
probes). The copies were made outside the tree and none was kept.

.. list-table:: Trials on ``pair_rate``, seed 1 (cycles of tiles 0, 1 and 2)
   :header-rows: 1

   * - change
     - tile 0
     - tile 1
     - tile 2
   * - as built
     - 3,335
     - 3,083
     - 3,107
   * - loader takes the first point of the next cell where the two keys lie
       in different banks
     - 3,321
     - 3,083
     - 3,073
   * - six windows in flight of eight slots an engine
     - 3,289
     - 3,031
     - 3,046
   * - home ring of 32
     - 3,071
     - 2,881
     - 2,917
   * - request queue of 24, four union contexts
     - 3,002
     - 2,804
     - 2,775
   * - coordinate queues of eight
     - 2,911
     - 2,788
     - 2,825
   * - ties between the engines alternate
     - 2,951
     - 2,819
     - 2,736
   * - a flag for every node not yet written in the tile, so that its find
       reads no memory
     - 2,903
     - 2,733
     - 2,788
   * - pair segments list their candidate cells grouped by the homes they
       meet
     - 2,881
     - 2,703
     - 2,780
   * - limit
     - 2,673
     - 2,671
     - 2,672

The loader, the request queue, the coordinate queues and the engine ties
alone (no larger ring, slots or union) gave 3,199, 3,056 and 3,008. The
deepest row holds about 5,000 register bits more than main in the pair stream
and the union unit, mostly window slots (about 2,900), home entries (about
1,100) and the node flags (512).

In the deepest row the two engines still broadcast 2,288 and 2,187 times on
tile 1, which alone is 84% of the limit, because a broadcast tests 3.6 of the
four lanes. The rest is lost to windows whose coordinates are not back (196
and 176 engine cycles) and to the union unit, which refuses the queue head
(150 and 264). A copy of the deepest row that pops every request the union
unit refuses, whose labels are then wrong, took tile 0 in 2,789 cycles
instead of 2,881, so the window supply is the larger loss. The bench bounds
the phase by ``STATUS`` reads about 203 cycles apart, so ``pair_rate`` passes
a tile only when its phase stays well below the limit.

Findings
--------

- All the changes together recover 10 to 14% of the phase and leave it 1 to
  8% above the limit, at about 5,000 register bits. The larger home ring
  gives the most (4 to 7%).
- The loader's two points a cycle barely feed 4.4 to 5.0 broadcasts a
  window, so the engines starve on runs of single-cell segments however deep
  the buffers are. The union unit's find stage, one context a cycle at about
  two rounds a request, costs less: read-free finds of untouched nodes took
  its stalls from 753 to 502 cycles on main's tile 1 but moved the phase by
  2%, and removing its refusals altogether saved 92 cycles on the deepest
  row's first tile.
- Broadcasts use 3.6 of four lanes. Grouping the candidate cells of pair
  segments by the homes they meet left the slots outside a lane's range at
  1,467 of 17,992 on the first tile, so most of that loss lies in the own
  cells, whose candidates meet only the homes below them.
- The rate needs a pair phase that tests more pairs for each candidate it
  loads, with more homes in a pass than one or two cells of a row hold, and
  more pairs a lane slot than broadcasts over a window allow. The model below
  puts one such design at 2,103 to 2,304 cycles, 14% or more below the
  limit before the losses it leaves out. It is neither built nor reviewed.

A pair phase modelled
---------------------

``make pair-model`` runs ``pair_rate`` at seeds 1 to 6 with ``+points``, so
that the bench prints each tile's points, and ``model/pair_phase_model.py``
rebuilds the pair phase of each tile from them. Its loads, windows,
broadcasts, tests and short windows equal the probes' on every tile. Its
cycles come from a loader of two points a cycle within one cell, windows in
flight, engines of one broadcast a cycle and no union back-pressure, and they
lie 8 to 14% below the probes' (2,744 to 3,137 against 3,047 to 3,536 over
the 18 tiles).

The model also builds a different pair phase. A segment is the occupied cells
of a 2 x 2 block of cells in x and y at one z, which lie next to each other
in run order, worked in passes of up to 32 homes. Its candidates are the
block's own points, each against the homes below it, and the points of every
cell that is a forward neighbor of one of its cells, each against the homes
of those cells. Each of the eight lanes takes one candidate at a time and
tests it against its own homes one a cycle, so no lane slot is idle for a
home it does not meet. Every tile then has the same 16,000-odd tests, in 2,560
to 2,892 loads instead of 3,470 to 3,970.

.. list-table:: Modelled pair phase, ``pair_rate`` seeds 1 to 6 (18 tiles)
   :header-rows: 1

   * - design
     - loads
     - cycles
   * - as built (two engines of four lanes, three windows each, home ring of
       16)
     - 3,470 to 3,970
     - 2,744 to 3,137 (probes 3,047 to 3,536)
   * - 2 x 2 blocks, eight lanes of four candidates in flight, home ring of 32
     - 2,560 to 2,892
     - 2,165 to 2,455
   * - the same with a home ring of 48
     - 2,560 to 2,892
     - 2,103 to 2,304

At the 8 to 14% by which the built pair phase exceeds the model, the blocks
with a ring of 48 would take up to about 2,630 cycles against 2,667, so such
a design must also remove the losses that the model leaves out: the lookup's
gaps, the coordinate queues and the union unit's refusals. Eight lanes that
each read their own home need eight read ports on the home ring.

On these tiles 64 to 70% of the candidate pairs join points that are already
in one set when their test comes, if the union were immediate (the model's
last column as built, seeds 1 to 6, home by home in each pass). Skipping such tests would shorten the pair phase
of one-cube tiles a great deal, but not that of a tile whose candidate pairs
are not close, which still needs every test at 0.75 a lane and cycle, so it
is no mend of the rate and was not pursued.

Not done
--------

The mend that the rate needs was not built, so no level was laid out or
signed off with it, and the figures of the sign-off runs stay those of the
RTL at 17e52d9. The trials ran on ``pair_rate`` at seed 1 alone, and none of
them was run on the slice bench, the unit benches or the late rule. The
model takes no account of the lookup, the coordinate banks or the union unit,
and checks the block scheme only by its count of tests, not pair by pair.
