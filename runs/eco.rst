Kit-update ECO
==============

The ECO ran on the signed-off databases of slice-final-6 and top-final-2 (flow of commit 211c9a2),
with the kit update that ``eco/kit_update.py`` derives from the installed kit: 36 banned cells (12
functions in three Vt flavors) and 1,048 lines of M1 to M4 capacitance scaled by 1.1 in the
extraction rules.

Slice
-----

The slice had 6,123 banned instances, a quarter of its 24,791 instances without fill (AOI21xp33
and NAND2xp33 most of all). Swapped in place, 985 of them had to move in legalization, because
NAND3, NOR3, AOI31, OAI31, NOR2 and O2A1O1I grow by two to seven sites. Read on the signed-off
wires with the new capacitance, the slice kept +92.2 ps of setup and +9.2 ps of hold in the flow's
constraints, so nothing was repaired. The 12,686 nets of the swapped cells were routed again,
and the router ended clean.

The whole sign-off of the ECO (slice-eco-1, ``signoff run signoff/sf_slice_eco.toml -j 6 --record``
at commit afb7957, 17 minutes) passed every check, the frozen table too:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 118 s
   PASS  slack        36 of 36 items passed, 147 s
   PASS  corners      17 of 17 items passed, 148 s
   PASS  drc          3 of 3 items passed, 913 s
   PASS  ir           2 of 2 items passed, 918 s
   figures: cell_area_um2=3331.8 power_mw=35.677 setup_slack_ns=0.13059 hold_slack_ns=0.008783
   SIGNOFF PASS sf_slice_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

.. list-table:: Slice before and after the ECO, whole sign-off runs
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - slice-final-6
     - slice-eco-1
   * - Setup, SS (ps)
     - +134.5
     - +130.6
   * - Hold, FF (ps)
     - +8.4
     - +8.8
   * - Cell area (um2)
     - 3,248.9
     - 3,331.8
   * - Power (mW)
     - 35.50
     - 35.68
   * - Static drop
     - 0.15%
     - 0.15%
   * - Clock pin slew, TT (ps)
     - 33.0
     - 35.6

The ECO check found no banned instance left, outline, pins and arrays unchanged, and no instance
changed beyond the banned ones.

Top
---

The top had 15,285 banned instances among 95,243. There the update took the worst setup path of
the flow's constraints from +58.9 ps to -35.3 ps: the new capacitance alone cost 41 ps on it, and
the larger cells 53 ps more, because their inputs load the cells that drive them (a repeater on
that path went from 5.0 to 6.2 fF of load and 11 ps slower). The path runs from an input credit
register through the dispatch choice of port 1, 30 cells long.

The first ECO run repaired on global-route estimates, as the flow does, and that repair added
1,311 buffers and resized 1,747 cells for nets into and over the slices that broke no limit. The
ECO now reads the extracted wires and repairs slew, capacitance and fanout only where they fail
(none did), and setup only on the cells of failing paths. That resized 31 cells, 30 of them not
banned ones, and gave +1 ps on the extracted wires, so setup is repaired to a 10 ps margin for the
wires that routing will change.

Routing then left five markers (end-of-line keep-out and spacing on M2) at two flops of the
dispatch, each beside a grown OAI31xp67 that legalization had put against the flop's edge. The ECO
moves such a changed cell one site aside and routes its nets again, and the second route was clean.
The flow then read +13.9 ps of setup and +7.3 ps of hold.

Flat timing of the ECO'd levels (``make flat-timing-eco``) met in every session:

.. list-table:: Flat timing of the ECO, slice and top netlists and parasitics of the ECO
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
     - +13.9
     - +20.2
     - +126.8
     - +49.3
   * - func
     - TT
     - +211.8
     - +15.9
     - +426.4
     - +28.9
   * - func
     - FF
     - +294.8
     - +7.3
     - +594.5
     - +15.2
   * - shift
     - SS
     - +5,255.2
     - +20.2
     - +8,950.8
     - +49.3
   * - shift
     - TT
     - +5,478.4
     - +15.9
     - +9,250.4
     - +28.9
   * - shift
     - FF
     - +5,596.3
     - +7.3
     - +9,418.5
     - +15.2

The netlist simulations passed on the ECO's netlists too (``make netsim-eco``: 13 and 138 chains
shift, no control output unknown after reset, ready at edge 264), and the ECO check counted 30
instances changed beyond the banned ones, 0.03% of the top.

The whole sign-off of the top's ECO (top-eco-1, ``signoff run signoff/snoop_filter_eco.toml -j 6
--record`` at commit afb7957, 70 minutes) passed every check, the frozen table and the levels
check on the slice's ECO too:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 457 s
   PASS  slack        36 of 36 items passed, 1330 s
   PASS  ir           2 of 2 items passed, 3291 s
   PASS  drc          3 of 3 items passed, 4211 s
         note: the deck ran on 402 of the die's 2006 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   figures: cell_area_um2=10123 power_mw=305.97 setup_slack_ns=0.031022 hold_slack_ns=0.006805
   SIGNOFF PASS snoop_filter_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Top before and after the ECO, whole sign-off runs
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - top-final-2
     - top-eco-1
   * - Setup, SS (ps)
     - +41.9
     - +31.0
   * - Hold, FF (ps)
     - +6.4
     - +6.8
   * - Cell area (um2)
     - 10,025.9
     - 10,123.0
   * - Power (mW)
     - 304.1
     - 306.0
   * - Static drop
     - 1.93%
     - 1.94%
   * - Clock pin slew, TT (ps)
     - 35.7
     - 35.9
   * - Port registers from the mean arrival (ps)
     - 34.3
     - 34.8

The frozen check counted 15,315 resized cells (the 15,285 banned ones and the 30 repaired), 1,511
moved, none added or removed, and 24,950 nets routed again.

The sign-off's worst setup path is ``scan_in[15]`` into the dispatch of port 0 (+31.0 ps), and its
worst register path the dispatch of port 2 (+36.2 ps). The flow and flat timing read +13.9 ps on
the dispatch of port 1. Before the ECO the two stood the other way round (flow +55.0 ps, sign-off
+41.9 ps). The two timers differ in their own extraction and in how they count port budgets, and
the gap was not analysed further; both are above zero.

Release run
-----------

``make signoff`` on a clean clone of commit 1c56403, with an empty HOME and ``SIGNOFF_JOBS=10``,
rebuilt both levels and both ECOs and ran the four whole sign-off runs one after the other in 136
minutes. Each gave SIGNOFF PASS with every recorded figure equal to runs/signoff.csv, so the
layouts and the ECO repeat exactly. Every own check passed, and the hand-off's manifest names
commit 1c56403 and both ECO verdicts as PASS.
