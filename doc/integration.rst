Integration notes
=================

Merganser-PCC is delivered as ``pcc_top``, a hard block of two levels. The
slice, ``pcc_slice``, is hardened once and placed eight times inside the top,
in two rows of four with the north row mirrored in y so that both rows face
the spine between them. The top holds the distributor, the eight input FIFOs,
the collector, the ring's entry and exit, and the reset synchronizers of its
own logic. The chip sees only the ports of ``pcc_top``, which the interface
specification lists. These notes cover what the chip integrator must know
beyond those ports. Items marked open are not yet built or not yet measured
in this repository.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - signal layers
     - supply layers
     - contents
   * - ``pcc_slice``
     - 188.784 x 162.0
     - M2 to M6
     - M1, M2 rails, M5 and M6 straps, pins on M6
     - 12 macros, one root clock gate, its own reset synchronizers
   * - ``pcc_top``
     - 815.184 x 390.42
     - M2 to M7 (M7 over the slices)
     - M1, M2 rails and M5 straps in the spine, M8 and M9 straps over the
       die, pins on M9
     - 8 slices, spine logic, no macros

Slice channels are 12 um wide and hold no cells. The spine is about 40 um
high. Ingress pins are on the west edge and egress pins on the east edge, both
at the spine's height on M4. Ring, scan, clocks and resets are on the south
edge on M5.

Slice views
-----------

The flow writes the slice's views for the top from the finished database:
an abstract LEF and Liberty timing models at the slow, fast and typical
corners, with propagated clocks and extracted wires. Each corner is written
in a session of its own, because with several corners loaded the fast model
would take the slow clock-to-output and hide hold misses at the top. The
models are written from constraints without a driving cell on the inputs, so
that the clock port's driver is not counted into every arc. Figures that rest
on the macros' typical-only models are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - reaches
   * - ``clk``
     - 1.2 GHz (833 ps)
     - 100 MHz
     - every slice's clock pin at the middle of its north edge, and the top's
       spine logic
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - the ring nodes of the top and the slices

In shift mode each clock comes from its own port. Insertion delay is budgeted
at 300 ps from the top port to a slice clock pin and 300 ps from the slice pin
to its registers, with the top's own registers matched to the slices, and is
at most 650 ps in all. Skew is at most 120 ps across the hierarchy, of which
40 ps inside a slice and 20 ps between slice clock pins. Each slice gates its
own ``clk`` at its root with an ICG cell whose test enable is ``scan_en`` or
``test_mode``. The gate is controlled on the ungated clock by the slice's wake
logic and is open during reset. Insertion and skew across the hierarchy are
measured on the finished layouts by the report scripts, and their figures are
in the record "Figures across the levels" (``runs/reports.rst``).

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. The top
synchronizes them for its own logic and passes them raw to every slice, which
synchronizes them again. The raw reset nets are bounded to one ``clk`` period
(833 ps) from the port with ``set_max_delay``, so that every synchronizer sees
a reset edge within one cycle of the others. The top takes 458 ps of it up to
the slice pins, and the slice's own SDC bounds the rest, 375 ps from its pins.
A slice that is hardened again must keep that bound. In ``test_mode`` the
synchronizers are bypassed and the raw resets act as timed inputs.

Each reset must stay low for at least 80 ns with both clocks running. After
``rst_n`` rises, ``s_axis_tready`` and every bit of ``s_axis_dest_ready`` stay
low while every slice initializes its union memories. The interface
specification, Resets, gives the cycle in which they rise and the effect of
each reset on traffic and on the ring.

Front end
---------

The front end sees ``s_axis_tready`` and ``s_axis_dest_ready``, one registered
bit for each sensor. A bit that is high allows one beat for its sensor in the
next cycle, and that beat is accepted in the cycle in which it is presented,
so the front end can register its choice of sensor. It may interleave the
beats of tiles for different sensors, as long as each sensor's beats stay in
order and each tile ends with ``s_axis_tlast`` on its own ``s_axis_tdest``.
While a slice sorts and pairs a tile, the first beats of that sensor's next
tile (up to 14) wait beside the slice, and the bit then falls, so the front
end serves the other sensors instead of holding the bus.

