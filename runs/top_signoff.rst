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
