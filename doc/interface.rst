Interface
=========

Merganser-PCC clusters lidar points in eight identical slices, one for each
sensor. Points enter the top on a 256-bit AXI4-Stream, are steered to a slice
by their sensor tag, and leave as one label per point on a 128-bit
AXI4-Stream. Configuration and status travel on a register ring that has its
own clock and passes through every slice. This page gives what can be seen at
the ports of ``pcc_top`` and ``pcc_slice`` and in the registers, fully enough
to verify the design from.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - ingress beat accepted
   * - ``s_axis_dest_ready``
     - out
     - 8
     - ``clk``
     - bit ``s`` high: a beat for sensor ``s`` in the next cycle will be
       accepted; registered, rule under the ingress contract
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - four points, point ``i`` in bits ``64i+47:64i``
   * - ``s_axis_tkeep``
     - in
     - 32
     - ``clk``
     - bit ``8i`` marks point ``i`` as present; a front end sets or clears
       bits ``8i+7:8i`` together
   * - ``s_axis_tdest``
     - in
     - 3
     - ``clk``
     - sensor, which is the slice number
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a tile
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - egress beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - egress beat accepted
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - eight labels, label ``j`` in bits ``16j+15:16j``
   * - ``m_axis_tkeep``
     - out
     - 16
     - ``clk``
     - bits ``2j+1:2j`` set for each label present
   * - ``m_axis_tdest``
     - out
     - 3
     - ``clk``
     - sensor of the tile
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a tile
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring slot holds a frame
   * - ``ring_in_frame``
     - in
     - 46
     - ``ring_clk``
     - ring frame
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring slot holds a frame
   * - ``ring_out_frame``
     - out
     - 46
     - ``ring_clk``
     - ring frame
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: clock gates open, reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 43
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 43
     -
     - scan chain outputs

A point is three 16-bit signed coordinates, ``{z, y, x}`` with ``x`` in the
low bits. Bits ``64i+63:64i+48`` of ``s_axis_tdata`` and the ``s_axis_tkeep``
bits other than ``8i`` are ignored.

Scan chains 0 to 39 belong to the slices, five to each: slice ``s`` has chains
``5s`` to ``5s+4``, of which ``5s+4`` is clocked by ``ring_clk``. Chains 40 and
41 are the top's ``clk`` chains and chain 42 its ``ring_clk`` chain.

Slice ports
-----------

``pcc_slice`` is hardened once and placed eight times. Its ports are
registered inside the slice, and the top registers them again on its side.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and raw core reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock and raw ring reset
   * - ``in_valid``
     - in
     - 1
     - a point beat arrives
   * - ``in_ready``
     - out
     - 1
     - the slice can take beats
   * - ``in_point``
     - in
     - 192
     - four points, point ``i`` in bits ``48i+47:48i``
   * - ``in_keep``
     - in
     - 4
     - point ``i`` present
   * - ``in_last``
     - in
     - 1
     - last beat of the tile
   * - ``out_valid``
     - out
     - 1
     - a label beat leaves
   * - ``out_ready``
     - in
     - 1
     - the top can take label beats
   * - ``out_label``
     - out
     - 128
     - eight labels
   * - ``out_keep``
     - out
     - 8
     - label ``j`` present
   * - ``out_last``
     - out
     - 1
     - last beat of the tile
   * - ``ring_in_valid``, ``ring_in_frame``
     - in
     - 1, 46
     - ring from the previous node
   * - ``ring_out_valid``, ``ring_out_frame``
     - out
     - 1, 46
     - ring to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``

The links between top and slice carry a ready signal that is two cycles late.
A beat is transferred in every cycle in which ``in_valid`` (or ``out_valid``)
is high. The sender may raise valid only in a cycle in which its registered
copy of the receiver's ready is high, so a beat arrives at most two cycles
after the receiver's ready was last high at its port, and the receiver must
take every such beat. The slice holds a buffer of eight beats on its input and
lowers ``in_ready`` while more than two are held. The top holds a buffer of
four beats for each slice's label link.

A slice that has no work closes its root clock gate. It keeps ``in_ready``
high while it sleeps, because the link has no other way to announce a waiting
beat, and its clock restarts in the cycle in which a beat arrives, so the
first register behind the gate takes it. Sleep is therefore not visible at the
ports. It is observed by the assertions in the slice and by the power of the
idle window.

Tiles and the ingress contract
------------------------------

