Floorplan check on bad inputs
=============================

``scripts/check_floorplan.tcl`` holds a placed level to its floorplan and scan targets:
utilization (62% +- 6 for the slice, at most 70% of the free core for the top), the SLVT
share, macros inside the core on the site and row grid, the pin edge of every memory
facing a channel (5 um at least, 14 um where it faces the core edge), slices turned to
the spine, no cell in a channel under 14 um, a tap in every row, pin edges and layers,
no signal above the level's top layer, supply pins on their layer, every flop outside
the synchronizers a scan flop on ``scan_en``, and no clock gate with a tied test enable.
It exits 1 on any failure.

It failed first on a real input, the slice placed in the starting outline of
140 x 120 um (see the slice outline record)::

    FAIL utilization: 83.9% of a 138.9 x 118.8 um core (target 62% +- 6)
    FLOORPLAN CHECK FAIL (1)

A copy of the placed slice was then damaged on purpose: the key bank ``u_mem_key_a0``
turned from MY to R0, so that its pins face the west core edge, and ``in_valid`` moved to
the west edge on M4. The check caught all three faults, and the orientation rule was
tightened on the way, since it had first taken the 8.9 um to the core edge for a
channel::

    FAIL macro_place: u_mem_key_a0.u_macro (9.470 0.540) inside 1 on grid 0 fixed 1
    FAIL macro_orientation: u_mem_key_a0.u_macro R0, pins face 8.93 um before the core edge (at least 14)
    FAIL pin_sides: 447 of 448 pins on their edge and layer {in_valid west M4}
    FLOORPLAN CHECK FAIL (3)

The same check passes on the placed slice and the placed top. Scan chains are not
stitched yet, so the rule on open scan inputs only prints a note until ``CHECK_CHAINS=1``
is set.
