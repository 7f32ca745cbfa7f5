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

After the first routed run the floorplan check found 291 scan flops and clock gates
whose test enable it could not trace to ``scan_en``::

    FAIL scan_enable: 291 scan flops or clock gates without their test enable
    PASS scan_enable_tree: 1691 buffers under scan_en, at most 48 loads on one net

Repair had buffered the enable of 26,426 loads into a tree 35 buffers deep, below the
depth of 32 to which the check follows a net. ``flow/pcc_top/scan.tcl`` now builds the
tree by location right after the chains are stitched: groups of at most 40 loads in
tiles of 20 um, their buffers grouped again in tiles of 80 um, and a root buffer beside
the port. The tree is kept as built.

.. list-table::
   :header-rows: 1

   * - run
     - buffers under ``scan_en``
     - levels
     - most loads on a net
     - check
   * - repair's buffering
     - 1,691
     - up to 35
     - 48
     - scan_enable fails (291)
   * - tree by location
     - 748
     - 3
     - 40
     - scan_enable passes

The floorplan check still fails its ``chains`` item at the top, because it traces
chains 0 to 39 through buffers and scan flops only and stops at the slices' pins. The
shift simulation through all 43 chains has not been run on the top.
