Ingress credits by sensor
=========================

Specification, Top
------------------

Ingress credits by sensor
~~~~~~~~~~~~~~~~~~~~~~~~~

The top tells the front end, for each sensor, whether a beat for that sensor
will be accepted, and the front end sends beats only where it will. The output
``s_axis_dest_ready[7:0]`` holds one bit for each sensor. The distributor
already keeps a credit for each free entry of each input FIFO. Bit s is
computed from that count less the beats for sensor s that ``s_axis`` has
accepted and the distributor has not yet sent (at most two, in the input
register and its spare). A bit allows a beat in the next cycle, so the
front end can register its choice. The bit cannot see that beat when it is
updated, so while the bit is high one credit is held back for it:

.. list-table::
   :header-rows: 1

   * - bit s in cycle t
     - bit s in cycle t + 1 is high when, after the transfers of cycle t
   * - low
     - credits of FIFO s less the input stage's beats for s is at least 1
   * - high
     - credits of FIFO s less the input stage's beats for s is at least 2

Both terms exist already, so the bits need no counter of their own. Like
``s_axis_tready``, every bit is low during a core reset and until every slice
has raised ``in_ready`` once after it.

The bits do not say whether a slice is free, and they need not. A slice that
is busy with sort or pairs takes no points, but its input FIFO and its input
buffer still take the first beats of its next tile, up to 14 (8 and 6), and
only then does its bit fall. The front end then serves other sensors. When the
slice returns to idle it starts on the 14 beats at once, and its credits come
back while it ingests them. No slice port changes, and the FIFO depth and the
credit loop stay as they are.

