Release 1.1: hold buffers, the flow on the sign-off's parasitics, power
=======================================================================

Release 1.0 (commit e96b318) carried 49,064 cells of the kit's hold-buffer masters (HB1xp67 to
HB4xp67) in the block, 19% of its 257,726 placed cells, and the flow timed its routed layouts with
the router's own extraction. Release 1.1 finds the cause of each class of hold buffer and fixes it
there, times every routed stage on OpenROAD's extraction as the sign-off runs it, and repairs the
kit-update ECO to the release's margins. The RTL and the testbench are unchanged.

Figures of the layouts come from the build of commit ae346fd, the flow of release 1.1, which the
release run rebuilt at commit 154b55e (section Release run): its four final DEFs equal those of that
build byte for byte, so each stage's log and report below is that of the release's layouts.

Hold buffers by class
---------------------

``make hold-buffers`` (flow/hold_buffers.py) follows each hold-buffer cell through any further
hold-buffer cells to its last loads and classes it by them: ``si`` (scan inputs of flops), ``d``
(flop D pins), ``logic`` (other cell inputs), ``port`` (output ports), ``sram`` (array pins),
``slice`` (pins of the slices), ``clock`` (clock pins and tree), ``mixed`` (loads of more than one
class). A cell whose own output also feeds other loads takes those into its class too, which is why
these figures differ by a few from the plan's count of 1.0. The second table counts the same cells
by the repair step that inserted them (the instance name's prefix): only ``hold`` is hold repair;
``rebuffer``, ``load``, ``input``, ``output`` and ``max`` are repeaters of setup, slew and port
repair that the resizer took from the HB masters as its smallest buffers. The 1.0 figures were
counted with the same script on release 1.0's final netlists.

.. list-table:: Hold-buffer cells by class, signed-off layouts
   :header-rows: 1

   * - Class
     - Slice 1.0
     - Slice 1.1
     - Top 1.0
     - Top 1.1
   * - si
     - 3,075
     - 176
     - 9,795
     - 631
   * - d
     - 244
     - 167
     - 1,994
     - 1,343
   * - logic
     - 236
     - 140
     - 4,382
     - 4,731
   * - port
     - 191
     - 221
     - 0
     - 0
   * - sram
     - 253
     - 217
     - 0
     - 0
   * - slice
     - 0
     - 0
     - 313
     - 294
   * - clock
     - 4
     - 0
     - 0
     - 0
   * - mixed
     - 3
     - 0
     - 532
     - 447
   * - all
     - 4,006
     - 921
     - 17,016
     - 7,446

.. list-table:: The same cells by the step that inserted them
   :header-rows: 1

   * - Step
     - Slice 1.0
     - Slice 1.1
     - Top 1.0
     - Top 1.1
   * - hold (hold repair)
     - 3,359
     - 267
     - 11,541
     - 1,895
   * - rebuffer
     - 373
     - 360
     - 2,018
     - 2,474
   * - load
     - 14
     - 9
     - 3,395
     - 3,006
   * - output, input, max, clkbuf
     - 260
     - 285
     - 62
     - 71

The block, eight slices and the top: 14,814 hold-buffer cells against 49,064 (the bound is
24,500), of which 4,039 inserted by hold repair against 38,418, and 223,453 placed standard cells,
taps and fillers aside, against 257,726 (the bound is the specification's 240,000). After the ECO:
14,914 and 223,553. ``make hold-buffers`` checks both bounds on the signed-off and the ECO levels,
and ``make hold-buffers-bad`` sees the check fail on a slice with 30,000 more hold buffers.

What remains of the HB masters is mostly not hold repair: 654 cells in a slice and 5,551 at the top
are repeaters that repair took from the HB masters as its smallest buffers. They are listed, not
changed in this release.

Scan hops
---------

The stitch orders each chain by place before the clock tree exists. The clock tree stage now
orders each chain's interior again once the tree is built, before hold repair (flow/scan_reorder.tcl
and flow/scan_order.py): the flops of one leaf cell of the tree follow each other, leaves follow in
the tree's order, the branch of the chain's first flop comes first and that of its last flop last.
Each chain keeps its flops, its first and last flop, its ports and its clock. The stage reports the
clock path that the two flops of each hop do not share (build/LEVEL/reports/scan_hops_before.tsv
and ``_after.tsv``, one line a hop) and sums it up in its log:

.. code-block:: text

   sf_slice: scan hops before: 4951 hops, 791 within one leaf, 585 between sibling leaves, 3575 parting higher;
             unshared clock path median 102.1 ps, 2563 over 100 ps
   sf_slice: scan hops after: 4951 hops, 4307 within one leaf, 440 between sibling leaves, 204 parting higher;
             unshared clock path median 0.0 ps, 92 over 100 ps
   snoop_filter: scan hops before: 13225 hops, 2392 within one leaf, 1164 between sibling leaves, 9669 parting higher;
             unshared clock path median 146.9 ps, 8423 over 100 ps
   snoop_filter: scan hops after: 13225 hops, 11367 within one leaf, 887 between sibling leaves, 971 parting higher;
             unshared clock path median 0.0 ps, 479 over 100 ps

A hop within one leaf has about 16 ps of hold slack at FF before repair (clock-to-QN less the SI
hold time and the 8 ps uncertainty), above the repair's 10 ps margin; a hop whose clock paths part
high in the tree loses 5% early and 5% late of the unshared part to the derates, 10 to 15 ps at
the slice's 100 ps median and more at the top's. The scan-hop class fell from 3,075 to 176 cells
in a slice and from 9,795 to 631 at the top. ``make check-chains`` holds the final and the ECO
databases of both levels to the chain rules (450 flops, chain count, every flop chained, one clock
per chain, chain 0 of the top on ``cfg_clk``), and ``make check-chains-bad`` sees it fail on a copy
of the top with a ``cfg_clk`` flop and a ``clk`` flop swapped between chains.

Causes of the hold misses left
------------------------------

Before hold repair the clock tree stage lists every endpoint under the repair's 10 ps margin at
FF, with the kind of its start and end, and between two registers of the level the unshared clock
path and the derate's share of it (flow/hold_report.tcl, build/LEVEL/reports/hold_endpoints.tsv):

.. code-block:: text

   sf_slice: hold report: 213 endpoints under the margin of 10 ps at the fast corner, by start and end:
             QN>SI 144, QN>sram 1, port>D 57, port>SI 11
   sf_slice: hold report: 144 between two registers of the level, unshared clock path median 98 ps;
             122 of them reach the margin without the derate on that path
   snoop_filter: hold report: 1651 endpoints under the margin of 10 ps at the fast corner, by start and end:
             QN>D 320, QN>SI 547, block>D 274, port>D 479, port>block 31
   snoop_filter: hold report: 867 between two registers of the level, unshared clock path median 153 ps;
             721 of them reach the margin without the derate on that path

At the top, all 320 register-to-D misses would meet the margin without the derate on their
unshared clock path, whose mean is 300 ps. So the derate on the uncommon part of the top's deep
tree is the cause of its functional hold buffers between registers, as the plan supposed. The other
large classes are input ports (479 endpoints behind ``req*_addr``, ``req*_core`` and the like, held
to a minimum input delay of 0 from the mean clock arrival) and slice outputs into top registers
(274).

The top's tree
--------------

The tree builder reaches the top's registers through 13 to 16 cells, with the delay spread along
each branch: at FF the first three levels, shared by all registers, take 88 ps, and the branches
part from the fourth level on, about 20 ps a level. Putting the balancing delay into a shared trunk
was tried twice, on the placed top of this release:

- The tree builder's own options for the balance, ``-balance_levels`` and ``-no_tree_balance``,
  built the same tree (latency 312.4 to 576.9 ps at SS, the same 1,268 endpoints under the margin,
  the same 1,652 hold buffers at the clock tree stage).
- An own trunk of ten BUFx4f cells from the clock pin towards the registers' centroid, with every
  register and clock gate of the top moved onto its last net, and the tree built on the clock, the
  trunk's net and the 138 nets behind the clock gates (``-clk_nets``): the tree builder balanced
  each of those nets on its own and not the gated branches against each other, so the registers
  lay 709 ps apart, 7,857 endpoints missed the margin and hold repair inserted 14,919 buffers.
  Without the list of gated nets, those nets got no tree at all (slews of 1,459 ps).

Neither is in the flow. A shared trunk needs a tree builder that balances gated branches under a
given trunk, which this one does not; the item stays open (README, Open).

The hold margin is applied in three places. The clock tree and global route stages repair hold to
10 ps on estimated wires (HOLD_SLACK_MARGIN), because routing and extraction take some of it back
(the top's worst hold fell from +10 ps to -6.6 ps between global route and the routed layout). The
post-route repair then repairs to 7 ps on OpenROAD's extraction of the routed layout
(POST_ROUTE_HOLD_MARGIN), the release's 5 ps with 2 ps for routing the changed nets, and the ECO to
7 ps (ECO_HOLD_MARGIN). Each repair pads only the ends that miss its margin (``HOLD_REPAIR_OPTIONS``
in the router's settings). By default the router's hold repair also padded ends that met the
margin narrowly; with that off the top's hold repairs fell from 3,797 to 1,901 cells and the slice's
from 395 to 266 (hold repairs of the three stages, build of commit 7c40e6c against that of commit
e4df703).

The flow on the sign-off's parasitics
-------------------------------------

The final stage, the new post-route repair stage and the kit-update ECO extract each routed layout
with OpenROAD's own extractor as the sign-off runs it (eco/open_extract.tcl, through
flow/open_parasitics.tcl), and extract again after each repair. Every later step reads those
parasitics: the slice views, the top's views, the written constraints, flat timing and the
hand-off. The final stage also writes the router's own extraction as ``router.spef``, which only
the comparison of the two reads. The router's and the sign-off's timers differed in one more way:
the router timed the inputs of a gate that one signal drives as switching together, which read
some hold paths of the top through OAI322 and AOI322 gates up to 28 ps faster. Every layout stage,
the ECO and the final timing now time them one at a time (the tools' notes, section Steps).

Post-route repair (flow/post_route.tcl) on the routed layouts:

.. code-block:: text

   sf_slice: post-route routed: setup slack 116.1 ps, hold slack 6.2 ps
   sf_slice: post-route round 1: 2 cells added, 0 resized, 0 moved in legalization, 4 nets to route again
   sf_slice: post-route: 2 cells added and 0 resized in all; setup slack 116.1 ps (margin 40), hold slack 8.6 ps (margin 7)
   snoop_filter: post-route routed: setup slack 45.6 ps, hold slack -6.6 ps
   snoop_filter: post-route round 1: 9 cells added, 7 resized, 0 moved in legalization, 32 nets to route again
   snoop_filter: post-route: 9 cells added and 7 resized in all; setup slack 45.6 ps (margin 40), hold slack 7.4 ps (margin 7)

These are the two-corner session's figures. ``make extraction-compare`` times each of the four
layouts in every mode and corner in a session of its own (flow/final_timing.tcl) and compares the
figures with the sign-off's report of the same layout. In the release run all 48 figures (setup
and hold at each corner, both modes, four layouts) lie within 1.3 ps of its own sign-off reports;
the release's figures, setup at SS and hold at FF:

.. code-block:: text

   layout             mode   corner check    flow ps  sign-off ps  diff ps
   sf_slice           func   SS     setup     +139.3       +139.5     -0.2
   sf_slice           func   FF     hold        +9.2         +9.2     +0.0
   sf_slice           shift  SS     setup    +5763.3      +5763.5     -0.2
   sf_slice           shift  FF     hold        +9.2         +9.2     +0.0
   snoop_filter       func   SS     setup      +47.4        +48.1     -0.7
   snoop_filter       func   FF     hold        +7.4         +7.4     -0.0
   snoop_filter       shift  SS     setup    +5399.9      +5399.9     -0.0
   snoop_filter       shift  FF     hold        +7.4         +7.4     -0.0
   sf_slice_eco       func   SS     setup     +127.1       +127.2     -0.1
   sf_slice_eco       func   FF     hold       +10.1        +10.1     -0.0
   sf_slice_eco       shift  SS     setup    +5760.5      +5760.4     +0.1
   sf_slice_eco       shift  FF     hold       +10.1        +10.1     -0.0
   snoop_filter_eco   func   SS     setup      +29.1        +28.6     +0.5
   snoop_filter_eco   func   FF     hold        +9.8         +9.9     -0.1
   snoop_filter_eco   shift  SS     setup    +5373.8      +5373.8     -0.0
   snoop_filter_eco   shift  FF     hold        +9.8         +9.9     -0.1

On release 1.0's layouts the same comparison gave all 48 within 2.4 ps, once the final timing set
the output delays with a reference pin as the sign-off does, picked the reference register as the
sign-off does, and timed the inputs of a gate one at a time. ``make extraction-compare-bad`` sees
the comparison fail on the top timed on the router's own extraction (six setup figures 3.7 to
16.4 ps apart), on a report with the slice's FF hold moved by 5 ps and on a missing report, and the
timing stop on parasitics without the net of ``in_valid``.

Every scan port path (P2): the final timing also reports the worst setup and hold from each
``scan_in`` and to each ``scan_out`` port. Each chain kept its first and last flop. In ``func`` at
SS the top's worst is +60.7 ps of setup at ``scan_in[24]``, +61.6 ps after the ECO (release 1.0:
``scan_in[15]`` at +42.2 ps before the ECO and +32.3 ps after it, on the sign-off's extraction,
record Kit-update ECO, section Two extractions); at FF the worst scan port
hold is +9.2 ps at ``scan_in[87]`` in both modes, +10.3 ps after the ECO. In the slice the worst
are +141.1 ps of setup (``scan_in[12]``) and +9.5 ps of hold in shift at FF.

