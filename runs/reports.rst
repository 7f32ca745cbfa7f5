Figures across the levels
=========================

These figures come from the report targets of ``scripts/reports.mk`` (described in
``scripts/README.rst``). The newest layouts come first, and the sections after them
hold the figures of earlier layouts.

Layouts of the RTL at bccdaff
-----------------------------

The report scripts ran on the base runs of the block pair phase's layouts
(slice ``build/signoff/pcc_slice.run3``, top ``build/signoff/pcc_top``) with
``make reports REPORT_OUT=build/reports_bcc SLICE_RUN=build/signoff/pcc_slice.run3``,
target by target:

.. list-table::
   :header-rows: 1

   * - report
     - figure
     - limit
   * - flat timing, func
     - setup +18.9 ps at SS, hold +7.2 ps at FF (+25.1 ps at SS)
     - positive
   * - flat timing, shift
     - setup +207.0 ps at SS, hold +2.8 ps at FF
     - positive
   * - clock from the ``clk`` port, SS
     - insertion 550.7 ps, spread over every register 44.8 ps, slice pins
       within 4.9 ps, largest spread inside a slice 28.1 ps
     - 650, 120, 20 and 40 ps
   * - clock from the ``clk`` port, FF
     - insertion 369.9 ps, spread 40.7 ps, slice pins within 4.3 ps, inside a
       slice 33.7 ps
     - as above
   * - slice utilization
     - 65.8% of the core
     - 62% +/- 6
   * - SLVT share of cells
     - 20.9% (slice), 7.6% (top)
     - 32%
   * - idle power, standard cells
     - 3.3% at the slice (1.151 against 34.477 mW), 6.8% at the top (19.572
       against 286.340 mW)
     - 15%

The gate-level workload runs for idle power read tile intervals of 4,000
cycles at the slice and 4,512 at the top, against 4,040 and 4,128 in the
sign-off bench checks on the RTL (at 17e52d9 the top read 4,996 against
4,967). Both stay within 5,000; the top's difference was not traced.

Layouts of the RTL at 17e52d9
-----------------------------

The report scripts ran on the base runs of these layouts with ``make reports
REPORT_OUT=build/reports_ol``: flat setup +18.6 ps and hold +16.8 ps at SS,
+214.3 ps and +8.7 ps at FF in functional mode, shift mode +323.9 ps setup
and +5.3 ps hold at worst, slice clock pins within 6.5 ps, insertion 548.9 ps,
spread 36.3 ps over every register, utilization 66.4%, SLVT shares of 14.0%
and 7.4%, and idle power of 3.4% at the slice and 7.7% at the top. The run
record "Ordered links, reset budget and pair rate" gives them in full.

Release layouts of e81573c
--------------------------

The layouts of commit e81573c were built from an empty build folder, and every
finished file of both levels and both revisions has the same checksum as in a
second checkout built at the same time, and as the layouts of 4fdb005 in the
figures below. The netlists and parasitics were written by ``signoff run ...
--only parasitics`` (3 of 3 items at each level) into ``build/signoff/rep.slice_par``,
``rep.top_par`` and ``rep.slice_eco_par``, and every report ran on them::

    make reports SLICE_RUN=build/signoff/rep.slice_par TOP_RUN=build/signoff/rep.top_par \
      REPORT_OUT=build/reports_e81
    make report-idle-power IDLE_LEVELS=pcc_top POWER_REVISION=eco \
      SLICE_RUN=build/signoff/rep.slice_eco_par TOP_RUN=build/signoff/rep.top_par \
      REPORT_OUT=build/reports_eco

Flat timing, the clock figures and the SLVT shares equal those of 4fdb005 below to the
last digit. Utilization is 64.4% (band 62% +/- 6%). Idle power was measured for the
first time on this top grid and for the first time on the late-rule top:

.. list-table:: Standard-cell power in the workload's windows (mW)
   :header-rows: 1

   * - level and revision
     - busy
     - idle
     - idle clock
     - ratio
   * - ``pcc_top``, base, busy 1,736 to 11,145 ns, idle 13,642 to 16,142 ns
     - 183.476
     - 16.555
     - 12.818
     - 9.0%
   * - ``pcc_top``, late rule, busy 1,736 to 10,872 ns, idle 13,286 to 15,786 ns
     - 182.590
     - 16.562
     - 12.818
     - 9.1%
   * - ``pcc_slice``, base, busy 428 to 16,335 ns, idle 16,836 to 19,338 ns
     - 22.157
     - 0.704
     - 0.092
     - 3.2%

Every run ended in ``BENCH PASS`` with all pins annotated from the dump
(``tile_cycles`` 7,105 and 6,878 in the top's gate-level runs, 6,176 in the slice's).
With macros the idle share is 5.2% at the top in both revisions. The late-rule slice
was measured at 3.2% on the same layout (section "Idle power of the late-rule slice").

Layout of the top at 4fdb005
----------------------------

The top's grid for the loaded slices (commit 4fdb005) changed the top's layout after
the figures below it. Its netlist and parasitics were written by ``signoff run
signoff/pcc_top.toml --only parasitics -j 4 --out build/signoff/reports.top_parasitics2``,
and the slice's are those of its whole run. Flat timing, clock skew and the SLVT share
were measured again at commit 19241e9; utilization and idle power were not::

    make -f scripts/reports.mk report-flat-timing report-clock-skew report-slvt FLAT_THREADS=3 \
      TOP_RUN=build/signoff/reports.top_parasitics2 REPORT_OUT=build/reports_4fdb005

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - flat setup, functional mode
     - +23.5 ps
     - +215.5 ps
   * - flat hold, functional mode
     - +24.4 ps
     - +8.9 ps
   * - flat setup and hold, shift mode
     - +296.7 ps, +24.4 ps
     - +571.9 ps, +8.9 ps
   * - slice clock pins
     - 2.6 ps
     - 2.4 ps
   * - largest insertion from ``clk``
     - 565.5 ps
     - 356.1 ps
   * - largest spread inside a slice
     - 22.3 ps
     - 21.4 ps
   * - spread over every register
     - 79.1 ps
     - 55.7 ps

The SLVT share is 8.5% of the slice's cells and 2.5% of the top's. Every figure meets
its limit.

Layouts of main 15b07d8
-----------------------

Both levels were measured as built from main 15b07d8. The slice's netlist and
parasitics are those of its whole sign-off run (``build/signoff/pcc_slice``, started at
15:59). The top's third whole run was made on the layout before the last grid change,
so the top's netlist and parasitics were written afresh from the finished top by
``signoff run signoff/pcc_top.toml --only parasitics -j 1 --out
build/signoff/reports.top_parasitics``, which passed 3 of 3 items. The sign-off
extraction gives every corner the same SPEF on ASAP7, and the flat sessions read it
once a corner. The report targets ran at commit 2d808c4::

    make -f scripts/reports.mk report-flat-timing report-clock-skew FLAT_THREADS=1 \
      TOP_RUN=build/signoff/reports.top_parasitics
    make -f scripts/reports.mk report-idle-power IDLE_LEVELS=pcc_top POWER_THREADS=2 \
      TOP_RUN=build/signoff/reports.top_parasitics
    make -f scripts/reports.mk report-idle-power IDLE_LEVELS=pcc_slice POWER_THREADS=2
    make -f scripts/reports.mk report-utilization report-slvt
    bash scripts/report_faults.sh build/reports

Port reference of the flat sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat script had reported hold misses at the top's egress outputs (-15.3 ps at
``m_axis_tdata[4]`` and later -5.8 ps at ``m_axis_tvalid``, fast corner), while the top's
sign-off passed hold. The cause is the reference of the port budgets. The top's SDC
takes its budgets from the mean clock arrival of the registers. At sign-off the slices
are macros, so the mean counts the top's own 22,638 registers. Read flat, the same SDC
also counts the 105,888 registers inside the slices, which are clocked behind their
root gates, and the reference pin it picks lies inside a slice:

