Release 2.1: spare cells, a metal-programmable revision and a metal-only ECO
=============================================================================

Release 2.1 puts spare cells and a revision field into the base of the 900 MHz grade, then changes
the function by a metal-only ECO on the routed base of both levels (specification, sections Spare
cells, RTL freeze and Metal-only ECO of release 2.1): only ADD and CLAIM touch the pseudo-LRU, and
``ID`` reads 0x5346_0002 where the base reads 0x5346_0001. The ECO's layouts are the hand-off.

The release run (section Release run) rebuilt everything on a clean clone of commit ccc1013. The
build that the DRC draws, the skew measurement and the pictures read was made from the same inputs
on main; its four final DEFs equal the release run's byte for byte, and its GDS files hold the same
layout (KLayout's layout comparison), differing only in the date of their header.

Release run
-----------

``make signoff RELEASE=2.1 SIGNOFF_JOBS=8`` ran on a clean clone of commit ccc1013 beside main, with
an empty HOME, from 21:59 to 00:29 UTC (8,960 s, about 2 hours 29 minutes), while DRC draws of the
ECO layouts shared the machine at the lowest priority. It derived the kit update, rebuilt both levels from synthesis, built the ECO of both levels on the
routed base, ran the whole sign-off of all four configurations with the release bars, so that every
figure was held to runs/signoff.csv and no item could stand open, then every own check with its
failing copies on the base and on the ECO layouts, the ECO's tests, and wrote the hand-off from the
ECO. The first ECO route check is the slice's (5 nets), the second the top's (6 nets):

.. code-block:: text

   start Tue Dec 22 21:59:31 UTC 2026
   kit update: 36 banned cells, removed at 108 cell corners in 73 files, 1048 rule lines of M1 to M4 scaled by 1.1
   ECO route check: PASS, 0 misses
   SIGNOFF PASS sf_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   block hold buffers: 5522 <= 24500
   block placed standard cells: 222579 <= 240000
   ok    each of the 8 revision-field ties has a spare tie of the other polarity beside it, 0.16 um at most
   scan compare: trace and simulation agree on every chain
   timing compare: 24 of 24 figures compared, 0 misses, tolerance 3 ps
   snoop_filter: eco route test passed, and its check failed every bad copy
   SIGNOFF PASS sf_slice_900_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_900_eco: 31 passed; not applicable: antenna, rebuilt, faults
   eco checks: 9 checks passed on the ECO layouts
   Pyrenees-SF release 2.1, commit ccc1013
   sf_slice_900_eco sign-off: PASS
   snoop_filter_900_eco sign-off: PASS
   PASS: every depth sustains 3.5 requests per cycle
   model checking: 2 design runs passed, 20 counterexample runs failed as expected
   PASS: the patched testbench fails the base RTL
   signoff: base and ECO of both levels and every own check passed, hand-off written from the ECO for release 2.1
   exit 0 after 8960 s at Wed Dec 23 00:28:51 UTC 2026

An earlier start of the same run, from a clone outside the project's folder, could not see the
locked limits, so the sign-off's lock check had nothing to compare (``not applicable: lock``); it
was stopped after the slice's base run and started again beside main, where the lock check ran and
passed in all four runs.

Whole sign-off runs
-------------------

The ECO configurations hold the base layers (every cell in its place, fill too), ports, pins, pin
order, outline and clock tree to the base's final DEF, and compare the ECO's netlist with the
patched RTL, synthesized again (``equiv``) and simulated (``rtl``). The ECO runs also run the
patched testbench, its mutants and coverage. Excerpts of the release run's four whole runs:

.. code-block:: text

   sf_slice_900          PASS  drc          3 of 3 items passed, 482 s
                         PASS  mutants      2 of 2 items passed, 544 s
                         SIGNOFF PASS sf_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                         setup_slack_ns=0.033231 hold_slack_ns=0.008439 power_mw=37.571 bench_requests_per_cycle=3.582
   snoop_filter_900      PASS  drc          3 of 3 items passed, 2418 s
                         PASS  levels       1 of 1 items passed, 0 s
                         SIGNOFF PASS snoop_filter_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                         setup_slack_ns=0.050025 hold_slack_ns=0.007398 power_mw=322.7 synth_cells=41236
   sf_slice_900_eco      PASS  frozen       6 of 6 items passed, 82 s
                         PASS  equiv        6 of 6 items passed, 95 s
                         PASS  rtl          6 of 6 items passed, 389 s
                         PASS  bench        13 of 13 items passed, 356 s
                         PASS  mutants      2 of 2 items passed, 540 s
                         SIGNOFF PASS sf_slice_900_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
                         setup_slack_ns=0.032723 hold_slack_ns=0.008439 power_mw=37.571 bench_requests_per_cycle=3.589
   snoop_filter_900_eco  PASS  frozen       6 of 6 items passed, 342 s
                         PASS  equiv        6 of 6 items passed, 180 s
                         PASS  mutants      2 of 2 items passed, 1044 s
                         PASS  drc          3 of 3 items passed, 2500 s
                         SIGNOFF PASS snoop_filter_900_eco: 31 passed; not applicable: antenna, rebuilt, faults
                         setup_slack_ns=0.051508 hold_slack_ns=0.007398 power_mw=322.72 bench_requests_per_cycle=3.589

runs/signoff.csv holds the figures of whole runs with ``--record`` on an earlier build of the same
layout inputs (runs base-2.1 and eco-2.1 of runs/runs.csv), and the release bars held the release
run to them.

The ECO
-------

The route report of each level compares every net of the base and ECO DEFs (``make eco``). The
slice's five changed nets and the top's six are the edited nets, with no routing violation:

.. code-block:: text

   19951 nets compared: 5 changed wiring, 19946 unchanged entries; 2 special nets, 0 changed
   _04941_            changed   M1 M2 M3 M4 M5   M1 M2 M3 M4 M5   15.123   64.995
   eco_touch          new net   -                M1 M2 M3 M4 M5    0.000    9.486
   ECO route check: PASS, 0 misses

.. list-table:: Changed paths, worst slack (make revision-timing, make eco-paths)
   :header-rows: 1

   * - Path
     - Before
     - After
   * - Into the slice's touch register, setup at SS / hold at FF
     - +178.5 / +85.0 ps
     - +110.5 / +70.5 ps
   * - CTRL bit 0 into revision bit 0's read mux gate, setup at SS
     - -66.0 ps (base copy with every bit moved)
     - +535.1 ps

The slice used a spare inverter and NOR2 of group g06, 6.7 um from the touch register; the top
used both revision ties' partners and the inverter of group g55. The slice's mean ``clk`` arrival
moved from 211.1 to 211.6 ps at SS, 159.3 to 159.7 ps at TT and 130.1 to 130.4 ps at FF
(``make eco-clock``). The pictures runs/pictures/slice-spares.png and top-spares.png mark every
spare group, the spares that the ECO used and its changed nets (``make spare-pictures``).

Checks and tests of the ECO
---------------------------

``make eco-checks`` runs the project's own checks on the ECO layouts, with the ECO's build folders in
place of the base's: SLVT share, chain rules, banned cells, the netlist simulations (scan shift
through all 13 and 138 chains, reset from X in both orders), hold buffers, flat timing in every mode
and corner, the hand-off, the scan comparison and the extraction comparison. All passed in the
release run. The ECO's flat timing equals the base's (worst setup +45.9 ps at SS, hold +7.4 ps at
FF), and the flow's final timing lies within 2.0 ps of the sign-off's on all 24 figures of each
ECO layout:

.. code-block:: text

   == netsim on the ECO layouts
   RESET X PASS: 11 control output bits known from edge 23 to edge 295
   == hold-buffers on the ECO layouts
   block hold buffers: 5522 <= 24500
   block placed standard cells: 222579 <= 240000
   == flat-timing on the ECO layouts
   func  SS  setup +45.9 (TNS 0.0)  hold +15.6 (TNS 0.0)  links setup +109.7 hold +34.5  PASS  18 s
   func  FF  setup +229.7 (TNS 0.0)  hold +7.4 (TNS 0.0)  links setup +547.7 hold +7.9  PASS  19 s
   shift FF  setup +5648.7 (TNS 0.0)  hold +7.4 (TNS 0.0)  links setup +9436.7 hold +7.9  PASS  18 s
   == handoff on the ECO layouts
   snoop_filter_func.sdc: setup 45.869 ps (source 45.869), hold 5.524 ps (source 5.524), 1467 ports, 0 misses
   Pyrenees-SF release 2.1, commit ccc1013
   == scan-compare on the ECO layouts
   snoop_filter: 138 chains traced, 138 simulated, 104 through blocks, lengths 60 to 403, 0 misses
   == extraction-compare on the ECO layouts
   snoop_filter_900_eco func   TT     setup     +172.0       +174.0     -2.0
   timing compare: 24 of 24 figures compared, 0 misses, tolerance 3 ps
   eco checks: 9 checks passed on the ECO layouts

``make eco-test`` ran the patched bench, mutants and coverage of both levels, then:

- the workload at three result-queue depths on the patched RTL: 3.572, 3.595 and 3.589 requests a
  cycle at depths 4, 8 and 12 (base RTL: 3.573, 3.594 and 3.582);