A tile is the sequence of beats for one sensor up to and including the beat
with ``s_axis_tlast``. It carries at most 512 points. The points are numbered
0 upwards in the order in which they arrive, lowest beat position first, and
absent points take no number. Points after the 512th of a tile are dropped and
counted in the slice's ``STATUS`` register.

An empty tile is one beat with no point kept and ``s_axis_tlast`` set.

The beats of tiles for different sensors may be interleaved in any order. The
beats of each sensor stay in order, and a tile ends with ``s_axis_tlast`` on
its own ``s_axis_tdest``. A slice takes points only while it is ingesting, so
the beats of a sensor's next tile wait in the top while its slice sorts and
pairs the tile before.

``s_axis_dest_ready`` holds one bit for each sensor and tells the front end
where a beat will be accepted. For each sensor the top counts the credits of
its input FIFO (eight when the FIFO is empty) less the beats for that sensor
that ``s_axis`` has accepted and the distributor has not yet sent to the FIFO,
which are at most two. Each bit is a register that follows this count after
the transfers of each cycle:

.. list-table::
   :header-rows: 1

   * - bit ``s`` in cycle t
     - bit ``s`` in cycle t + 1 is high when the count for sensor ``s`` after
       cycle t is
   * - low
     - at least 1
   * - high
     - at least 2

A high bit holds one credit back, because the beat that it allows can arrive
in the next cycle, before the bit can count it. A beat presented for sensor
``s`` in a cycle that follows a cycle in which bit ``s`` was high is accepted
in the cycle in which it is presented, as long as the beats before it since
the last core reset were presented in the same way. With every beat presented
so, ``s_axis_tready`` stays high and no slice holds the beats of another. The
choice among the sensors whose bits are high is free. At the ports this gives
the following:

- From a sensor with no beat in flight, the bit allows a beat in each of eight
  successive cycles before it falls.
- The credit of a beat returns when the input FIFO passes the beat to its
  slice, and counts in bit ``s`` at the earliest 2c + 6 cycles after the beat
  was accepted (c = ``s`` mod 4). A front end that sends whenever a bit allows
  keeps an ingesting slice at its rate of two points a cycle.
- While slice ``s`` sorts and pairs a tile, bit ``s`` allows at most 14 beats
  of its next tiles and then stays low until the slice starts the next tile.
- A tile of one beat and an empty tile take one credit like any other beat,
  and the next tile of the same sensor may follow at once.
- A slice that sleeps keeps its bit as when it is awake, and its first beat
  wakes it.

A beat presented while its bit was low, or by a front end that ignores the
bits, is still accepted under ``s_axis_tready`` and no point is lost. It may
wait in the distributor until its slice has room, and it then holds every
beat behind it. After such a beat the bits promise nothing until the bit of
its sensor has been high in a cycle after the beat was accepted. A front end
that ignores ``s_axis_dest_ready`` and sends whole tiles in rotation over the
sensors therefore works, at the throughput of that order, because a second
tile for the same sensor waits until the slice has finished sorting and
pairing the first.

In shift mode (``scan_en`` high) the bits are not meaningful, and no beat may
be sent.

Clustering
----------

Each point is placed in a cell by ``cell = (coordinate >>> SHIFT) mod 256`` on
each axis, an arithmetic shift of the signed coordinate. Two points are a
candidate pair when their cells differ by at most one on every axis, taken
modulo 256, so that cell 255 neighbours cell 0. A candidate pair is close when
``dx*dx + dy*dy + dz*dz <= THRESHOLD``, computed on the full 16-bit signed
coordinates. Clusters are the connected components of the close pairs. No
other pair joins points, even one closer than the threshold.

The label of a point is ``{size[6:0], root[8:0]}``. ``size`` is the number of
points in the cluster, saturated to 127, and ``root`` is the number of one
point of the cluster, the same for every point of it. A point alone is its own
cluster of size 1. In the base revision the root is the lowest-numbered point
of the cluster.

The late-rule revision keeps a large cluster's root when smaller clusters join
it, so that labels stay stable for the tracker. The slice joins clusters one
link at a time, and each link keeps the root of the larger of its two sets, or
the lower-numbered root when both sets have the same size. Sizes are compared
in full, up to 512 points, so the root of the larger set is kept even where
both labels show 127.

.. list-table:: Roots after one link
   :header-rows: 1

   * - sets joined (root, size)
     - base revision
     - late-rule revision
   * - (3, 2) and (7, 5)
     - 3
     - 7
   * - (3, 4) and (7, 4)
     - 3
     - 3
   * - (3, 140) and (7, 300)
     - 3
     - 7, label size 127