.. list-table:: Reference of the ``clk`` port budgets (ps, midway between early and late)
   :header-rows: 1

   * - corner
     - sign-off, slice views
     - flat, as the SDC reads it
     - flat, top's registers alone
   * - slow
     - 450.4 (``u_egress.g_column[0].u_stage.spare_data[87]``)
     - 502.2 (``u_slice5/skid[1252]``)
     - 450.4 (``u_egress.g_link[2].skid[85]``)
   * - fast
     - 283.3 (``u_egress.g_link[0].skid[434]``)
     - 315.8 (``u_slice5/u_seq.stamp[121]``)
     - 283.3 (``u_fifo2.entry[577]``)

The same output path, before the change, in the flat session at the fast corner::

    262.7 ^ u_egress.m_axis_tvalid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    331.5 v m_axis_tvalid (out)
    338.7 ^ u_slice5/u_seq.stamp[121]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    338.7   data required time
     -7.1   slack (VIOLATED)

The flat script now writes the constraints as read, sets every port delay that has a
reference pin again from the top's register nearest the mean arrival of the top's own
registers (macros and clock gates aside, as the sign-off command counts them), and
fails the session if a delay is left on the old pin or a delay is lost. The ring clock
is treated alike (378.5 ps against 422.6 ps at the slow corner).

Worst hold, same inputs, at the fast corner:

.. list-table::
   :header-rows: 1

   * - path
     - flat, before
     - flat, after
     - sign-off, slice views
   * - ``u_egress.output_data[0]`` to ``m_axis_tdata[0]``
     - -15.6
     - 24.5
     - 51.6
   * - ``u_egress.m_axis_tvalid`` to ``m_axis_tvalid``
     - -7.1
     - 32.9
     - 60.0
   * - ``s_axis_tdest[2]`` to ``u_ingress.u_input.spare_data[199]``
     -
     - 2.4
     - 2.9

The remaining gap on output hold is in how the two timers take a reference pin. For
the ``m_axis_tvalid`` hold check, OpenSTA (``sta``, the top with the slices' fast views
and the same SPEF) requires the data after the reference pin's early arrival, while the
flat session takes its late arrival less the common clock path::

    OpenSTA     262.8 ^ u_fifo6.entry[1329]$_DFFE_PP_/CLK     8.0 uncertainty     0.0 pessimism   270.8 required   60.6 slack
    flat        303.8 ^ u_fifo2.entry[577]$_DFFE_PP_/CLK      8.0 uncertainty   -13.2 pessimism   298.7 required   32.9 slack

Both reference pins arrive at 262.8 ps early and 303.8 ps late. The flat reading is the
more pessimistic one, and it passes. No layout change is needed for these paths. The
earlier figures also came from the netlists and parasitics of ``report-levels``, whose
extraction sets no via resistance, where the sign-off extraction does. That
difference was not measured on its own.

Flat timing
~~~~~~~~~~~

