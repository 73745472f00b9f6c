Clock trees, routing and the slice's sign-off
=============================================

The flow was carried from placement through the clock tree, global and detailed routing, fill and GDS
(``make sf_slice``, ``make snoop_filter``). Timing below is at the slow corner for setup and the fast
corner for hold, with extracted parasitics read for each corner in a session of its own.

Slice
-----

The first tree followed the usual advice for SRAMs: their clock pins were taken off the tree and
hung on register leaves afterwards (slice-cts-1). The macros were then clocked at 520 ps against
178 ps for the flops, and hold repair left -215 ps. With the macros left on the clock net the tree
builder balanced them itself, at 232 to 247 ps against 212 to 236 ps for the flops, and repair left
+123 ps of setup and +10 ps of hold with 2,115 hold buffers (slice-cts-2). We kept that.

Global routing reported 81 edges one track over the derated capacity, all with free tracks, so there
is no real overflow. The first detailed route left 6 violations on M4 where stacked macros abut, at
y = 42 and 84 um (slice-route-1). A 0.192 um gap between stacked macros cleared them, and the slice
now routes clean in 29 s. The outline moved to 144.56 x 128.52 um.

Reading both corners' parasitics in one session made hold read -18 ps. The final stage now writes the
SPEF and reads it per corner, and then reads +8.6 ps, which the sign-off confirmed.

The whole sign-off of the slice ran twice. The first run failed on five checks. Ten ports had logic at
the pin with no buffer (now buffered after the tree). Shift-mode hold at the scan inputs was -14.5 ps
at the slow corner, because the layout constraints repaired against a 25 ps least input delay and the
shift mode gives 0 ps (now 0 ps in the layout constraints too). Mutants caught 16 of 30 with the bench
of that day. The second run, on the current database, gave this (excerpt of the report):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 142 s
   PASS  lvs          7 of 7 items passed, 213 s
   PASS  routing      5 of 5 items passed, 354 s
   PASS  clocks       10 of 10 items passed, 385 s
   PASS  equiv        6 of 6 items passed, 531 s
   PASS  rtl          6 of 6 items passed, 532 s
   FAIL  gatesim      0 of 18 items passed, 812 s
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: sf_merge.sv:185:
         Assertion failed in sf_tb.dut.g_result[1].u_merge.merge_skid_copies
   PASS  drc          3 of 3 items passed, 911 s
   PASS  mutants      2 of 2 items passed, 989 s
   PASS  ir           2 of 2 items passed, 1012 s
   ERROR record       0 of 1 items passed, 0 s
   figures: synth_cells=16757 die_area_um2=18579 cell_area_um2=3237.7 power_mw=35.509
   setup_slack_ns=0.14618 hold_slack_ns=0.008505
   SIGNOFF FAIL sf_slice (not signed off): 26 passed; failed: gatesim, record

.. list-table:: Figures of the second run
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack, slow corner
     - +146 ps
   * - hold slack, fast corner
     - +8.5 ps
   * - clock skew, port skew
     - 18 ps, 5.9 ps
   * - clock pin slew at the typical corner
     - 40.6 ps (limit 60)
   * - static IR drop
     - 0.85% (limit 1%)
   * - DRC markers judged, router violations
     - 0, 0 (18,922 markers in 10 rules that stock blocks break too are not judged)
   * - power
     - 35.5 mW, an estimate (typical-only SRAM views)
   * - die, cell area, utilization
     - 18,579 um2, 3,238 um2, 55.6%

Gatesim stopped in every run at 1 ns on a check of the hub's RTL, which the slice's netlist runs
inside. The netlist simulations start every flop at a random value, and the check was live before the
reset had reached its register. The RTL's checks now wait eight edges from time zero (commit
40e2f62), which leaves the synthesized netlists unchanged, and the bench passes from random and
all-ones starts on the RTL.

The third whole run (slice-final-3, ``signoff run signoff/sf_slice.toml -j 8 --record`` at commit
059fa27 on the same layout, 18.5 minutes) signed the slice off and wrote runs/signoff.csv:

.. code-block:: text

   PASS  size, structure, design, equiv, electrical, parasitics, slack, placement, corners,
         crossings, lvs, routing, rtl, exceptions, clocks, constrained, sdc, grid, bench,
         coverage, macros, power, drc, gatesim, ir, mutants, lock
   PASS  gatesim      20 of 20 items passed, 1029 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
         faults, record

Its figures are those of the second run. Power and IR drop rest on the SRAMs' typical-only views and
the specification's macro power, so they are estimates.

.. image:: pictures/slice-routed.png
   :width: 60%

Top
---

With views written from the routed slice (insertion delay 230 to 285 ps at the slow corner, 141 to
180 ps at the fast one), the top reached global route at -71.6 ps WNS, -397 ps TNS and +10 ps hold
(top-groute-1). 181 edges were one track over the derated capacity, all with free tracks. The hub band
was not congested and kept its 70 um. Every failing path is a scan port of slices 3 and 4, held to the
530 ps functional budget across about 540 um to the strip's ends (worst ``scan_out[79]``, -59 ps). The
slice links meet (``in_valid`` +244 ps setup, +68 ps hold).

The top's tree has 248 to 511 ps of latency and 263 ps of skew, with 9,019 hold buffers. Its port
registers sit about 80 ps from the mean arrival, against 58.8 ps allowed, so the clock check will
fail at sign-off until the tree is balanced at the ports.

Detailed routing did not converge and was stopped after seven rounds with 6,449 violations
(top-route-1), all in 10 um bands along the eight slices' pin edges: about 4,400 M6 end-of-line, 711
M6 spacing, 652 M5 shorts and 549 V6 cut spacing. The likely causes are the slice abstract's
obstruction on M1 to M5, which reaches right up to the pins, and the 326 M5 pins standing in one row
at about 0.3 um pitch, so that their M6 and V6 access collides. A grid with stacked, on-track vias
left 3,233 violations on the same layers, so the grid is not the cause. The next run spreads the slice
pins over M4 and M5 at a wider pitch and cuts the abstract's obstruction back from the pin edge.

Not run yet: the top's detailed route to completion, its GDS (the merge was checked only on the placed
DEF), its whole sign-off, and flat timing across both levels.
