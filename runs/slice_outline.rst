Slice outline from 62% utilization
==================================

The first floorplan used the starting outline of 140 x 120 um (core 138.9 x 118.8 um)
with the twelve macros placed by name: key banks and histogram files in the edge
columns, run, coordinate and parent pairs along the south edge.

With the pair stream and the lanes in the RTL the placed slice held 13,850 um2 of
cells, taps and macros, and the floorplan check failed on it::

    FAIL utilization: 83.9% of a 138.9 x 118.8 um core (target 62% +- 6)
    FLOORPLAN CHECK FAIL (1)

The five macro channels were 8.9 to 16.3 um wide, so four of them were closed to cells,
and the channels beside the key banks had no room for the hold buffers that the macro
inputs need.

The core area was taken as 13,850 / 0.62 = 22,300 um2. The width was chosen so that
every channel reaches 14 um and can hold tapped rows (the coordinate channel is half as
wide again for its 139 pins a bank), and the height follows:

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um)
     - channels (um)
     - utilization
   * - start
     - 140.0 x 119.9
     - 138.9 x 118.8
     - 9.3, 9.4, 16.3, 8.9, 9.1
     - 83.9%
   * - sized
     - 173.3 x 131.0
     - 172.3 x 129.9
     - 15.7, 15.7, 23.6, 15.7, 15.5
     - 62.2%

The histogram files now end 12 um below the north edge. The rows above them span the
whole core, so no keep-out is needed there. The larger slice moves the top outline to
about 753 x 326 um (see the top floorplan record).
