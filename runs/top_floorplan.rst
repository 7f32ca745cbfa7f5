Top floorplan and placement
===========================

The top places the eight slices by name in two rows of four. Column c holds slice c in
the south row (R0) and slice c + 4 in the north row, mirrored in y (MX), so that every
slice turns its pin edge to the spine and the ring runs 0 to 3 west to east and 7 to 4
east to west. The distributor, the input FIFOs, the spine pipeline and the collector
are placed in the spine. The channels between the slices of a row are closed to cells.

The outline follows from the slice's, which grew from the planned 140 x 120 um to
173.3 x 131.0 um (see the slice outline record):

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - built
   * - slice (um)
     - 140 x 120
     - 173.34 x 130.95
   * - channels between slices (um)
     - 12 at most
     - 12.0 across, 11.9 at the edges after snapping to rows
   * - spine (um)
     - about 40
     - 39.96
   * - die (um)
     - about 600 x 300
     - 753.4 x 328.6 (2.3 to 1)

Synthesis of the top, with the slice as a hardened block, gave 43,599 cells of its own
(22,770 registers), against the estimate of 28,000 and the configured ceiling of
56,000. The input FIFOs hold most of the registers. The second run below used newer RTL
(44,037 cells of its own, 22,864 registers) and the slice views of its second clock
tree.

.. list-table:: Placement, slow corner, ideal clocks
   :header-rows: 1

   * - WNS (ps)
     - TNS (ps)
     - hold, fast (ps)
     - top cells over the free core
     - SLVT
   * - 86.7
     - 0
     - 4.1
     - 24.2% of 48,478 um2
     - 2.4%
   * - 37.0
     - 0
     - 1.9
     - 24.3% of 48,478 um2
     - 2.5%
   * - 48.5
     - 0
     - 1.8
     - 24.2% of 48,478 um2
     - 2.5%

In the first run the worst path ends at ``u_egress.owner[2]`` (86.7 ps to spare),
followed by the input FIFO of slice 6. In the second the worst is the raw reset from
``rst_n`` to the pin of slice 0 (37.0 ps to spare under the 833 ps bound, whose far end
the slice's view sets), and the worst register path again ends at ``u_egress.owner[2]``
(94.3 ps). The third run placed the slices on the top's M5 tracks (the floorplan check
had found all 448 pins of every slice off them) and used the views of the slice's final
floorplan; its worst slack is 48.5 ps. The floorplan check passes: pins on their edges (ingress west and
egress east at the spine's height on M4, ring, scan and clocks south on M5), slices
facing the spine, no cell in the channels, a tap in every row and supply pins on M9.

The slice is seen through views written from its clock tree stage, one corner a
session and without driving cells on its ports. These are estimates: the slice is not
routed, and the figures above leave out the paths inside it. Not run yet at the top:
the clock tree, routing, the shift mode and flat timing across the levels.

Outline on the final slice
--------------------------

The final slice measures 173.34 x 145.26 um, 14.31 um taller than the slice above,
because its RTL grew. The top's outline follows from it as before:

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - result (um)
   * - die width
     - 4 x 173.34 + 5 x 12 = 753.36, rounded up to 0.432 (sites and M5 tracks)
     - 753.408
   * - core height
     - 2 x 145.26 + 40 + 2 x 12 = 354.52, rounded up to whole rows of 0.27
     - 354.78
   * - die height
     - core height + 2 x 1.08
     - 356.94
   * - slice rows
     - south row from y 12.96, north row from y 198.18 (MX)
     - spine 158.22 to 198.18 (39.96)

The floorplan and the other scripts take every size from the slice's LEF and the
outline, so only ``flow/pcc_top/config.mk`` changed. The top's cells take 27.9% of the
48,275 um2 that the slices leave free.

.. image:: pcc_top_placed.png
