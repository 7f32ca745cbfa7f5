Top interval and the label collector
====================================

The top testbench's workload run (two 512-point tiles for every sensor at the
reset configuration, under the ingress contract) printed a tile interval of
9,152 cycles on commit d7a9694, against 8,534 for a lone slice on similar
tiles. The run was traced in a copy of the top testbench that prints each
slice's phase changes, the start and end of its label walk, its last label
beat and the collector's grants. The copy ran in the four-state simulator,
whose random tiles differ from those of the sign-off run, so its figures are
near but not equal to the sign-off figures.

Cause
-----

A slice sent its labels while the label unit walked the forest, and the
collector grants the egress for a whole tile. Each grant therefore lasted the
whole walk of the owner, 990 to 1,310 cycles in the trace, and the eight
grants of one round took about 8,600 cycles. A slice that waited for its grant stopped
its label unit, which had not yet rewritten the parent words, so its next tile
waited in phase 4. In the trace of d7a9694, slice 0 waited in phase 4 for 6,741
cycles, and slice 3 waited 1,267 cycles for its grant::

    [9166] PROBE s3 label start
    [10433] PROBE egress grant 3
    [11556] PROBE m_axis last of 3
    [10852] PROBE s0 phase 3 -> 4 stall 263 starve 0
    [17593] PROBE s0 phase 4 -> 5 stall 5105 starve 0

The input side starved no slice beyond the ingress contract. Each ingest took
128 beats in 250 cycles, with 24 cycles of empty skid buffer at the start of a
tile. A slice whose next tile queued on ``s_axis`` behind another slice's tile
waited for it after its hand-off (up to 472 cycles in the trace).

Fix
---

The label unit now writes the labels into the run table, which is free during
the next tile's ingest and sort, and reads them back at a beat every two cycles
only once every walk is over. The parent words are rewritten beside the read
back, so the pair phase no longer waits for the collector. The run scan waits
while the table holds labels (the slice holds its start). The two walkers now
follow the even and the odd points each at its own pace, take turns on a bank
that both want, and keep eight nodes whose root is known, so that most walks
end at the point's own word. The label unit testbench measures the walks of
its first forest (512 points from 600 random unions, four-state simulator):

.. list-table::
   :header-rows: 1

   * - commit
     - ``FIGURE label_read_cycles``
     - beats after the walks
   * - d7a9694
     - 1,180
     - sent during the walks
   * - c617e52
     - 576
     - 128 cycles

In the traced workload the walks take 280 to 360 cycles, and the last label
beat follows 131 to 256 cycles later, depending on the queue at the collector.
No slice waited in phase 4 for more than one cycle, and no run scan waited for
the table. The run scan's wait is exercised by the slice testbench's
``backpressure`` and ``random`` runs (two waits each). With the wait removed
from a copy of the slice, the ``backpressure`` run fails::

    ERROR: .../pcc_slice.sv:748: pcc_slice_tb.dut: run table bank 0 has two owners

Results
-------

Sign-off bench checks of both levels, Verilator, all runs passed unless noted:

.. list-table::
   :header-rows: 1

   * - commit
     - design
     - top ``tile_cycles``
     - slice ``tile_cycles``
   * - d7a9694
     - labels sent while walking
     - 9,152
     - 8,534
   * - c617e52
     - label table, eight known nodes
     - 8,757
     - not run
   * - 5909ba4
     - labels sent while walking, with the sort and hash changes
     - 9,169
     - 8,145
   * - 7b69529
     - label table, merged with the sort and hash changes
     - 8,687
     - 7,860

The ``random`` and ``backpressure`` runs of both levels also passed with seeds 2
and 3 on the binaries of the 7b69529 checks, and the slice's with seed 4, whose
``workload`` runs printed 8,096, 7,905 and 7,985 for seeds 2 to 4.

Lines of the top's workload run on 7b69529::

    [18882] slice 1: second tile ended 8538 cycles after the first (16129 candidate pairs)
    [18882] slice 2: second tile ended 8590 cycles after the first (15814 candidate pairs)
    [18882] slice 7: second tile ended 8687 cycles after the first (15990 candidate pairs)
    FIGURE tile_cycles 8687

What remains of the top's cost is the ingress contract. In the trace of
7b69529, slices 5, 6 and 7 waited 363, 588 and 589 cycles after their
hand-off for their next tile, which queued behind the tiles of slices 4, 5 and
6 on ``s_axis``. The collector queue added up to 125 cycles to a tile's last
beat. The figure also moves with the difference between the walks of a slice's
two tiles, which is now under 100 cycles.

Not checked: the timing of the label unit in the placed slice. Synthesis of the
unit alone at the slow corner, with 240 ps of the macros' clock to output at
its inputs and 60 ps of their setup at its outputs, met 833 ps. The walk's
loop from the parent banks' read data back to their address now passes 17
cells with 64 ps of slack at synthesis' estimate, where it passed 12 cells with
79 ps before, because a read must be compared with the eight known nodes
before the next address is chosen. The unit grew from 1,588 to 3,755 cells
(395 to 831 registers).

Failed: the sign-off bench check of commit 72929ee, the label table without
the known nodes, failed all eleven top runs with a wrong label for point 1 of
every tile (size 0, root 0), which the four-state simulator did not show. The
cause was not found. Commit c617e52 changed how the walkers form their labels
and passes in both simulators.
