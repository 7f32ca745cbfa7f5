Slice placement timing
======================

Placement is judged at the slow corner with ideal clocks, scan flops, clock gates, 5%
derates and 25 ps setup uncertainty, in functional mode. The target is a worst slack of
-42 ps or better (5% of the period).

The first placement of the sized outline ran the stock flow, which sizes for slew and
load after global placement but leaves setup repair to the clock tree step::

    u_pair_stream.g_lane[1].u_lane.close$_DFF_P_/D  777.88  930.54  -152.66 (VIOLATED)

The path runs from a lane's ``square`` register through a row of full adders (FAx1,
up to 128 ps each with slews of 200 ps on their unbuffered outputs) and the 34-bit
compare with the threshold into ``close``. Setup repair with ideal clocks was added
right after global placement, before legalization.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold, fast (ps)
     - utilization
     - SLVT
   * - stock placement
     - -152.7
     - -424.3
     - -6.8
     - 62.3%
     - n/a
   * - setup repair after global placement
     - -26.9
     - -71.7
     - -7.2
     - 62.2%
     - 11.9%
   * - same flow, lane sum registered (52,760 cells)
     - -11.4
     - -19.4
     - -9.9
     - 64.0%
     - 7.8%
   * - same flow, lane split into partial sums (54,108 cells)
     - 6.0
     - 0
     - -11.1
     - 63.5%
     - 10.6%
   * - macro pins on tracks, newer RTL (53,904 cells)
     - 24.8
     - 0
     - -9.9
     - 63.7%
     - 8.0%
   * - pin edges off vertical tracks, column banks apart
     - 20.7
     - 0
     - -9.9
     - 63.7%
     - 7.8%

The four worst endpoints are still in the lanes (``close`` of lanes 6, 2 and 3, and
``req_valid`` of the pair stream, -26.9 to -13.1 ps). The lane adds three 33-bit
squares and compares the sum with the threshold in one stage after the squares are
registered, which is the longest logic in the slice. A register on the sum, or a
carry-save sum with the compare in the next stage, would leave margin for the clock
tree. Hold is repaired after the clock tree and is not judged here.

The RTL then registered the lane's sum (``total``) ahead of the compare, and the test
mode was held low in the flow's functional constraints as well. The last run, on that
RTL, has five endpoints below zero, all on the lanes' ``total`` register (-11.4 ps at
worst), and meets the target of -42 ps. With the lane's sum split into partial sums the
placed slice meets the clock, with ``req_valid`` of the pair stream at 6.0 ps and the
lanes' ``partial_sum`` registers next (8.1 ps). The last run, with the macros moved onto
the M4 tracks and on newer RTL, meets with 24.8 ps to spare (``req_valid``, then
``p_valid`` and the lanes' ``inside_limit``).

Not checked at this stage: routing, the shift mode, scan chains (not stitched yet) and
the port budgets against a built tree.
