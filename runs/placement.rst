Placement of both levels at 850 MHz
===================================

Both levels were taken through synthesis, floorplan, grid, scan swap, global placement, scan stitch,
repair and detailed placement (``make sf_slice snoop_filter``). Timing is at the slow corner with scan
flops, clock gates, 5% derates and 35 ps of setup uncertainty, with ideal clocks. The target for this
stage is a worst slack no worse than -59 ps, 5% of the period.

The slice met timing from its first run (slice-place-1, +40.3 ps) and reached +196.5 ps once the
placement estimates took their wire values from the kit's extraction rules (slice-place-4). Its worst
register path runs inside the free map, from the registered lowest free block to the next lowest, 22
stages with 194 ps to spare. The S1 loop from the tag macros' read data to the pool and tag write pins
has about 200 ps left.

The top took four runs.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Run
     - WNS / TNS (ps)
     - Cause and fix
   * - top-place-1
     - -616.6 / -1,836,100
     - ``scan_en`` was timed at 1,176 ps into eight slices and 13,000 flops, and the chain of the 60
       ``cfg_clk`` flops ended on a port timed against ``clk``. The layout constraints now bound
       ``scan_en`` to the shift mode's 6 ns less its input budget, and chain 0 holds the ``cfg_clk``
       flops, timed on ``cfg_clk``.
   * - top-place-2
     - -309.7 / -4,718
     - The estimates used the platform's average wire resistance for 550 um scan wires. They now use
       the kit's extraction rules, and each slice's chains end near its own scan pins.
   * - top-place-3
     - -88.1 / -142.6
     - Legalization moved repeaters of the long links by up to 64 um after repair. A second repair now
       follows legalization.
   * - top-place-4
     - -11.3 / -21.2
     - Met within the target. The same database read in a fresh session gives -37.4 ps.

The remaining top misses are all scan ports of slices 3 and 4 (``scan_in`` and ``scan_out`` up to -37
ps). These pins sit at the strip's ends, about 560 um from those slices, and the sign-off holds every
functional-mode port to the home-agent budget of 530 ps. The worst register path of the top runs from
the register file's address decode to the register port's read data, 21 stages with 47.6 ps to spare.

The hub band of 70 um is packed: the top has 41,477 cells against the plan's 24,500, and cells spill
beside slices 3 and 4. Routing will show whether the band must grow to about 90 um.

Runs 1 to 4 used the flow at commit 69ab07b. The flow at commit 2ecb35a writes the slice's views
from the routed slice, with its clock insertion delay, and adds port buffers after the tree. With it
the placed levels read as follows (slice-place-5, top-place-5, from ``build/*/reports/placed.rpt``):

.. code-block:: text

   sf_slice       worst slack max 186.18   tns max 0.00   worst slack min -6.31
                  Design area 10077 um^2 54% utilization.
   snoop_filter   worst slack max 1.02     tns max 0.00   worst slack min 3.70
                  Design area 157189 um^2 81% utilization.

Hold here is with ideal clocks and is repaired after the tree.

Not yet run at this stage: clock trees, hold repair, routing, extraction. Hold is with ideal clocks.

.. image:: slice-placed.png
   :width: 45%

.. image:: pictures/top-placed.png
   :width: 12%