The cause of the change is the wait described under the cycle budget. Under
the release contract a beat for a slice that cannot take it holds every beat
behind it, so a slice whose tile ends early waits for the tiles ahead of it
in the rotation (503 cycles before slice 2's second tile in the release run).
The slice output planned for this under the planned change is withdrawn.

A beat's credit counts in the bit 2c + 6 cycles after the beat was accepted,
c being the slice's column (slice mod 4), and the beat that the bit then allows
arrives one cycle later. With one credit held back, the far column has 7
credits for a loop of 13 cycles, 0.54 beats a cycle, just above the 0.5 at
which a slice ingests full beats. A lone slice in every column takes a tile of
128 beats in 261 cycles in the model, as under the release contract. Beats of
two points or fewer, which a slice takes at one a cycle, reach the far column
at 0.54 beats a cycle instead of 0.73 (8 credits in a loop of 11 cycles from
send to send). If the accepted beat had to be registered before it reaches the
bits, a second credit would be held back and the far column would fall to 6
credits in 14 cycles, 0.43 beats a cycle, below a slice's rate. These
three rates are derived from the pipeline and were not run in the model.

The choice among the sensors whose bits are high is the front end's. It
matters, because several slices often come free within one ingest. A front
end that leaves a sensor whenever its bit falls and goes on in rotation shares
the bus evenly among them, so each of their ingests is stretched, to 1,010
cycles when all eight start together. The slices then stay in step, and their
label tiles queue at the collector. Serving the tile with the most beats
sent keeps the first slice at its full rate and gives the rest of the bus to
the next. The interface specification leaves the choice free and the figures
below use both.

Model figures
~~~~~~~~~~~~~

The top model (``model/pcc_top_ref.sv``, run by ``model/run_top.sh``) follows
the distributor, the broadcast bus, the credit return, the input FIFOs, each
slice's port register, input buffer and ingest register by register. Each
slice's own phases after ingest come from the slice reference model in the
release configuration (``+buffers=2 +requesthints +sortbuilt``). The label
walks take a fixed 345 cycles (300 to 390 in the RTL), and the collector
grants whole tiles in round robin at a beat every two cycles. The workload is
the top testbench's, six tiles for each sensor, all queued at the start. Each
interval is taken between the last label beats of two tiles at ``m_axis``, as
the top testbench takes ``tile_cycles``, and the figure is the largest over
the slices and the tiles after the first.

.. list-table::
   :header-rows: 1

   * - seed
     - largest own time
     - release contract (longest wait)
     - credits, rotation
     - credits, most beats sent
   * - 1
     - 6,556
     - 6,855 (774)
     - 6,884
     - 6,553
   * - 2
     - 6,583
     - 6,970 (703)
     - 6,746
     - 6,587
   * - 3
     - 6,429
     - 6,893 (812)
     - 6,491
     - 6,433
   * - 4
     - 6,523
     - 6,790 (753)
     - 6,707
     - 6,668
   * - 5
     - 6,484
     - 7,107 (739)
     - 6,557
     - 6,678
   * - 6
     - 6,400
     - 6,646 (373)
     - 6,635
     - 6,466
   * - 7
     - 6,400
     - 7,098 (719)
     - 6,581
     - 6,520
   * - 8
     - 6,562
     - 6,566 (673)
     - 6,969
     - 6,491

The top's own share of an interval is the interval less the tile's own time.
Its largest value over a seed is 377 to 816 cycles under the release contract,
173 to 744 with credits in rotation and 116 to 308 with credits and the tile
with the most beats sent. The mean interval falls from 6,050 to 6,224 cycles
to 5,955 to 6,048, against mean own times of 5,947 to 6,033. With two tiles a
sensor, as in the top testbench, the second tiles take 6,200 to 7,098 cycles
under the release contract and 6,105 to 6,668 with credits and the most beats
sent.

Under the release contract the model's waits before the second tiles are 0
to 812 cycles, against 0 to 680 in the release run, and its own times for the
workload tiles are 5,519 to 6,583 cycles, against 5,790 to 6,672 for the
first tiles in the release run. The slice model's pair phase runs 6% to 9%
short of the RTL's on such blocks, so the figures are estimates and must be
confirmed by the top testbench.

With credits the waits for a first beat disappear. What remains of the top's
share is mostly the collector. A tile whose labels are ready while another
slice's tile holds the collector waits up to 379 cycles after the tiles
ahead of it (858 cycles from hand-off to the last label against 479 without a
wait), because each tile holds the collector for 128 cycles. In a run with 30% of the tiles replaced by empty
tiles and tiles of one to four points, no beat presented against a high bit
waits. Without the held-back credit, beats presented against a high bit wait
in 26,869 to 78,478 cycles of a run, and the intervals grow to several times
the own time.

Cost
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - cost
   * - flops
     - 8, the bits
   * - logic
     - for each sensor, a compare of the two input-stage destinations and a
       4-bit subtract and compare, about 150 cells
   * - outputs
     - ``s_axis_dest_ready[7:0]`` on the west edge beside ``s_axis_tready``,
       with its budget of 330 ps
   * - slices, FIFOs, credits
     - none

Interface specification
-----------------------

Top ports, new row
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``s_axis_dest_ready``
     - out
     - 8
     - ``clk``
     - bit s high: a beat for sensor s in the next cycle will be accepted

Tiles and the ingress contract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile is the sequence of beats for one sensor up to and including the beat
with ``s_axis_tlast``. It carries at most 512 points. The points are numbered
0 upwards in the order in which they arrive, lowest beat position first, and
absent points take no number. Points after the 512th of a tile are dropped and
counted in the slice's ``STATUS`` register. An empty tile is one beat with no
point kept and ``s_axis_tlast`` set.

Beats of different sensors may be interleaved in any order, and the beats of
each sensor keep their order. For full throughput the front end presents a
beat for sensor s only in a cycle that follows a cycle in which bit s of
``s_axis_dest_ready`` is high. Each such beat is accepted in the cycle in
which it is presented, so ``s_axis_tready`` stays high and a slice that is
still working on a tile never holds the beats of other sensors. The choice
among the sensors whose bits are high is free.

The top counts, for each sensor, the credits of its input FIFO less the beats
for that sensor that ``s_axis`` has accepted and that have not yet been sent
to the FIFO. Bit s is high in cycle t + 1 when this count after cycle t is at
least 2, or at least 1 while bit s is low in cycle t. Seen at the ports:

- A beat for sensor s presented in the cycle after bit s is high is accepted
  in that cycle, as long as every beat since the end of the last core reset
  was presented so.
- From a sensor with no beat in flight, bit s allows a beat in every cycle
  until the credits of its FIFO are spent, so the first eight beats of a tile
  can be sent in eight successive cycles.
- A slice takes points only while it is ingesting. While slice s is busy with
  a tile after its ingest, bit s allows at most 14 beats of its next tile, and
  it stays low from then on until the slice starts that tile.
- The credit of a beat comes back when the FIFO passes the beat to its
  slice, and counts in bit s at the earliest 2c + 6 cycles after the beat was
  accepted (c = s mod 4). A front end that sends whenever a bit allows keeps
  an ingesting slice at its rate of 0.5 beats a cycle.
- Tiles of one beat and empty tiles take one credit like any beat, and the
  next tile of the same sensor may follow at once.
- A slice that sleeps keeps its bit as when awake, and the first beat wakes
  it in its own cycle.

A beat presented while its bit was low is still taken under ``s_axis_tready``
and no point is lost, but it may wait until its slice drains and holds every
beat behind it. After such a beat, the bits promise nothing until it has been
accepted. A front end that ignores ``s_axis_dest_ready`` and sends whole tiles
in a fixed rotation over the sensors therefore works, at the throughput of
that order.

In shift mode (``scan_en`` high) the bits carry scan data like every output
of the top's chains, and no beat may be sent.

Resets, amended sentence
~~~~~~~~~~~~~~~~~~~~~~~~

Ready outputs fall within two ``clk`` cycles of ``rst_n`` falling. While the
core is in reset, and until each slice has initialized its union memories
(256 cycles after the reset ends), ``s_axis_tready``, every bit of
``s_axis_dest_ready`` and the slices' ``in_ready`` are low. A beat that is
valid while ``s_axis_tready`` is low stays valid under the AXI4-Stream rules,
is accepted once ``s_axis_tready`` rises, and then takes a credit like any
other beat.
