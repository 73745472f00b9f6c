Release 2.0: the 900 MHz grade on the updated kit
=================================================

Release 2.0 is the block's 900 MHz grade, for memory controllers at DDR5-7200. It is a new
implementation in the slot of release 1.1: synthesis, placement estimates, the router and
OpenROAD's extraction all read the kit as the update leaves it, without the banned xp33 drives and
with 10% more capacitance on M1 to M4, and there is no kit-update ECO. The RTL and the testbench are
those of release 1.1.

Figures of the layouts come from the build of commit 390cfac, which the release run rebuilt at
commit 3cc5ab3 (section Release run): its two final DEFs equal those of that build byte for byte.

The grade and the kit
---------------------

The flow reads the kit through flow/kit.tcl, from the folder that ``make kit-update`` derives, in
every session from synthesis to the final timing. Synthesis maps to LVT alone. Every layout session
reads the LVT and SLVT views, and SLVT is barred from every step except setup repair, so SLVT cells
go only on paths that miss. The hold-buffer masters (HB1xp67 to HB4xp67) are barred from every step
except hold repair, where release 1.1 had 10,783 of them as repeaters of setup, slew and port
repair. Both sign-off configurations name the updated LEFs, Liberty and extraction rules, with no
view of a banned cell.

The slot of release 1.1 is kept. Both levels place every pin on the layer and rectangle that release
1.1 gave it (designs/LEVEL_pins.csv, written by flow/slot_pins.py from release 1.1's final DEFs). The
slice's netlist is a little larger without the xp33 drives, and 53% would have made it 144.882 um
wide and 18,620 um2, over the goal of 18,600 um2, so it keeps release 1.1's width of 144.558 um and
is filled to 53.1%.

The first top on the updated kit and in the slot (commit a0ec4a3) had 41,061 synthesized cells.
Placed with SLVT open to setup repair, its worst setup slack was +77.1 ps on ideal clocks. At the
clock tree stage it was -59.0 ps, on the path from the landing buffer of slice 4 to ``scan_out[17]``
on the south edge, which the placement estimate reads as eleven repeaters of 48 ps:

.. code-block:: text

                 632.0  632.0   clock network delay (propagated)
     1   21.1   48.2  680.2 v g_slice[4].u_result_landing.head_data[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   ...
     1   32.5   49.6 1187.1 v output15390/Y (BUFx3_ASAP7_75t_SL)
              -530.0 1128.9   output external delay
                      -59.0   slack (VIOLATED)

The scan ports of the top's own chains sit on the north and south edges, where the slot keeps them,
and a chain's last flop can stand 400 um away. Global routing repaired the layout to +61.4 ps, and the
routed layout came out at +56.2 ps in the flow's own timing, as release 1.1's had gone from -69.7 ps
at the clock tree stage to +47.4 ps at the end.

Levers
------

We ranked the levers on the first placed top's reports and on ``make clock-report`` at its clock
tree stage, before spending any. Of the 100 worst setup endpoints there in ``func``, 64 were scan
port paths, 31 other port paths (``req2_addr`` into the ingress head, for example) and 5 ran between
two of the top's registers. The derates took a median of 65.7 ps from the whole of each of the 100
paths, and 26.6 ps from the unshared clock path of the five register paths (534 ps unshared).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Lever
     - Expected gain
     - Outcome
   * - Routed wires on the scan port paths
     - about 110 ps, as in release 1.1 from the clock tree stage to the final layout
     - -59.0 ps at the tree, +61.4 ps at global route, +56.2 ps routed (flow's timing)
   * - SLVT on failing paths
     - several tens of ps on the register paths, at a few percent of the cells
     - 1,551 cells (2.3%) at the top; the same layout with them in LVT reads -29.7 ps at SS
       against +41.3 ps, so they buy 71 ps
   * - HB masters out of setup, slew and port repair
     - a few ps on the paths that repair buffered, and far fewer hold-buffer cells
     - 66 HB cells in the block outside hold repair's own insertions, all resized by it
       (section Hold buffers and cells), against 10,783 repeaters in release 1.1's block
   * - A shared delay at the root of the hub's side
     - up to 20 ps of derate on paths between hub registers
     - worse in every measure (section The top's tree), left out
   * - RTL: registered credit flags per slice
     - the credit-to-dispatch loop, about 30 cells
     - not needed: no placed or routed report showed a register path that the layout could not
       close, so the RTL stays frozen at 40e2f62

Hold at the scan ports
----------------------

The first routed top passed the sign-off's timing with +4.3 ps of hold at FF in both modes, under
the release's +5 ps, on paths from ``scan_in`` ports to the slices' scan inputs
(``scan_in[46]`` to ``g_slice[0].u_slice/scan_in[12]``, and five more under +6 ps). The flow had
read +7.3 ps. The port budgets are counted from the register nearest the mean clock arrival, which
the constraints find on the layout. A session of two corners, as every layout stage runs, takes the
register nearest the mean at SS and FF together; a session of FF alone, as the sign-off runs, takes
another one, which arrived 5.7 ps earlier at FF. The same path read +8.5 ps in the first session and
+2.8 ps in the second. The top's layout constraints now lower the least input delay of the ``clk``
ports by 10 ps, so that hold repair covers the difference. The rebuilt top reads +7.4 ps of hold at
FF and +39.7 ps of setup at SS in ``func``, each in a session of one corner.

The top's tree
--------------

The third attempt at cutting the top's unshared clock path keeps the tree rooted at ``clk``, where
the tree builder balances the hub's gated branches, and moves only the balancing delay: a chain of
ten BUFx2 cells beside the ``clk`` pin drives every hub sink, the slices' clock pins stay on ``clk``,
and the builder builds and balances the whole tree through the chain (flow/hub_clock.tcl,
``CLOCK_HUB_DELAY_STAGES``). The idea was that the hub's share of the delay that balances it
against the slices' 245 ps of insertion would then be shared by every hub register instead of
spread along its branches. Judged at the clock tree stage of the placed top (``make clock-report
CLOCK_REPORT_STAGE=cts``):

.. list-table::
   :header-rows: 1

   * - Clock tree stage of the top
     - Stock tree
     - Shared hub delay
   * - Mean ``clk`` arrival, SS / TT / FF (ps)
     - 616.6 / 456.8 / 365.8
     - 772.3 / 575.0 / 460.9
   * - Skew of the top's registers, SS / TT / FF (ps)
     - 32.4 / 44.3 / 59.3
     - 24.3 / 24.6 / 29.6
   * - Hold endpoints under the 10 ps margin at FF
     - 1,674 (357 from the slices)
     - 2,600 (1,180 from the slices)
   * - Hold buffers of the stage
     - 2,552
     - 3,324
   * - Worst setup at SS, after the stage's repair (ps)
     - -49.0
     - -76.1
   * - 100 worst hold paths at FF: unshared clock path, its derates (median, ps)
     - 117.9, 5.9
     - 154.3, 7.7
   * - Clock network power, TT (mW, timer's estimate)
     - 7.02
     - 6.74

The tree got later, not shallower. A run of the stock tree with the slices' insertion delay
ignored (``-no_insertion_delay``, a diagnosis only) put the hub's own registers at 398 to 632 ps at
SS: spread along the strip and behind their clock gates, they already arrive as late as the
slices ask, so the chain's delay came on top, and the slices' branches were padded to match it,
which parted them from the hub's at the root. The stock tree stays. On the final layout the 100
worst setup paths at SS that run between two of the top's registers (30 of them) have a median of
923 ps of unshared clock path, of which the derates take 46.0 ps, and the 100 worst hold paths at
FF 121 ps and 6.0 ps.

Power and IR drop
-----------------

The sign-off's power check cannot judge a placed layout: on the first placed top's DEF its
extraction found no routed net, and the run stopped there (``--only power,ir``). The first routed
top's whole run was stopped before its drop check for the port hold fix above, so the drop was first
measured on the second routed top, which is the release's layout. Its whole run gives the top 2.04%
on VSS and 1.90% on VDD, against the share of 2.5%, and the slice 0.18% against 0.5%. The plan's
arithmetic had put the top near 2.05% before any SLVT leakage; the drop did not come near the share,
so the grid was not changed.

.. code-block:: text

   drop/VDD  1.9021 % (at most 2.5), 13.3 mV at g_slice[0].u_slice (81.891, 1098.74)
   drop/VSS  2.0423 % (at most 2.5), 14.3 mV at g_slice[4].u_slice (83.088, 474.984)

Power comes from the same whole runs, on the workload ``test=workload`` at TT. Arrays are the
SRAMs' Liberty power plus the specification's estimates, scaled with the clock; logic is the
sequential and combinational cells; the top's figure is that of its own cells, with the block's
total in brackets. Release 1.1's figures are those of its record, at 850 MHz.

.. list-table::
   :header-rows: 1

   * - Level
     - 1.1, arrays / logic / clock tree (mW)
     - 2.0, arrays / logic / clock tree (mW)
   * - Slice
     - 31.14 / 3.00 / 1.38 = 35.51
     - 32.80 / 3.26 / 1.46 = 37.52
   * - Top's own cells
     - 0 / 14.80 / 5.26 = 20.06 (block 304.18)
     - 0 / 16.39 / 5.74 = 22.12 (block 322.26)

The block draws 5.9% more, as the clock. SLVT's leakage is apart in the next section.

SLVT
----

``make check-slvt`` holds the final databases of both levels to the specification's 28%, and
``make check-slvt-bad`` fails on a copy of the final slice with half of its logic cells in SLVT
(50.1%). ``make slvt-leakage`` gives the leakage that the SLVT cells add at TT, the sign-off's power
corner, against the same cells in LVT:

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT cells
     - Leakage as built
     - Added by SLVT
   * - Slice
     - 67 of 19,141 (0.4%)
     - 1,055.7 uW
     - 0.7 uW
   * - Top
     - 1,551 of 67,662 (2.3%)
     - 106.9 uW
     - 20.9 uW

The slice's leakage is mostly its arrays' own.

Hold buffers and cells
----------------------

``make hold-buffers`` on the final netlists (the block counts the slice once for each of its eight
instances):

.. list-table::
   :header-rows: 1

   * - Level
     - Hold-buffer cells, 1.1
     - Hold-buffer cells, 2.0 (by hold repair)
     - Placed cells, 1.1
     - Placed cells, 2.0
   * - Slice
     - 921
     - 315 (308)
     - 19,430
     - 19,165
   * - Top
     - 7,446
     - 2,561 (2,551)
     - 68,013
     - 67,662
   * - Block
     - 14,814
     - 5,081
     - 223,453
     - 220,982

The other 66 cells of the hold-buffer masters in the block are named as port buffers (7 in each
slice, 9 at the top) or as one setup repeater at the top. Setup, slew and port repair may not
choose these masters, so hold repair resized them. Of the top's 2,561, 568 end at scan inputs and
1,752 at D pins.

Banned cells
------------

``make banned-cells`` (flow/banned_cells.py) finds none of the 36 banned cells in either final
layout, and ``make banned-cells-bad`` fails on a copy of the slice's DEF with one INVxp67 given its
banned drive back (INVxp33). The sign-off command catches such a cell too: its early run on that
copy stopped in its placement, constraint and exception checks on the unknown cell, since the
configurations read no view of a banned cell.

Flow and sign-off
-----------------

``make extraction-compare`` times both final layouts in every mode and corner on OpenROAD's
extraction, one session each (flow/final_timing.tcl), against the whole sign-off runs' figures. All
24 figures lie within 1.0 ps, against a tolerance of 3 ps:

.. code-block:: text

   layout             mode   corner check    flow ps  sign-off ps  diff ps
   sf_slice_900       func   SS     setup      +53.9        +53.9     -0.0
   sf_slice_900       func   FF     hold        +9.1         +9.1     -0.0
   snoop_filter_900   func   SS     setup      +40.9        +40.7     +0.2
   snoop_filter_900   func   FF     hold        +7.4         +7.4     -0.0
   snoop_filter_900   func   TT     setup     +177.3       +178.3     -1.0

``make extraction-compare-bad`` fails on the top timed with the router's own extraction (up to
28.3 ps apart), on a report with the slice's hold moved by 5 ps and on a missing report.

Flat timing of both netlists with the written constraints passes every mode and corner: worst setup
+41.9 ps at SS and worst hold +7.4 ps at FF, links +124.2 ps and +7.5 ps. With the source
constraints, which count the slices' registers into the port budgets' mean, it had failed 17.1 ps
of hold at FF on output ports such as ``rsp2_mask[83]``, which the sign-off gives +43.1 ps; the
written constraints are now resolved at all three corners, and their reference register lies within
0.1 ps of the mean of the top's registers at SS and at FF, where the SS-only pick was 17 ps late at
FF.

DRC draws
---------

The sign-off command's drc check runs the kit's deck on a sample of each die's 10 um windows;
``--seed`` draws another sample. Beside the default draw of each level's whole run, seeds 2 to 10
ran on the layouts of 390cfac, which the release run rebuilt unchanged, each with its own ``--out``
(``signoff run signoff/LEVEL_900.toml --only drc --seed N``), and flow/drc_windows.py counted the
windows covered together. Every draw found no marker that the command judges; each also set aside
the markers of the rules that the kit's stock blocks break, which the command does not judge.

.. list-table:: Slice, 195 windows
   :header-rows: 1

   * - Draw
     - Windows
     - Markers judged
     - Markers set aside
   * - Default (whole run)
     - 39
     - 0
     - 19,165
   * - Seed 2
     - 39
     - 0
     - 20,720
   * - Seed 3
     - 39
     - 0
     - 20,815
   * - Seed 4
     - 39
     - 0
     - 20,318
   * - Seed 5
     - 39
     - 0
     - 20,680
   * - Seed 6
     - 39
     - 0
     - 20,624
   * - Seed 7
     - 39
     - 0
     - 19,676
   * - Seed 8
     - 39
     - 0
     - 20,303
   * - Seed 9
     - 39
     - 0
     - 20,109
   * - Seed 10
     - 39
     - 0
     - 19,919

Together the ten slice draws covered 98 of the slice's 195 windows (50.3%).

.. list-table:: Top, 2,006 windows
   :header-rows: 1

   * - Draw
     - Windows
     - Markers judged
     - Markers set aside
   * - Default (whole run)
     - 402
     - 0
     - 182,158
   * - Seed 2
     - 402
     - 0
     - 186,537
   * - Seed 3
     - 402
     - 0
     - 185,387
   * - Seed 4
     - 402
     - 0
     - 186,999
   * - Seed 5
     - 402
     - 0
     - 182,162
   * - Seed 6
     - 402
     - 0
     - 185,054
   * - Seed 7
     - 402
     - 0
     - 184,104
   * - Seed 8
     - 402
     - 0
     - 184,729
   * - Seed 9
     - 402
     - 0
     - 182,431
   * - Seed 10
     - 402
     - 0
     - 188,207

Together the ten top draws covered 1,412 of the top's 2,006 windows (70.4%). The rest of each die
was not checked. Seed 10 ran alone at the end with more jobs, once the others had finished.

Release run
-----------

``make signoff RELEASE=2.0 SIGNOFF_JOBS=8`` ran on a clean clone of commit 3cc5ab3 with an empty
HOME, from 02:54 to 03:58 UTC (3,825 s, about 64 minutes), while DRC draws shared the machine at
low priority. It derived the kit update, rebuilt both levels from synthesis, ran each whole sign-off
with the release bars, so that every figure was held to runs/signoff.csv and no item could stand
open, then every own check and its failing copies, and wrote the hand-off:

.. code-block:: text

   kit update: 36 banned cells, removed at 108 cell corners in 73 files, 1048 rule lines of M1 to M4 scaled by 1.1
   SIGNOFF PASS sf_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   snoop_filter: ok    2.3% of 67662 logic cells in SLVT, at most 28%
   ok snoop_filter: none of the 36 banned cells among 1170003 instances
   func  FF  setup +204.9 (TNS 0.0)  hold +7.4 (TNS 0.0)  links setup +539.1 hold +7.5  PASS  19 s
   block hold buffers: 5081 <= 24500
   block placed standard cells: 220982 <= 240000
   scan chains: 138 of 138 traced, longest 400 flops, 0 misses
   snoop_filter_func.sdc: setup 41.868 ps (source 41.868), hold 5.423 ps (source 5.423), 1467 ports, 0 misses
   timing compare: 24 of 24 figures compared, 0 misses, tolerance 3 ps
   signoff: both levels and every own check passed, hand-off written for release 2.0

The manifest opens with "Pyrenees-SF release 2.0, commit 3cc5ab3" and both verdicts PASS. The two
final DEFs equal those of the build of 390cfac byte for byte; the GDS files differ only in the date
of their header. The instance count of the banned-cell check includes fill. Later commits change
the README, the run records, a sentence of the specification and two steps of CI that the release
run does not call (the test command derives the kit update first, and the equivalence step reads it
by its real path), and no input of the layouts.

CI ran on a clean clone of commit bb263fb with an empty HOME while the DRC draws below shared the
machine at low priority: 5 steps passed in 1,144 s, the test command in 879 s. Before those two
fixes its test step had found no Liberty of the kit update, and its flow step's equivalence check
no readable library.
