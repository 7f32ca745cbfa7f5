Slice ECO: the size-based link rule
===================================

The ECO revision of the slice makes the larger set the root of a union, with the lower
index on ties. In the base revision the link stage of ``pcc_union`` selects the child by
``root[0] > root[1]``. The ECO keeps that compare and feeds it, as the tie-break, into a
new compare of the two 10-bit set sizes of the same stage:

    child_is_a = size[0] < size[1] || (size[0] == size[1] && root[0] > root[1])

The stage runs on the base revision's routed database and ends in the ECO revision's
database, DEF, netlist, GDS and views under ``build/flow/pcc_slice_eco``::

    make -f flow/flow.mk eco LEVEL=pcc_slice FLOW_THREADS=3 [ECO_BASE=path of another build's pcc_slice]

Method
------

No net of the routed netlist carries an RTL name in the link stage, so
``flow/pcc_slice/eco_nets.py`` finds them by simulation. Every flop output and free
input of ``6_final.v`` gets 2,048 random values, the gates are evaluated from their
Liberty functions, and each net is matched, in either polarity, against the root
compare and the two sizes as the RTL forms them from the same registers (flight
table, link registers, match and ownership bits). Where several nets match, the one
whose driver reads no other match is taken. The run on the base netlist gave:

.. list-table::
   :header-rows: 1

   * - signal
     - net
     - driver
   * - ``root[0] > root[1]``
     - ``_040907_``
     - OA331x1, three loads (one inverter, the fresh-root gates)
   * - ``size[0]``, ``size[1]``
     - ``_041095_`` to ``_041117_``, ``_039857_`` to ``_039913_``
     - each bit also present inverted

A second net, ``_040935_``, matched the select too. It is the select ANDed with
``root[0] != root[1]``, which the old rule implies. Its loads compute the fresh root
under ``same``, and they stay correct for any select, so only the three loads of
``_040907_`` move to the new select.

``flow/pcc_slice/eco.tcl`` then adds 39 cells: a NOR2 and an XNOR2 for each bit, a
four-level tree of AOI21/NAND2 and OAI21/NOR2 pairs for less and equal, and one AO21
that takes the old compare where the sizes are equal. The old compare enters only that
last gate. The new cells start at the mean place of the drivers and are legalized with
every other cell locked. The nets whose pins changed are rerouted incrementally, setup
is repaired at both corners, and fill goes back in. The final report and the GDS come
from the stock flow's own steps, as in the base revision.

Results
-------

.. list-table:: Cells against the base (72,595 placed instances without fill)
   :header-rows: 1

   * - figure
     - count
     - share
   * - added
     - 39
     - 0.05%
   * - removed
     - 0
     - 0
   * - resized (threshold swaps only)
     - 86
     - 0.12%
   * - moved
     - 0
     - 0
   * - new flops
     - 0
     -

The sign-off command's ``frozen`` check gave the same figures (``cells_added`` 39,
``cells_resized`` 86, ``cells_moved`` 0, ``nets_rerouted`` 212).

.. list-table:: Timing, base and ECO
   :header-rows: 1

   * - reading
     - base
     - ECO
   * - sign-off, setup SS func
     - +22.0 ps
     - +21.9 ps (``u_mem_parent0`` to ``u_union.held[1][4]``)
   * - sign-off, hold FF func and shift
     - +9.5 ps
     - +9.5 ps (``u_run_scan.e_word[6]`` scan input)
   * - sign-off, setup SS shift
     -
     - +301 ps
   * - flow extraction, setup SS, worst through the link select
     - +69.5 ps
     - +26.0 ps
   * - flow extraction, whole slice
     - +20.35 ps setup, +9.95 ps hold
     - +20.35 ps setup, +9.95 ps hold

The sign-off command's slack check passed 35 of 35 items (func at SS, TT and FF, shift
at SS and FF), and its electrical check 11 of 11. The router left no violation. Its
first pass found 5 around the new cells and 25 after the repair, and both routes ended
at 0.

