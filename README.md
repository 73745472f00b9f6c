# Pyrenees-SF snoop filter

Pyrenees-SF is the sharer-vector snoop filter of one quadrant home agent in a 128-core server
processor (16 clusters of eight cores). It records which cores hold each line that is shared across
clusters, answers every home-agent request with a 128-bit core mask, and sends back-invalidations
when it drops a line. It is built on ASAP7 as eight identical slice partitions (`sf_slice`,
256 sets x 8 ways and eight SRAM macros each) under one top level (`snoop_filter`), 64 SRAM macros
in all. Releases 2.0 and 2.1 are the 900 MHz grade, for memory controllers at DDR5-7200, built on
the kit as its update leaves it; release 2.1 adds spare cells, a revision field that metal can
change and a metal-only ECO. Releases 1.0 and 1.1 are the 850 MHz grade, built on the kit as
installed and brought to the update by an ECO.

<img src="runs/pictures/top-routed.png" width="90" align="right" alt="routed top level: eight slices and the hub">

The picture shows the routed top level of release 2.1: the 165 x 1173 um strip with slices 0 to 3
above the hub, slices 4 to 7 mirrored below it, and the links to the hub on M7 over the slices. The
home-agent pins are on the hub's west edge and the back-invalidation pins on its east edge.

The design is specified in [doc/spec.rst](doc/spec.rst) (function, sharer store, pipeline, clocks,
floorplan, RTL freeze, kit update) and [doc/interface.rst](doc/interface.rst) (ports, registers,
handshakes, and every case where requests meet). [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the test or run that covers each.

## Status

Release 2.1 is the 900 MHz grade with spare cells and a revision field that metal can change, and
with one functional change made by a metal-only ECO on the routed base of both levels: only ADD and
CLAIM touch the pseudo-LRU, so a LOOKUP changes no state of the filter, and `ID` reads 0x5346_0002
(0x5346_0001 in the base). The ECO's layouts are the hand-off. The specification gives the reasons
and the plan (sections Spare cells, RTL freeze and Metal-only ECO of release 2.1), and the run
record is Release 2.1 (runs/release-2.1.rst).

Release 2.1 is commit ccc1013. `make signoff RELEASE=2.1 SIGNOFF_JOBS=8` ran on a clean clone of
ccc1013 with an empty HOME (8,960 s, about 2 hours 29 minutes). It derived the kit update and rebuilt both levels from
synthesis, built the ECO of both levels on the routed base, ran the sign-off command's whole run
with the release bars on all four configurations, so that every figure was held to
runs/signoff.csv and no item could stand open, and passed every own check on the base and on the
ECO layouts. It wrote the hand-off from the ECO, with a manifest that names release 2.1. It is
recorded as release-2.1 in runs/runs.csv and in the run record, section Release run. The later
commits change this README, the run records, the DRC window count (`make eco-drc`, which the release
run does not run), the slice's ECO route test edit (run record, section Fixes on the way) and the
notes; no input of the layouts changed, and the final DEFs of the build
that the DRC draws read equal those of the release run byte for byte.

| Configuration | Verdict (release run) | Checks |
|---|---|---|
| `sf_slice_900` (base) | SIGNOFF PASS | 29 passed, lock and record included |
| `snoop_filter_900` (base) | SIGNOFF PASS | 30 passed, levels included |
| `sf_slice_900_eco` | SIGNOFF PASS | 30 passed, frozen base layers included |
| `snoop_filter_900_eco` | SIGNOFF PASS | 31 passed, frozen base layers and levels included |

Release 2.0 against the base and the ECO of release 2.1, signed-off layouts (whole runs of the
sign-off command; the own checks named in the last column):

| Figure | Slice 2.0 | Slice 2.1 base | Slice 2.1 ECO | Top 2.0 | Top 2.1 base | Top 2.1 ECO |
|---|---|---|---|---|---|---|
| Setup at SS | +53.9 ps | +33.2 ps | +32.7 ps | +40.7 ps | +50.0 ps | +51.5 ps |
| Hold at FF | +9.1 ps | +8.4 ps | +8.4 ps | +7.4 ps | +7.4 ps | +7.4 ps |
| Power, all (block for the top) | 37.52 mW | 37.57 mW | 37.57 mW | 322.26 mW | 322.70 mW | 322.72 mW |
| Placed standard cells, of them spares | 19,165 | 19,239, 196 | 19,239, 196 | 67,662 | 68,667, 944 | 68,667, 944 |
| Hold-buffer cells in the block (`make hold-buffers`) | | | | 5,081 | 5,522 | 5,522 |
| Utilization, cells and arrays over the core, final (`make spares-check`) | 54.42% | 54.49%, 54.59% with spares | 54.59% | 81.72% | 81.70%, 81.75% with spares | 81.75% |
| SLVT share of logic cells (`make check-slvt`) | 0.4% | 0.5% | 0.5% | 2.3% | 3.3% | 3.3% |
| Static IR drop (limit) | 0.18% (0.5%) | 0.22% | 0.22% | 2.04% (2.5%) | 2.04% | 2.04% |
| Mean clock arrival at SS / TT / FF | 219.9 / 166.9 / 136.7 ps | 211.1 / 159.3 / 130.1 ps | 211.6 / 159.7 / 130.4 ps | 584.4 / 432.2 / 345.8 ps | 638.8 / 482.9 / 393.2 ps | 638.8 / 482.9 / 393.2 ps |
| Clock skew at SS (`make clock-latency` at the top) | 16.0 ps | 16.3 ps | 16.9 ps | 68.1 ps | 46.2 ps | 46.2 ps |
| Requests a cycle (bench), latency | 3.582, 13 | 3.582, 13 | 3.589, 13 | | | |
| Flat timing, worst setup / hold (`make flat-timing`) | | | | +41.9 / +7.4 ps | +45.9 / +7.4 ps | +45.9 / +7.4 ps |

The base passes the locked testbench unchanged, and its function is that of release 2.0 with the
revision field. The ECO's bench, mutants and coverage run on the patched RTL and testbench inside
the whole runs of both ECO configurations; `make eco-test` adds the depth sweep on the patched RTL (3.572, 3.595 and
3.589 requests a cycle at depths 4, 8 and 12), the pipeline and protocol models with the new rule
(no error; 20 counterexample runs fail as expected), and `make eco-bench-bad`, which sees the
patched bench fail the base RTL at the pseudo-LRU REMOVE case and at the `ID`. The ECO rerouted 5
nets in the slice and 6 at the top, with no routing violation and every other net unchanged, and
used spares of groups g06 (slice) and g55 (top) and the revision ties' partners.

Release notes of 2.1, against 2.0:

- Spare cells. 196 in 14 groups in each slice and 944 at the top (78 groups of 12 and the 8 partners
  of the revision ties), about 1% of the placed cells, placed and fixed before the function, with
  every cell of the function within 28.96 um of a whole group. Each group holds inverters, buffers,
  NAND2, NOR2, AOI21, OAI22, XOR2, AO22 (a 2:1 mux), a hold buffer and a scan flop, all LVT, with its
  own TIEHI and TIELO. Spare flops are clocked on `clk` and stitched into the chains with D tied. `make
  spares-check` holds every spare's master and place, the mix and the cover on the placed and final
  layouts of both levels, and fails its bad copies. Spares add 0.10 points of utilization in the
  slice and 0.05 at the top, 195 nW of leakage a slice and 761 nW at the top.
- The revision field. `ID[7:0]` comes from eight tie cells through the wrapper `sf_tie_cell`, each
  with a tie of the other polarity 0.16 um beside it, so that each bit is a metal change. This is
  the base's only RTL change (specification, section RTL freeze).
- The pseudo-LRU rule, by metal-only ECO: only ADD and CLAIM refresh the line they hit; LOOKUP,
  REMOVE, REMOVE_LAST, FLUSH and the reserved opcodes touch nothing, so probes and drops no longer
  keep a line from being chosen as victim. The ECO's configurations hold the base layers, ports,
  pins, pin order, outline and clock tree to the base's final layout (the sign-off's frozen check).
