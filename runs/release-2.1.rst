Release 2.1, base and metal-only ECO (in progress)
==================================================

Release 2.1 puts spare cells and a revision field into the base of the 900 MHz grade, then changes
the function by a metal-only ECO on the routed base of both levels (specification, sections Spare
cells and Metal-only ECO of release 2.1). The runs below were made on layouts built from the inputs
of commit 2b1d368 (base) with the ECO scripts and configurations of commit 9a92a86. The release run
has not been made yet.

Whole sign-off runs
-------------------

Each configuration had one whole run with ``--record``, one at a time, and all four pass. The ECO
configurations hold the base layers, ports, pins, pin order, outline and clock tree to the base's
final DEF, and compare the ECO's netlist with the patched RTL, resynthesized.

.. code-block:: text

   base-slice-4  SIGNOFF PASS sf_slice_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                 setup_slack_ns=0.033231 hold_slack_ns=0.008439 power_mw=37.571 bench_requests_per_cycle=3.582
   base-top-4    SIGNOFF PASS snoop_filter_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
                 setup_slack_ns=0.050025 hold_slack_ns=0.007398 power_mw=322.7
   eco-slice-1   PASS  frozen       6 of 6 items passed, 72 s
                 PASS  equiv        6 of 6 items passed, 143 s
                 PASS  rtl          6 of 6 items passed, 372 s
                 PASS  bench        13 of 13 items passed, 458 s
                 PASS  mutants      2 of 2 items passed, 723 s
                 SIGNOFF PASS sf_slice_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
                 setup_slack_ns=0.032723 hold_slack_ns=0.008439 bench_requests_per_cycle=3.589
   eco-top-1     PASS  frozen       6 of 6 items passed, 352 s
                 PASS  equiv        6 of 6 items passed, 160 s
                 SIGNOFF PASS snoop_filter_900_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
                 setup_slack_ns=0.051508 hold_slack_ns=0.007398 power_mw=322.72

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
(``make eco-clock``). ``make eco-bench-bad`` sees the patched bench fail the base RTL:

.. code-block:: text

   ERROR cycle 2454 (model case pseudo-LRU REMOVE): back-invalidation of 000274f88f (slice 2) is not the slice's oldest pending eviction 000274d88d
   ERROR cycle 1199: ID of release 2.1: register 0000 reads 53460001, expected 53460002

Spare cells
-----------

``make spares-check`` passes on the placed and final layouts of both levels: 196 spare cells in 14
groups in the slice (19.39 um2, 195.3 nW at TT) and 944 at the top (93.60 um2, 761.2 nW), with
every cell of the function within 28.95 um of a whole group. Utilization of the final top goes
from 81.70% to 81.75% with the spares, and of the final slice from 54.49% to 54.59%, by the check's
own definition. Release 2.0's 53.1% was measured otherwise and has not yet been measured on the
same definition. The pictures runs/pictures/slice-spares.png and top-spares.png mark every group,
the spares that the ECO used and its changed nets (``make spare-pictures``).

DRC draws
---------

Seeds 2 to 10 of the drc check ran on both ECO layouts (``make eco-drc``), and every draw passed.
In the slice they cover 96 of 195 windows (49.2%) together with the whole run's draw, and each of
the 10 windows that the ECO changed was drawn (four by the whole run's default draw, two by seed 2,
one each by seeds 3 and 5). At the top the window count stopped at seed 6, whose 402 windows map to
401 places, so the top's coverage and its 28 changed windows are not yet counted.

Not yet done or failing
-----------------------

- The project's checks on the ECO layouts (``make eco-checks``): scan-compare passes; netsim,
  flat-timing and extraction-compare fail in the check's own set-up (the copied stitch log is
  newer than the netlist, STA-0231 in the shift sessions, and the timing comparison names the
  layout without its suffix), so they give no figure for the ECO yet.
- On the base, flat-timing, flat-timing-bad and the top's eco-route-test failed in a run that
  shared the machine with the DRC draws; their cause is not yet read.
- The top's DRC window count (above), the depth sweep and the pipeline model on the patched RTL,
  and the release run ``make signoff RELEASE=2.1`` on a clean clone.