The interface does not fix the order of the links within a tile, and in the
late-rule revision the root depends on it. Each link joins two sets that a
close pair joins, and keeps the root of the larger set, or the lower-numbered
root when both have the same size. The root is then a point of the
cluster that has at least one close point with a higher number, so the root of
a cluster of two points is its lower-numbered point. A label of this revision
is correct when its size is that of the cluster, its root is such a point of
the cluster, and every point of the cluster carries the same root.

Labels leave in point order, eight to a beat, label ``j`` of beat ``k``
belonging to point ``8k+j``. The last beat of a tile has ``m_axis_tlast`` set
and keeps only the labels of points that exist. A tile with no points gives
one beat with no label kept. ``m_axis_tdest`` gives the sensor. Beats of
different tiles never interleave on the egress. The collector serves the
slices round robin, a whole tile at a time, granting the first waiting slice
in ascending order after the one that it served last (slice 0 first after a
core reset).

Register ring
-------------

The ring runs from ``ring_in_*`` through the top's own node, the slices 0, 1,
2 and 3, then 7, 6, 5 and 4, and back through the top to ``ring_out_*``. The
top's entry delays the ring by three ``ring_clk`` cycles, every slice by one
and the top's exit by one, so a frame returns 12 cycles after it is sent. A
slot sent while ``ring_rst_n`` is low is dropped, and a slot sent in the first
cycle after it rises is served. Each cycle carries one slot,
which is empty when valid is low.

.. list-table:: Ring frame
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 45:44
     - ``kind``
     - 0 read request, 1 write request, 2 response, 3 error response
   * - 43:40
     - ``node``
     - 0 to 7 a slice, 8 the top
   * - 39:32
     - ``addr``
     - register word address
   * - 31:0
     - ``data``
     - write data, or read data in a response

The host sends a request in a slot and at least one empty slot behind it, and
waits for the response before it sends the next request. Every request gets
exactly one response or error response at ``ring_out``, with the request's
``node`` and ``addr``. A node that takes a request empties its slot. The
response rides in the first empty slot that leaves the node after the access
ends, which is the request's own slot when the access ends at once, as it does
for a register of the ring domain. A core-register access ends at most four
``ring_clk`` cycles after its node takes the request.

A slice takes a request whose ``node`` is 0, passes any other request on with
``node`` less one, and passes responses unchanged. Its own responses carry
``node`` 0. The top's entry writes the slice's place on the ring into ``node``
(0 to 3 for slices 0 to 3, 4 to 7 for slices 7 to 4), and the exit restores
the host's ``node``.

A request ends in an error response when its node does not exist, when the
address is not mapped, when it writes a read-only register, when the node
already has an access open, or when a reset of either domain of the node
occurs while the access is open. A request that no node takes becomes an error
response at the exit. A write that ends in an error response has changed no
register. Write responses and error responses carry data 0. Response frames
sent in at ``ring_in`` are dropped by the entry. An error response to a
request refused because its node had another access open carries the node of
the host's last request.

A read of a core register while ``rst_n`` is low, or within about four
``ring_clk`` cycles after it rises, ends in an error response and sets
``ERROR[0]``.

A slice that sleeps wakes for an access to a core-domain register, serves it,
and may sleep again once it is idle. The sequencer phase in ``STATUS`` is 0
idle, 1 ingest, 2 sort, 3 run scan, 4 waiting for the parent words of the
previous tile, 5 pairs, 6 union drain, 7 label hand-off and 8 union memory
initialization. A tile whose run scan waits until the previous tile's labels
have left the slice shows phase 3.

Slice registers
---------------