- Interface changes: `ID` reads 0x5346_0002; the mean `clk` arrival at the top's registers is
  638.8, 482.9 and 393.2 ps at SS, TT and FF, 54.4, 50.7 and 47.4 ps later than in 2.0, and the
  `cfg_clk` mean 186.1, 144.7 and 120.7 ps, 57.9, 41.5 and 32.4 ps earlier. The top's skew at SS
  fell from 68.1 to 46.2 ps, and the worst port register lies 14.3 ps from the mean (27.4 ps in 2.0).
  The integration notes give every change ([doc/integration.rst](doc/integration.rst), section
  Release 2.1).
- No pin, outline or limit changed; the slot is release 1.1's.

The hand-off (`make handoff`, build/handoff) holds both levels as GDS, LEF, Liberty at SS, TT and
FF, netlists, SPEF, constraints as sources and as the timer writes them, pin order and traced scan
chains, with a manifest that names the release, its commit, both verdicts and a sum of every file. In
release 2.1 it is written from the ECO layouts.
Its views, SPEF and written constraints all come from OpenROAD's extraction as the sign-off runs it.
[doc/integration.rst](doc/integration.rst) is written for the chip's top-level owner: placing the
strip, power, clocks, resets, test and the hand-off's contents.


Figures come from the release run of 2.1 (runs/signoff.csv holds the whole runs' figures, which the
release bars held the run to) unless a row names another run. runs/runs.csv lists every deciding
run, and the records under runs/ give the report lines, causes and fixes (runs/release-2.1.rst for
this release). Where base and ECO differ, the ECO's figure comes first.

