First synthesis and the result-queue depth
==========================================

Both levels were synthesized at the slow corner with low-threshold cells, registers kept by name, and
the units kept whole for a count (``make sf_slice-units snoop_filter-units``). The slice was counted at
``RESULT_DEPTH`` 8 and 12.

.. list-table:: Slice at ``RESULT_DEPTH`` 12, 16,319 cells and 4,964 flops
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Flops
   * - PLRU
     - 3,791
     - 1,807
   * - free map
     - 3,489
     - 543
   * - S1 lookup
     - 3,388
     - 173
   * - result queue
     - 2,739
     - 1,564
   * - eviction queue
     - 1,250
     - 548
   * - input FIFO and issue
     - 597
     -
   * - pool update
     - 588
     -
   * - pending-eviction compare
     - 338
     -
   * - arrays, sweep, slice own
     - 139
     -

At ``RESULT_DEPTH`` 8 the flat slice came to 15,826 cells and 4,486 flops. The specification's
estimate is about 28,000 placed cells a slice, including scan, clock and repair. The depth moves the
count by about 240 cells an entry, so no depth from 4 to 12 reaches the estimate, and 12 comes nearest.
We set ``RESULT_DEPTH`` to 12. The placed slice holds 20,808 instances, 2,228 of them taps.

.. list-table:: Top, 43,103 cells and 13,068 flops (units kept whole)
   :header-rows: 1
   :widths: 40 20

   * - Unit
     - Cells
   * - dispatch, four ports
     - 13,303
   * - merge and output stage, four ports
     - 8,879
   * - result landing, eight slices
     - 7,102
   * - eviction landing, eight slices
     - 4,399
   * - allocator
     - 2,638
   * - top own (links, resets)
     - 2,621
   * - back-invalidation
     - 2,024
   * - ingress
     - 1,199
   * - registers and register port
     - 916

The flat top netlist has 41,477 cells, against the specification's estimate of 16,000 and the plan's
24,500. The buffers that the throughput needs (16-entry dispatch buffers and 4-entry result landing
buffers, see the specification, section Latency and throughput) hold most of the 13,068 flops. The
count stays within one and a half times the sign-off's planned 32,000.

Scan chain counts follow from the flops with 15% margin and at most 450 a chain: 4,964 x 1.15 / 450
gives 13 chains in the slice, and 13,068 x 1.15 / 450 gives 34 at the top. At the first count of 30
top chains they held 449 flops each, with no margin.