The kit-update ECO
------------------

The ECO now repairs on OpenROAD's extraction, in rounds of repair, legalization, routing and
extraction, to +28 ps of setup and +7 ps of hold (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN: the
release's +25 and +5 with a guard for the flow's distance from the sign-off), with an allowance of
12 ps and 3 ps for what routing takes back. A round that changes nothing while a margin is missed,
or a miss after the last round, stops it. Its final timing, a session for each mode and corner,
holds the release's +25 and +5 ps. From the ECO logs:

.. code-block:: text

   sf_slice: ECO: round 1, before repair, setup 116.0, hold 9.2
   sf_slice: ECO: changed beyond the banned 7 of 21668 instances (0.03%; added 7, removed 0, resized 0, moved 0)
   sf_slice: ECO: round 1, after routing and extraction, setup 116.1, hold 10.1
   snoop_filter: ECO: round 1, before repair, setup 21.4, hold 5.6
   snoop_filter: ECO: round 1, 0 electrical violations; after repair, estimated setup 29.3, hold 10.1
   snoop_filter: ECO: changed beyond the banned 70 of 85954 instances (0.08%; added 44, removed 0, resized 26, moved 0)
   snoop_filter: ECO: round 1, after routing and extraction, setup 28.1, hold 9.8

The swap of 15,196 banned cells and the new M1 to M4 capacitance took the top from +45.6 to +21.4 ps
of setup. Aiming at +30 ps, the ECO's setup repair, which may change only the cells of failing
paths, stalled at +28.3 ps on a dispatch path that ends in a hold buffer (build of commit e694746),
so the margin is +28 ps. ``make eco-check``: ECO CHECK PASS on both levels, 6,271 and 15,196 banned
instances replaced, none left, 7 (0.03%) and 70 (0.08%) instances changed beyond them, outline,
pins and macros unchanged.

