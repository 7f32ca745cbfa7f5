Slice clock tree and the root clock gate
========================================

The sized slice was taken through the clock tree with the stock builder. The
constraints are read again once the tree exists, so that port budgets count from the
mean arrival at the registers, and timing is then repaired at both corners. The tree
reached the registers 341.7 to 372.6 ps after the clock pin, with 30.9 ps of skew and at
most 35.5 ps of slew, and hold repair inserted 1,268 buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold, fast (ps)
   * - placement, ideal clocks
     - -26.9
     - -71.7
     - -7.2
   * - clock tree, repaired
     - -92.7
     - -92.7
     - 10.2

Every endpoint meets after repair but one, the enable of the root clock gate::

    in_valid (input port clocked by clk)       input external delay 458.1, at 827.0
    input217/Y (BUFx3) 847.2, remap5747/Y (OR2x6) 873.6
    u_root_gate.u_icg/ENA (ICGx1)             arrival 888.0, required 800.7, slack -87.2

``in_valid`` reaches the gate's enable through one OR gate, in the same cycle in which
the top launches it. The port's budget counts from the mean register arrival (369 ps),
while the gate sits at the root of the tree (63 ps), so the path loses the whole
insertion delay on top of the top's 55% of the period. No placement can close it. The
slice must register ``in_valid`` on the ungated clock before it opens the gate, as the
wake rule allows (a beat can arrive up to three cycles after ready falls).

The insertion delay of 342 to 373 ps is over the budget of 300 ps from the slice clock
pin to its registers. The tree was built with the platform's wire values for clock nets
(51 mohm/um) and the builder's own choice of buffers and skew.

The second run estimated clock nets with M5's values (19 mohm/um), built the tree from
BUFx12f, BUFx8 and BUFx4 in LVT, and bounded the skew at 40 ps, the slice's share of the
120 ps budget. It ran on newer RTL (54,108 cells) and gave 289.3 to 306.0 ps of
insertion, 16.7 ps of skew, at most 47.1 ps of slew and 1,594 hold buffers.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
     - WNS after repair (ps)
     - hold, fast (ps)
     - hold buffers
   * - stock
     - 342 to 373
     - 30.9
     - -92.7
     - 10.2
     - 1,268
   * - M5 wires, LVT buffers, 40 ps bound
     - 289 to 306
     - 16.7
     - -48.7
     - 9.1
     - 1,594

A third run, after the macros were moved onto the M4 tracks, gave 297 to 314 ps of
insertion, 16.7 ps of skew, 1,660 hold buffers, hold 8.7 ps at the fast corner and a
worst slack of -43.9 ps, again at the root gate alone.

The run on the final floorplan gave 292 to 309 ps of insertion, 17.1 ps of skew, hold
10.3 ps and a worst slack of -36.2 ps, at the root gate alone.

The only failing endpoint is still the root gate's enable from ``in_valid``. The latest
registers sit 6 ps beyond the 300 ps budget. The macros' clock pins are on the same tree
and were not yet hung separately.
