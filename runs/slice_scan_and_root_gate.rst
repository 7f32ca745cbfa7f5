Slice scan chains and the root clock gate
=========================================

The slice was taken from synthesis to the finished layout with the scan chains
stitched and the root gate's enable path closed. The run used the RTL of commit
a92a9cd and 8 lanes.

Scan chains
-----------

Flops are swapped to SDFH after the floorplan and stitched by location in the hook
after the first global placement. The stock flow skips that placement when every pin
is placed, so the hook places the cells itself before it stitches. The flops of each
clock are walked in bands of eight rows from the north edge, west to east and back,
and cut into equal shares for that clock's chains. The last flop of each chain takes
``scan_out`` over from the tie that the RTL left on it. The floorplan check traces
each chain through the routed database from ``scan_in`` to its own ``scan_out``:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - inversions
   * - 0, 1, 2
     - ``clk``
     - 2,933 each
     - 2,933 each
   * - 3
     - ``clk``
     - 2,932
     - 2,932
   * - 4
     - ``ring_clk``
     - 175
     - 175

All 11,906 scan flops are on a chain, and the 14 synchronizer stages are on none. Every
stage inverts once (SDFH has QN alone), and the hold buffers on the shift paths add
no inversion. Repair gave ``scan_en`` a tree of 615 buffers and inverters with at most
47 loads on one net. The chain report is written to
``build/flow/pcc_slice/results/scan_chains.json``.

Hold repair after the tree placed 1,983 buffers, against 1,660 before the chains,
because every link of a chain is a short flop-to-flop path.

The layout proof against the synthesized netlist first stopped with no answer::

    control-hazard: u_ring_node.reply_data[31]$_DFFE_PP_:q has a reader that the
      golden lacks; control_rule: off in a job file drops this rule

The flop launches the ring's held reply data, a crossing, and its new reader is the
scan input of the next flop on chain 4, which scan_en low keeps off. The layout proof
now runs from a job file with the control rule off, as the proof against the RTL
already did, and with the scan outputs kept as inner wires in both netlists. Both
proofs pass on the routed slice::

    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming
      inputs held at constants: scan_en=0, test_mode=0; control_rule: off
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...

Root clock gate
---------------

``in_valid`` opens the root gate in the cycle in which it arrives, so its budget
counts from the mean register arrival while the gate samples it at the root of the
tree. On the earlier routed slice the gate stood in the middle of the core, fed by a
50 um clock trunk, and the enable came 71 um from the ``in_valid`` pin at the west
end of the point pins. The gate is now an ICGx1 in SLVT, and ``in_valid`` stands
beside ``clk`` at the middle of the north edge. The placer then put the gate and its
enable logic just below the two pins (81.1, 115.3 um).

.. list-table:: ``in_valid`` to ``u_root_gate.u_icg/ENA``, slow corner, extracted wires
   :header-rows: 1

   * - figure (ps)
     - before
     - after
   * - mean register arrival (launch reference)
     - 302.3
     - 243.7
   * - port to ENA
     - 54.6
     - 43.0
   * - gate clock arrival
     - 51.4
     - 16.0
   * - setup of the gate
     - 62.8 (RVT)
     - 43.2 (SLVT)
   * - slack
     - -18.5
     - +35.9

The behaviour is unchanged: a beat still restarts a sleeping slice in its own cycle.

Clock tree and routing
----------------------

The first tree reached the registers 240.2 to 261.6 ps after the clock pin with 21.4 ps
of skew, but the builder had hung the memories on a branch of their own, and the
extracted slice clocked them at 148 to 198 ps, about 80 ps before the registers. The
memories' clock pins now come off the clock before the tree is built, and go back
onto the leaf net of the register nearest to each pin afterwards. That lifts the
register tree to 281.8 to 299.7 ps, which the port budget of ``in_valid`` counts
against the root gate: the enable path fell to -9.5 ps before routing. An x4 root gate
(ICGx4 in SLVT, setup 35.4 ps) drives the tree faster and closes it again.

.. list-table:: Routed slice, slow corner for setup and fast for hold, extracted wires
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
     - memory clock pins (ps)
     - hold buffers
     - worst setup (ps)
     - root gate enable (ps)
     - hold (ps)
   * - memories on their own branch, ICGx1
     - 240.2 to 261.6
     - 21.4
     - 148 to 198
     - 1,983
     - +20.4
     - +35.9
     - +10.0
   * - memories on the register tree, ICGx4
     - 281.8 to 299.7
     - 17.9
     - equal to the register on the same leaf
     - 3,548
     - +5.5
     - +24.5
     - +7.2

Both routed with no violation. The second tree also has the scan inputs timed in the
flow (see the sign-off record), which adds their hold buffers. These figures come from
the flow's own extraction, before sign-off.
