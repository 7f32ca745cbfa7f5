Equivalence with the RTL after the merged changes
=================================================

Each level is proved equal to its RTL in two steps: the placed netlist against the
synthesized one, with registers paired by name, and the synthesized netlist against a
reference written from the RTL, where the checker has to find the relation between the
registers itself. Both steps list both clocks, hold scan_en and test_mode at 0 and
compare every register and output. Only the layout step leaves the scan outputs unseen.
The commands and job settings are in the tool notes, section Equivalence.

Cause
-----

On the RTL with the hash index, label unit, union, reset synchronizer and label output
changes, the second step of the slice gave no answer. The checker found no relation
between the registers: 34 register bits of the reference found no partner, two were
constant, and 220 inferred clock gates stayed unpaired, so that 1,440 registers were
left without a partner. Naming the resets (rst_n and ring_rst_n low for 8 cycles) only
used up the budget.

The bits without a partner are of two kinds. Synthesis removes 69 bits that nothing
reads, among them bit 48 of each u_lookup.retry_queue entry, unread result bits of the
sort's two read-modify-write units and u_label.read_done. Nine bits of
u_pair_stream.head load through a read of the group queue that can pass its twelfth
entry in states that the design never reaches, where the reference holds x and the
netlist any value. Synthesis had proved each of its steps, but its hints folder held no
more than a line of job settings, and the checker had to rebuild the whole relation
between 13,474 reference bits and 13,407 flops with 1,357 clock gates on its own. It
did so on the earlier RTL and not on this one.

Fix
---

Synthesis now writes its inner stages into the hints folder, and the checker follows
them from the reference to the netlist. The netlists stay the same byte for byte (slice
and top, compared against the synthesis before the change). The proof rule stops at
once if the hints hold no stages, and its search budget falls from 1,800 s to 300 s, so
an undecided proof ends within the time that CI gives the step. No setting of the claim
changed. The key that lets a library clock gate stand for an enable, which the hints
ask for, was tried and left out: it did not help without the stages and is not needed
with them.

Because the synthesis script changed, both levels must be synthesized again before
their proof (32 s for the slice). Both have been, and their netlists did not change.

Runs
----

All runs on the current RTL unless noted. Times are wall times of the checker alone.

.. list-table::
   :header-rows: 1

   * - level and step
     - hints
     - threads
     - time
     - verdict
   * - slice, synthesis against RTL, earlier RTL
     - settings only
     - not recorded
     - 70 s
     - equal
   * - slice, synthesis against RTL
     - settings only
     - 6
     - 242 s
     - no answer, no register relation
   * - the same, resets named
     - settings only
     - 6
     - 1,315 s
     - no answer, budget used up
   * - the same, clock gates as enables
     - settings only
     - 2
     - 264 s
     - no answer, as above
   * - slice, synthesis against RTL
     - stages
     - 2
     - 59 s
     - equal
   * - slice, synthesis against RTL (make target)
     - stages
     - 4
     - 43 s
     - equal
   * - slice, placed against synthesis (make target)
     - none
     - 4
     - 5 s
     - equal, 14,764 state elements paired
   * - top, synthesis against RTL
     - settings only
     - 4
     - 14 s
     - equal
   * - top, synthesis against RTL (make target)
     - stages
     - 4
     - 30 s
     - equal
   * - top, placed against synthesis (make target)
     - none
     - 4
     - 5 s
     - equal, 26,420 state elements paired

The whole make target took 51 s on the slice and 37 s on the top, inputs included.

Bad inputs
----------

The slice's synthesized netlist was copied with one cell changed and proved against the
RTL with the stages.

.. list-table::
   :header-rows: 1

   * - change
     - budget
     - time
     - verdict
   * - the inverter that drives in_ready made a buffer
     - 300 s
     - 194 s
     - differ at in_ready, the changed cell named first among the suspects
   * - an AND2 deep in the slice made an OR2
     - 900 s
     - 821 s
     - no answer

Both fail the target. The second shows that a fault can also end without an answer,
which CI counts as a failure.

Not covered
-----------

The control rule is off in every step, so glitches on clocks and resets and the
crossings between clk and ring_clk are left to the sign-off checks. The shift mode and
the stitched chains are not covered. CI runs the proof of the slice only, and the
top's proof passes when run by hand as above.
