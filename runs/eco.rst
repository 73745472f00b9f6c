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
the dispatch of port 2. Before the ECO the two stood the other way round (flow +55.0 ps, sign-off
+41.9 ps). The next section finds the cause.

Two extractions
---------------

The flow extracts each layout with the router's own ``extract_parasitics``. The sign-off extracts
the same DEF with OpenROAD's extractor, with the same rules file, model 0 and the kit's via
resistances. ``eco/open_extract.tcl`` runs OpenROAD's extractor that way (``make
build/LEVEL/open.spef``), and on all four layouts its SPEF equals the sign-off's own extraction
line for line apart from the date (checked against the parasitics folders of ``--only parasitics``
and ``--only power,ir`` runs on the layouts of commit b2462bf). The router, given the same DEF, the same rules and
the same ``define_process_corner``, still writes 205.739 pF for the top where OpenROAD writes
196.139 pF. The database is not the cause either: the router read the sign-off's exported DEF and
wrote 205.739 pF again. The difference therefore lies in the two extractors themselves, and it
depends on the layer. ``make extraction-compare`` gives it by the layer that carries most of each
net (the ECO layout of the top, commit b2462bf):

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Layer
     - Nets
     - Router (pF)
     - OpenROAD (pF)
     - Median OpenROAD / router
   * - M2
     - 21,077
     - 12.610
     - 10.592
     - 0.820
   * - M3
     - 32,169
     - 46.783
     - 42.819
     - 0.867
   * - M4
     - 8,327
     - 25.962
     - 23.788
     - 0.905
   * - M5
     - 8,394
     - 40.527
     - 38.442
     - 0.926
   * - M6
     - 3,770
     - 26.227
     - 25.482
     - 0.959
   * - M7
     - 5,965
     - 63.176
     - 63.671
     - 0.995

From ``make extraction-compare`` on the top's ECO layout:

