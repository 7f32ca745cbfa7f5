Slice, first synthesis and the choice of LANES
==============================================

The slice was synthesized at the slow corner (SS, 0.63 V, 100 C) with registers kept,
clock gates inferred on enabled banks (ICGx1, at least four bits) and LVT, RVT and SLVT
cells. The sizing estimate is 36,000 cells a slice.

The first run read the slice while the pair stream and the lanes were still port lists.
It gave 23,422 cells, 6,794 of them registers, and the two coordinate banks were dropped
because nothing read them. Synthesis now keeps every macro whether or not it is read yet,
which gave 23,904 cells. Those figures describe a partial slice and were used only to
bring up the floorplan.

With the pair stream and the lanes in place, each LANES value from 2 to 10 was
synthesized once on the same RTL.

.. list-table:: Cells by LANES
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um2, macros included)
   * - 2
     - 31,111
     - 8,665
     - 9,795
   * - 4
     - 37,242
     - 9,796
     - 10,708
   * - 6
     - 43,298
     - 10,935
     - 11,640
   * - 8
     - 49,344
     - 12,059
     - 12,569
   * - 10
     - 55,676
     - 13,214
     - 13,481

Each pair of lanes costs about 3,080 cells. LANES = 4 comes nearest the estimate, but
its pair phase alone takes 16,000 / (4 x 0.75) = 5,333 cycles, so the tile interval
would pass the limit of 5,000 cycles. The flow therefore keeps the planned LANES = 8 at
49,344 cells, 37% over the estimate and within the configured ceiling of 72,000. The
outline is sized for that count (see the slice outline record).

Synthesis with the full adder cell (FAx1) barred was tried once at LANES = 8: the
estimate missed the clock by 94 ps against 5 ps with it, for 4,300 cells more, so the
cell stays in use.
