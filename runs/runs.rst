Runs
====

Each row is one run of the layout flow at full size. Times are in ps at the slow corner
(setup) and the fast corner (hold), in functional mode. Placement rows use ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - pcc_slice
     - partial RTL, 140 x 120
     - clock tree
     - -74.0
     - -74.0
     - 9.6
     - n/a
     - n/a
     - 9,450 (57%)
     - slice_first_synthesis
   * - pcc_slice
     - full RTL, 140 x 120
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,850 (83.9%)
     - slice_outline
   * - pcc_slice
     - 173 x 131, stock placement
     - placement
     - -152.7
     - -424.3
     - -6.8
     - n/a
     - n/a
     - 13,928 (62.3%)
     - slice_placement
   * - pcc_slice
     - 173 x 131, setup repair at placement
     - placement
     - -26.9
     - -71.7
     - -7.2
     - n/a
     - n/a
     - 13,914 (62.2%)
     - slice_placement
   * - pcc_slice
     - 173 x 131, setup repair at placement
     - clock tree
     - -92.7
     - -92.7
     - 10.2
     - n/a
     - n/a
     - n/a
     - slice_clock_tree
   * - pcc_slice
     - lane sum registered, 52,760 cells
     - placement
     - -11.4
     - -19.4
     - -9.9
     - n/a
     - n/a
     - 14,319 (64.0%)
     - slice_placement
   * - pcc_slice
     - lane partial sums, 54,108 cells
     - placement
     - 6.0
     - 0
     - -11.1
     - n/a
     - n/a
     - 14,197 (63.5%)
     - slice_placement
   * - pcc_slice
     - M5 clock wires, LVT tree buffers, 40 ps skew bound
     - clock tree
     - -48.7
     - -48.7
     - 9.1
     - n/a
     - n/a
     - n/a
     - slice_clock_tree
   * - pcc_slice
     - macro pins on M4 tracks, 53,904 cells
     - placement
     - 24.8
     - 0
     - -9.9
     - n/a
     - n/a
     - 14,243 (63.7%)
     - slice_placement
   * - pcc_slice
     - same, clock tree
     - clock tree
     - -43.9
     - -43.9
     - 8.7
     - n/a
     - n/a
     - n/a
     - slice_clock_tree
   * - pcc_slice
     - pin edges off vertical tracks, column banks apart
     - placement
     - 20.7
     - 0
     - -9.9
     - n/a
     - n/a
     - 14,255 (63.7%)
     - slice_placement
   * - pcc_slice
     - same, clock tree
     - clock tree
     - -36.2
     - -36.2
     - 10.3
     - n/a
     - n/a
     - n/a
     - slice_clock_tree
   * - pcc_slice
     - same, routed, extracted
     - detailed route
     - -18.5
     - -18.5
     - 12.5
     - 2
     - 0
     - n/a
     - slice_route
   * - pcc_slice
     - scan chains stitched, root gate ICGx1 SLVT, in_valid beside clk
     - detailed route
     - 20.4
     - 0
     - 10.0
     - 0
     - 0
     - n/a
     - slice_scan_and_root_gate
   * - pcc_slice
     - memories on the register tree, root gate ICGx4 SLVT
     - detailed route
     - 5.5
     - 0
     - 7.2
     - 3
     - 0
     - n/a
     - slice_scan_and_root_gate
   * - pcc_slice
     - sign-off, first run
     - final
     - met (shift -5,116)
     - n/a
     - -61 (shift)
     - n/a
     - 0
     - 9,747 (cells)
     - slice_signoff
   * - pcc_slice
     - sign-off, second run, supply grid and scan constraints
     - final
     - 18.0
     - 0
     - 8.5
     - n/a
     - 0
     - 10,219 (cells)
     - slice_signoff
   * - pcc_slice
     - merged throughput RTL, 60,287 cells, memory clock buffers
     - final
     - 18.0
     - 0
     - 10.0
     - 9
     - 0
     - 70.9% of the core (68.7% placed)
     - slice_signoff
   * - pcc_top
     - 753 x 329, slice views from its clock tree
     - placement
     - 86.7
     - 0
     - 4.1
     - n/a
     - n/a
     - 11,700 of top cells (24.2% of the free core)
     - top_floorplan
   * - pcc_top
     - newer RTL, views of the second slice tree
     - placement
     - 37.0
     - 0
     - 1.9
     - n/a
     - n/a
     - 11,800 of top cells (24.3% of the free core)
     - top_floorplan
   * - pcc_top
     - slices on the top's M5 tracks
     - placement
     - 48.5
     - 0
     - 1.8
     - n/a
     - n/a
     - 11,700 of top cells (24.2% of the free core)
     - top_floorplan
   * - pcc_top
     - clock trunks by script, M6 to M8 vias along the slices
     - global route (stopped)
     - 54.1
     - 0
     - 10.4
     - 401
     - n/a
     - n/a
     - top_route
   * - pcc_top
     - M7 straps over the slices
     - detailed route
     - 58.5
     - 0
     - 10.5
     - 106
     - 186
     - n/a
     - top_route
   * - pcc_top
     - M8 pairs clear of the slice edges, routed, extracted
     - detailed route
     - 28.7
     - 0
     - 8.2
     - 11
     - 0
     - n/a
     - top_route
   * - pcc_top
     - views of the finished slice, GDS merged, extracted
     - final
     - 9.4
     - 0
     - 9.5
     - not kept
     - 0
     - 13,400 of top cells (27.7% of the free core)
     - top_clock_tree
   * - pcc_top
     - scan enable tree by location, extracted
     - final
     - 57.8
     - 0
     - 8.9
     - 75
     - 0
     - 13,100 of top cells (27.1% of the free core)
     - top_scan
   * - pcc_top
     - current RTL and views of the finished slice, extracted
     - final
     - 47.7
     - 0
     - 8.3
     - 7
     - 0
     - 13,500 of top cells (27.9% of the free core)
     - top_clock_tree
   * - pcc_top
     - enable tree of four a level, flow hold on scan inputs, older synthesis, extracted
     - detailed route
     - 72.4
     - 0
     - -0.3
     - 54
     - 0
     - n/a
     - top_signoff
   * - pcc_top
     - final slice (753 x 357), enable tree with repeaters, rebuilt from synthesis, extracted
     - final
     - 63.9
     - 0
     - 10.8
     - 8
     - 0
     - 13,500 of top cells (27.9% of the free core)
     - top_scan
   * - pcc_top
     - same, denser supply grid over the slices, extracted
     - final
     - 47.5
     - 0
     - 10.5
     - 8
     - 0
     - 13,500 of top cells (27.9% of the free core)
     - top_signoff
   * - pcc_top
     - grid for the loaded top (0.608 um M7 straps, single M8 straps), extracted
     - final
     - 65.2
     - 0
     - 9.1
     - 1
     - 0
     - 13,486 of top cells
     - top_signoff
   * - pcc_slice_eco
     - late link rule by ECO on the routed slice, 39 cells, extracted
     - final
     - 21.9
     - 0
     - 9.5
     - n/a
     - 0
     - 39 cells added to the base
     - slice_eco
   * - pcc_slice
     - union unit linking in request order, raw resets bounded by 375 ps,
       extracted (sign-off)
     - final
     - 18.7
     - 0
     - 9.4
     - n/a
     - 0
     - 83,493 synthesized cells, 66.4%
     - ordered_links
   * - pcc_top
     - with that slice, extracted (sign-off)
     - final
     - 26.6
     - 0
     - 5.3
     - n/a
     - 0
     - 43,068 synthesized cells of its own
     - ordered_links
   * - pcc_slice
     - block pair phase, 201.96 x 184.95, request queue of 63 (148df58)
     - final
     - 2.41
     - 0
     - 9.44
     - 32 tracks
     - 0
     - 109,554 synthesized cells, 67.1%
     - block_pair_phase
   * - pcc_top
     - with that slice, 867.888 x 436.32
     - final
     - 10.94
     - 0
     - 10.31
     - 2 tracks
     - 0
     - 42,992 synthesized cells of its own, 23.8% of the free core
     - block_pair_phase
   * - pcc_slice
     - request queue of 40 (bccdaff)
     - final
     - 8.80
     - 0
     - 9.33
     - 40 tracks
     - 0
     - 107,490 synthesized cells, 63.1% placed, 65.8%
     - block_pair_phase
   * - pcc_top
     - with that slice
     - final
     - 57.24
     - 0
     - 7.89
     - 3 tracks
     - 0
     - 43,080 synthesized cells of its own, 23.5% of the free core
     - block_pair_phase

Records without a row of their own: early_signoff (the early sign-off runs of both
levels), floorplan_check (the floorplan check on bad inputs), slice_equivalence (the
placed slice proved equal to the RTL), model_figures (the reference model's figures),
slice_front_end (the hash index and the sort's third-pass copy), top_collector (the
label table and the collector), reports (figures across the levels), release (the
whole runs of release 1.0) and broadcast_layout (main's broadcast pair phase: the
closure of both levels and across them, the slice's timing views, and the late-rule
ECO on the new slice with its fault). ordered_links holds the late-rule fixes in
the union unit, the slice's share of the raw-reset cycle and the pair-rate trials,
pair_phase_limits the throughput runs over more seeds and the deeper trials
against the pair rate (no layout), and block_pair_phase the block pair phase
that meets the rate, its trials, the layouts of both levels and the whole
sign-off runs of both levels and revisions.

The slice's placed floorplan (pins at the top, the key and histogram columns at the
sides, the run, coordinate and parent pairs along the south edge):

.. image:: pcc_slice_placed.png

The top's placed floorplan (slices 0 to 3 in the south row, 4 to 7 mirrored in the
north row, the spine between them):

.. image:: pcc_top_placed.png
