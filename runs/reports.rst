Figures across the levels
=========================

These figures come from the report targets of ``scripts/reports.mk`` (described in
``scripts/README.rst``), run on the layouts below. Neither level had a whole
sign-off run yet, so the netlists and parasitics were written from the layout
databases by ``report-levels`` (``REPORT_FROM=levels``).

.. list-table:: Layouts measured
   :header-rows: 1

   * - level
     - database
     - state
   * - ``pcc_slice``
     - ``6_final.odb`` of the finished slice (commit 9725c76), scan stitched
     - finished, extracted wires
   * - ``pcc_top``
     - ``5_route.odb`` of the routed top, built after the top's clock tree (commit
       e520700), copied aside because the top was being rebuilt
     - routed, not finished, extracted wires

Crossings
---------

The crossing entries of both levels were checked with ``signoff run ... --only
crossings,structure,rtl``. On the finished slice, structure and rtl pass and
crossings passes 11 of 12 items. The failing item is ``reset/rst_n``::

    fail reset/rst_n: ring_rst_n to u_ring_node.access[0]: stage 1 of 2 (u_ring_node.access[0])
    must feed one flip-flop of its own clock and nothing else ... and 1482 more

The test-mode bypass of ``pcc_reset_sync`` is synthesized as an OA222 that keeps
the consensus term (raw reset or ``stage2``). With ``test_mode`` at 0 the raw
reset still reaches the output through that term, so the check sees ``rst_n``
and ``ring_rst_n`` reach 1,484 registers of the logic directly. The bypass of
the core reset is ``_075003_`` (and its inverted copy ``_074998_``), that of the
ring reset ``_060089_``. With the third input of each of these gates tied high
in a scratch copy of the earlier routed DEF, which leaves a plain multiplexer, every item
passes. The same term gives the flat timing's worst functional setup path below.

.. list-table::
   :header-rows: 1

   * - level and netlist
     - crossings
   * - slice, routed DEF of the earlier route
     - 11 of 12, ``reset/rst_n``
   * - slice, the same DEF with the consensus terms tied off
     - 12 of 12
   * - slice, finished layout
     - 11 of 12, ``reset/rst_n``
   * - top, placed layout
     - 5 of 5

Flat timing
-----------

The top was timed with its eight slice copies in one session for each mode and
corner. The top's SDC has no bound on the crossings inside the slices, so
without one they are timed as synchronous paths: the first run found -428.0 ps
of setup at ``u_slice7/u_core_reset.stage2`` to
``u_ring_node.u_core_reset_sync.stage1`` and -122.5 ps of hold at
``status_req`` to ``u_request_sync.stage1``. The runs below add the slice
SDC's four crossing lines in a scratch file (``FLAT_EXTRA_SDC``).

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - setup through a slice pin
     - hold through a slice pin
   * - func
     - slow
     - -113.0
     - 25.7
     - -113.0
     - 77.7
   * - func
     - fast
     - 206.5
     - 5.0
     - 305.8
     - 24.8
   * - shift
     - slow
     - -4238.0
     - -63.4
     - -4238.0
     - -44.0
   * - shift
     - fast
     - -3775.0
     - -35.5
     - -3775.0
     - -35.5

The failing paths fall into four kinds:

- ``rst_n`` to ``u_slice7/u_label.address[0][7]`` (-113.0 ps, bound of 833 ps on the
  raw reset): the consensus term of the reset bypass above.
- ``u_slice5/out_valid`` to ``u_egress.g_link[5].link_beat[109]`` (-86.8 ps, ``clk``):
  a slice output into the top's label buffer, over the top's side of the budget.
- In shift mode, ``ring_rst_n`` to ``u_slice7/u_ring_node.u_ring_reset_sync.stage1``
  (-4238.0 ps). The raw reset is a timed input there (4 ns outside the top), and
  through the bypass it reaches the synchronizer of the other clock, where the
  crossing bound of 833 ps applies.
- Hold in shift mode at the top's ring reset synchronizer (``ring_rst_n`` to
  ``u_ring_reset.stage1``, removal -63.4 ps) and from ``scan_in[10]`` and
  ``scan_in[11]`` into slice 2 (-44.0 and -38.9 ps).

Clock skew and insertion
------------------------

.. list-table:: Arrival from the ``clk`` port, functional mode (ps)
   :header-rows: 1

   * - figure
     - limit
     - slow
     - fast
   * - spread at the eight slice clock pins
     - 20
     - 40.9
     - 39.5
   * - largest insertion at a register
     - 650
     - 592.0
     - 368.8
   * - largest spread inside a slice
     - 40
     - 26.2
     - 20.5
   * - spread over every register
     - 120
     - 73.7
     - 61.1

Slices 2, 3, 6 and 7 are clocked 40 ps after slices 0, 1, 4 and 5 (pins at
344.4 to 346.8 ps against 305.9 to 307.0 ps at the slow corner), so the
branches of the top's H-tree to the two halves are not matched. The top's own
22,638 registers lie at 518.3 to 538.6 ps.

Utilization and SLVT share
--------------------------

The finished slice has 9,746.7 um2 of logic, 4,918.9 um2 of macros and 54.8 um2
of taps in a core of 22,371.4 um2 (172.26 x 129.87 um). Its utilization is
65.8% of the core, over the target of 62%, and 64.9% of the die.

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
   * - ``pcc_top``, routed
     - 67,894
     - 3.1%
     - 1.5%
     - 32%

Idle power
----------

The slice's workload run passed on the finished netlist with the kit's cell
models, and every pin took its activity from the dump. Power is at the typical
corner with the extracted parasitics.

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
macros' idle power is their leakage. The top's ratio, which adds the top's clock
tree up to the root gates and the ring domain, was not measured.