| Target | Limit | Release 2.1, ECO (base) | Run |
|---|---|---|---|
| Sustained throughput, four ports | at least 3.5 requests a cycle | 3.589 at depth 12; 3.572, 3.595, 3.589 at depths 4, 8, 12 (base 3.582; 3.573, 3.594, 3.582) | bench `test=workload`, `tests/run_depths.sh` (`make eco-test` on the patched RTL) |
| Latency without contention | at most 14 cycles | 13 | bench `test=latency` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS (base SIGNOFF PASS) | release-2.1 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (base SIGNOFF PASS) | release-2.1 |
| Clock | 900 MHz | 1.111 ns in every mode of both levels | constraints, sign-off |
| Outline | slice at most 18,600 um2, top at most 193,700 um2 | 18,578.6 and 193,642 um2, as in 1.1 | sign-off goals, frozen check |
| Pins | those of release 1.1 | all 326 and 1,467 on the same layer and rectangle | designs/LEVEL_pins.csv, frozen check |
| Setup, slow corner, extracted, 5% OCV | at least +10 ps | slice +32.7 ps, top +51.5 ps (+33.2, +50.0) | sign-off |
| Hold, fast corner | at least +5 ps | slice +8.4 ps, top +7.4 ps (the same) | sign-off |
| Flow's timing against the sign-off's | within 3 ps, every mode and corner | 24 of 24 figures within 2.0 ps on each pair of layouts | `make extraction-compare`, `make eco-checks` |
| Flat timing | every mode and corner | worst setup +45.9 ps, hold +7.4 ps at FF (the same) | `make flat-timing`, `make eco-checks` |
| Static IR drop (SRAM power estimated) | 0.5% in the slice, 2.5% in the top | slice 0.22%, top 2.04% | sign-off |
| Clock pin slew, typical | at most 60 ps | slice 35.7 ps, top 30.7 ps | sign-off |
| DRC, LVS, routing | clean | clean at both levels; DRC on 96 of the slice's 195 windows (49.2%) over ten draws, with all 10 windows that the ECO changed; the top: 1,407 of 2,006 windows (70.1%) over ten draws, every draw clean, with 23 of the 28 windows that the ECO changed; 5 were never drawn by seed 10 | sign-off, `make eco-drc`, run record Release 2.1, section DRC draws |
| Banned cells | none | none at either level | `make banned-cells` |
| SLVT share | at most 28% | slice 0.5%, top 3.3% of logic cells | `make check-slvt` |
| Slice utilization | 53% | 53.9% placed and 54.5% final without spares, as 2.0's 53.9% and 54.4% on the same definition; spares add 0.1 point | `make spares-check` |
| Spare cells | about 1%, a whole group within 30 um of every cell | slice 196 (1.0%), top 944 (1.4%); at most 28.96 um | `make spares-check`, `make eco-spares-check` |
| Channels between slices | at most 12 um | 10 um | floorplan check |
| Scan chains | at most 450 flops, one clock each | 383 (slice, 13 chains), 403 (top, 34 chains); every chain shifts and the trace agrees with the simulation | `make check-chains`, `make netsim`, `make scan-compare` |
| Control outputs after reset | none unknown | 16 slice and 11 top bits known once both resets are released, in either order | `make netsim` |
| Coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.6% | sign-off |
| Hold buffers | at most 24,500 in the block | 5,522, of which 5,271 by hold repair and 190 spares | `make hold-buffers` |
| Cells | about 28,000 a slice, 16,000 at the top, 240,000 placed in all | 16,631 and 41,236 synthesized; 222,579 placed in all | doc/spec.rst, section Size |
| Mutants caught | 26 of 30, 14 of 20 control | slice 29 of 30, every control mutant; top 27 of 30 and 20 of 20 control | sign-off |
| CI | within 20 minutes | 17.6 minutes (1,057 s), 5 steps passed, the test command in 774 s | `.ci/run` on a clean clone of 2c10902 with an empty HOME, beside DRC draws at the lowest priority |