Bits outside the fields read as 0, and writes ignore them.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - domain
     - fields
   * - 0x00
     - ``ID``
     - RO
     - ring
     - ``{16'h5043, 8'd1, 8'(LANES)}``
   * - 0x01
     - ``SHIFT``
     - RW
     - ring
     - ``[3:0]`` shadow cell shift, reset 4
   * - 0x02
     - ``THRESHOLD_LO``
     - RW
     - ring
     - ``[31:0]`` shadow squared distance, reset 256
   * - 0x03
     - ``THRESHOLD_HI``
     - RW
     - ring
     - ``[1:0]`` shadow squared distance bits 33:32, reset 0
   * - 0x04
     - ``COMMIT``
     - RW
     - ring
     - write (any data): request a commit; read: ``[0]`` commit pending
   * - 0x05
     - ``ERROR``
     - RO
     - ring
     - ``[0]`` an access ended by a core reset, ``[1]`` an access refused
       while another was open; cleared by the read that returns it
   * - 0x08
     - ``STATUS``
     - RO
     - core
     - ``[3:0]`` sequencer phase, ``[4]`` a tile is held (phases 1 to 7),
       ``[5]`` points were dropped from a tile (sticky), ``[15:8]`` points
       dropped in the last tile, saturated
   * - 0x09
     - ``TILES``
     - RO
     - core
     - ``[31:0]`` tiles whose labels have all left, empty tiles included
   * - 0x0A
     - ``TILE_CYCLES``
     - RO
     - core
     - ``[31:0]`` cycles from the start of the last tile (when the slice
       takes its first beat) to its last label beat
   * - 0x0B
     - ``ACTIVE_SHIFT``
     - RO
     - core
     - ``[3:0]`` shift in use
   * - 0x0C
     - ``ACTIVE_THRESHOLD_LO``
     - RO
     - core
     - threshold in use, bits 31:0
   * - 0x0D
     - ``ACTIVE_THRESHOLD_HI``
     - RO
     - core
     - threshold in use, bits 33:32

Top registers (node 8) are in the ring domain:

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - ``{16'h5043, 8'd1, 8'd8}``
   * - 0x01
     - ``SCRATCH``
     - RW
     - ``[31:0]``, reset 0

Configuration writes go to a shadow set. A write to ``COMMIT`` copies the
shadow set into the active set at the start of the next tile, that is when the
slice takes the first beat of a tile, so every tile uses one consistent set.
While a commit is pending, writes to the shadow registers end in an error
response and change nothing. The request reaches the core within three
``ring_clk`` cycles after its node answers the ``COMMIT`` write, and the commit
applies at the first tile start that comes at least two core cycles after
that. A pending commit survives a core reset and is applied at the first tile
after it. A ring reset cancels a pending commit that no tile start has applied
yet. After a core reset the active set holds the reset values of the shadow
registers. A ring reset returns the shadow set to its reset values and leaves
the active set alone.

Resets
------

Both resets are asynchronous at the ports and are synchronized inside each
level before they reach any logic. ``rst_n`` must stay low for at least 80 ns
and ``ring_rst_n`` for at least 80 ns, which is eight ``ring_clk`` periods and
96 ``clk`` periods, and both clocks must run during that time. This covers the
two-stage synchronizers in each domain, the synchronization of each reset into
the other domain, and the clearing of every pipeline behind them.

A core reset empties every tile, FIFO and label in flight at the top and in
the slices, clears ``STATUS[5]``, ``STATUS[15:8]``, ``TILES`` and
``TILE_CYCLES``, and leaves the ring's shadow registers alone. A ring reset
clears the ring's frames in flight, the shadow registers, ``ERROR`` and
``SCRATCH``, and leaves the core's work alone. Each reset returns its side of
every crossing to idle, and an access that is open at either reset ends with
an error response, if the ring side still holds it.

Ready outputs fall within two ``clk`` cycles of ``rst_n`` falling. While the
core is in reset, and while each slice initializes its union memories,
``s_axis_tready``, every bit of ``s_axis_dest_ready`` and the slices'
``in_ready`` are low. ``s_axis_tready`` and every bit of
``s_axis_dest_ready`` rise 265 ``clk`` cycles after ``rst_n`` rises, and a
slice's ``in_ready`` 262 cycles after its ``rst_n`` rises. A ring reset leaves
the bits alone. While the ring is in reset, ring nodes drive empty slots. At a
slice's own ports the slots of the first two ``ring_clk`` cycles after
``ring_rst_n`` rises are dropped, which the top's entry delay covers.

Requests that meet
------------------

The outcome where two requests meet on one resource is fixed as follows.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - histogram entry
     - two increments of one bucket in successive cycles
     - both count; the second reads the first's result by forwarding
   * - parent word
     - two links on one root
     - the second takes the first's result (its parent and size sum) and
       links in request order after it; a request is replayed only while the
       union unit's table of links in flight is full
   * - hash bucket
     - two runs with one bucket
     - both are inserted in run order, which follows the Morton keys of the
       cells after the tile's move (plan, "Hash index of runs"), and a full
       bucket spills to the next word of the same register file
   * - slice registers
     - a second request while one is open
     - the second ends in an error response
   * - shadow register
     - a write while a commit is pending
     - error response, no change
