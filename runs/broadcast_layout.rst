Broadcast pair phase, first layout
==================================

The RTL of the fourth pair-phase change, frozen at daff8cc, was taken through
the layout flow at full size in the outlines that its placement gives (plan,
"Floorplan"). Synthesis gave 82,138 cells, 17,107 registers and 17,238 um2 of
cell area, against 60,287, 13,407 and 13,933 for release 1.0.

Placement of the pair stream first missed setup by 141.9 ps (total -47,438
ps over about 1,100 endpoints), mostly on the path from a held group's count
through the fit check into the request queue, and on the lookup's slot ring.
A group stage between the grouping and the queue, registered union requests, an
output buffer of two at the lookup and narrower lane ranges took the slice to
+8.8 ps at placement in the release outline at 77% utilization, where runs of
nearly the same RTL spread from -63.6 to +12.2 ps. In the new outline, at 62%,
placement met setup with +13.84 ps.

.. list-table:: Slack of the slice (ps, setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - outline
     - setup
     - hold
   * - placement
     - 173.34 x 145.26 um, 77%
     - +8.81
     - -6.3
   * - placement
     - 188.784 x 166.59 um, 60%
     - +17.72
     - -6.28
   * - placement
     - 188.784 x 162.0 um, 62%
     - +13.84
     - -6.07
   * - routed (6_final)
     - 188.784 x 162.0 um
     - -3.58
     - +9.21

The routed slice misses setup at one endpoint, the enable of the root clock
gate (``u_root_gate.u_icg/ENA``, required 827.00 ps, arrival 830.58 ps), and
meets everywhere else. The routed top in 815.184 x 390.42 um has +56.50 ps of
setup and +10.17 ps of hold.

The floorplan check first counted 3,509 scan flops without their test enable.
Repair had put clock-class inverters (``CKINVDCx16``, ``CKINVDCx20``) into the
scan enable's tree of the larger slice, and the check followed only inverters
named ``INV``. It now follows both kinds, and passes.

Closure of the slice
--------------------

The enable of the root clock gate is reached from ``in_valid`` in the cycle of
the beat. The gate is clocked at the root of the gated tree, ahead of the
registers by the tree's whole insertion delay, while the port's budget counts
from the registers' mean arrival. With LVT clock buffers that difference was
about 260 ps at SS:

.. code-block:: text

   314.2   clock network delay (propagated)      mean arrival, input delay reference
   458.1   input external delay                  55% of the period
   830.6   u_root_gate.u_icg/ENA                 arrival
    55.0   clock network delay (propagated)      at u_root_gate.u_icg/CLK
   827.0   data required time                    slack -3.6 ps

A budget of 50% for this port alone was tried first. The top drives it
straight from its ingress register in about 140 ps, but the sign-off limits
hold every slice input to at least 0.4582 ns (55%), so the whole run failed
its ``sdc`` check on ``in_valid``, and the change was withdrawn. The tree is
now built of SLVT buffers (``BUFx12f``, ``BUFx8``, ``BUFx4``), which took the
mean arrival to 273.1 ps, and the enable meets with +31.1 ps.

The routed slice also missed setup by up to 12.1 ps on read paths of one
parent memory. Its clock buffer, a ``BUFx4`` driving the memory's clock pin,
clocked it 87 ps after the union registers that it reads into, while its
write paths had 23.4 ps in hand. A scripted timing ECO on the routed and
filled database (``flow/common/timing_eco.tcl``, stage ``5_4_timing_eco``) now
sizes each memory's clock buffer for the best of its worst read, write and
hold slack, then repairs what is left, legalizing only new and resized cells
and rerouting only their nets.

.. list-table:: Routed slice, flow extraction (ps, setup at SS, hold at FF)
   :header-rows: 1

   * - layout
     - root gate enable
     - setup
     - hold
   * - LVT tree, first routed layout
     - -3.6
     - -3.6
     - +9.2
   * - LVT tree, ``in_valid`` at 50% (withdrawn), before the ECO
     - +24.4
     - -12.1
     - +9.8
   * - same, after the ECO
     - +24.4
     - +7.0
     - +9.7
   * - SLVT tree, ``in_valid`` at 55%, after the ECO
     - +31.1
     - +15.9
     - +8.9

The top, rebuilt on the views of the last slice, has +53.3 ps of setup and
+9.7 ps of hold in the flow's extraction.

Closure of the top across the levels
------------------------------------

The report scripts' flat timing of the top with eight slices, read on the
first whole runs' netlists and parasitics, missed in two places that neither
level shows alone:

- The raw reset ``rst_n`` reached the test-mode reset gates of the far slices
  (3 and 7) 114 ps late against its bound of one cycle, because the top used
  the whole cycle up to the slice pins and each slice the whole cycle inside.
  The top now keeps 55% of it up to the slice pins (``set_max_delay 458``).
- Hold from the input FIFOs into the slices' input registers missed by up to
  12.6 ps at FF. The slices' trees had become SLVT while the top's register
  taps stayed LVT, so the two trees scaled differently from SS to FF. The
  top's tree is now SLVT too, and the top repairs hold to 20 ps, since flat
  timing still read those paths about 8 ps worse than the top with the
  slices' views.

.. list-table:: Flat timing, func mode (ps)
   :header-rows: 1

   * - top layout
     - setup at SS
     - hold at FF
     - top cells
   * - LVT tree, hold margin 10, sign-off extraction
     - -114.0
     - -12.6
     - 68,451
   * - SLVT tree, hold margin 10, flow extraction
     - +15.8
     - -1.2
     - 69,674
   * - SLVT tree, hold margin 20, flow extraction
     - +15.8
     - +0.8
     - 77,785
   * - SLVT tree, hold margin 20, sign-off extraction
     - +24.5
     - -2.9
     - 77,785

A hold margin of 30 ps with the LVT tree added 17,000 buffers and was
withdrawn. On the last top's whole run, flat timing still misses hold at FF
by 2.9 ps (23.2 ps in all) from the FIFOs into slices 7, 3 and 6, and in
shift mode the removal of the raw ring reset at the ring reset synchronizers
of slices 2 and 6 by 5.2 ps. Both stay open. The clock from the ``clk`` port
meets its targets there: 545.7 ps of insertion, 107.5 ps of skew over every
register and slice pins within 5.3 ps at SS.

The cause of both misses was found later in the slice's timing views. The
view sessions extracted the routed slice but never passed the result to the
timer, which takes extracted parasitics only with ``-for_timing``, so every
view was written from unloaded wires. The slice's clock tree then read about
45 ps early at FF and about 65 ps early at SS. The top balanced its registers to
those early slice registers and repaired hold against them, while flat timing
and the sign-off command see the wires. On the register ``in_beat_q[116]`` of
slice 7 the clock arrives inside the slice after 124.6 ps without wires and
after 171.4 ps with them, against 171.2 ps in the sign-off command's
parasitics. The top read that path's hold with 42.9 ps to spare where flat
timing found -2.9 ps.

.. list-table:: Fast timing view of the slice before and after the fix, ps over the table's slews
   :header-rows: 1

   * - view arc
     - without wires
     - with wires
   * - earliest clock tree path
     - 101.8 to 143.0
     - 140.8 to 186.2
   * - hold on ``in_point[116]``
     - 36.4 to 94.2
     - 83.4 to 142.6

The views are now written with ``-for_timing`` (``flow/common/write_views.tcl``).
With them the top adds 3 delay buffers ahead of its register tap on ``clk``
and 10 on ``ring_clk``, and the 20 ps hold margin is no longer needed. Two top
layouts were built from the new views, and flat timing was read with both
levels' parasitics extracted from the finished layouts
(``make report-levels report-flat-timing report-clock-skew REPORT_FROM=levels``).

.. list-table:: Flat timing and clock from the port with the new views (ps)
   :header-rows: 1

   * - top layout
     - setup at SS
     - hold at FF, func
     - hold at FF, shift
     - skew over every register
     - top cells
   * - hold margin 20
     - +15.8
     - +8.9
     - +8.9
     - 41.9
     - 77,772
   * - hold margin 10
     - +15.8
     - +7.7
     - +6.9
     - 41.3
     - 68,804

The top keeps the hold margin of 10 ps, as the slice does.

Late-rule ECO on the new slice
------------------------------

The ECO stage (``flow/pcc_slice/eco.tcl``) finds the link stage's nets in the
routed netlist by simulating it against the link signals that the union
unit's RTL forms from the same registers (``flow/pcc_slice/eco_nets.py``). On
the new slice three things differed from release 1.0:

- Repair had copied the old link select, once in each polarity
  (``_066090_`` and its inverse ``net10284``). Both copies' loads now move to
  the new rule, the inverted ones through an inverter.
- Six of the ten bits of each root's size exist in one polarity only. The
  stage adds the inverse.
- Synthesis had folded the old compare into the link muxes (link child,
  parent and child size), using a root's top bits where the old select was
  certain. Rewiring the select alone left 70 points unequal in the proof
  (``fresh_root``, ``flight_root``). Each of the 28 mux outputs is now driven
  by a new mux on the new select, and its old driver is left without a load.

.. list-table:: Late-rule ECO on the routed slice
   :header-rows: 1

   * - item
     - result
   * - cells added, resized, moved
     - 81, 73, 5 of 100,593 (0.08%, 0.07%, 0.005%)
   * - routed slack (flow extraction)
     - +17.49 ps setup at SS, +8.92 ps hold at FF
   * - equivalence with the patched RTL
     - equivalent (``make -f flow/flow.mk eco-equivalence LEVEL=pcc_slice``)

The patched RTL fails the slice bench's ``chains`` run at seed 1: 18 points
of tiles ``stars1_1`` and ``stars1_3`` carry roots 118 and 336, neither of
which has a close point with a higher number, so the size rule cannot make
them roots by the interface specification's reading. A probe on the union
unit's ports and link stage (seed 1, tile ``stars1_1``) shows how it happens.

.. list-table:: Links on root 118, late-rule slice, chains run, seed 1
   :header-rows: 1

   * - time (ns)
     - event
   * - 112,826
     - request (118, 114) accepted
   * - 112,827
     - request (119, 118) accepted
   * - 112,831
     - link of (119, 118) first: sizes 1 and 1, root 118 by the lower index
   * - 112,831
     - link of (118, 114): sizes 2 and 1, root 118

The pair stream reads a lane whose root it has just asked to join the home's
root as already joined: the request's take, the group stage's take and the
commit all write the home's root into the held roots before the union unit
has linked them. Point 114 is close to 119, so the next home sends (119, 118),
with 118 standing for the set of 114 that it has not yet joined. The union
unit finishes that request's finds first and links it ahead of the older one.
The two links join sets that share no close pair at that moment, and the
tie goes to 118. Under the base rule the order of links does not change the
root, so the base revision is unaffected. Under the size rule the same
mechanism can also let two smaller clusters, each close only to a larger
one, join each other first and take the root from it.

The fault lies in the pair stream's shortcut, not in the ECO, which proves
equal to the patched RTL. Two fixes are possible, and neither is built. The
union unit can hold a request back while an older one that names the same
node is still finding, which changes its issue rule and needs the protocol
model again. The pair stream can stop reading a requested lane as joined in
the late-rule revision, which sends more requests to the union unit and is
no longer an ECO of the size that the late change allows. The failing run
stays in the late-rule bench and is listed as
``pcc_slice_eco:bench:run/test=chains``.

Three changes to the pair stream and one to the union unit were then tried
on a copy of the late-rule RTL, each simulated on the slice bench (the
simulator, ``chains`` at seeds 1 to 12 and ``workload`` at seeds 1 to 8). Each
makes every link join the sets of a close pair as they stand at that moment,
and each passes every ``chains`` seed. None both fits the ECO and keeps the
interval of 5,000 cycles.

.. list-table:: Late-rule fix attempts (RTL, not built)
   :header-rows: 1

   * - change
     - ``chains``, seeds 1 to 12
     - ``FIGURE tile_cycles``, seeds 1 to 8
     - registers added
   * - as built
     - fails at seeds 2, 6, 8, 10 and 12
     - 4,559 to 4,866
     - none
   * - A: held roots follow only the union's reports, no take
     - passes
     - 8,141 to 8,576
     - none
   * - B: takes kept for skips and queue drops, requests carry the points'
       own nodes, which follow the reports
     - passes
     - 5,469 to 5,905
     - 306 (group and queue copies)
   * - C: B, with a 16-entry table of accepted requests, so that a report
       also moves the roots that stood in for its nodes
     - passes
     - 4,958 to 5,461
     - about 920
   * - D: the union unit accepts no request that names a node of a request
       still finding (pair stream as built)
     - passes
     - 5,877 to 6,255
     - none (20 compares of 9 bits on the ready)

A loses the skips that the takes give, so twice as many requests reach the
union unit. B keeps the skips, but the reports then name the points and no
longer the held roots, so held roots go stale and requests rise again (1,292
against 667 on the first workload tile at seed 1, and 2,168 cycles of union
back-pressure against 565, from the accounting probes). C restores most of
that. The late change allows about 100 gates and 6 registers, and the ECO at
most 726 added cells, so B and C are RTL revisions with a layout of their
own, not ECOs. D holds back every request of a group behind the first, because all of them
name the home's root, and the union unit cannot tell a root that stands in for
a lane from one that is the home's own.

A fifth change, in logic that both revisions share, was built later: the
union unit issues in the order of its requests, with a register that keeps a
found context out of the find loop while it waits (run record "Ordered links,
reset budget and pair rate").

The late-rule slice's whole run (a971909, ``--record``) ends SIGNOFF FAIL with
24 checks passed. Its bench and gate-level simulations fail only the
``chains`` run above, and coverage and mutants cannot start because of it.
The ECO's own checks pass.

.. list-table:: Whole run of the late-rule slice
   :header-rows: 1

   * - check
     - result
   * - frozen
     - 6 of 6: 81 cells added, 0 removed, 73 resized, 5 moved, 308 nets rerouted
   * - equiv, slack
     - equivalent; +26.3 ps setup at SS, +8.6 ps hold at FF
   * - ir, power
     - 0.416%; 79.2 mW
   * - drc, lvs
     - 3 of 3, 7 of 7
   * - bench, gatesim
     - ``chains`` fails at RTL, synthesis and layout; every other run passes
   * - ``FIGURE tile_cycles``
     - 4,661

Top run with the new views
--------------------------

The first whole run of the top with the new views (70a85e2) read the slice's
GDS after a rebuild of the slice's finishing stage had rewritten its stream
dates, so that the levels check found no slice run for that file and the
power and IR checks counted the slices without power (15.9 mW in all). The
layout itself was unchanged (the slice's DEF is the same byte for byte). The
GDS that the slice's whole run judged was put back, and the top's whole run
was repeated. Flat timing and the clock from the port, read on the first
run's netlists and parasitics, which the repeat does not change:

.. list-table:: Report scripts on the top with the new views (ps)
   :header-rows: 1

   * - report
     - func
     - shift
   * - setup at SS, flat
     - +24.5
     - +339.2
   * - hold at FF, flat
     - +7.6
     - +7.6
   * - clock from the port at SS
     - insertion 549.0, skew over every register 44.0, slice pins within 4.8
     -

The repeated run (70a85e2, ``--record``) ends SIGNOFF OPEN with 26 checks
passed, and only mutants (24 of 30), levels and the outline goal open. Setup
is +44.0 ps at SS and hold +7.6 ps at FF, power 651.2 mW with each slice at
the 79.4 mW of its own run, and the static drop 0.98% on VDD and 1.04% on VSS
(limit 1.4%). The idle power script reads 7.2% of busy at the top and 3.2%
in the slice.