The choice among the sensors whose bits are high is the front end's, and it
matters when several slices come free within one ingest. In the top model,
serving first the tile that has the most beats sent kept the first slice at its
full rate, while a front end that went on in rotation whenever a bit fell
shared the bus among the free slices, stretched their ingests and did worse
than whole tiles in rotation. The plan gives the figures under "Ingress
credits".

A front end that ignores the bits and sends whole tiles in rotation over the
sensors works as before at the throughput of that order. A beat sent while its
bit is low is accepted and no point is lost, but it can hold every beat behind
it until its slice drains, and the bits promise nothing until that sensor's
bit has been high again.

Slice links
-----------

Every slice port is registered inside the slice, and the top registers it
again on its side, so the ready signals of the point and label links reach the
sender two cycles late. The transfer rule of these links and the buffers
behind them are given in the interface specification, Slice ports. The
distributor uses the slices' ready only to hold ``s_axis_tready`` and
``s_axis_dest_ready`` low after reset until every slice has raised it once.
For flow control it keeps eight credits for the eight-beat input FIFO beside
each slice, which covers the round trip to the far column.

Register ring
-------------

The ring enters at ``ring_in_*``, passes the top's node, slices 0, 1, 2 and 3
in the south row from west to east, slices 7, 6, 5 and 4 in the north row from
east to west, and leaves through the top at ``ring_out_*``. Each node adds one
``ring_clk`` cycle. Crossings between ``ring_clk`` and ``clk`` inside each
node are four-phase handshakes with two-flop synchronizers and held data,
bounded by ``set_max_delay`` of 833 ps in both directions, with hold false
paths.

Scan
----

Scan is full: every flop except the synchronizer stages is a scan flop. The
top has 43 chains, each from a ``scan_in`` bit to the ``scan_out`` bit of the
same number.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - clock
   * - ``5s`` to ``5s+3``
     - slice ``s``
     - ``clk``
   * - ``5s+4``
     - slice ``s``
     - ``ring_clk``
   * - 40, 41
     - top
     - ``clk``
   * - 42
     - top
     - ``ring_clk``

No chain mixes clocks or ends on a synchronizer's first stage. The RTL ties
``scan_out`` low. The flow turns plain flops into scan flops after the
floorplan and stitches the chains by location after the first global
placement, and the last flop of each chain then drives its ``scan_out``. The
scan flop has only an inverted output, so every link inverts and a chain
inverts as many times as it has flops. The flow writes the chains, in shift
order, to ``scan_chains.json`` beside the level's netlist, and
``make scan-shift`` flushes a random pattern through every chain of each
level's netlist against that report.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
   * - slice, 0 to 3 (``clk``)
     - 3,303 or 3,304 each
   * - slice, 4 (``ring_clk``)
     - 175
   * - top, 40 and 41 (``clk``)
     - 11,318 each
   * - top, 42 (``ring_clk``)
     - 224

The chain lengths follow the layout and move with each rebuild. ``scan_en``
reaches the scan flops and clock gates through a buffer tree built by
location.

Power
-----

The slice's supply pins are its M6 straps, 0.288 um wide at a 5.4 um pitch.
Over the slices the top places VDD and VSS straps of 0.608 um on M7,
alternating at a 2.176 um pitch, which join the slices' M6 pins through V6 and
the top's M8 straps through V7. M8 carries pairs of 1.6 um straps at a 20 um
pitch and, in the gaps that the slice edges leave, a single 0.8 um strap of
each net, so that no point of a slice pin is more than 7.4 um of M7 from M8 of
its net. M9 straps of 0.8 um every 5 um run over the whole die and are the
supply pins. The top's own rows in the spine get M1 and M2 rails and M5
straps, joined to M8 by via stacks of two rows of cuts, which keeps every
supply shape within the M6 and M7 width limits.