.. list-table:: Worst slack with the eight slice copies (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - setup across a slice pin
     - hold across a slice pin
   * - func
     - slow
     - 27.8
     - 16.9
     - 71.5
     - 70.4
   * - func
     - fast
     - 230.5
     - 2.4
     - 437.2
     - 7.9
   * - shift
     - slow
     - 296.7
     - 16.9
     - 4,531.0
     - 53.5
   * - shift
     - fast
     - 571.9
     - 2.4
     - 5,268.0
     - 7.9

No path fails. The worst hold in every session is the ingress input ``s_axis_tdest[2]``
into ``u_ingress.u_input.spare_data[199]``, which the top's sign-off reads at +2.9 ps
(fast) and +17.6 ps (slow). The worst setup at the slow corner lies inside a slice
(``u_slice2/u_pair_stream.head[6]`` to ``head_sent``). Before the change the same
sessions gave func setup 27.8 and 195.6 ps and hold 6.1 and -15.6 ps (total -625.0 ps)
at the slow and fast corners. Timed from the ``clk`` port with no outside latency, the
egress outputs miss setup by 313.7 ps (slow) and 14.6 ps (fast).

Clocks, utilization, SLVT share and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target or limit
     - slow
     - fast
   * - spread at the eight slice clock pins
     - 20 ps
     - 5.0 ps
     - 4.2 ps
   * - largest insertion from the ``clk`` port
     - 650 ps
     - 567.9 ps
     - 358.7 ps
   * - largest spread inside a slice
     - 40 ps
     - 22.3 ps
     - 21.4 ps
   * - spread over every register
     - 120 ps
     - 93.0 ps
     - 64.6 ps
   * - slice utilization, finished
     - 62% +- 6
     - 64.4%
     -
   * - SLVT share of cells, slice and top
     - 32%
     - 8.5% of 70,440 and 3.8% of 65,548
     -

The utilization counts logic, macros and taps against the core, and is 63.5% of the
die. It is held to the band of the floorplan check.

Both workload runs passed on the final netlists with the kit's cell models
(``BENCH PASS``), and every pin took its activity from the dump. Power is at the
typical corner with the sign-off extraction.

.. list-table:: Standard-cell power in the workload's windows (mW)
   :header-rows: 1

   * - level
     - busy
     - idle
     - idle clock
     - ratio
   * - ``pcc_top`` with its slices, busy 1,736 to 11,145 ns, idle 13,642 to 16,142 ns
     - 183.035
     - 16.151
     - 12.366
     - 8.8%
   * - ``pcc_slice``, busy 428 to 16,335 ns, idle 16,836 to 19,338 ns
     - 22.157
     - 0.704
     - 0.092
     - 3.2%

The idle ratio at the top is within the limit of 15%. The top's run (``tile_cycles``
7,105) took 30 minutes to simulate and 7 to read each window on two threads, and the
slice's (``tile_cycles`` 6,176) about four minutes in all.

Bad inputs
~~~~~~~~~~

``report-faults`` caught 14 of 14 bad inputs. A figure beyond its limit now makes its
script exit 1 after the summary is written. The cases added in this run fail as
follows:

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - output
   * - ``skew_over_limit``
     - a top register 60 ps after the latest register
     - ``clock_skew: FAIL: spread over every register 153.0 ps over 120 ps in func_slow``
   * - ``insertion_over_limit``
     - a top register at 700 ps
     - ``clock_skew: FAIL: insertion 700.0 ps over 650 ps in func_slow; ...``
   * - ``utilization_over_target``
     - every cell counted twice
     - ``utilization: FAIL: utilization 108.7% outside the target of 62% +- 6``
   * - ``slvt_over_limit``
     - ten times the SLVT cells
     - ``slvt_share: FAIL: SLVT share of pcc_slice 48.0% over 32%``
   * - ``power_over_limit``
     - a hundred times the slice's idle clock power
     - ``idle_power: FAIL: idle standard-cell power 44.1% of busy, over 15%``
   * - ``flat_missing_reference``
     - the port reference rows removed
     - ``flat_timing: FAIL: ... gives no port reference``

The check inside the flat session that no port delay stays on the reference as read
was not given a bad input.

Layouts of the frozen RTL
-------------------------


The figures below were measured on the finished layouts of the frozen RTL
(commit 81e8fe3): the slice of commit 217090e (173.34 x 145.26 um) and the top
of commit 4ce29e4 (753.41 x 356.94 um), with netlists and parasitics written
from the layout databases (``make report-levels REPORT_FROM=levels``, then the
report targets with ``REPORT_FROM=levels``). The sections after this one hold
the figures of the earlier layouts.

