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
(top-route-1), all at the eight slices' pin edges: about 4,400 M6 end-of-line, 711 M6 spacing, 652 M5
shorts and 549 V6 cut spacing. The report put every marker 0.04 to 0.07 um inside a slice, on its pin
row. The top reached each 0.084 um M5 pin from M6 through a via, and with pins two tracks apart the M6
landings stood side by side on one track, where their line ends collide; the M5 shorts were the
landing pads running past the pin's end into the slice's obstruction. A grid with stacked, on-track
vias had left 3,233 violations on the same layers, so the grid was not the cause.

The slice pins are now 0.6 um long and at least four tracks (0.192 um) apart, so that the top's
landings can stand at different heights along a pin. The top then routed with no violation in 34 s
(top-route-2). Two more changes went into that run. Each slice's scan ports now stand on the west
edge beside the half of the slice that holds its pins, where they had gone to the end of the strip;
in functional mode they are held to the 530 ps home-agent budget, and those of slices 3 and 4 had
missed it by 71.6 ps. And the stitch gives ports to chains nearest pair first: a top chain of
register-band flops had been left with a port at the south end (-3.0 ps on ``scan_out[11]``). Global
route then met at +10 ps hold, and the final layout reads +40.2 ps setup and +7.9 ps hold in the
flow.

The whole sign-off run on that top (top-final-1, ``signoff run signoff/snoop_filter.toml -j 6`` at
commit 1c1ba86, 91 minutes) passed every timing, layout, simulation and equivalence check. Three
items stayed open or failed:

.. code-block:: text

   PASS  slack, clocks, electrical, corners, parasitics, sdc, constrained, exceptions
   PASS  placement, macros, grid, routing, power, ir, lvs, gatesim, equiv, rtl, bench, mutants
   OPEN  drc          3 of 6 items passed, 5441 s
         fail rule/M6.W.2: 1080 of 'Max. vertical width of M6 : 640nm' at (148.69, 580.00)
         fail rule/M6.W.3: 42 of 'M6 vertical width may not be an even integer multiple of its
              minimum width' at (51.43, 1022.68)
         fail rule/V6.S.1-2-3: 71048 of 'Min. spacing between V6 : 45nm' at (154.06, 580.00)
   OPEN  levels       fail sf_slice: build/signoff/sf_slice/report.json says FAIL
   figures: synth_cells=41469 die_area_um2=1.9364e+05 cell_area_um2=10173 power_mw=304.25
   setup_slack_ns=0.045633 hold_slack_ns=0.006251

All three DRC rules are in the stacked vias from the slices' and the top's M5 straps to the M8 mesh:
M6 pads 1.55 um tall where an M8 strap crosses, 0.384 um pads (12 times the M6 width) over the
slices, and V6 cuts at a 66 nm pitch. The stacks now have one column of six cuts at a 78 nm pitch,
which gives M6 pads of 0.42 to 0.44 um and 46 nm between cuts. The top's port registers, which had
read 80 ps from the mean clock arrival after the first tree, now pass the clock check.

The slice's whole run on its new pins (slice-final-4, at 1c1ba86) passed 26 checks and failed one:
VSS drop 1.436% (limit 1%) at the clock root buffer on the bottom row. Only the rail on the die's
south edge dropped more than 1 mV, from x = 92 to 127 um: pdngen puts no vias on a rail that lies on
the die's edge, since they would stand half outside it, so that rail reaches the straps only far
away. The slice's first row is now left out, and no cell stands on that rail.

Second whole runs and flat timing
---------------------------------

With the slice's first row left out and the top's grid vias on the new pitch, both levels were
rebuilt with the flow of commit 211c9a2. The slice (slice-final-5, ``signoff run
signoff/sf_slice.toml -j 8 --record`` at commit 2417b93, 17 minutes) gave SIGNOFF PASS on all 27
checks: setup +134.5 ps at the slow corner, hold +8.4 ps at the fast corner, drop 0.15% on VDD and
0.13% on VSS, clock pin slew 33.0 ps at the typical corner, port registers within 10.4 ps of the
mean arrival, no DRC marker judged and no router violation.