### Release 2.0

Release 2.0 is commit 3cc5ab3: the 900 MHz grade without spares. `make signoff
RELEASE=2.0` ran on a clean clone of 3cc5ab3 with an empty HOME (3,825 s, about 64 minutes, `SIGNOFF_JOBS=8`): it
rebuilt both levels from synthesis on the updated kit, ran the sign-off command's whole run with the
release bars on both configurations, so that every figure was held to runs/signoff.csv and no item
could stand open, and passed every own check. It is recorded as release-2.0 in runs/runs.csv and in
the run record Release 2.0, section Release run. Its two final DEFs equal those of the layouts that
the figures below come from (commit 390cfac). The later commits change this README, the run
records, a sentence of the specification, and two steps that CI runs and the release run does not
(the test command now derives the kit update first, and equivalence reads it by its real path); no
input of the layouts changed.

| Configuration | Verdict (release run) | Checks |
|---|---|---|
| `sf_slice_900` | SIGNOFF PASS | 29 passed, record included |
| `snoop_filter_900` | SIGNOFF PASS | 30 passed, levels and record included |

Releases 1.1 (commit 154b55e, tag `release-1.1`) and 1.0 (commit e96b318, tag `release-1.0`) are
the 850 MHz grade with the kit update taken by ECO; the last section says how to rebuild them.

Release notes of 2.0, against 1.1:

- The grade. `clk` runs at 900 MHz (1.111 ns), a quarter of the 3,600 MHz DRAM clock of
  DDR5-7200. The designs' files, the constraints and the link split follow it (slice side 276 ps of
  1,076 ps); every other target is that of 850 MHz, with the static drop shared out as 2.5% at the
  top and 0.5% in a slice, and the SRAM estimates scaled to 1.271 and 2.118 mW.
- The updated kit from synthesis on. Synthesis, placement estimates, the router and OpenROAD's
  extraction read the kit that `make kit-update` derives, without the 36 banned xp33 cells and with
  10% more capacitance on M1 to M4. There is no kit-update ECO. `make banned-cells` finds no banned
  cell in either layout, and the sign-off itself stops on one, since its configurations read no
  view of a banned cell.
- SLVT on the paths that need it. Setup repair alone may choose SLVT: 0.4% of the slice's cells and
  2.3% of the top's, which add 0.7 and 20.9 uW of leakage at TT and buy the top 71 ps of setup.
  `make check-slvt` holds both final layouts to 28%.
- Hold buffers for hold repair alone. The kit's hold-buffer masters no longer serve setup, slew
  and port repair as repeaters (10,783 cells in release 1.1's block); the block has 5,081 hold-buffer
  cells and 220,982 placed cells.
- The slot of release 1.1. Both outlines and every pin of both levels stand where release 1.1 has
  them (designs/LEVEL_pins.csv); no pin moved.
- Interface change: the mean clock arrival at the top's `clk` registers is 584.4, 432.2 and
  345.8 ps at SS, TT and FF, 20.9 and 3.8 ps later at SS and TT and 5.1 ps earlier at FF than in
  1.1; at the `cfg_clk` registers 244.0, 186.2 and 153.1 ps, up to 2.4 ps earlier. The integration
  notes' clock table and the written constraints carry it ([doc/integration.rst](doc/integration.rst),
  section Clocks).
- The written constraints of the hand-off are resolved at SS, TT and FF together, so that their
  reference register lies at the mean arrival of every corner, and name no library; flat timing
  times the top with them.
- The RTL and the testbench are those of release 1.1; the RTL freeze of 2.0 is 40e2f62.

Release 1.1 at 850 MHz against 2.0 at 900 MHz, signed-off layouts (power, drop and timing by the
sign-off command's whole runs; 1.1's without its ECO):