.. list-table:: Proofs and checks
   :header-rows: 1

   * - check
     - command
     - result
   * - layout against the patched synthesis
     - ``make -f flow/flow.mk eco-equivalence LEVEL=pcc_slice``
     - equivalent, exit 0
   * - patched synthesis against the patched RTL
     - same target
     - equivalent, exit 0
   * - layout against the base synthesis
     - the layout proof with the base's ``1_2_yosys.v``
     - not equivalent, exit 1, 186 points (``fresh_root``, ``flight_root``, ``flight_child_size``), suspect ``u_link_child_is_a``
   * - sign-off ``frozen``, ``equiv``, ``rtl``
     - ``signoff run`` with the frozen table of ``signoff/pcc_slice_eco.toml``
     - 5 of 5, 6 of 6, 6 of 6
   * - chains and clock leaves
     - ``make -f flow/flow.mk eco-scan LEVEL=pcc_slice``
     - 13,407 flops on their base leaves, five chains of 3,304, 3,304, 3,303, 3,303 and 175 in the base order

The patched synthesis uses the base's script and settings on the patched RTL. It has
the same 13,407 registers and 60,355 cells (60,287 in the base).

Bad inputs of the scan check
----------------------------

The scan check failed (exit 1) on two copies of the ECO netlist, kept under
``build/eco_scan_bad``. In the first, ``u_union.flight_child_size[0][0]`` was moved to
the leaf ``clknet_0__014234_``::

    FAIL flop u_union.flight_child_size[0][0]$_DFFE_PP_ moved from leaf clknet_0__014230_ to clknet_0__014234_

In the second, a scan flop ``u_union.link_spare`` was added on an existing leaf with its
scan input on a chain net. The chain then forks, so the check reports the chains out of
order and ``FAIL new flop u_union.link_spare$_DFF_P_ is in no chain``.

Runs that failed
----------------

- Hold repair with the base's margin of 10 ps added 1,240 buffers on the scan inputs,
  1.76% of the slice with the compare. A margin of 0 still padded 57 endpoints that the
  change never touched. Hold is now repaired only where it fails, and none did.
- Setup repair with upsizing met timing, but legalization moved 6 of the 21 upsized
  cells, and the frozen check failed its placement item. Setup is now repaired by
  threshold swaps alone (124 swaps on 86 cells).
- The first sign-off run stopped in its netlist reader, because each new cell had the
  name of its output net. The cells now carry a ``u_`` prefix.

Whole run
---------

The ECO revision built in the main checkout from the base databases (commit 16d9f4e
and the frozen goals of the next commit) had a whole run with ``--record``, on four
cores, in 68 minutes::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        35 of 35 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  goals        3 of 4 items passed
            fail bench_tile_cycles: 6028 (at most 5000)
    SIGNOFF FAIL pcc_slice_eco (not signed off): 28 passed; failed: goals

.. list-table::
   :header-rows: 1

   * - figure
     - ECO revision
     - base revision
   * - setup slack, SS
     - +21.9 ps
     - +22.0 ps
   * - hold slack, FF
     - +9.5 ps
     - +9.5 ps
   * - drop, VDD and VSS
     - 0.330% and 0.341%
     - 0.331% and 0.341%
   * - power in the workload window
     - 77.1 mW
     - 77.3 mW
   * - tile interval
     - 6,028 cycles
     - 6,159 cycles
   * - mutants, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - cells added, moved, removed
     - 39, 0, 0 (goals of 726)
     - none

The only failing item is the tile-interval goal, which the base revision misses as
well. It was not yet listed for this configuration, and the pending list now carries
it, so the verdict of the same run would be OPEN. Why the interval is 131 cycles
shorter than the base's was not traced.

Not checked
-----------

The top has no whole run with the ECO slice's views. Its ECO revision is the base
top's database with the ECO slice's views and GDS merged, and its frozen check passes
3 of 3 items against the base netlist.
