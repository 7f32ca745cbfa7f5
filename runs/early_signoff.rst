Early sign-off of both levels
=============================

The early run of the sign-off command holds each level's constraints to the locked
limits on the placed DEF, with ideal clocks and no parasitics. It was run on the placed
slice and the placed top.

Slice. The first run failed the sdc check in both modes: the slice's configuration has
no port entries, so none of its budgets was accepted::

    fail input_delay/func: in_keep[0], in_keep[1], in_keep[2] and 196 more: no [[timing.port]]
      gives input_ns (the SDC has [0, 0.4582] ns as written at SS)

With entries for the slice's ports in a copy of the configuration (ring ports at 5.5 ns
in functional mode, every other port at 0.4582 ns, and every port at 5.5 ns in shift, each
with BUFx2_ASAP7_75t_R and 4 fF) the run ends in SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passed. Those entries belong in the slice's own
configuration.

Top. The first run stopped at the hardened slice, which the configuration did not name::

    error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell
      referenced (pcc_slice) for instance (u_slice0)

With a macro entry that points at the slice's LEF and its three timing views, the next
runs found three faults in the top's constraints, fixed in turn:

.. list-table::
   :header-rows: 1

   * - check
     - report
     - fix
   * - constrained
     - 40 inputs have no set_input_delay: scan_in[0], scan_in[10] ...
     - the scan inputs are held by case analysis in functional mode
   * - sdc
     - scan_in[0] ... no [[timing.port]] gives input_ns
     - no functional budget on the scan inputs
   * - exceptions (note)
     - no path matches: the clk and ring_clk bounds
     - removed: the top's own logic has no crossing

The last top run ends in SIGNOFF PARTIAL with all five early checks passed. The false
path to ``scan_out`` still matches nothing, at both levels, because the chains are not
stitched yet.