Power
-----

The sign-off command's power check, alone (``--only power``), on its workload at the signed-off
period, for each configuration: release 1.0's layouts rebuilt at commit 27f43e3 (their build is
release 1.0's, whose figures it repeated) and release 1.1's of ae346fd. Arrays are the SRAMs'
Liberty power with the specification's estimate added, logic the sequential and combinational
cells, the clock tree the clock network. The check alone counts the top's own cells; a whole run
adds each slice's own figure (release 1.0: 304.1 mW for the top).

.. list-table:: Power (mW): arrays / logic / clock tree, and in all
   :header-rows: 1

   * - Layout
     - Release 1.0
     - Release 1.1
   * - sf_slice
     - 31.10 / 3.04 / 1.36; 35.50
     - 31.14 / 3.00 / 1.38; 35.51
   * - sf_slice_eco
     - 31.12 / 3.18 / 1.38; 35.68
     - 31.17 / 3.14 / 1.39; 35.70
   * - snoop_filter, own cells
     - 0 / 15.14 / 4.98; 20.12
     - 0 / 14.80 / 5.26; 20.06
   * - snoop_filter_eco, own cells
     - 0 / 15.54 / 5.02; 20.56
     - 0 / 15.18 / 5.32; 20.49

The hold buffers that went sit mostly on scan hops, which do not toggle in the functional workload,
so power is nearly unchanged: the top's logic draws 0.34 mW less, and its clock tree 0.28 mW more
(not traced further). The recovery is in cells and area: cell area 3,248.9 to 3,057.8 um2
in a slice and 10,025.9 to 9,464.0 um2 at the top (placement check).