The project's own checks ran on the same layouts (``make check-floorplan netsim flat-timing`` and
their failing copies, all passing). Flat timing links the top's netlist with the slice netlist in
each of the eight places and reads each level's extracted parasitics, one session per mode and
corner:

.. list-table:: Flat timing, layouts of the flow at 211c9a2
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Links, setup (ps)
     - Links, hold (ps)
   * - func
     - SS
     - +55.0
     - +18.4
     - +161.8
     - +45.7
   * - func
     - TT
     - +215.2
     - +15.1
     - +449.8
     - +26.0
   * - func
     - FF
     - +294.8
     - +6.9
     - +611.6
     - +13.5
   * - shift
     - SS
     - +5,280.3
     - +18.4
     - +8,985.8
     - +45.7
   * - shift
     - TT
     - +5,494.9
     - +15.1
     - +9,273.8
     - +26.0
   * - shift
     - FF
     - +5,608.7
     - +6.9
     - +9,435.6
     - +13.5

The links are the paths between the hub's registers and each slice's. Read flat, they agree with
the top timed through the slice views to within 1 ps, and the paths inside a slice read as in the
slice alone. Port paths read 15 to 35 ps apart from the top alone, because the port budgets count
from the mean clock arrival, which flat timing takes over the slices' registers too. On an earlier
top layout this made one port path miss hold flat (``binv_ready`` to a register of the eviction
queue, -3.8 ps at the fast corner) where the top alone read +2.7 ps; on this layout it meets.

Both levels signed off
----------------------

``make signoff`` rebuilt both levels from an empty build folder with the flow of commit 211c9a2
(unchanged through 405a605) and ran the whole sign-off of each, the slice first. The layouts came
out equal to those of the earlier runs, and the slice repeated slice-final-5 figure for figure
(slice-final-6, 17 minutes). The top passed every check on its new grid vias (top-final-2,
``signoff run signoff/snoop_filter.toml -j 6 --record`` at commit 405a605, 70 minutes):

.. code-block:: text

   PASS  equiv, crossings, bench, rtl, coverage, gatesim, mutants, lvs, grid, power, macros
   PASS  placement, electrical, parasitics, slack, corners, ir, routing, exceptions, clocks
   PASS  constrained, sdc
   PASS  drc          3 of 3 items passed, 4195 s
         note: the deck ran on 402 of the die's 2006 windows; --seed draws others
         note: 187916 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=41469 die_area_um2=1.9364e+05 cell_area_um2=10026 power_mw=304.13
   setup_slack_ns=0.041921 hold_slack_ns=0.006386
   SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +41.9 ps at the slow corner and hold +6.4 ps at the fast one. The static drop is 1.93% of
the 2% that the top may take (13.5 mV, fed over its 24 M9 pin shapes), clock pin slew 35.7 ps at the
typical corner, and the port registers lie within 34.3 ps of the mean clock arrival. Power is
304.1 mW. The top reads each slice at its own run's 35.50 mW (284.0 mW for eight) and adds 20.1 mW
of its own logic. Of a slice's 35.50 mW, the power report (``power/instances.tsv`` of a power and IR
run on the slice, ``--only power,ir``, at commit b2462bf) gives 4.40 mW to the slice's logic and
19.90 mW to its eight SRAMs from their Liberty, and the sign-off adds the specification's estimates
of 1.2 mW for each 256x64 macro and 2.0 mW for each 256x128 macro (11.2 mW a slice) on top of that.
The arrays therefore count 31.1 mW a slice and 248.8 mW at the top, about 2.8 times the
specification's 89.6 mW for the 64 SRAMs, and the drop figures rest on that. An earlier version of
this record gave the 284.0 mW as the SRAMs at the specification's estimates, which was wrong. Power
and drop stay estimates, because the SRAM views are typical-only and their power is not
characterized. The DRC deck ran on a fifth of the die's windows, as the sign-off command draws them, so
DRC is clean on those windows only. The project's own checks ran after it in the same ``make
signoff`` and passed: the floorplan check and its two failing copies, the netlist simulations
(13 slice chains and 138 top chains shift, no control output unknown after reset) and their three
faulty netlists, and flat timing of all six sessions with its two failing copies.