- the pipeline and protocol models with the new rule (the pipeline model's patch), with their
  counterexample runs: no error in 4,474,775 states of the protocol and 2,119,882 of the pipeline,
  and each of the 20 counterexample runs ends with the error it expects;
- ``make eco-bench-bad``: the patched bench fails the base RTL at the pseudo-LRU REMOVE case and at
  the ``ID``:

.. code-block:: text

   ERROR cycle 2454 (model case pseudo-LRU REMOVE): back-invalidation of 000274f88f (slice 2) is not the slice's oldest pending eviction 000274d88d
   ERROR cycle 1199: ID of release 2.1: register 0000 reads 53460001, expected 53460002

Spare cells and utilization
---------------------------

``make spares-check`` passes on the placed and final layouts of both levels: 196 spare cells in 14
groups in the slice (19.39 um2, 195.3 nW at TT) and 944 at the top (93.60 um2, 761.2 nW), with
every cell of the function within 28.96 um of a whole group. ``make eco-spares-check`` finds every
spare of the ECO layouts as planned, with the used ones listed.

Utilization is measured on one definition, that of the spare check: standard cells and arrays (or
slices) over the core, taps, fill and decap left out. Release 2.0 was rebuilt from commit 3cc5ab3 in
a folder of its own for this (its slice has 19,165 placed standard cells, as its record gives), and
the same script read its DEFs:

.. list-table::
   :header-rows: 1

   * - Layout
     - Release 2.0
     - 2.1 base, without spares
     - 2.1 base, with spares
   * - Slice, placed
     - 53.93%
     - 53.94%
     - 54.04%
   * - Slice, final
     - 54.42%
     - 54.49%
     - 54.59%
   * - Top, final
     - 81.72%
     - 81.70%
     - 81.75%

The slice's function stays at release 2.0's utilization in the same outline (53.1% was release
2.0's figure for the synthesized netlist at the floorplan, a different measure), and the spares add
0.10 points in the slice and 0.05 at the top. The slice has 19,043 cells of the function and 196
spares, against release 2.0's 19,165.

The top's clock skew, release 2.0 and the 2.1 base
---------------------------------------------------

``make clock-latency`` and ``make clock-groups`` ran on the final top of release 2.0 (rebuilt from
commit 3cc5ab3 in a folder of its own, 19,165 placed standard cells in the slice as its record
gives) and on the 2.1 base, with the same scripts. The spread is that of every ``clk`` register of
the top, at SS:

.. code-block:: text

   release 2.0   clk, every register  13199  558.6 / 584.4 / 626.7    68.1   (min / mean / max, spread, ps)
   2.1 base      clk, every register  13277  610.2 / 638.8 / 656.5    46.2

In release 2.0 the early end is the hub's link injection registers in the channels
(``link_inject_q[22]`` at 558.6 ps, 66.6 um / 135.9 um) and the first result-landing entry of slice
7 on the west edge (561.3 ps and later); the late end is the register band on the east edge, where
the register port and ``u_regs`` reach 626.7 ps, 42 ps after the mean (unit means: register port
611.8 ps, registers 595.3 ps, every other unit 571 to 593 ps). The tree balanced the long way up to
the register band late and the channels early, so one unit at the east edge set most of the 68 ps.

In the 2.1 base both ends moved in. The earliest registers are spare flops of the hub (g54, g52,
g48 at 610.2 to 613.1 ps), which stand at the ends of branches, then the link injection registers
(615.8 ps); without the 78 spare flops the spread is 40.7 ps. The latest are still the register band
(``u_reg_port.access_wdata[3]`` 656.5 ps) and one eviction landing of slice 6 (654.4 ps), 18 ps after
the mean. The register port's mean is 645.9 ps, 7 ps after the block's, where release 2.0 had it
27 ps after.

The port budgets are counted from the mean arrival of the top's registers, so a port register off
the mean shifts its path by that much: an early capture register takes it from the outside world's
input budget, a late launch register from the output budget. The sign-off's clocks check holds
every port register within 5% of the period of the mean (55.55 ps for ``clk``). The worst port
registers from the mean, earliest and latest, in ps:

.. list-table::
   :header-rows: 1

   * - Port group
     - Release 2.0, SS / TT / FF
     - 2.1 base, SS / TT / FF
   * - Home-agent ports (1,233 registers)
     - -13.8 / +7.2, -11.4 / +4.4, -10.2 / +3.4
     - -14.3 / +5.4, -9.1 / +5.1, -6.5 / +4.6
   * - Back-invalidation port (187)
     - -9.4 / +12.6, -9.6 / +21.3, -13.4 / +25.5
     - -3.7 / +7.2, -2.5 / +2.9, -2.2 / +2.2
   * - Scan ports of chains 1 to 33 (66)
     - -20.1 / +10.6, -9.5 / +21.2, -10.2 / +27.4
     - -13.8 / +9.7, -7.3 / +6.1, -7.6 / +5.5
   * - Register port, ``cfg_clk`` (57)
     - -16.0 / +6.4, -12.7 / +5.5, -11.4 / +5.2
     - -6.3 / +1.6, -5.3 / +1.6, -4.5 / +1.6

The worst cost to a port budget is 27.4 ps in release 2.0 (a scan port at FF) and 14.3 ps in the 2.1
base (a home-agent port at SS), against 55.55 ps allowed. The ECO keeps the clock tree's wiring and
adds no sink, so the ECO top's figures equal the base's (integration notes, section Clocks).

DRC draws
---------

The sign-off's drc check runs the kit's deck on a sample of each die's 10 um windows (39 of the
slice's 195, 402 of the top's 2,006), and ``--seed`` draws another sample. ``make eco-drc`` ran seeds 2
to 10 on both ECO layouts beside the default draw of each, and counts the windows drawn with
flow/drc_windows.py. It lists the windows that the changed nets and the reconnected cells cross in
the base or the ECO (flow/eco_windows.py): 10 in the slice and 28 at the top.

In the slice every draw passed, and the ten draws cover 96 of the 195 windows (49.2%), with each of
the 10 windows that the ECO changed drawn (six by the default draw, two by seed 2, one each by seeds 3
and 5). The default draw was run again on this build with ``--only drc`` and draws the same 39
windows as the release run's whole run. These are the figures of the previous build of the same
inputs too.

.. code-block:: text

   sf_slice seed 2: PASS  drc          3 of 3 items passed, 1023 s
   sf_slice seed 10: PASS  drc          3 of 3 items passed, 674 s
   sf_slice: covered: 96 of 195 windows (49.2%)
   sf_slice: window 4,3: drawn by build/drc_900_eco/sf_slice/seed2
   sf_slice: window 7,4: drawn by build/drc_900_eco/sf_slice/seed5
   sf_slice: wanted: 10 of 10 windows drawn

At the top every draw passed. The default draw (the same 402 windows as the release run's whole
run) and seeds 2 to 10 cover 1,407 of the 2,006 windows (70.1%) and 23 of the 28 windows that the
ECO changed; windows 7,88, 10,88, 11,83, 13,87 and 14,82 were never drawn by seed 10, and stay
open until further seeds draw them:

.. code-block:: text

   snoop_filter seed 2: PASS  drc          3 of 3 items passed, 4604 s
   snoop_filter seed 10: PASS  drc          3 of 3 items passed, 4164 s
   snoop_filter: a wanted window is never drawn by seed 10
   snoop_filter: covered: 1407 of 2006 windows (70.1%)
   snoop_filter: wanted: 23 of 28 windows drawn

The window count had stopped on the top's seed 6 in the previous build: two of its 402 windows mapped
to one place. A window keeps whole the standard cells that cross its edge, and their V0 lies inside
them, so for window 342 the V0 of a row of cells up to 1.8 um below the window outvoted the
window's own V4, V6 and V8, and both windows 247 and 342 mapped to column 7, line 13. The count now
votes with the routing vias (V1 and up) alone, and the place that wins must hold every via layer of
the window; with V0 counted again, that rule fails window 342 ("place (7, 13) holds the vias of 3 of
its 9 via layers"). All 402 windows of that seed then map to 402 places.

Fixes on the way
----------------

The previous build's checks of the ECO layouts and three base checks failed in their own set-up, not
on the layouts. Each was read and fixed, and each now passes in the release run:

- Flat timing and the final timing stopped on STA-0231: the floating output of a spare cell has no
  net, which the timer gives as NULL, and the scan for unannotated drivers asked for its loads. The
  scan now skips it; flat-timing-bad still fails both of its bad copies.
- The netlist simulations refused the ECO's copy of the stitch log as newer than the ECO's netlist;
  the copy keeps the base's date.
- The timing comparison stripped only one suffix from ``snoop_filter_900_eco``, so it looked for
  figures of ``snoop_filter_900``; it strips both now.
- The top's ECO route test named gates by synthesis's numbers, which changed with the spares; it
  finds the loads of ``access_addr[8]`` by connectivity now. After the release run the slice's test
  edit, which still named one numbered gate, was made the same way: the D pin of ``s2_touch`` moves
  to the QN of ``s2_array_error``, found by the names that the RTL gives them (2 nets rerouted, no
  violation, every bad copy failed, on this build).

Open
----

- The top's DRC draws (section DRC draws): 5 of the 28 windows that the ECO changed were never drawn by seed 10.
- The drc check samples each die: ten draws leave about half of the slice's windows and 30% of
  the top's unchecked, and the command does not judge the markers of rules that the kit's stock
  blocks break.
- The 78 spare flops of the top are among its earliest ``clk`` registers (section The top's clock
  skew); they add 5.5 ps to the spread at SS and no port budget reads them.
