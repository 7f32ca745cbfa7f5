Top sign-off
============

The first whole sign-off run of the top (``signoff run signoff/pcc_top.toml -j 6
--out build/signoff/top_full``) read the finished top on the current RTL, with the
slice as a hardened block by the LEF, GDS and Liberty views of its finished layout.

The first attempt stopped in every check that reads the final netlist, because the
clock trunk and the scan enable tree named each output net after its buffer::

    ERROR: Cannot add cell `\clk_column0_buffer' because a signal with the same name
    was already created at .../layout/final.v:45149

The nets are now named apart (``_out``), and the second attempt ran every check.

Results of the second attempt
-----------------------------

The run was still going when this record was written (drc, power, ir, gatesim,
mutants, levels, goals and record had not reported). Its report lies in
build/signoff/top_full.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, placement, crossings, grid, bench, macros, equiv,
       parasitics, corners, coverage, lvs, clocks, sdc, routing
     - pass
   * - structure
     - fails: 92 unread inputs not listed
   * - electrical
     - fails: 31 pins over the slew limit, worst ``scan_enable_1_26/A`` 2.289 ns
       against 0.32 ns, in both modes at every corner
   * - slack
     - fails in shift mode: hold -27.5 ps at SS from ``scan_in[42]`` to
       ``u_top_ring.entry_frame[37]$_DFFE_PP_/SI`` (1 of 51,234 endpoints), and
       removal -2.6 ps at FF from ``rst_n`` to ``u_core_reset.stage1$_DFF_PN0_/RESETN``
   * - constrained
     - fails: the 43 scan outputs have no output delay in functional mode
   * - exceptions
     - fails: the false path to the scan outputs matches no path, and two reasons
       were not found
   * - rtl
     - fails: 1,108 registers of ``u_egress`` differ from the RTL

Lines of the report::

    FAIL  structure    5 of 6 items passed, 94 s
            fail unread_input: 92 unread inputs not listed under [[allow]] what = "unread_input": s_axis_tdata[112], ...
    FAIL  electrical   7 of 13 items passed, 1152 s
            fail slew/func/SS: 31 pins over; worst scan_enable_1_26/A 2.289 ns (at most 0.32)
    FAIL  slack        41 of 45 items passed, 1185 s
            fail hold/shift/SS: -0.027528 ns (at least 0), scan_in[42] to u_top_ring.entry_frame[37]$_DFFE_PP_/SI
            fail removal/shift/FF: -0.002602 ns (at least 0), rst_n to u_core_reset.stage1$_DFF_PN0_/RESETN
    FAIL  constrained  18 of 19 items passed, 2217 s
            fail output_delay/func: 43 outputs have no set_output_delay: scan_out[0], scan_out[10], ...
    FAIL  exceptions   1 of 3 items passed, 2216 s
            fail paths: 1 of 8 exceptions match no path in any mode: set_false_path at constraints/pcc_top_func.sdc:51
    FAIL  rtl          5 of 6 items passed, 2370 s
            fail registers: 1108 of 22864 registers' next states differ from the RTL: u_egress.g_link[0].link_beat[0], ...

Causes and fixes
----------------

The 92 unread inputs are the upper 16 bits of each point's field of ``s_axis_tdata``
and the ``s_axis_tkeep`` bits other than 8i, which the interface ignores. They are now
listed under ``[[allow]]`` with that reason.

The slew misses are the 30 buffers of the scan enable tree's second level and its root
net, which ran across the die from one BUFx12f. The tree now groups at most four
buffers a level above the leaves, in tiles that double a level. In a trial route of
that tree (on the older synthesis) two level-five buffers still saw 404 and 353 ps of
slew at their inputs, and 387 and 347 ps with double-width wires, which were therefore
left out. The upper levels need repeaters along the spine, which is open.

Setup and hold of functional mode meet at every corner. The two shift-mode misses are
on paths that the flow's constraints left out: the flow held ``scan_in`` at 0 and gave
the raw resets no hold check, so repair never saw the path from ``scan_in[42]`` into
the first flop of chain 42, or the release of ``rst_n`` at the reset synchronizer in
shift mode. In the flow (and only there) the top's scan inputs and the raw resets now
have the shift mode's least input delay of 0.

The false path to the scan outputs matched nothing, because they had no output delay.
They now have an output delay of 0 on their chain's clock and keep the false path in
functional mode. The trial route met setup with 72.4 ps to spare and missed hold by
0.3 ps at two endpoints, by the flow's extraction. With the budgets of the other outputs instead (415 ps on ``clk``),
the slices' scan outputs missed by up to 320 ps in a trial route. Both missing reasons
name lines of the constraints file as it stood when the run started, whose comments
stand right above them, while the file changed during the run. This is not checked.

The ``rtl`` failure is not the layout's: the collector's RTL changed on main after this
layout was synthesized, and sign-off compared the netlist with the newer RTL. The top
must be rebuilt from synthesis (``make -f flow/flow.mk final LEVEL=pcc_top``) and
signed off again.

None of these fixes has been through sign-off yet.

Whole run on the final slice
----------------------------

The second whole run (``signoff run signoff/pcc_top.toml -j 8 --out
build/signoff/top_final``) read the top rebuilt from synthesis on the frozen RTL and
the final slice (commit 217090e), with the enable tree of repeaters and the outline of
753.4 x 356.9 um. Every fault of the first run was gone: structure, constrained,
exceptions, electrical, slack in both modes and rtl passed. Three checks failed or
stayed open, and the run was stopped in drc after 169 of its 548 windows (42 minutes
on 8 jobs), so drc, levels, goals and record did not report.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, placement, design, crossings, equiv, rtl, grid, bench,
       parasitics, electrical, slack, corners, macros, coverage, power, routing, lvs,
       exceptions, constrained, clocks, sdc
     - pass
   * - gatesim
     - fails, 0 of 22
   * - ir
     - fails, 0 of 2
   * - mutants
     - open, 21 of 30 caught (listed as pending)
   * - drc, levels, goals, record
     - not reached

Lines of the report::

    PASS  electrical   13 of 13 items passed, 1024 s
    PASS  slack        45 of 45 items passed, 1035 s
    FAIL  gatesim      0 of 22 items passed, 1376 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: pcc_sort.sv:529: Assertion failed in pcc_top_tb.dut.u_u_slice0.u_sort: pcc_top_tb.dut.u_u_slice0.u_sort: scatter position missing
    FAIL  ir           0 of 2 items passed, 1890 s
            fail drop/VDD: 4.1314 % (at most 1.4), 28.9 mV at u_slice3 (655.614, 84.597)
            fail drop/VSS: 4.7589 % (at most 1.4), 33.3 mV at u_slice7 (655.614, 272.187)
    OPEN  mutants      1 of 2 items passed, 2613 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

The gate-level check runs the slices as their RTL inside the top's netlist. Every run,
on the synthesized and on the final netlist, stops at time 0 on an assertion of the
sort unit. The layout cannot mend this, because the assertion is judged before any
reset has reached the slice.

The drop analysis draws each slice's 77.3 mW at the middle of the slice, on its M6
straps. With M7 straps of 0.544 um every 20 um the current of a whole slice ran up one
strap and along the M8 straps to M9 straps 20 um apart. The grid now has M7 straps of
3.2 um every 10 um over the slices, with one VDD and VSS pair either side of the
slice's middle, and M9 straps of 0.8 um every 5 um (``flow/pcc_top/pdn.tcl``). The
same analysis, run on the routed layouts by the command's own script, gave:

.. list-table:: Static drop at the top (limit 1.4%)
   :header-rows: 1

   * - grid over the slices
     - VDD (%)
     - VSS (%)
   * - M7 0.544 um every 20 um, M9 every 20 um (whole run)
     - 4.13
     - 4.76
   * - M7 1.6 um every 10 um, M9 every 10 um (placed)
     - 2.00
     - n/a
   * - M7 1.6 um every 10 um, one pair off the middle (placed)
     - 1.67
     - 2.28
   * - M7 3.2 um every 10 um around the middle, M9 every 5 um (routed)
     - 1.28
     - 1.16

Checks on the rebuilt layout
----------------------------

The top was rebuilt with that grid and checked again, without the function checks
that do not read the layout (``signoff run ... --only size,structure,crossings,equiv,
rtl,placement,macros,grid,routing,lvs,power,ir,parasitics,electrical,slack,corners,
clocks,sdc,constrained,exceptions --out build/signoff/top_grid``)::

    FAIL  electrical   12 of 13 items passed, 405 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tvalid
    PASS  slack        45 of 45 items passed, 418 s
    PASS  routing      6 of 6 items passed, 1208 s
    PASS  lvs          7 of 7 items passed, 1358 s
    PASS  ir           2 of 2 items passed, 1802 s
            pass drop/VDD: 1.2806 % (at most 1.4), 8.96 mV at u_slice2 (470.286, 84.597)
            pass drop/VSS: 1.1563 % (at most 1.4), 8.09 mV at u_slice7 (655.614, 272.187)
    SIGNOFF FAIL pcc_top (not signed off): 19 passed; failed: electrical; not run: ...

Every other check of that list passed, with 54.4 ps of setup and 10.5 ps of hold slack
and 634.5 mW.

Port buffering in global placement put 294 input buffers in this build against 295 in
the one before, and left ``s_axis_tvalid`` driving its five gates from the port. The
flow does not yet check that every input has its buffer. Not checked on this layout:
drc, gatesim, levels, goals and record.

Third whole run
---------------

``signoff run signoff/pcc_top.toml -j 8 --record`` on the layout of commit c4f458f
(port buffer hook, grid of 3b2e3b9, slice assertions that wait for the first reset).
It took 2 hours 24 minutes, most of it in drc on 548 of the die's 2,736 windows.

::

    PASS  electrical   13 of 13 items passed, 1170 s
    PASS  slack        45 of 45 items passed, 1195 s
    FAIL  gatesim      22 of 23 items passed, 2410 s
            fail pending/*: nothing fails under the pending row pcc_top:gatesim:*: remove the row
    PASS  ir           2 of 2 items passed, 2625 s
    OPEN  mutants      1 of 2 items passed, 3860 s
    FAIL  drc          3 of 5 items passed, 8639 s
            fail rule/M6.W.2: 650 of 'Max. vertical width of M6 : 640nm' at (12.37, 169.28) ...
            fail rule/M7.W.2: 249 of 'Max. horizontal width of M7 : 640nm' at (27.76, 84.21) ...

Every gate-level run passed, and the pending row was removed after the run. The drop
of 0.50% (VDD) and 0.53% (VSS) left out the slices' power, because no slice run with a
power figure stood under build/signoff on this machine; the run before, with 8 x
77.3 mW of slices, read 1.28% and 1.16%.

The M6 markers lie on the pads of the M5 to M8 via stacks in the spine, which took the
1.6 um height of the M8 straps, and the M7 markers on the 3.2 um straps over the slices.
Commit 1b7cd7b limits those stacks to two rows of cuts and replaces the wide straps by
alternating VDD and VSS straps of 0.544 um with 0.544 um gaps. On the rebuilt layout the
widest supply shape is 0.288 um on M6 and 0.544 um on M7 (read from the database). Drc
and IR drop were not run again on it.

Grid of 1b7cd7b: drc and the loaded drop
----------------------------------------

The drc check alone (``--only drc -j 8``) on the layout of the grid of 1b7cd7b ran
on the same 548 windows as the third whole run and found no marker of M6.W.2 or
M7.W.2. Its only failing item was the pending row, which no longer had anything
under it::

    FAIL  drc          3 of 4 items passed, 8521 s
            fail pending/*: nothing fails under the pending row pcc_top:drc:*: remove the row
            note: 325329 markers lie in 17 rules that stock blocks break too, and are not judged

With the slice's whole run of this session beside it, the top's drop took the
eight slices at 77.3 mW each for the first time on that grid (``--only ir,power``)::

    PASS  power        4 of 4 items passed
            note: each pcc_slice counts with the 77.3 mW of its own run
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.4321 % (at most 1.4), 10 mV at u_slice3 (655.614, 84.597)
            fail drop/VSS: 1.4374 % (at most 1.4), 10.1 mV at u_slice5 (284.958, 272.187)

The drop analysis feeds each slice's current into the middle of each of its M6
supply pins. The current files show it leaving there through the nearest V6 cuts
(3.2 mA through one crossing) and climbing the M7 strap to the next M8 strap of its
net, up to 10 um away. On slice 3 the 3.9 um of M7 from the pin at y = 84.6 um to
the VDD strap at 88.5 um carried 1.25 mA and dropped 3.6 mV, more than a third of the
total. The M8 pitch cannot shrink, because the pairs must stay 2 um clear of the
slices' north and south edges. Those edges leave gaps of 1.2 um between the pairs,
which take one 0.8 um strap of each net. Commit 4fdb005 adds those single straps
and widens the M7 straps to 0.608 um (a width that is no whole number of 64 nm
tracks, which M7.W.3 forbids), with 0.48 um between them.

.. list-table::
   :header-rows: 1

   * - layout
     - drop VDD
     - drop VSS
     - setup, hold
   * - grid of 1b7cd7b
     - 1.432%
     - 1.437%
     - 45 of 45 slack items (third whole run, grid before)
   * - grid of 4fdb005
     - 1.073%
     - 1.126%
     - +65.2 ps, +9.1 ps (45 of 45)

On the layout of 4fdb005, ``--only slack,electrical,routing`` passed 45 of 45, 13 of
13 and 6 of 6 items, and ``--only ir,power`` passed with 634.25 mW in all. Its drc
and lvs are in the next section.

Grid of 4fdb005: drc and lvs
----------------------------

``signoff run signoff/pcc_top.toml --only drc,lvs -j 10`` on the layout of 4fdb005,
from a checkout whose pending list still held the drc row::

    PASS  lvs          7 of 7 items passed, 1509 s
    FAIL  drc          3 of 4 items passed, 6277 s
            fail pending/*: nothing fails under the pending row pcc_top:drc:*: remove the row
            note: the deck ran on 548 of the die's 2736 windows; --seed draws others
            note: 349918 markers lie in 17 rules that stock blocks break too, and are not judged

No rule beyond those of a stock block fails, so the supply shapes of the 0.608 um M7
straps and the 0.8 um M8 straps are within the width rules, and the row is gone from
the pending list. The windows are the command's draw of 548 of 2,736, and other draws
were not run. The first whole run on this layout is that of release 1.0
(runs/release.rst), where every check but mutants, levels and goals passes.
