Slice sign-off
==============

The finished slice (``6_final``: DEF, GDS with the memories left empty, netlist of
synthesis) was put through the whole sign-off command, with six jobs. Each run below
decided a change to the flow, the constraints or the supply grid. The benches, the
mutants, the coverage and the tile-interval goal follow the RTL and its benches, and
are reported here as the runs found them.

First run
---------

The first run took the layout with the stitched chains and the memories on a branch of
their own. It failed six checks, four of them on the layout's side::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0],
      scan_in[1], scan_in[4]
    fail hold/shift/SS: -0.061339 ns (at least 0), scan_in[0] to
      u_lookup.previous_key[61]$_DFFE_PP_/SI
    fail setup/shift/SS: -5.1159 ns (at least 0), ring_rst_n to
      u_ring_node.u_ring_reset_sync.stage1$_DFF_P_/D
    fail removal/shift/SS: -0.036654 ns (at least 0), rst_n to
      u_core_reset.stage1$_DFF_PN0_/RESETN
    fail drop/VDD: 0.69786 % (at most 0.6), 4.88 mV at u_mem_hist1.u_macro
    fail output_delay/func: 5 outputs have no set_output_delay: scan_out[0] ...

The functional constraints held the scan inputs by case analysis, and the flow's port
buffering and hold repair both skip such an input. The flow now times them on their
chain's clock, so each scan input has a buffer and its first link is repaired for hold.

In shift mode the crossing bounds ran from the clocks, so they also took the raw
resets, which shift mode times from their ports 5.5 ns into the period, into the other
clock's reset synchronizer. The bounds now start at the registers, and those two paths
are held to the shift period. The removal check on the reset synchronizers' own reset
pins is left out in shift mode, because test mode hands the raw resets past them.

The register files stood between two core M5 straps 5.4 um apart and met a single pair
of them. The grid now has M5 straps every 1.08 um over each memory and every 2.7 um in
the core. With the memories on the register tree, the last flop of each chain is timed
to its ``scan_out`` in functional mode with the interface budget.

The other failures came from the RTL of that moment: the reset crossing through the
synchronizers' test-mode mux (1,482 registers), and the ingest run of the slice bench
in the bench, coverage, mutants and gate-level checks.

Second run
----------

The second run (RTL of commit 3d92789, memories on the register tree) passed 26
checks, with the tile-interval goal open and one failure::

    fail slew/func/TT: 82.023 ps (at most 60), u_sort.k2_word[5]$_DFF_P_/CLK;
      156 of 12388 pins over

Each memory's clock pin had been connected to the leaf net of its nearest register,
which slowed that leaf's edges. Each memory now gets a buffer of its own, of the same
cell as the leaf buffer and fed from the same net, beside its clock pins. On the next
layout the worst clock pin slew at the typical corner is 39 ps (the flow's own
extraction).

.. list-table:: Sign-off figures of the first two runs
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, ns
     - -5.116 (shift), func met
     - +0.018
   * - hold slack, ns
     - -0.061 (shift)
     - +0.0085
   * - static drop, VDD and VSS
     - 0.70% and 0.77%
     - 0.24% and 0.27%
   * - clock pin slew at TT
     - met
     - 82 ps at 156 pins
   * - power
     - 79.5 mW
     - 79.1 mW
   * - synthesized cells
     - 53,892
     - 55,368
   * - checks passed
     - 17
     - 26

Third layout
------------

The RTL with the merged throughput changes (commit 0ea4056) synthesizes to 60,287
cells and 13,407 registers, against 55,368 and 12,388 before. The slice was rebuilt
from synthesis with the memory clock buffers. It routed with no violation, and the
flow's own extraction gives:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup, slow corner
     - +18.0 ps
   * - root gate enable from ``in_valid``
     - +28.2 ps
   * - worst hold, fast corner
     - +10.0 ps
   * - insertion and skew of ``clk``
     - 271.6 to 292.8 ps, 21.2 ps
   * - hold buffers
     - 2,197
   * - scan chains
     - 3,304, 3,304, 3,303, 3,303 flops on ``clk``, 175 on ``ring_clk``
   * - utilization, placed and finished
     - 68.7% and 70.9%

A sign-off run of the timing checks alone on this layout passed slack at every mode and
corner (35 of 35 items) and electrical (11 of 11). Its clocks check had not ended when
the run was stopped. The flow's own extraction gives a worst clock pin slew of 29.8 ps
at the typical corner on this layout. The whole sign-off run on it is still to be made.

The floorplan check now fails its utilization rule (62% with 6 points either way) at
placement, because the slice outline was sized for the smaller RTL.

Unchecked: ``--seed`` draws of other DRC windows (each run covers 51 of 252), and the
scan shift itself, which the sign-off command does not trace.

Whole run on the frozen RTL
---------------------------

The slice of commit 217090e (RTL 81e8fe3, outline 173.34 x 145.26 um) had a whole
run with ``--record``, whose figures are in ``runs/signoff.csv``::

    PASS  slack        35 of 35 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    OPEN  goals        0 of 1 items passed
            fail bench_tile_cycles: 6159 (at most 5000)
    SIGNOFF FAIL pcc_slice (not signed off): 26 passed; failed: mutants; open: goals

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, functional
     - +22.0 ps
   * - hold slack, FF
     - +9.5 ps
   * - clock skew, mean arrival at SS
     - 27.7 ps, 253 ps
   * - static IR drop
     - 0.34%
   * - utilization, finished
     - 64.4%
   * - synthesized cells, registers
     - 60,275, 13,407
   * - power in the workload window
     - 77.3 mW

The mutant row was added to the pending list after this run; with it the run's
verdict would be OPEN. The DRC check ran on 54 of the die's 270 windows.

Whole run with the review benches
---------------------------------

The same layout (RTL 81e8fe3, layout scripts of 38f8bcc, which changed nothing in the
slice's database) had a whole run with ``--record`` on the bench of 7a7b2c1, with
six cores::

    PASS  slack        35 of 35 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            control: 75 % (at least 70), 15 of 20 caught (3 others proved equivalent)
    OPEN  goals        0 of 1 items passed
            fail bench_tile_cycles: 6159 (at most 5000)
    SIGNOFF OPEN pcc_slice (not signed off): 27 passed; open: goals

Every check but the tile-interval goal passes. The figures equal those of the run
above (setup +22.0 ps at SS, hold +9.5 ps at FF, drop 0.331% on VDD and 0.341% on
VSS, 77.3 mW), so ``runs/signoff.csv`` did not change. Coverage was 99.6% of lines
and 98.9% of branches. This run is the slice power that the top's drop analysis
takes for its eight slices.
