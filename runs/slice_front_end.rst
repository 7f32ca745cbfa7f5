Slice front end: hash index and third sort pass
===============================================

The slice testbench's ``ingest`` run stopped on its watchdog because the
lookup of two of its tiles ran for 78,000 and 210,000 cycles. The index then
hashed a cell with (x + 195y + 17z) mod 256 and took the register file from
bit 0, which is the parity of x + y + z. The ingest tiles place their cells on
lattices of even steps (``digit_pairs``) and of steps 8, 8 and 4
(``one_digit``). Every such cell fell into register file 0, and steps of 4 or
8 left three quarters or more of its words unused, so up to 510 runs filled
one file and spilled up to 127 words. A probe for an absent neighbor read the
whole chain up to a word with a free field.

The bucket and tag are now parities of ten key bits each, over all three axes
and all three digits. The lookup hashes each neighbor key in its slot and
queues the probe for the register file that its bucket names, because the two
probes of a slot no longer fall into opposite files. The run scan reports the
longest spill of each file, and a probe reads no further than that. The hash
masks were chosen from random candidates by the longest spill over 972
generated tiles (lattices of steps 1 to 32 on each axis, boxes, diagonal
walls, lines, pairs a power of two apart and the ingest tiles): the linear hash
spilled up to 127 words there, the chosen masks at most 7, and 2.2 on average.

The sort copies its third pass, two keys a cycle without a prefix sum, when
every key has the same third digit. For the workload's boxes of about 9 x 4 x
4 cells this holds at about 70% of their positions, because the digit changes
only across a multiple of 64 cells in x or of 32 cells in y and z. Scattering two keys a cycle in every pass was not built,
because the first two passes already use both register files for one key a
cycle (an offset and the next digit's count).

Measured on the slice testbench (``signoff run signoff/pcc_slice.toml --only
design,bench -j 2``), ``run/test=workload`` and ``run/test=ingest``:

.. list-table::
   :header-rows: 1

   * - commit
     - out folder
     - ``FIGURE tile_cycles``
     - ``test=ingest``
   * - d7a9694 (before)
     - ``hash_base``
     - 8,534
     - fails: no tile finished for 30,000 cycles, head ``digit_pairs2``
   * - e4fd665 (hash and probe queues)
     - ``hash_v1``
     - 8,496
     - passes
   * - e7c617c (and the third-pass copy)
     - ``hash_v2``
     - 8,145
     - passes
   * - 49a66b5 (read stage in one process)
     - ``hash_v3``
     - 8,145
     - passes

Lines of the last run::

  PASS  design       14 of 14 items passed, 12 s
  FAIL  bench        15 of 17 items passed, 138 s
          fail pending/run/test=workload: nothing fails under the pending row ...
          fail pending/run/test=ingest: nothing fails under the pending row ...
  figures: ... bench_tile_cycles=8145 ...

All eleven bench runs pass there, and the two failures are the open-item rows
of ``workload`` and ``ingest``, under which nothing fails any more. The tile
interval still misses its 5,000-cycle limit, which depends on the pair phase.

The unit testbenches give the figures of the front end itself:

.. list-table::
   :header-rows: 1

   * - testbench
     - tiles
     - result
   * - ``pcc_lookup``
     - 512 points on lattices of power-of-two steps and in pairs a power of
       two apart (490 to 512 runs)
     - run scan 289 to 319 cycles, lookup 5,557 to 6,960 cycles
   * - ``pcc_lookup``
     - up to 61 cells chosen to share one bucket
     - run scan up to 428 cycles, lookup up to 842 cycles
   * - ``pcc_ingest_sort``
     - 512 points, third digit of one value and of several values
     - sort 1,421 and 1,772 cycles

Both testbenches pass in Verilator and in the four-state simulator. The
copy's check in ``pcc_ingest_sort`` was seen to fail while the copy still read
key buffer A before the second pass had written its last keys.

Not checked: the timing of the new paths (the neighbor hash into the probe
queues, and the queue fill into the run scan's key read), which waits for the
placed slice. The reference model ``model/pcc_slice_ref.sv`` still models the
linear hash, so its lookup figures are those of the earlier index.
