Release runs
============

Main from a fresh clone
-----------------------

A fresh clone of commit 8e6133f, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS="--record -j 10"

The make rebuilt both levels of both revisions from the RTL in 11 minutes: the
slice, its views, the top, the late-rule RTL and benches, the slice's ECO
stage and the late-rule top. The finished DEF of each of the four levels has
the same checksum as the one that the earlier whole runs in the working build
judged (slice at a4a31de, top at 70a85e2, late-rule slice at a971909). The
sign-off runs then went one after the other at ten jobs, with nothing else on
the machine but unit simulations and proofs on four cores.

.. list-table:: Verdicts of the fresh clone's run (8e6133f)
   :header-rows: 1

   * - level
     - verdict
     - passed
     - open
     - time
   * - ``pcc_slice``
     - OPEN
     - 26
     - mutants (21 of 30), goals (die area)
     - 29 min
   * - ``pcc_top``
     - OPEN
     - 26
     - mutants (24 of 30), levels, goals (die area)
     - 78 min
   * - ``pcc_slice_eco``
     - OPEN
     - 24
     - bench and gatesim (``chains``), coverage, mutants, goals (die area)
     - 24 min
   * - ``pcc_top_eco``
     - OPEN
     - 27
     - mutants (24 of 30), levels, goals (die area)
     - 72 min

Every figure that ``--record`` wrote for the slice, the top and the late-rule
slice equals the one already in ``runs/signoff.csv``, so the file did not
change for them. The late-rule top had no run on main before, and its rows
now come from this run: setup +44.0 ps at SS, hold +7.6 ps at FF, 649.5 mW,
IR drop 1.04%, ``FIGURE tile_cycles`` 4,939, 99.6% of lines and 98.8% of
branches covered, and DRC and LVS passed. Its bench passes every run, so the
late-rule slice's ``chains`` fault shows only on the slice bench's tiles.

