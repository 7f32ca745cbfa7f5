Top scan chains and scan enable
===============================

The top has 43 chains. The RTL wires the slices' 40 chains through the top, so chain
5s + k runs from ``scan_in[5s+k]`` through slice s, from its ``scan_in[k]`` to its
``scan_out[k]``, to ``scan_out[5s+k]``. The top's own flops are swapped for scan flops
after the floorplan and stitched by location after the first global placement, with
the chain list ``40 clk 41 clk 42 ring_clk``. The reset synchronizers stay plain flops.

.. list-table:: Chains of the routed top (build/flow/pcc_top/results/scan_chains.json)
   :header-rows: 1

   * - chains
     - clock
     - scan flops
     - inversions
   * - 0 to 39
     - as in the slice
     - inside the slices
     - inside the slices
   * - 40
     - ``clk``
     - 11,318
     - 11,318
   * - 41
     - ``clk``
     - 11,318
     - 11,318
   * - 42
     - ``ring_clk``
     - 224
     - 224

Every flop of the top's chains inverts (SDFH has only QN), so a pattern comes out
inverted after an even or odd number of flops as the report gives.

Scan enable
-----------

``scan_en`` reaches 26,424 loads: the test enables of 22,860 scan flops and 3,556
clock gates, and the pins of the eight slices. ``flow/pcc_top/scan_enable.tcl`` builds
its tree after the last global placement, when the loads have their places. The port's
net is kept from port buffering and repair until then (``flow/pcc_top/scan.tcl``).

.. list-table:: Levels of the enable tree on the finished top
   :header-rows: 1

   * - level
     - cell
     - grouping
     - buffers
   * - 0
     - BUFx6f
     - at most 40 loads in a tile of 20 um
     - 709
   * - 1 and 2
     - BUFx12f
     - at most four buffers in tiles of 40 and 80 um
     - 192 and 60
   * - lines
     - BUFx12f, fixed
     - one repeater every 80 um along each band of rows with loads (south strip at
       y 7.0 um, spine at y 178.2 um), fed at the port's x and passed on outwards
     - 2 and 10
   * - crossing
     - BUFx12f, fixed
     - a repeater on the top row of the south strip and one on the bottom row of the
       spine, which carry the south line to the spine's line across the slice row
     - 2
   * - root
     - BUFx12f, fixed
     - beside the port
     - 1

Each level 2 buffer joins the line of the nearest band. The slices' enable pins lie on
the spine's edges, so a buffer that served only them could stand outside every band: a
first build that required a buffer inside a band left two such buffers open, and the
floorplan check found 12 flops and clock gates without their enable::

    FAIL scan_enable: 12 scan flops or clock gates without their test enable

The script now stops if any load is left open.

.. list-table:: Worst enable pin slew, slow corner (limit 320 ps)
   :header-rows: 1

   * - tree
     - wires
     - worst slew (ps)
     - at
   * - repair's buffering, then three levels of at most 40 by location
     - sign-off extraction
     - 2,289
     - ``scan_enable_1_26/A``
   * - at most four a level up to a single root, older synthesis
     - routed, the flow's extraction
     - 387
     - ``scan_enable_4_2/A``
   * - lines of repeaters, tree built before global placement
     - placement estimate
     - 418
     - a leaf's flop (``u_fifo1.entry[603]``), whose loads the placer moved away
   * - built after global placement, crossing from line to line
     - placement estimate
     - 237
     - ``scan_enable_line1_4/A``, at the end of the 171 um crossing
   * - repeaters on both edges of the crossing
     - placement estimate
     - 179
     - ``scan_enable_landing1/A``
   * - same, finished top
     - routed, the flow's extraction
     - 196
     - ``clockgate$_1455/SE``, a leaf; the crossing's end sees 67

Checks of scan
--------------

The floorplan check follows chain 5s + k from ``scan_in[5s+k]`` through buffers to
pin ``scan_in[k]`` of ``u_slice<s>``, goes on from that slice's ``scan_out[k]``, and
expects to reach ``scan_out[5s+k]``. A chain that passes another slice, another
slice chain or no slice fails. On the finished top every chain passes, and so does
the rest of the check::

    PASS scan_enable: 0 scan flops or clock gates without their test enable
    PASS chains: 22860 of 22860 scan flops on chains (0:0, 1:0, ..., 40:11318, 41:11318, 42:224)
    PASS scan_enable_tree: 976 buffers under scan_en, at most 40 loads on one net
    FLOORPLAN CHECK PASS

A copy of that top with pins ``scan_in[2]`` and ``scan_in[3]`` of ``u_slice1`` swapped
fails::

    NOTE chain 7: 0 flops, through u_slice1 chain 3, 0 inversions outside the slices, ends at scan_out[8]
    FAIL chains: ... chain 7 ends at 'scan_out[8]' after 0 flops; chain 7 passes u_slice1 chain 3; ...
    FLOORPLAN CHECK FAIL (1)

The check passes on the finished slice as before (13,389 flops on chains 0 to 4).

The shift simulation (``bash scripts/scan_shift.sh pcc_top``) shifts all 43 chains of
the finished top's netlist, with the finished slice's netlist in each slice, and
compares every bit::

    chain 40 on clk: 11318 flops, 11318 inversions, 256 bits compared, 0 wrong
    chain 42 on ring_clk: 224 flops, 224 inversions, 11350 bits compared, 0 wrong
    SCAN PASS: 43 chains, 11574 shifts

Timing of the enable is not checked, because both modes hold it constant.
