Top routing and the power grid over the slices
==============================================

The top routes its signals on M2 to M7. The slices fill M1 to M6 with obstructions,
so every wire that crosses a slice does so on M7, and the channels of 12 um between
the slices carry the rest. The supply reaches the slices' M6 straps from the top's M8
and M9 mesh.

The first routing attempt stopped in global routing with an overflow of 401 tracks on
392 gcell edges, 271 of them on M7, and the router gave up (GRT-0116). The congestion
report showed gcells over slice 0 with no vertical capacity at all::

    violation type: Vertical congestion
        srcs: net:net7028 net:net7030 net:net7033
        comment: capacity:0 usage:3 congestion:3
        bbox = (18.2400, 46.1700) - (18.8100, 46.7400)

The slices' M6 straps run along x, as the top's M8 straps do. Where an M8 strap lay
over an M6 strap, the grid joined them with one via stack 172 um long and 0.288 um
wide, and its M7 part closed M7 across the whole slice. Every M8 strap over a slice
did so, so a band of the die could not be crossed on M7. The slice grid now has M7
straps (0.544 um, pitch 20 um) that cross the M6 straps and meet the M8 straps, both
with short via arrays.

The second attempt routed globally with an overflow of 106, which detailed routing
absorbed, and detailed routing then left 186 violations after four rounds::

    87 Short (M6), at the north slices' south edge, y 183.872 to 183.904 um
    56 Cut Spacing (V7) and 19 Cut Short (V7), VSS, y 182.30 to 183.76 um
    8 Metal Spacing on each of M3, M4 and M5

The M8 pairs (offset 2 um, pitch 20 um) straddled the south edge of the north row and
the north edge of the south row. At those edges the core grid's stacks from the spine's
M5 straps up to M8 reached 0.034 um into the slices' M6 obstructions, and their V7 cuts
met those of the slices' new M7 straps. With an offset of 5 um, every M8 pair stands
2.1 um or more clear of the slice edges.

.. list-table::
   :header-rows: 1

   * - attempt
     - global-route overflow
     - router violations
   * - M6 to M8 vias along the slices
     - 401 (GRT-0116)
     - not reached
   * - M7 straps over the slices
     - 106
     - 186
   * - M8 pairs clear of the slice edges
     - 11
     - 0

The third attempt routed clean in under a minute of detailed routing on 4 threads,
with setup 28.7 ps and hold 8.2 ps to spare (the platform's extraction rules,
propagated clocks, slice views of its clock tree stage).

The finished top
----------------

The top was then rebuilt from synthesis on the views of the finished slice, finished,
and streamed with the slice's GDS merged into its own (``make -f flow/flow.mk final
LEVEL=pcc_top``, 191 MB). The memories inside the slice have no layout in the platform
and stay empty cells, as in the slice's own GDS. Three more runs routed clean:

.. list-table::
   :header-rows: 1

   * - run
     - global-route overflow
     - router violations
     - setup (ps)
     - hold (ps)
   * - views of the finished slice
     - not kept
     - 0
     - 9.4
     - 9.5
   * - scan enable tree by location
     - 75
     - 0
     - 57.8
     - 8.9
   * - current RTL and slice views
     - 7
     - 0
     - 47.7
     - 8.3
   * - final slice, enable tree with repeaters
     - 8
     - 0
     - 63.9
     - 10.8
   * - same, denser supply grid over the slices
     - 8
     - 0
     - 47.5
     - 10.5

In the first of them the worst setup path ended at
``u_egress.g_link[1].link_beat[0]``. In the last two, on the final slice's views and its
outline of 753.4 x 356.9 um, the top's cells take 27.9% of the 48,275 um2 that the
slices leave free in the core (1.6% of them SLVT in the last), and shift mode has
10.5 ps of hold and 5.04 ns of setup to spare by the same extraction.

The last run has the supply grid that the drop analysis of sign-off needs (see the
sign-off record): M7 straps of 3.2 um every 10 um over the slices and M9 straps every
5 um. The wide M7 straps leave about 3 um in 10 for wires across the slices, which
was enough, and the router still finished without a violation. These are the flow's own
figures on views of the slice, not sign-off's, and they leave out the paths inside the
slices.