.. code-block:: text

    SIGNOFF OPEN pcc_slice (not signed off): 26 passed; open: mutants, goals
    SIGNOFF OPEN pcc_top (not signed off): 26 passed; open: mutants, levels, goals
    SIGNOFF OPEN pcc_slice_eco (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals
    SIGNOFF OPEN pcc_top_eco (not signed off): 27 passed; open: mutants, levels, goals

The report scripts at the end of the make read the base runs and met every
target: flat timing in func at +24.5 ps setup (SS) and +7.6 ps hold (FF), in
shift at +339.2 and +7.6 ps; from the ``clk`` port an insertion of 549.0 ps, a
spread of 44.0 ps over every register and 4.8 ps over the slice pins; slice
utilization 66.0%; SLVT 13.6% of the slice's cells and 8.1% of the top's; idle
standard-cell power 3.2% of busy at the slice and 7.2% at the top.

``make handoff`` then ran in the same clone and wrote the GDS, LEF, netlist,
Liberty and SPEF of each corner and the SDC of each mode for both levels of
both revisions (13 files at the top, 12 at the slice) in 14 minutes. It writes
the slice's timing views again, and the top's layout follows their dates, so
the make rebuilt the top. A first attempt, given four threads, was stopped,
because the judged layout was built at the flow's eight. The rebuilt top's
finished DEF has the same checksum as the one signed off, so the hand-off
views belong to the judged layouts.

Release 1.0
-----------

Release 1.0 is built from commit e81573c. A fresh clone of that commit, with an empty
build folder on a machine that had never built the design, ran::

    make signoff SIGNOFF_FLAGS="--record -j 12"

The make rebuilt both levels of both revisions: the slice and the top from the RTL,
the slice's views, the late-rule RTL and benches, the slice's ECO stage and the
late-rule top. The layout flow took about nine minutes of the run. A second build in
the working checkout, started at the same time, gave the same checksum for the
finished DEF and netlist of both levels, so the flow repeats exactly at eight threads.
The slice's GDS files have the same size and differ in 1,104 bytes, beginning with the
date record of the library.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - verdict
     - passed
     - open or failed
     - time
   * - ``pcc_slice``
     - e81573c
     - OPEN
     - 27
     - goals (tile interval 6,159)
     - 17 min
   * - ``pcc_top``
     - e81573c
     - killed
     - 15 checks before the kill
     - the run was stopped by the kernel's out-of-memory killer
     - 7 min
   * - ``pcc_top``
     - fe53a99
     - OPEN
     - 26
     - mutants (24 of 30), levels, goals (tile interval 7,017)
     - 49 min
   * - ``pcc_slice_eco``
     - e81573c
     - OPEN
     - 28
     - goals (tile interval 6,028)
     - 26 min
   * - ``pcc_top_eco``
     - e81573c
     - FAIL
     - 27
     - goals (6,711, no pending row), mutants (23 of 30), levels
     - 70 min
   * - ``pcc_top_eco``
     - fe53a99
     - OPEN
     - 27
     - mutants (24 of 30), levels, goals (tile interval 6,711)
     - 47 min

Every check that these runs judged beyond the open items passed, among them equiv,
rtl, slack (both modes, SS setup and FF hold), electrical, IR drop, gatesim, coverage,
DRC and LVS. The figures of each run went to ``runs/signoff.csv``. Those of both
slice runs equal the records already there.

The base top
~~~~~~~~~~~~

The first top run was killed 432 seconds in, after its coverage check, while two
gate-level idle power simulations of the top (about 5.5 GB each) and a mutant run
shared the machine. The make went on with the other levels and the report scripts.

The top's whole run was then repeated alone. A first repeat in the working checkout at
commit ee388f5, with the slice's run folder copied from the release clone, passed 26
checks, but its levels check found no slice run for its GDS ("no run of its own has
judged this GDS"). The two checkouts write the same DEF and netlist, but their GDS
differ in their date records, so the copied run does not stand for the
working checkout's GDS. Its drop (0.58% and 0.56%) therefore carried only the top's own
15.9 mW, and its record was not kept. The second repeat ran in the release clone
itself, beside the slice's run of the make, at commit fe53a99, whose RTL,
constraints, scripts and layouts are those of e81573c. Commits after e81573c add a top
bench tile, the late-rule bench tile, a pending row for the late-rule top's goal, the
proofs of three mutants and records. ::

    signoff run signoff/pcc_top.toml --record -j 12 --out build/signoff/pcc_top.whole

Its verdict is OPEN with 26 checks passed, and the three open items are listed::

    PASS  slack        45 of 45 items passed
            setup/func/SS: 0.06519 ns, s_axis_tvalid to u_ingress.u_input.out_data[155]
            hold/func/FF: 0.009079 ns, m_axis_tready to u_egress.m_axis_tvalid
    PASS  power        4 of 4 items passed
            total 634.2 mW on the run test=workload, mode func, corner TT
            note: each pcc_slice counts with the 77.3 mW of its own run
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.0734 % (at most 1.4), 7.51 mV at u_slice7 (655.614, 271.803)
            drop/VSS: 1.1257 % (at most 1.4), 7.88 mV at u_slice2 (470.286, 84.213)
    PASS  drc          3 of 3 items passed, 2949 s (548 of the die's 2,736 windows)
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     lines 99.643 % (2,515 of 2,524), branches 98.869 % (962 of 973)
    OPEN  mutants      all: 24 of 30 caught (at least 26); control: 20 of 20
    OPEN  levels       pcc_slice's report says OPEN
    OPEN  goals        bench_tile_cycles: 7017 (at most 5000)
    SIGNOFF OPEN pcc_top (not signed off): 26 passed; open: mutants, levels, goals

This is the first whole run on the grid of 4fdb005. Its slack, drop, drc and lvs
equal the runs of single checks on that layout (runs/top_signoff.rst).


The late-rule top
~~~~~~~~~~~~~~~~~

The late-rule top failed only its goals check. Its tile-interval figure (6,711
cycles, less than the base top's 7,017 because the larger-root rule shortens the
label walks) had no row in the pending list, so the goal failed where the base
revision's is open. Commit ee388f5 adds that row. The mutant check caught 23 of 30,
one more than the row of that commit said, and 20 of 20 in control; the late-rule
bench of ee388f5 catches 24 of 30 (Testbenches, Mutants). Other excerpts::

    PASS  frozen       3 of 3 items passed (ports, netlist, clock tree: 0 changes)
    PASS  slack        45 of 45 items passed
            setup/func/SS: 0.06519 ns, hold/func/FF: 0.009079 ns
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.0707 % (at most 1.4), drop/VSS: 1.1227 % (at most 1.4)
    PASS  power        632.6 mW on the run test=workload, mode func, corner TT
    PASS  drc          3 of 3 items passed (548 of the die's 2,736 windows)
    OPEN  levels       pcc_slice_eco's report says OPEN
    FAIL  goals        bench_tile_cycles: 6711 (at most 5000)

The late-rule top's whole run was repeated at fe53a99 in the release clone, with the
pending row and the late-rule bench of that commit (47 minutes)::

    signoff run signoff/pcc_top_eco.toml --record -j 12 --out build/signoff/pcc_top_eco.whole

    PASS  frozen       3 of 3 items passed (ports, netlist, clock tree: 0 changes)
    PASS  ir           drop/VDD 1.0707 %, drop/VSS 1.1227 % (at most 1.4)
    PASS  drc          3 of 3 items passed, 2814 s
    OPEN  mutants      all: 24 of 30 caught (at least 26); control: 20 of 20
    OPEN  levels       pcc_slice_eco's report says OPEN
    OPEN  goals        bench_tile_cycles: 6711 (at most 5000)
    SIGNOFF OPEN pcc_top_eco (not signed off): 27 passed; open: mutants, levels, goals

Its slack, drop and power equal those of the run at e81573c. Its figures are the
late-rule top's rows of ``runs/signoff.csv``. The rows of the run at e81573c were
not kept, because its record was overwritten in the clone before it was copied.

Reports
~~~~~~~

The report scripts ran on the same layouts from the working checkout, on netlists
and parasitics that ``--only parasitics`` runs wrote, and their figures are in the
section "Release layouts of e81573c" of the reports record. The make's own report
step in the release clone read the killed top run's parasitics, which that run had
finished. Its summaries of flat timing, clock arrival, utilization, SLVT share and
idle power of both levels are the same as those of the working checkout. The make took
2 hours 21 minutes and ended with an error, because the top's run was killed and the
late-rule top's failed its goals.

Not run
~~~~~~~

``signoff run --release`` was not run at any level, because every level has an open
item. The drc check ran on the command's draw of 548 of the top's 2,736 windows and
54 of the slice's 270. Other draws were not run.
