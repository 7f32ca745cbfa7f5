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
only once every walk is over (72929ee). The parent words are rewritten beside
the read back, so the pair phase no longer waits for the collector. The run
scan waits while the table holds labels (the slice holds its start). The two
walkers follow the even and the odd points each at its own pace and take turns
on a bank that both want. They keep eight nodes whose root is known, so that
most walks end at the point's own word (c617e52), and they issue every read
from registers (8fce552, see Timing). The label unit testbench measures the
walks of its first forest (512 points from 600 random unions, four-state
simulator) at 1,180 cycles on d7a9694, 576 on c617e52 and 774 on 8fce552,
and the last beat 128 cycles after the walks.

In the trace of 8fce552 the walks take 290 to 450 cycles, and the last label
beat follows 131 to 255 cycles later, depending on the queue at the collector.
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
   * - 8fce552
     - the same, reads issued from registers
     - 8,668
     - 7,922

Merged with the later testbenches (6c1bf53), both checks passed again with the
same figures. The ``random`` and ``backpressure`` runs of both levels also
passed with seeds 2 and 3 on the binaries of the 8fce552 checks, and the
slice's with seed 4, whose ``workload`` runs printed 8,145, 7,916 and 7,972
for seeds 2 to 4.

Lines of the top's workload run on 8fce552::

    [18926] slice 1: second tile ended 8590 cycles after the first (16129 candidate pairs)
    [18926] slice 2: second tile ended 8614 cycles after the first (15814 candidate pairs)
    [18926] slice 7: second tile ended 8668 cycles after the first (15990 candidate pairs)
    FIGURE tile_cycles 8668

What remains of the top's cost is the ingress contract. In the trace of
8fce552, slices 5, 6 and 7 waited 363, 588 and 589 cycles after their
hand-off for their next tile, which queued behind the tiles of slices 4, 5 and
6 on ``s_axis``. The collector queue added up to 125 cycles to a tile's last
beat. The figure also moves with the difference between the walks of a slice's
two tiles, which is now under 100 cycles.

Both unit testbenches of the touched units pass in both simulators
(``pcc_label_tb``, ``pcc_top_datapath_tb``).

Timing
------

The label unit alone was synthesized at the slow corner, with 240 ps of the
macros' clock to output at its inputs and 60 ps of their setup at its outputs.
On c617e52 the walk's loop from the parent banks' read data back to their
address passed 17 cells, against 12 before, because a read was compared with
the eight known nodes before the next address was chosen. Commit 8fce552 issues
every read from registers: a walker reads its own words one a cycle, reads a
parent two cycles after the word that names it, and drops the own word read
in between. The loop is gone, at the cost of slower walks on deep forests.

.. list-table::
   :header-rows: 1

   * - commit
     - cells (registers)
     - estimate
     - read data to parent address
     - read data to a register, path report
     - ``label_read_cycles``
   * - d7a9694
     - 1,594 (395)
     - met, 6 ps
     - 12 cells, +79 ps
     - -33 ps
     - 1,180
   * - c617e52
     - 3,756 (831)
     - met, 1 ps
     - 17 cells, +64 ps
     - -75 ps
     - 576
   * - 8fce552
     - 3,862 (955)
     - met, 6 ps
     - none (address from registers, +162 ps)
     - -88 ps
     - 774

The estimate is synthesis' own, on its model of the layout. The path report
lists the netlist before sizing and is pessimistic on every commit, so only its
differences count. Not checked: the timing of the label unit in the placed
slice.

Failed: the sign-off bench check of commit 72929ee, the label table without
the known nodes, failed all eleven top runs with a wrong label for point 1 of
every tile (size 0, root 0), which the four-state simulator did not show. The
cause was not found. Commit c617e52 changed how the walkers form their labels
and passes in both simulators.