| Figure | Slice 1.1 | Slice 2.0 | Top 1.1 | Top 2.0 |
|---|---|---|---|---|
| Placed standard cells (taps, fill aside) | 19,430 | 19,165 | 68,013 | 67,662 |
| Hold-buffer cells (of them by hold repair) | 921 (267) | 315 (308) | 7,446 (1,895) | 2,561 (2,551) |
| SLVT share of logic cells | 0.0% | 0.4% | 0.0% | 2.3% |
| Power, arrays / logic / clock tree (mW) | 31.14 / 3.00 / 1.38 | 32.80 / 3.26 / 1.46 | 0 / 14.80 / 5.26 | 0 / 16.39 / 5.74 |
| Power, all (mW) | 35.51 | 37.52 | 20.06 (block 304.18) | 22.12 (block 322.26) |
| Leakage that SLVT adds, TT | | 0.7 uW | | 20.9 uW |
| Static IR drop (limit) | 0.17% (1%) | 0.18% (0.5%) | 1.93% (2%) | 2.04% (2.5%) |
| Setup, SS (ps) | +139.5 | +53.9 | +48.1 | +40.7 |
| Hold, FF (ps) | +9.2 | +9.1 (+8.7 at SS in shift) | +7.4 | +7.4 |
| Clock latency at SS / TT / FF (ps) | 247.1 / 184.9 / 149.6 | 219.9 / 166.9 / 136.7 | 563.5 / 428.4 / 350.9 | 584.4 / 432.2 / 345.8 |
| Clock skew at SS / TT / FF (ps) | 19.3 | 16.0 at SS | 44.1 / 44.1 / 43.1 | 68.1 / 58.5 / 55.2 |

The top's power is that of its own cells, and the block, the top with its eight slices, is in
brackets. Arrays are the SRAMs' Liberty power plus the specification's estimate, logic the
sequential and combinational cells, and the clock tree the clock network. The top's clock latency
and skew are `make clock-latency` on the final layout (mean, and min to max spread of its 13,199
`clk` registers at each corner), the slice's the sign-off's mean clock arrival at each corner and its
skew at SS. Release 1.1's figures are those of its release record.


## Closed and open

Closed: the specification and interface with the review table, the RTL of both levels (frozen),
the testbench and reference model (ten runs), the model checking of the protocol and the slice
pipeline (`make model`), the cycle model of the flow control, constraints for `func` and `shift`,
the flow from synthesis to GDS at both levels with scan, clock trees and the slice GDS merged into
the top's, flat timing across both levels, the scan shift and reset simulations of the routed
netlists and their comparison with the traced chains, coverage in CI, the kit update derived from
the installed kit, the hand-off with the top's own views and standalone constraints, the integration
notes, releases 1.0 and 1.1 at 850 MHz with their kit-update ECO, release 2.0 (the 900 MHz grade on
the updated kit in the slot of release 1.1), and in release 2.1 the spare cells and their check,
the metal-programmable revision field, the base and the metal-only ECO of both levels signed off
with the release bars, with +10 ps of setup and +5 ps of hold to spare, every own check passed on
the base and on the ECO layouts, the ECO's bench, mutants, coverage, depth sweep and model checking
on the patched RTL, the slice's DRC draws with every window that the ECO changed, and the hand-off
from the ECO.

Open (none of these is a failing item of the sign-off command, whose checks all passed in the
release run; signoff/pending holds only the project's own open row; the testbench stays locked as
it stood at release 1.0):

- DRC of the top's ECO windows: the default draw and seeds 2 to 10 passed and cover 23 of the 28
  windows that the ECO changed; windows 7,88, 10,88, 11,83, 13,87 and 14,82 were never drawn, so
  further seeds must run (`make eco-drc`, which keeps the passed draws). signoff/pending keeps the row.
- The sign-off command's DRC runs on a sample of each die's windows (402 of 2,006 at the top, 39 of
  195 in the slice); the rest of each die was not checked by the ten draws of each level, and the
  command leaves out markers of the rules that the kit's stock blocks break.
- Power and IR drop are estimates. Each SRAM counts its typical-only Liberty power plus the
  specification's estimate on top (32.8 mW of a slice's 37.6 mW).
- Four mutants survive, three at the top and one in the slice, the same ones in the base and in
  the ECO; runs/bench-and-mutants.rst gives for each why no stimulus that the specification allows
  can change an output.
- The top has 41,236 synthesized cells against the estimate of 16,000 (doc/spec.rst, section Size).
- The top's balancing delay is still spread along the branches of its clock tree (run record
  Release 2.0, section The top's tree). In release 2.1 the 78 spare flops are among the earliest
  registers of the top (610.2 ps against a mean of 638.8 ps at SS); without them the spread is
  40.7 ps instead of 46.2 ps.
- 61 cells of the block's hold-buffer masters carry the names of port buffers or repeaters (13 port
  buffers at the top; 2 port buffers and 4 repeaters in each slice). Setup, slew and port repair may
  not choose these masters, so hold repair resized them. They count in the hold-buffer figures
  above, as do the 190 spare hold buffers.