Clock latency
-------------

``make clock-latency`` on the ECO layout of the top, each corner in a session of its own (release
1.0's figures from the integration notes, measured at fc1f5e3 on its layouts):

.. code-block:: text

   clk, every register (13,199)   SS min/mean/max    TT min/mean/max    FF min/mean/max
   release 1.0                    550.5/569.9/593.9  414.2/434.3/450.0  334.7/356.9/371.4
   release 1.1                    537.2/563.5/581.3  405.7/428.4/449.8  329.4/350.9/372.5
   cfg_clk, every register (60)
   release 1.0                    230.8/241.7/245.9  173.9/183.3/187.0  140.9/149.9/153.4
   release 1.1                    235.2/246.4/250.8  181.7/187.3/189.9  150.1/152.6/154.1

The mean arrival at ``clk`` moved 6.4, 5.9 and 6.0 ps earlier at SS, TT and FF, and that at
``cfg_clk`` up to 4.7 ps later. The top's tree is built again from the same placement and balanced
against the slices' views, whose insertion delay changed little (the sign-off's mean clock arrival
in the slice is 247.1, 184.9 and 149.6 ps against 245.2, 183.3 and 148.2 ps); the move was not
traced further. The integration notes and the written constraints carry the new means. Every port
register lies within 16.0 ps of its clock's mean at SS.