Static IR drop is limited to 2% per rail and shared between the levels,
because their drops add: 0.6% inside a slice and 1.4% at the top. The figures
below are the sign-off command's, with the supply fed over the M9 pins and
each slice drawing the 79.4 mW of its own workload run. Each macro is counted
at what its Liberty states, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - static drop
     - run
   * - ``pcc_slice``
     - 0.34%
     - whole sign-off run of the slice
   * - ``pcc_top``, slices loaded
     - 1.04%
     - whole sign-off run of the top

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - core period
     - 833 ps at SS, 0.63 V, 100 C with 5% OCV and 25 ps setup uncertainty;
       hold at FF with 8 ps
   * - ``s_axis_*`` (``s_axis_tready`` and ``s_axis_dest_ready`` too)
     - 330 ps outside the top
   * - ``m_axis_*`` (``m_axis_tready`` too)
     - 415 ps outside the top
   * - ``ring_in_*``, ``ring_out_*`` of the top
     - 4.5 ns outside the top
   * - slice core ports
     - 55% of 833 ps on the top's side, 45% inside the slice
   * - slice ring ports
     - 55% of 10 ns on the top's side
   * - every port in shift mode
     - 4 ns outside the top; 55% of 10 ns on the top's side of a slice port

Revisions
---------

Two revisions are delivered. They have the same ports, registers, timing
budgets, outlines, supply grid and scan chains, and differ only in the union
unit's link rule, so one replaces the other in the same place of the chip.

.. list-table::
   :header-rows: 1

   * - revision
     - root of a cluster
     - databases and views
   * - base
     - its lowest-numbered point
     - ``build/flow/pcc_slice``, ``build/flow/pcc_top``
   * - late rule
     - a point of the larger cluster at each join, the lower index on ties,
       so that labels stay stable for the tracker
     - ``build/flow/pcc_slice_eco``, ``build/flow/pcc_top_eco``

The late rule is an ECO of the routed slice. It adds 90 cells, resizes 105 and
moves 12, adds no flop and leaves the clock tree unchanged. The top keeps its
database and takes the ECO slice's views and GDS. The base revision is the
one to integrate until the tracker's owner accepts the label change, and the
interface specification gives the labels that each revision returns. The
sign-off state of each revision is in the README.

Integrator's duties
-------------------

- Hold ``test_mode`` and ``scan_en`` low in functional operation. The
  functional constraints set both to zero by case analysis.
- Drive ``clk`` and ``ring_clk`` as separate, asynchronous clocks and keep
  both running through every reset.
- Hold each reset low for at least 80 ns and route the raw resets to the
  block's ports without synchronizing them.
- Clock the front end and the tracker from the same distribution as the
  block, with their registers within 120 ps of the block's mean clock
  arrival, because the port budgets count from that arrival and not from the
  ``clk`` port.
- Where full throughput is needed, present beats as the ingress contract of
  the interface specification allows them through ``s_axis_dest_ready``,
  interleaving the tiles of different sensors.
- Constrain the block with ``constraints/pcc_top_func.sdc`` and
  ``constraints/pcc_top_shift.sdc``, which include the port budgets above.
  Their timing exceptions are the bounds on the raw resets and on the crossings
  between the clocks, and a false path to ``scan_out`` in functional mode,
  because the chains are only read in shift mode.
- Route no chip signals over the block, which uses M1 to M7 for signals and
  M8 and M9 for its grid, and connect supply only to the M9 pins.

Hand-off
--------

``make handoff`` gathers the views of each level in
``build/flow/LEVEL/handoff/``: GDS, abstract LEF, Liberty and SPEF at the
slow, fast and typical corners, the final netlist, and the SDC of each mode
(``LEVEL_func.sdc``, ``LEVEL_shift.sdc`` and ``pcc_common.sdc``, and
``pcc_top_flat.sdc`` for flat timing of the top with its slices). The Liberty
views are written from the finished layout with extracted wires, one corner a
session, from constraints without a driving cell, and the top's view of each
corner reads the slice's view of the same corner. The top's GDS holds the
slices' GDS merged in, with the memories as empty cells, as the kit has no
layout for them. ``make signoff`` rebuilds both levels and runs every check
of the sign-off command on each.

The figures of clock insertion and skew across the hierarchy, flat timing,
utilization, SLVT share and idle power are in the record "Figures across the
levels" (``runs/reports.rst``), and IR drop in each level's sign-off record.