- The written constraints name no library for the driving cells, so a timer finds each by its name
  among the Liberty files that it has read.

## Building and testing

The project needs the ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), OpenROAD (pictures and
the extraction of every routed layout), KLayout with its Python module (GDS merge, the DRC window
count), Verilator, Python 3, GNU make, the `signoff` command (the project's sign-off), and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `rumur` (Debian package rumur) is needed for `make
model` and for `make signoff`, whose ECO tests run the patched models.

    make test            # testbench, mutants and coverage on each level, depth sweep, cycle model check
    make kit-update      # the updated kit, derived from the installed one (build/kit_update)
    make sf_slice        # slice: synthesis to GDS on the updated kit, its views and pictures
    make snoop_filter    # top, with the slice views and the slice GDS merged
    make signoff         # base and ECO of both levels, the whole sign-off of all four, the own checks, the hand-off from the ECO
    make signoff RELEASE=2.1  # the same with the release bars: figures held to runs/signoff.csv, nothing open
    make eco             # the metal-only ECO of both levels on the routed base (eco/LEVEL.tcl), with its views and constraints
    make eco-checks      # the own checks (SLVT, chains, banned cells, netsim, hold buffers, flat timing, hand-off, scan and extraction comparison) on the ECO layouts
    make eco-test        # the ECO's bench, mutants and coverage, depth sweep, model checking and eco-bench-bad on the patched RTL
    make eco-drc         # DRC draws of seeds 2 to 10 and more on the ECO layouts, until every window that the ECO changed is drawn
    make spares-check    # spare cells of both levels: master, place, mix, 30 um cover, area, leakage, utilization
    make eco-spares-check eco-clock eco-paths revision-timing  # the ECO's spares, clock arrival and changed paths, and the base's revision paths
    make spare-pictures  # both ECO layouts with every spare group and the ECO's changes (runs/pictures)
    make handoff         # build/handoff: GDS, LEF, Liberty, netlists, SPEF, constraints, pin order, scan chains, manifest
    make scan-compare    # the hand-off's traced chains against those of the scan shift simulation
    make extraction-compare  # the top's two extractions by layer, then the flow's timing against the sign-off's
    make hold-buffers    # hold buffers by class and by step, and the block's bounds on them and on placed cells
    make check-chains    # scan chain rules on the final layouts of both levels
    make check-slvt      # SLVT share of the final layouts of both levels
    make banned-cells    # no banned cell of the kit update in either final layout
    make slvt-leakage    # leakage that the SLVT cells add at TT
    make clock-latency   # insertion delay of the top at each corner, for the integration notes
    make clock-report    # the top's clock tree: unshared clock path and derates on the worst paths, latency, skew, clock power
    make netsim          # scan shift through every chain and reset from X, routed netlists
    make flat-timing     # both levels' netlists and parasitics, every mode and corner
    make check-floorplan # placed levels against the floorplan, scan and SLVT targets
    make ci-flow         # slice through global placement and scan stitch, then equivalence
    make signoff-early   # constraints and taps of both placed levels
    make model           # model checking of the protocol and the slice pipeline (outside CI)

`make test` is the test command. Each own check has a `-bad` twin that must fail on a broken copy.
Builds go to `build/LEVEL_900`, and `build/` may be a link to another disk.

Release 2.1 builds from main or from its commit ccc1013 (`make signoff RELEASE=2.1`; build/LEVEL_900
for the base and build/LEVEL_900_eco for the ECO). Releases 1.0, 1.1 and 2.0 rebuild from their
commits (1.0 e96b318, 1.1 154b55e, 2.0 3cc5ab3), each
in a folder of its own; a new clone holds no tags, so the commits are given. The sign-off's lock
check compares the project's copies of the locked limits with the lock, which now also holds the
900 MHz grade's two files, so copy them into the tag's folder first:

    git worktree add ../pyrenees-1.1 154b55e
    cp signoff/sf_slice_900.limits.toml signoff/snoop_filter_900.limits.toml ../pyrenees-1.1/signoff/
    cd ../pyrenees-1.1 && make signoff RELEASE=1.1

The same holds for 1.0 (e96b318). Release 2.0 needs no copy: `git worktree add ../pyrenees-2.0
3cc5ab3`, then `make signoff RELEASE=2.0` in that folder. Releases 1.x build in `build/LEVEL` and `build/LEVEL_eco`
within their own folder.
