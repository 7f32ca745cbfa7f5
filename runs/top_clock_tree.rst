Top clock tree
==============

Each clock of the top has a trunk built by script (``flow/pcc_top/clock_trunk.tcl``).
A BUFx12f in the south strip under the middle channel takes the port, the wire runs up
the channel, which has no rows, to a buffer at the foot of the spine, and an H-tree
along the spine reaches the eight slice pins: a repeater halfway to each half, a buffer
for each half and one for each column, which drives the pin of the south slice and that
of the mirrored north slice. The register tap hangs on the spine buffer, and the tree
builder grows the tree of the top's own registers and clock gates below it. The trunk
cells and nets are kept as built. The ``clk`` columns stand at x 99.9, 285.2, 470.6 and
655.9 um and the ``ring_clk`` columns, whose slice pins lie at the west end of each
slice, at x 14.9, 200.3, 385.6 and 570.9 um.

The top's registers are then matched to the registers inside the slices, whose
insertion the slice's timing view gives as its earliest and latest clock tree path.
The target is the arrival at the slice pin plus the mean of the two at the pin's slew.
Strong buffers go in at the spine buffer, on the register side where the registers come
early and on the slice side where they come late, until the two agree within half a
buffer by the placement estimate.

Attempts
--------

The first tree built only the register taps (``-clk_nets``). The tree builder then
leaves the nets behind clock gates as they are, and one gate of the distributor drove
five flops spread along the spine with a slew of 562 ps (CTS-0915). The tree of the
taps had 83.9 ps of skew. The builder now starts at the ports, passes the kept trunk,
and builds every net below it.

A plain trunk took 370 ps from the port to the slice pins by the placement estimate,
against 300 ps in the budget, because the M5 wires of 93 to 185 um between buffers are
slow. The trunk nets have a rule of double width and spacing on M4 to M7, and the
routed trunk takes 253 to 257 ps.

The first balancing used BUFx4 delay cells, one of them at the west repeater's place.
Their long wires were far off in the placement estimate: in the routed layout the east
half of ``clk`` came 41 ps after the west half (slice pins at 299.8 to 340.7 ps), and
the ``ring_clk`` registers of the top 83 ps before the slices' (290.4 against 373.8 ps),
where the estimate had matched them within 15 ps. The delays are now BUFx12f, beside
their single load or at the driver where they feed both halves.

Routed figures
--------------

Extracted with the platform's rules, on the final slice's views and the top rebuilt
from synthesis on them, with the scan chains and the scan enable tree in place
(``make -f flow/flow.mk clock-report LEVEL=pcc_top STAGE=6_final
STAGE_WIRES=extracted``):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - slice pins (ps)
     - slice registers, mean (ps)
     - top registers (ps)
     - top registers, mean (ps)
   * - ``clk``, slow
     - 259.3 to 267.2
     - 478.1
     - 488.1 to 526.4
     - 500.3
   * - ``clk``, fast
     - 166.2 to 171.7
     - 290.0
     - 295.9 to 321.5
     - 305.6
   * - ``ring_clk``, slow
     - 291.0 to 295.6
     - 393.4
     - 403.2 to 410.4
     - 405.6
   * - ``ring_clk``, fast
     - 187.2 to 191.3
     - 247.7
     - 252.3 to 256.3
     - 253.8

The slice pins of each clock are matched within 7.9 ps (``clk``) and 4.6 ps
(``ring_clk``). The latest register of the design is inside a slice, 530.4 ps after
the ``clk`` port at the slow corner (``u_slice1/clk`` with the slice view's latest
clock tree path), within the 650 ps limit. The top's own ``clk`` registers spread over
38.3 ps, and their mean lies 22.2 ps after that of the slices. The same balance had
left it 3.1 ps before them in the build before the supply grid over the slices was
made denser, which moved only placement and routing.

.. list-table:: Balance of the top's registers against the slices, slow corner, routed
   :header-rows: 1

   * - run
     - ``clk`` offset (ps)
     - ``ring_clk`` offset (ps)
     - slice pin spread, ``clk`` (ps)
   * - BUFx4 delays, one at the west repeater
     - +26.0
     - +20.2
     - 40.9
   * - BUFx4 delays at the spine buffer
     - -0.4
     - -83.4
     - 2.2
   * - BUFx12f delays
     - -0.1
     - +11.8
     - 6.6
   * - same, scan enable tree
     - -12.0
     - +1.6
     - 4.6
   * - same, current RTL and slice views
     - -7.4
     - +7.7
     - 3.1
   * - final slice, top rebuilt on it
     - -3.1
     - +6.7
     - 7.5
   * - same, denser supply grid over the slices
     - +22.2
     - +12.2
     - 7.9

The offset is the top's mean register arrival less that inside the slices. The balance
uses the placement estimate, so its result is only known after routing. Skew across the
hierarchy, flat timing and the shift mode were not measured here.
