Ordered links, reset budget and pair rate
=========================================

This record covers one change of RTL and constraints on main (abcdc00): the
late rule's roots and sizes, the slice's share of the raw-reset cycle, and the
pair rate and tile interval of the loaded top. Both levels were laid out once
with it. The simulation figures below are from the simulator on the benches
named, the cycle accounts from ``make probes``.

Late-rule roots
---------------

The pair stream gives every close lane the home's root when a group enters
the request queue, and the lanes whose root the union unit has just taken
follow the home's root too. Such a root stands for a set that an earlier
request is still to join. The union unit could link a later request first,
because a younger request with a short find reached issue ahead of an older
one with a long find. Under the late rule that joined two sets that no close
pair joins, and a leaf of a three-point star could become the root (18 labels
of tiles ``stars1_1`` and ``stars1_3`` at seed 1 of the late-rule slice's
``chains`` run, roots 118 and 336).

The union unit now issues in the order in which it took the requests. Each
find context carries its rank, the number of older contexts in the unit, and
goes to issue only at rank 0. A context whose roots are found at a higher rank
waits in a register of its own, outside the find loop, so that it takes no
find cycle from the contexts that still walk. The reference model of the
union unit takes the same order and register, and the union unit bench stays
cycle for cycle with it.

The new ``chains`` tiles of the top bench found a second late-rule fault in
the same unit. An empty link that a later link took over kept its own, older
size sum, and cleared its pointer to that link when the link retired. A link
in the next cycles that matched both entries read their two sums ORed, 68 and
67 giving 71, so a 95-point cluster of blob tile ``blobs_seed3041`` carried
size 98. That entry now takes the later link's root and sum when its pointer
is cleared. The base revision's labels carry no size, so it never showed
there.

.. list-table:: Late-rule checks (simulator)
   :header-rows: 1

   * - check
     - main (abcdc00)
     - ordered issue only
     - size fix only
     - both
   * - slice bench ``chains``, seeds 1 to 12
     - fails at 2, 6, 8, 10, 12
     - passes
     - not run
     - passes
   * - top bench ``chains`` (star and blob tiles on slices 1 and 5)
     - fails (leaf as root)
     - fails (size 98 for 95)
     - fails (leaf as root)
     - passes
   * - union unit bench, seeds 1 to 4
     - passes
     - passes
     - not run
     - passes

Every run of both benches passes on both revisions with the change, and the
base revision's labels are unchanged. The late rule stays an ECO of the
routed slice: on the new base database the ECO stage adds 90 cells, resizes
105 and moves 12, against 81, 73 and 5 on main, within the 726 that the
late-rule slice's goals allow.

.. list-table:: Cycle cost of ordered issue (``FIGURE tile_cycles``, simulator)
   :header-rows: 1

   * - bench and seeds
     - main
     - ordered issue, no waiting register
     - with the waiting register
   * - slice workload, seeds 1 to 8
     - 4,566 to 4,937
     - 4,639 to 4,984
     - 4,621 to 4,936
   * - top workload, seeds 1 to 4
     - 4,951, 4,955, 5,124, 5,088
     - 5,140 (seed 1)
     - 4,996, 5,032, 5,030, 4,988

The top workload misses 5,000 cycles at some seeds on main as well. The
sign-off bench runs seed 1 in Verilator, whose tiles differ from the
simulator's.

Raw resets
----------

The top bounds ``rst_n`` and ``ring_rst_n`` by 458 ps from its ports to the
slice pins. The slice bounded them by a whole cycle from its own pins, so the
two levels' sign-off together accepted 1,291 ps. The slice now bounds them by
45% of the period (374.9 ps). ``scripts/reset_budget.tcl``, a step of ``make
test``, adds the two bounds from the SDCs:

.. code-block:: text

   PASS rst_n: top to slice pins 458.0 ps, slice from its pins 374.9 ps, total 832.9 ps against 833 ps
   PASS ring_rst_n: top to slice pins 458.0 ps, slice from its pins 374.9 ps, total 832.9 ps against 833 ps

On main's slice SDC the same check prints ``FAIL`` with a total of 1,291.0 ps
for each reset and exits 1.

Pair rate and loaded top
------------------------

Three runs of the top bench measure the rate (``make throughput``). None
passes on main or after this change.

.. list-table:: Throughput runs (simulator, seeds 1 and 2)
   :header-rows: 1

   * - run
     - limit
     - main (abcdc00)
     - after
   * - ``pair_rate``, pair phase bounded through ``STATUS``
     - pairs / 6, 2,668 to 2,673 cycles
     - 3,261 to 3,465
     - 3,261 to 3,669
   * - ``three_pass``, largest steady interval
     - 5,000
     - 5,758, 5,822
     - 5,834, 5,804
   * - ``eight_loaded``, slowest slice's largest interval
     - 5,000
     - 5,272, 5,304
     - 5,262, 5,382

The probes give the pair phase of ``pair_rate``'s three tiles exactly, seed 1
at slice 0: 3,339, 3,044 and 3,093 cycles on main, 3,335, 3,083 and 3,107
after, against 2,673, 2,671 and 2,672. On the second tile the two engines
broadcast in 2,388 and 2,075 cycles, with 8,500 and 7,522 lane tests, so a
broadcast enables 3.6 of the engine's four lanes. The engines lose the rest
as follows:

.. list-table:: Engine cycles without a broadcast, ``pair_rate`` tile 1 (after)
   :header-rows: 1

   * - cause
     - engine 0
     - engine 1
   * - next window not yet opened
     - 78
     - 164
   * - next window still filling
     - 149
     - 237
   * - next window closed, coordinates not all back
     - 350
     - 427
   * - seven broadcasts not yet in the request queue
     - 118
     - 180

