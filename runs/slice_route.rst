Slice routing and macro pin access
==================================

Routing is not a goal of this round, but the slice was taken through global and
detailed routing (M2 to M6) to see whether the floorplan can be wired.

The first attempt stopped before global routing, because the router found no access
point on 1,282 macro pins (the first was ``u_mem_parent0.u_macro/rd_out[0]``), all of
them between tracks of their layer.

The macros had been snapped to the row grid (0.27 um), which leaves their left-edge M4
pins between the M4 tracks (0.048 um pitch). They now stand on the M4 pitch upward, and
the floorplan check holds every macro pin to its track.

The second attempt routed in one minute on 8 threads, with no global-route overflow,
but left 407 violations, 402 of them at the pin edge of ``u_mem_hist0``::

    227 Metal Spacing (M4), 88 Lef58SpacingEndOfLine (M4), 44 Corner Spacing (M4),
    40 Lef58EolKeepOut (M4), all at x 8.85 to 8.90 um, y 84.6 to 118.2 um

The register file has a pin every 0.144 um with supply bars 0.024 um behind the pin
edge. In its mirrored place an M5 track crossed the pin edge, so the router reached the
pins by vias and the via enclosures came too close to the bars. The register file in the
east column, whose pin edge no vertical track crossed, was clean. The macro placement
now moves each memory by whole sites until no M3 or M5 track crosses its pin edge
(``u_mem_hist0`` moved 0.216 um east).

The third attempt left 4 violations, one at each corner where two banks of a column
abutted beside their pins (M4 spacing at y 42.576 and 84.576 um). The banks of a column
now stand 0.48 um apart.

.. list-table::
   :header-rows: 1

   * - attempt
     - global-route overflow
     - router violations
   * - macros on the row grid
     - not reached
     - not reached (1,282 pins without access)
   * - macros on the M4 pitch
     - 0 (4 on M6 before the extra iterations)
     - 407
   * - pin edges off the M3 and M5 tracks
     - 0
     - 4
   * - column banks 0.48 um apart
     - 2 (after the extra iterations)
     - 0

The last attempt routed clean. Timed with parasitics from the platform's extraction
rules and propagated clocks, the routed slice has one failing endpoint, the root gate's
enable from ``in_valid`` (-18.5 ps, see the clock tree record). The next is
``req_valid`` of the pair stream at 5.6 ps. Hold at the fast corner is 12.5 ps. These
figures come from the flow's own extraction, not from sign-off, and the scan chains are
not stitched.

Room for hold buffers
---------------------

The channels beside the memories' pins are 14.4 to 23.6 um wide and hold tapped rows,
so the hold buffers that the memory inputs need are placed beside the pins. Holding the
channels to half density at placement, to keep that room free of other logic, was
tried once. The detailed placer refused it, because 312 fixed end caps and taps of the
channels then stood under a blockage, and the placement check failed.

The channels were left open. The clock tree run on that floorplan placed 1,660 hold
buffers and the slice then routed clean, so no room was missing.