.. list-table:: Flat timing with the eight slice copies (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - setup across a slice pin
     - hold across a slice pin
   * - func
     - slow
     - 6.4
     - 11.1
     - 6.4
     - 72.1
   * - func
     - fast
     - 191.5
     - -15.3
     - 415.1
     - 9.4
   * - shift
     - slow
     - 286.7
     - 11.1
     - 4,516.0
     - 72.1
   * - shift
     - fast
     - 568.7
     - -15.3
     - 5,214.0
     - 9.4

The worst hold miss at the fast corner (-15.3 ps, total -1,354.5 ps) is the
top's ``m_axis_tdata[4]`` output, from the collector's output register against
the output budget's least delay. The flow's own timing of the finished top
reports a worst hold of +10.8 ps, so the two sessions differ on this output
path, and the cause was not found. The worst setup across a slice pin is the
raw reset into the slices' core reset synchronizers, 6.4 ps inside its bound.

.. list-table:: Clocks, utilization and SLVT share
   :header-rows: 1

   * - figure
     - target or limit
     - slow
     - fast
   * - spread at the eight slice clock pins
     - 20 ps
     - 7.5 ps
     - 7.1 ps
   * - largest insertion from the ``clk`` port
     - 650 ps
     - 554.1 ps
     - 346.1 ps
   * - largest spread inside a slice
     - 40 ps
     - 22.2 ps
     - 21.3 ps
   * - spread over every register
     - 120 ps
     - 91.6 ps
     - 63.7 ps
   * - slice utilization, finished
     - 62%
     - 64.4%
     -
   * - SLVT share of cells, slice and top
     - 32%
     - 8.5% and 2.3%
     -

The idle power ratio was not measured again on these layouts, because the top's
gate-level workload run takes about 45 minutes to simulate. The sign-off runs
give each level's power in the workload window.

First finished layouts
----------------------

The sections from here on were measured on the layouts below. Neither level had a whole
sign-off run yet, so the netlists and parasitics were written from the layout
databases by ``report-levels`` (``REPORT_FROM=levels``), with extracted wires.

.. list-table:: Layouts measured
   :header-rows: 1

   * - level
     - database
     - state
   * - ``pcc_slice``
     - ``6_final.odb`` of the finished slice (commit 9725c76), scan stitched
     - finished, with the reset bypass as a multiplexer (before commit 3d92789)
   * - ``pcc_top``
     - ``6_final.odb`` of the finished top (commit 1bfe32f), with the balanced
       H-tree of commit 7db3e94
     - finished

Crossings
---------

The crossing entries of both levels were checked with ``signoff run ... --only
crossings,structure,rtl``. On the finished slice, structure and rtl pass and
crossings passes 11 of 12 items. The failing item is ``reset/rst_n``::

    fail reset/rst_n: ring_rst_n to u_ring_node.access[0]: stage 1 of 2 (u_ring_node.access[0])
    must feed one flip-flop of its own clock and nothing else ... and 1482 more

Synthesis turned the test-mode bypass of ``pcc_reset_sync`` into an OA222 that
keeps the consensus term (raw reset or ``stage2``). With ``test_mode`` at 0 the
raw reset still reaches the output through that term, so the check sees
``rst_n`` and ``ring_rst_n`` reach 1,484 registers of the logic directly. The
bypass of the core reset is ``_075003_`` (and its inverted copy ``_074998_``),
that of the ring reset ``_060089_``. With the third input of each of these gates
tied high in a scratch copy of an earlier routed DEF, which leaves a plain
multiplexer, every item passes. Commit 3d92789 writes the bypass as an OR of
``stage2`` and the gated raw reset, and the slice finished with it passes every
item, with the sign-off configuration as committed. The figures below are from
the slice finished before that change, which the finished top was built on.

The finished top's netlist cannot be read by the checks as it stands, because
781 nets carry the name of an instance (the scan enable tree's
``scan_enable_N_N``, the clock trunk's ``clk_column0_buffer`` and the like), and
Yosys refuses such a netlist. With those nets renamed in a scratch copy of the
DEF, crossings and rtl pass. Commit 50c4ccd names the nets apart, and the top
finished after it passes crossings as it stands. On that top, structure still
fails on 92 unread inputs (``s_axis_tdata[112]`` and more), and rtl on 1,108
registers of ``u_egress`` whose RTL changed after that layout.

.. list-table::
   :header-rows: 1

   * - level and netlist
     - crossings
   * - slice, earlier routed DEF
     - 11 of 12, ``reset/rst_n``
   * - slice, the same DEF with the consensus terms tied off
     - 12 of 12
   * - slice, finished
     - 11 of 12, ``reset/rst_n``
   * - slice, finished again with the bypass of commit 3d92789
     - 12 of 12, with structure and rtl
   * - top, placed
     - 5 of 5
   * - top, finished, as written
     - not run, netlist refused
   * - top, finished, clashing nets renamed
     - 5 of 5
   * - top, finished again after commit 50c4ccd, which names those nets apart
     - 5 of 5, with the sign-off configuration as committed

Flat timing
-----------

The top was timed with its eight slice copies in one session for each mode and
corner. The top's SDC has no bound on the crossings inside the slices, so
without one they are timed as synchronous paths. A first run on the routed top
found -428.0 ps of setup at ``u_slice7/u_core_reset.stage2`` to
``u_ring_node.u_core_reset_sync.stage1`` and -122.5 ps of hold at ``status_req``
to ``u_request_sync.stage1``. The runs below add the slice SDC's four crossing
lines from a scratch file (``FLAT_EXTRA_SDC``).

.. list-table:: Worst slack on the finished levels (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - setup through a slice pin
     - hold through a slice pin
   * - func
     - slow
     - -138.3
     - 25.7
     - -138.3
     - 87.4
   * - func
     - fast
     - 177.0
     - -0.2
     - 294.3
     - 17.8
   * - shift
     - slow
     - -4255.0
     - -57.0
     - -4255.0
     - -20.7
   * - shift
     - fast
     - -3783.0
     - -34.7
     - -3783.0
     - -13.0

The failing paths are of five kinds:

- ``rst_n`` to ``u_slice4/u_label.address[0][7]`` (-138.3 ps against the bound of
  833 ps on the raw reset): the consensus term of the reset bypass above.
- ``u_slice1/out_valid`` to ``u_egress.g_link[1].link_beat[0]`` (-100.5 ps, ``clk``).
  The slice's register is clocked at 486.5 ps and the top's at 376.8 ps, and the
  path also carries six hold buffers at the top.
- ``u_egress.output_data[58]`` to ``m_axis_tdata[58]``, hold -0.2 ps at the fast
  corner.
- In shift mode, ``ring_rst_n`` to ``u_slice7/u_ring_node.u_ring_reset_sync.stage1``
  (-4255.0 ps). The raw reset is a timed input there (4 ns outside the top), and
  through the bypass it reaches the synchronizer of the other clock, where the
  added crossing bound of 833 ps applies. The slice's own shift session times
  the same path against the 10 ns period and meets it by about 4 ns, so this
  figure depends on how the flat crossing bounds treat the raw resets in shift
  mode, where the synchronizer stages are not scanned. With a false path from
  ``rst_n`` and ``ring_rst_n`` to the first stages of ``u_core_reset_sync`` and
  ``u_ring_reset_sync`` added to the scratch file, the worst shift setup at the
  slow corner is +297.4 ps.
- Hold in shift mode: removal at the top's ``u_ring_reset.stage2`` from
  ``ring_rst_n`` (-57.0 ps), ``scan_in[10]`` into slice 2 (-20.7 ps) and
  ``scan_in[42]`` into ``u_top_ring.entry_valid`` (-0.1 ps, fast).

Clock skew and insertion
------------------------

.. list-table:: Arrival from the ``clk`` port, functional mode (ps)
   :header-rows: 1

   * - figure
     - limit
     - routed top, slow
     - finished top, slow
     - finished top, fast
   * - spread at the eight slice clock pins
     - 20
     - 40.9
     - 6.6
     - 6.2
   * - largest insertion at a register
     - 650
     - 592.0
     - 513.1
     - 318.9
   * - largest spread inside a slice
     - 40
     - 26.2
     - 26.1
     - 20.5
   * - spread over every register
     - 120
     - 73.7
     - 83.1
     - 59.9

On the routed top (its ``5_route.odb`` before commit 7db3e94), slices 2, 3, 6
and 7 were clocked 40 ps after slices 0, 1, 4 and 5. The finished top matches
the slice pins within 6.6 ps (261.2 to 267.9 ps at the slow corner). Its own
22,638 registers lie at 430.0 to 450.2 ps and the slices' at 480.3 to 513.1 ps,
so the top's registers are clocked about 50 ps ahead of the slices' rather than
matched to them.

Utilization and SLVT share
--------------------------

The finished slice has 9,746.7 um2 of logic, 4,918.9 um2 of macros and 54.8 um2
of taps in a core of 22,371.4 um2 (172.26 x 129.87 um). Its utilization is
65.8% of the core, over the target of 62%, and 64.9% of the die. The DEF gives
the same figures as the database.

.. list-table:: SLVT share of the logic cells
   :header-rows: 1

   * - level
     - cells
     - SLVT cells
     - by area
     - limit
   * - ``pcc_slice``, finished
     - 61,496
     - 8.5%
     - 5.2%
     - 32%
   * - ``pcc_top``, routed (``5_route.odb`` before commit 7db3e94)
     - 67,894
     - 3.1%
     - 1.5%
     - 32%
   * - ``pcc_top``, finished
     - 64,956
     - 2.2%
     - 0.9%
     - 32%

Idle power
----------

The slice's workload run passed on the finished netlist with the kit's cell
models (``BENCH PASS``, ``tile_cycles`` 8,138), and every pin took its activity
from the dump. Power is at the typical corner with the extracted parasitics.

.. list-table:: Slice power in the workload's windows (mW)
   :header-rows: 1

   * - group
     - busy, 428 to 21,404 ns
     - idle, 21,905 to 24,407 ns
   * - sequential
     - 9.287
     - 0.094
   * - combinational
     - 4.845
     - 0.517
   * - clock
     - 7.884
     - 0.076
   * - macros
     - 47.171
     - 1.547
   * - standard cells
     - 22.016
     - 0.688

Idle standard-cell power is 3.1% of busy power, within the limit of 15%. The
macros' idle power is their leakage.

The top's workload run passed on the finished top with the eight slices' netlists
(``BENCH PASS``, ``tile_cycles`` 9,147), from a dump of 5.5 GB, and every pin
took its activity from it. The run took 43 minutes to simulate and 22 to read
twice, on two threads.

.. list-table:: Top power in the workload's windows, slices included (mW)
   :header-rows: 1

   * - group
     - busy, 1,736 to 15,400 ns
     - idle, 21,981 to 24,481 ns
   * - sequential
     - 70.313
     - 2.510
   * - combinational
     - 29.975
     - 1.192
   * - clock
     - 76.197
     - 13.600
   * - macros
     - 376.853
     - 12.374
   * - standard cells
     - 176.486
     - 17.302

Idle standard-cell power at the top is 9.8% of busy power, within the limit of
15%. Most of it is clock network power (13.600 mW), in the parts of the clock
trees that no gate stops.

Idle power of the late-rule slice
---------------------------------

``make report-idle-power IDLE_LEVELS=pcc_slice SLICE_RUN=build/signoff/pcc_slice_eco
POWER_REVISION=eco REPORT_OUT=build/reports_eco`` ran the late-rule testbench (``make
eco`` writes it) on the ECO netlist and parasitics of that level's whole run. The run
ended in ``BENCH PASS``, with every pin annotated from the dump::

    group               busy      idle
    cells             22.018     0.705
    total             69.222     2.252
    idle standard-cell power 3.2% of busy, limit 15%: met

The late-rule top is measured in section "Release layouts of e81573c".
