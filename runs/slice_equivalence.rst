Slice equivalence with the RTL
==============================

The placed slice's netlist (scan flops swapped in, buffers and resizing of placement,
scan inputs tied low in the checked copy) was first proved directly against a reference
written from the RTL, with the register hints of synthesis, scan_en and test_mode held
low, and both clocks named. Neither attempt reached a verdict:

.. list-table::
   :header-rows: 1

   * - attempt
     - time
     - verdict
   * - placed netlist against the RTL, free registers
     - 17 min
     - no answer: no relation found, 5,677 registers without a partner
   * - the same, after the resets (rst_n, ring_rst_n, 8 cycles)
     - 26 min
     - no answer: budget used up, 5,599 registers without a partner

The hints name the nets of the synthesized netlist, which placement renames around its
buffers, so most registers found no partner. The proof is now split in two:

.. list-table::
   :header-rows: 1

   * - proof
     - time
     - verdict
   * - placed netlist against the synthesized one, register by register
     - 5 s
     - equal (13,104 state elements)
   * - synthesized netlist against the RTL, with the hints
     - 70 s
     - equal

Both hold with scan_en and test_mode low, compare the twelve memories at their pins and
leave glitches and crossings to the sign-off checks. The shift mode and the stitched
chains are not covered.