The union unit refused the request queue's head in 753 cycles of the tile. In
the slice workload's three tiles it took 2,227 requests in 4,980 find rounds,
with 1,979 rounds lost to two reads in one bank, and in the cycles it refused
a request its contexts were still walking in 5,873 context-cycles and waiting
for an older request in 1,054. Its find stage reads for one context a cycle,
so a request that needs 2.2 rounds holds the unit to about 0.45 requests a
cycle, and the bursts of a window's groups queue behind it. The loader's
windows arrive late for the same reason: a window's slot is freed only when
its groups have entered the queue.

Five changes aimed at these losses were simulated on ``pair_rate`` (seed 1,
slice 0, pair phase of each tile in cycles). None comes near the limit, and
none was kept.

.. list-table:: Trials against the pair rate (not built)
   :header-rows: 1

   * - trial
     - tile 0
     - tile 1
     - tile 2
   * - as built
     - 3,335
     - 3,083
     - 3,107
   * - loader takes the first point of the next cell in a cycle whose cell
       ends, where the two keys lie in different banks
     - 3,321
     - 3,083
     - 3,073
   * - four windows loading or broadcasting for each engine, of four slots
     - 3,343
     - 3,059
     - 3,143
   * - five windows of six slots for each engine
     - 3,306
     - 3,074
     - 3,045
   * - four find contexts in the union unit
     - 3,315
     - 3,094
     - 3,022
   * - request queue of 24
     - 3,335
     - 3,054
     - 3,089
   * - limit
     - 2,673
     - 2,671
     - 2,672

Eight window slots for each engine with six in flight took the slice's box
tiles 2 to 3% lower, but the top then stopped with no tile finished for
30,000 cycles, and it was not pursued. Reaching 0.75 tests per lane per cycle
needs a union unit that walks more than one context a cycle and a loader that
fills windows ahead of the engines, which is a new pair phase with its own
layout. The three runs stay listed as misses in the README.

Layout and sign-off
-------------------

Both levels were laid out once with the RTL at 17e52d9 and the new slice SDC
(``make final``, 5 min 38 s), and the late-rule revision was built from them
by its ECO stage (``make eco-layout``). The flow's own timing of the finished
layouts gave +13.8 ps setup and +9.5 ps hold at the slice and +55.7 ps and
+9.4 ps at the top. Each level then had a whole sign-off run with
``--record``, one at a time, in the working build.

.. list-table:: Whole sign-off runs
   :header-rows: 1

   * - level
     - verdict
     - open
     - setup, hold (ps)
     - other figures
     - time
   * - ``pcc_slice`` (-j 6)
     - OPEN, 26 passed
     - mutants (23 of 30), goals (die area)
     - +18.7, +9.4
     - IR 0.34%, 79.4 mW, ``tile_cycles`` 4,822, coverage 99.6% and 98.9%
     - 42 min
   * - ``pcc_top`` (-j 10)
     - OPEN, 26 passed
     - mutants (24 of 30), levels, goals (die area)
     - +26.6, +5.3
     - IR 1.04%, 652.4 mW, ``tile_cycles`` 4,967, coverage 99.6% and 98.9%
     - 82 min
   * - ``pcc_slice_eco`` (-j 14)
     - OPEN, 27 passed
     - mutants (23 of 30), goals (die area)
     - +22.0, +9.4
     - frozen 6 of 6, IR 0.34%, 79.2 mW, ``tile_cycles`` 4,722, coverage
       99.6% and 98.9%; ``chains`` passes at RTL, synthesis and layout
     - 27 min
   * - ``pcc_top_eco`` (-j 14)
     - OPEN, 27 passed
     - mutants (24 of 30), levels, goals (die area)
     - +26.6, +5.3
     - IR 1.04%, 650.7 mW, ``tile_cycles`` 4,912, coverage 99.6% and 98.9%
     - 85 min

A first run of the late-rule slice failed its frozen check, whose exceptions
still named the five cells that the ECO stage had moved on main's layout, and
was stopped. The table now names the twelve cells moved on the new base,
eleven of them resized, by at most 1.7 um.

The report scripts ran on the base runs' netlists and parasitics (``make
reports REPORT_OUT=build/reports_ol``):

.. list-table:: Report scripts on the layouts of 17e52d9
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - flat setup, functional mode
     - +18.6 ps
     - +214.3 ps
   * - flat hold, functional mode
     - +16.8 ps
     - +8.7 ps
   * - flat setup and hold, shift mode
     - +323.9 ps, +16.8 ps
     - +587.1 ps, +5.3 ps
   * - slice clock pins
     - 6.5 ps
     - 4.7 ps
   * - largest insertion from ``clk``
     - 548.9 ps
     - 361.8 ps
   * - spread inside a slice, over every register
     - 21.5 ps, 36.3 ps
     - 20.8 ps, 36.5 ps

Utilization of the finished slice is 66.4%, and the SLVT share is 14.0% of the
slice's cells and 7.4% of the top's. The worst flat paths across a slice
boundary in functional mode at the slow corner are the raw resets from
``rst_n`` to the slices' synchronizers, the least with 236.9 ps of slack.

Idle power, the standard cells' power in the idle window against the busy
window of each level's workload run on the finished netlist, is 3.4% at the
slice (0.974 against 28.649 mW) and 7.7% at the top (18.351 against 238.094
mW), against 15%. Every pin took its activity from the dump.