DRC draws
---------

The sign-off command's drc check runs the kit's deck on a sample of each die's 10 um windows;
``--seed`` draws another sample. Beside the default draw of the release run, seeds 2 to 5 ran on
both ECO layouts of the build of ae346fd, which the release run rebuilt unchanged, each with its own
``--out`` (``signoff run signoff/LEVEL_eco.toml --only drc --seed N``), and
``eco/drc_windows.py`` counted the windows covered together.

.. list-table::
   :header-rows: 1

   * - Draw
     - Slice windows, markers
     - Top windows, markers
   * - Default (release run)
     - 39, 0
     - 402, 0
   * - Seed 2
     - 39, 0
     - 402, 0
   * - Seed 3
     - 39, 0
     - 402, 0
   * - Seed 4
     - 39, 0
     - 402, 0
   * - Seed 5
     - 39, 0
     - 402, 0
   * - Covered together
     - 81 of 195 (41.5%)
     - 1,014 of 2,006 (50.5%)

Each draw also set aside the markers of rules that the kit's stock blocks break (18,940 to 21,216
in a slice draw, 183,391 to 189,558 in a top draw; 185,377 in the release run's top draw), which the command does not judge. The rest of
each die was not checked.

Release run
-----------

``make signoff RELEASE=1.1 SIGNOFF_JOBS=10`` ran on a clean clone of commit 154b55e with an empty
HOME, from 21:59 to 23:33 UTC (5,646 s, about 94 minutes), while the DRC draws above shared the
machine at low priority. It rebuilt both levels and both ECOs, ran each whole sign-off with the
release bars, so that every figure was held to runs/signoff.csv and no item could stand open, and
then every own check.

.. code-block:: text

   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sf_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: both levels, their ECOs and every own check passed, hand-off written for release 1.1

Its figures, signed off (after the ECO): setup at SS slice +139.5 ps (+127.2), top +48.1 ps
(+28.6); hold at FF slice +9.2 ps (+10.1), top +7.4 ps (+9.9); static IR drop slice 0.171%
(0.171%), top 1.933% (1.943%); clock pin slew at TT slice 34.2 ps (35.4), top 31.2 ps (31.9);
power slice 35.51 mW (35.70), top with its slices 304.18 mW (306.10); 0 DRC markers in the sampled
windows. The ECO figures of the sign-off: 6,271 and 15,222 cells resized, 7 and 44 added. The
sign-off's mean clock arrival of the top at SS is 562.4 ps (release 1.0: 586.8 ps, by the same
figure; the integration notes use ``make clock-latency``, section Clock latency above).

The own checks of the same run, as they printed:

.. code-block:: text

   flat timing, func FF: setup +260.7  hold +7.4   links setup +595.3 hold +16.0  PASS
   flat timing ECO, func SS: setup +28.4  hold +23.7; func FF: setup +259.0  hold +9.8  PASS
   ECO CHECK PASS (both levels)
   SCAN SHIFT PASS: 13 chains; SCAN SHIFT PASS: 138 chains (signed-off and ECO netlists)
   RESET X PASS: 16 control output bits (slice), 11 (top, both reset orders)
   check-chains: PASSED: 0 misses on all four databases; the swapped copy: MISS 34 chains each on one clock
   Block (snoop_filter with 8 x sf_slice): 14814 hold buffers, 4039 instances named hold*, 223453 placed standard cells
   Block (snoop_filter_eco with 8 x sf_slice_eco): 14914 hold buffers, 4139 instances named hold*, 223553 placed standard cells
   snoop_filter: 138 chains traced, 138 simulated, 104 through blocks, lengths 60 to 400, 0 misses
   timing compare: 48 of 48 figures compared, 0 misses, tolerance 3 ps

Every failing copy failed as it must (floorplan, chains, netlist faults, flat timing, ECO, hand-off
views and constraints, scan trace, hold buffers, timing comparison). The manifest opens with
``Pyrenees-SF release 1.1, commit 154b55e`` and both ECO verdicts as PASS. The top's two
extractions, by layer, on the signed-off top: the router's reads 190.7 pF and OpenROAD's 181.6 pF,
a median of 0.816 of the router's on M2 rising to 0.995 on M7, as in release 1.0.