.. code-block:: text

   nets: router 79746, open 79718, in both with capacitance 79718
   total capacitance (pF): router 215.286, open 204.794
   median open / router: 0.880
   worst setup 13.9     (router's extraction)
   worst setup 32.3     (OpenROAD's extraction)

The router reads short nets on the low layers 13 to 18% heavier, and long nets on M7 about the same
on the median but with a wide spread: the six M7 nets of the ``scan_in[15]`` path read 7.4 to 12.4 fF
in the router's extraction and 9.4 to 13.8 fF in OpenROAD's. The same router timer (SS, func mode,
the slices' views) then gives these slacks with either extraction, path by path:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path (setup, ps)
     - Signed off, router
     - Signed off, OpenROAD
     - ECO, router
     - ECO, OpenROAD
   * - ``in_credit_q[2]`` to ``offered_entry_q[9]`` of port 2's dispatch
     - +71.1
     - +87.1
     - +13.9
     - +32.7
   * - ``offered_q[6]`` of port 2 to ``offered_entry_q[8]`` of port 1
     - +55.0
     - +74.8
     - +37.2
     - +56.8
   * - ``scan_in[15]`` to the scan input of ``offered_entry_q[3]`` of port 0
     - +89.0
     - +42.2
     - +79.3
     - +32.3
   * - Worst
     - +55.0
     - +42.2
     - +13.9
     - +32.3

With OpenROAD's extraction the router's timer comes within 0.3 ps (signed off) and 1.3 ps (ECO) of
the sign-off's +41.9 and +31.0 ps, so the two timers agree and the gap is the extraction. The
dispatch paths run through many short M2 and M3 nets, on which the router's extraction is 16 to
20 ps more pessimistic. The ``scan_in[15]`` path is seven buffers on long M7 wires, on which it is
47 ps more optimistic. Before the ECO the sign-off's worst path was the scan path, which the flow
reads 47 ps better, so the flow was the more optimistic of the two. The ECO slows the path from
``in_credit_q[2]`` by 57 ps in the router's extraction and 54 ps in OpenROAD's (the larger cells'
input load and 10% more capacitance on M1 to M4, where it runs), and the scan path by 10 ps in both
(it runs on M7, whose capacitance the update leaves alone). After the ECO the flow's worst path is
that dispatch path, which it reads 19 ps worse than OpenROAD's extraction does, so the flow is the
more pessimistic. The flow repaired the ECO on its own extraction, which is the
pessimistic side for the paths it repaired.

The hand-off now carries OpenROAD's extraction of the ECO layouts, the parasitics that the sign-off
timed. The timing views of both levels and the written constraints still come from the router's
extraction, which makes the views pessimistic on local paths and optimistic by up to 47 ps on the
long M7 paths of the top; the manifest and the integration notes say so. The layout was not changed.

DRC on further draws
--------------------

The sign-off command runs the kit's DRC deck on a sample of each die's 10 um windows, a fifth of
them, and ``--seed`` draws another sample. Its draw favours the windows that hold more wires, so
draws overlap. On the hand-off layouts (the ECO of both levels, the layouts of commit b2462bf, which
every later commit rebuilds unchanged) the drc
check ran with four further seeds, each with its own ``--out``
(``signoff run signoff/LEVEL_eco.toml --only drc --seed N``), beside the default draw of a whole
sign-off run. ``eco/drc_windows.py`` finds each window from its clipped layout and counts the
windows covered together.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Draw
     - Slice windows
     - Slice markers
     - Top windows
     - Top markers
   * - Default (whole sign-off run)
     - 39, 39 covered
     - 0
     - 402, 402 covered
     - 0
   * - Seed 2
     - 39, 63 covered
     - 0
     - 402, 606 covered
     - 0
   * - Seed 3
     - 39, 70 covered
     - 0
     - 402, 765 covered
     - 0
   * - Seed 4
     - 39, 78 covered
     - 0
     - 402, 897 covered
     - 0
   * - Seed 5
     - 39, 80 covered
     - 0
     - 402, 1,019 covered
     - 0

The top's seed 5 and the slice's seed 5 reported, for example:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7142 s
           note: the deck ran on 402 of the die's 2006 windows; --seed draws others
   PASS  drc          3 of 3 items passed, 969 s
           note: the deck ran on 39 of the die's 195 windows; --seed draws others

Together the five draws checked 80 of the slice's 195 windows (41.0%) and 1,019 (50.8%) of the top's
2,006. Every draw passed with no marker. The rest of each die was not checked. In every draw the
command also set aside the markers of rules that the kit's own stock blocks break, and did not judge
them: 19,630 to 21,771 markers in 9 to 11 rules in each slice draw, and 190,676 to 196,794 markers
in 13 or 14 rules in each top draw. The slice's default draw comes from a whole sign-off run of the slice's ECO at commit fc1f5e3
(SIGNOFF PASS, 30 checks), which the top's drc check also needs as the record of the slice's own
DRC and LVS, and the top's from the release run below. Each top draw took about two hours on three
cores.

Release run
-----------

``make signoff`` on a clean clone of commit 1c56403, with an empty HOME and ``SIGNOFF_JOBS=10``,
rebuilt both levels and both ECOs and ran the four whole sign-off runs one after the other in 136
minutes. Each gave SIGNOFF PASS with every recorded figure equal to runs/signoff.csv, so the
layouts and the ECO repeat exactly. Every own check passed, and the hand-off's manifest names
commit 1c56403 and both ECO verdicts as PASS.

Release 1.0
-----------

``make signoff RELEASE=1.0 SIGNOFF_JOBS=10`` ran on a clean clone of commit e96b318 with an empty
HOME, from 12:45 to 15:18 UTC (9,199 s, about 153 minutes, while further DRC draws shared the
machine at low priority). It rebuilt both levels and both ECOs and ran each whole sign-off with the
release bars, so that every figure was held to runs/signoff.csv and no item could stand open.

.. code-block:: text

   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sf_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: both levels, their ECOs and every own check passed, hand-off written for release 1.0

The goals of the limits passed in all four (die area of both levels, latency at the top), and the
record check passed every figure. No recorded figure moved: each of the 58 figures in
runs/signoff.csv equals the release run's to four digits or better. Every own check passed: the
floorplan check, the netlist simulations and flat timing on the signed-off and the ECO layouts,
the ECO check, each with its failing copies, the hand-off with its views and written constraints
checked, the scan chain comparison (13 and 138 chains, 0 misses) and its failing copies, and the
comparison of the two extractions, which gave the figures of the section Two extractions again.
The manifest opens with ``Pyrenees-SF release 1.0, commit e96b318`` and both ECO verdicts as PASS.
The commits after e96b318 change only the window count of the DRC draws, the README and the run
records.
