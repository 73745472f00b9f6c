# Pyrenees-SF snoop filter

Pyrenees-SF is the sharer-vector snoop filter of one quadrant home agent in a 128-core server
processor (16 clusters of eight cores). It records which cores hold each line that is shared across
clusters, answers every home-agent request with a 128-bit core mask, and sends back-invalidations
when it drops a line. It is built on ASAP7 as eight identical slice partitions (`sf_slice`,
256 sets x 8 ways and eight SRAM macros each) under one top level (`snoop_filter`), 64 SRAM macros
in all. Release 2.0 is the 900 MHz grade, for memory controllers at DDR5-7200, built on the kit as
its update leaves it; releases 1.0 and 1.1 are the 850 MHz grade, built on the kit as installed and
brought to the update by an ECO.

<img src="runs/pictures/top-routed.png" width="90" align="right" alt="routed top level: eight slices and the hub">

The picture shows the routed top level of release 2.0: the 165 x 1173 um strip with slices 0 to 3
above the hub, slices 4 to 7 mirrored below it, and the links to the hub on M7 over the slices. The
home-agent pins are on the hub's west edge and the back-invalidation pins on its east edge.

The design is specified in [doc/spec.rst](doc/spec.rst) (function, sharer store, pipeline, clocks,
floorplan, RTL freeze, kit update) and [doc/interface.rst](doc/interface.rst) (ports, registers,
handshakes, and every case where requests meet). [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the test or run that covers each.

## Status

Release 2.1 is in progress on main and not yet released. It puts spare cells and a revision field
that metal can change into the base of the 900 MHz grade (`ID` reads 0x5346_0001), then changes the
function by a metal-only ECO on the routed base of both levels: only ADD and CLAIM touch the
pseudo-LRU, and `ID` reads 0x5346_0002 (specification, sections Spare cells, RTL freeze and
Metal-only ECO of release 2.1). The whole sign-off runs below were made on the layouts built from
the inputs of commit 2b1d368, with the configurations of commit 9a92a86, and are recorded in
runs/signoff.csv.

| Configuration | Verdict | Setup at SS | Hold at FF | Power |
|---|---|---|---|---|
| `sf_slice_900` (base) | SIGNOFF PASS, 28 checks | +33.2 ps | +8.4 ps | 37.57 mW |
| `snoop_filter_900` (base) | SIGNOFF PASS, 29 checks | +50.0 ps | +7.4 ps | 322.7 mW |
| `sf_slice_900_eco` | SIGNOFF PASS, 29 checks, frozen base layers included | +32.7 ps | +8.4 ps | 37.57 mW |
| `snoop_filter_900_eco` | SIGNOFF PASS, 30 checks, frozen base layers included | +51.5 ps | +7.4 ps | 322.7 mW |

The ECO's bench, mutants and coverage ran on the patched RTL inside the ECO slice's whole run
(3.589 requests a cycle, 13 cycles of latency), and `make eco-bench-bad` sees the patched bench fail
the base RTL at the pseudo-LRU REMOVE case and at the `ID`. Spares: 196 cells in 14 groups in a
slice and 944 (78 groups and the eight revision partners) at the top, with every cell of the
function within 28.95 um of a whole group (`make spares-check`). The ECO rerouted 5 nets in the
slice and 6 at the top, with no routing violation and every other net unchanged (`make eco`).

The run record is Release 2.1 (runs/release-2.1.rst), and every open item has a row in signoff/pending.

Still open for release 2.1: the project's netlist simulations, flat timing and extraction
comparison on the ECO layouts (their set-up fails, see signoff/pending), flat timing and the top's
ECO route test on the base, the top's DRC window count (seeds 2 to 10 passed on both levels, and
all 10 of the slice's ECO windows were drawn), the depth sweep and the pipeline model on the patched
RTL, and the release run `make signoff RELEASE=2.1` on a clean clone. Until then the hand-off of
record is release 2.0's.

Release 2.0 is commit 3cc5ab3 (tag `release-2.0`): the 900 MHz grade. `make signoff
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

The hand-off (`make handoff`, build/handoff) holds both levels as GDS, LEF, Liberty at SS, TT and
FF, netlists, SPEF, constraints as sources and as the timer writes them, pin order and traced scan
chains, with a manifest that names the release, its commit, both verdicts and a sum of every file.
Its views, SPEF and written constraints all come from OpenROAD's extraction as the sign-off runs it.
[doc/integration.rst](doc/integration.rst) is written for the chip's top-level owner: placing the
strip, power, clocks, resets, test and the hand-off's contents.

Figures come from the whole sign-off runs of the 2.0 layouts (runs/signoff.csv) unless a row names
another run. runs/runs.csv lists every deciding run, and the records under runs/ give the report
lines, causes and fixes (runs/release-2.0.rst for this release).

| Target | Limit | Release 2.0 | Run |
|---|---|---|---|
| Sustained throughput, four ports | at least 3.5 requests a cycle | 3.582 at depth 12; 3.573, 3.594, 3.582 at depths 4, 8, 12 | bench `test=workload`, `tests/run_depths.sh` |
| Latency without contention | at most 14 cycles | 13 | bench `test=latency` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | release-2.0 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | release-2.0 |
| Clock | 900 MHz | 1.111 ns in every mode of both levels | constraints, sign-off |
| Outline | slice at most 18,600 um2, top at most 193,700 um2 | 18,578.6 and 193,642 um2, as in 1.1 | sign-off goals |
| Pins | those of release 1.1 | all 326 and 1,467 on the same layer and rectangle | designs/LEVEL_pins.csv, pin order of the hand-off |
| Setup, slow corner, extracted, 5% OCV | at least +10 ps | slice +53.9 ps, top +40.7 ps | sign-off |
| Hold, fast corner | at least +5 ps | slice +9.1 ps, top +7.4 ps | sign-off |
| Flow's timing against the sign-off's | within 3 ps, every mode and corner | 24 of 24 figures within 1.0 ps | `make extraction-compare` |
| Flat timing | every mode and corner | worst setup +41.9 ps, hold +7.4 ps at FF | `make flat-timing` |
| Static IR drop (SRAM power estimated) | 0.5% in the slice, 2.5% in the top | slice 0.18%, top 2.04% | sign-off |
| Clock pin slew, typical | at most 60 ps | slice 33.9 ps, top 31.3 ps | sign-off |
| DRC, LVS, routing | clean | clean at both levels; DRC on 98 of the slice's 195 windows (50.3%) and 1,412 of the top's 2,006 (70.4%) over ten draws | sign-off, run record Release 2.0, section DRC draws |
| Banned cells | none | none at either level | `make banned-cells` |
| SLVT share | at most 28% | slice 0.4%, top 2.3% of logic cells | `make check-slvt` |
| Slice utilization | 53% | 53.1% of the outline, 54.9% routed | floorplan check, sign-off |
| Channels between slices | at most 12 um | 10 um | floorplan check |
| Scan chains | at most 450 flops, one clock each | 382 (slice, 13 chains), 400 (top, 34 chains); every chain shifts and the trace agrees with the simulation | `make check-chains`, `make netsim`, `make scan-compare` |
| Control outputs after reset | none unknown | 16 slice and 11 top bits known once both resets are released, in either order | `make netsim` |
| Coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.6% | runs/bench-and-mutants.rst, sign-off |
| Hold buffers | at most 24,500 in the block | 5,081 | `make hold-buffers` |
| Cells | about 28,000 a slice, 16,000 at the top, 240,000 placed in all | 16,631 and 41,061 synthesized; 220,982 placed in all | doc/spec.rst, section Size |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 of 30 and 20 of 20; slice 29 of 30 | runs/bench-and-mutants.rst, sign-off |
| CI | within 20 minutes | 19.1 minutes (1,144 s), 5 steps passed | clean clone of bb263fb, empty HOME, beside DRC draws at low priority |

## Closed and open

Closed: the specification and interface with the review table, the RTL of both levels (frozen),
the testbench and reference model (ten runs), the model checking of the protocol and the slice
pipeline (`make model`), the cycle model of the flow control, constraints for `func` and `shift`,
the flow from synthesis to GDS at both levels with scan, clock trees and the slice GDS merged into
the top's, flat timing across both levels, the scan shift and reset simulations of the routed
netlists and their comparison with the traced chains, coverage in CI, the kit update derived from
the installed kit, the hand-off with the top's own views and standalone constraints, the integration
notes, releases 1.0 and 1.1 at 850 MHz with their kit-update ECO, and in release 2.0 the 900 MHz
grade built on the updated kit in the slot of release 1.1, signed off at both levels with +10 ps of
setup and +5 ps of hold to spare, with SLVT on the paths that need it, the hold-buffer masters kept
for hold repair, no banned cell, and the flow's timing within 3 ps of the sign-off's.

Open (none of these is a failing item of the sign-off command, whose checks all passed in the
release run, so signoff/pending is empty; the testbench stays locked as it stood at release 1.0):

- The sign-off command's DRC runs on a sample of each die's windows (402 of 2,006 at the top, 39 of
  195 in the slice). The default draw and seeds 2 to 10 on the release's layouts covered 98 of the
  slice's 195 windows (50.3%) and 1,412 of the top's 2,006 (70.4%), all clean; the rest of each die
  was not checked. The command also leaves out markers of the rules that the kit's stock blocks
  break. Run record Release 2.0, section DRC draws.
- Power and IR drop are estimates. Each SRAM counts its typical-only Liberty power plus the
  specification's estimate on top (32.8 mW of a slice's 37.5 mW). The sign-off's power and drop
  checks need routed nets, so they judged the routed top (2.04% against 2.5%), not the placed one;
  the grid was not strengthened, because the drop did not come near its share.
- Four mutants survive, three at the top and one in the slice; runs/bench-and-mutants.rst gives for
  each why no stimulus that the specification allows can change an output.
- The top has 41,061 synthesized cells against the estimate of 16,000 (doc/spec.rst, section Size).
- The top's balancing delay is still spread along the branches of its clock tree. Three attempts at
  cutting the unshared clock path did not serve: the tree builder's balance options and an own trunk
  in release 1.1, and in 2.0 a delay shared at the root of the hub's side, which made the tree
  156 ps later at SS and added 772 hold buffers at the clock tree stage. On the final layout the
  derates take a median of 46 ps of setup on the 30 register paths among the top's 100 worst at SS,
  and 6 ps of hold on its 100 worst at FF (run record Release 2.0, section The top's tree).
- 66 cells of the block's hold-buffer masters carry the names of port buffers (9 at the top, 7 in
  each slice) or of one setup repeater at the top. Setup, slew and port repair may not choose these
  masters, so hold repair resized them; they count in the hold-buffer figures above.
- The written constraints name no library for the driving cells, so a timer finds each by its name
  among the Liberty files that it has read.
- CI passed its 5 steps in 19.1 minutes (1,144 s) on a clean clone of bb263fb with an empty HOME,
  beside DRC draws at low priority, of which the test command took 14.7 minutes (879 s). The
  20-minute aim holds with little to spare on a shared machine.

## Building and testing

The project needs the ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), OpenROAD (pictures and
the extraction of every routed layout), KLayout with its Python module (GDS merge, the DRC window
count), Verilator, Python 3, GNU make, the `signoff` command (the project's sign-off), and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `rumur` is needed for `make model` only.

    make test            # testbench, mutants and coverage on each level, depth sweep, cycle model check
    make kit-update      # the updated kit, derived from the installed one (build/kit_update)
    make sf_slice        # slice: synthesis to GDS on the updated kit, its views and pictures
    make snoop_filter    # top, with the slice views and the slice GDS merged
    make signoff         # both levels to GDS, the whole sign-off of each, the own checks, the hand-off
    make signoff RELEASE=2.0  # the same with the release bars: figures held to runs/signoff.csv, nothing open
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

Releases 1.0, 1.1 and 2.0 rebuild from their commits (1.0 e96b318, 1.1 154b55e, 2.0 3cc5ab3), each
in a folder of its own; a new clone holds no tags, so the commits are given. The sign-off's lock
check compares the project's copies of the locked limits with the lock, which now also holds the
900 MHz grade's two files, so copy them into the tag's folder first:

    git worktree add ../pyrenees-1.1 154b55e
    cp signoff/sf_slice_900.limits.toml signoff/snoop_filter_900.limits.toml ../pyrenees-1.1/signoff/
    cd ../pyrenees-1.1 && make signoff RELEASE=1.1

The same holds for 1.0 (e96b318). Release 2.0 needs no copy: `git worktree add ../pyrenees-2.0
3cc5ab3`, then `make signoff RELEASE=2.0` in that folder. Releases 1.x build in `build/LEVEL` and `build/LEVEL_eco`
within their own folder.
