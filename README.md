# Pyrenees-SF snoop filter

Pyrenees-SF is the sharer-vector snoop filter of one quadrant home agent in a 128-core server
processor (16 clusters of eight cores). It records which cores hold each line that is shared across
clusters, answers every home-agent request with a 128-bit core mask, and sends back-invalidations
when it drops a line. It is built on ASAP7 at 850 MHz as eight identical slice partitions
(`sf_slice`, 256 sets x 8 ways and eight SRAM macros each) under one top level (`snoop_filter`),
64 SRAM macros in all.

<img src="runs/pictures/top-routed.png" width="90" align="right" alt="routed top level: eight slices and the hub">

The picture shows the routed top level: the 165 x 1173 um strip with slices 0 to 3 above the hub,
slices 4 to 7 mirrored below it, and the links to the hub on M7 over the slices. The home-agent pins
are on the hub's west edge and the back-invalidation pins on its east edge.

The design is specified in [doc/spec.rst](doc/spec.rst) (function, sharer store, pipeline, clocks,
floorplan, RTL freeze, kit-update ECO) and [doc/interface.rst](doc/interface.rst) (ports,
registers, handshakes, and every case where requests meet). [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the test or run that covers each.

## Status

Release 1.1 is commit 154b55e (tag `release-1.1`): the block's first power and area recovery.
Release 1.0 is commit e96b318 (tag `release-1.0`) and stays buildable from it: check it out in a
folder of its own (`git worktree add ../pyrenees-1.0 release-1.0`) and run `make signoff
RELEASE=1.0` there, whose build folder is its own. `make signoff RELEASE=1.1` ran on a clean clone
of 154b55e with an empty HOME (5,646 s, about 94 minutes, `SIGNOFF_JOBS=10`): it rebuilt both
levels and both kit-update ECOs, ran the sign-off command's whole run with the release bars on each
of the four configurations, so that every figure was held to runs/signoff.csv and no item could
stand open, and passed every own check. It is recorded as release-1.1 in runs/runs.csv and in
the run record Release 1.1, section Release run. The later commits change this README, the run
records and two citations in the specification and the review table, and no input of the flow.

| Configuration | Verdict (release run) | Checks |
|---|---|---|
| `sf_slice` | SIGNOFF PASS | 29 passed |
| `snoop_filter` | SIGNOFF PASS | 30 passed, levels included |
| `sf_slice_eco` | SIGNOFF PASS | 30 passed, frozen included |
| `snoop_filter_eco` | SIGNOFF PASS | 31 passed, frozen and levels included |

Release notes of 1.1, against 1.0:

- Hold buffers. The clock tree stage orders each scan chain's interior by the tree, leaf by leaf,
  before hold repair; each chain keeps its flops, ends, ports and clock. Hold repair pads only the
  ends that miss its margin. The block's cells of the kit's hold-buffer masters fell from 49,064 to
  14,814, and its placed cells from 257,726 to 223,453, under the specification's estimate of
  240,000 (run record Release 1.1; specification, section Size).
- The flow on the sign-off's parasitics. A new post-route repair, the final stage and the
  kit-update ECO time routed layouts with OpenROAD's own extraction, as the sign-off runs it,
  extracted again after each repair; the timing views and written constraints of the hand-off come
  from the same parasitics. The flow's final timing of each mode and corner lies within 3 ps of the
  sign-off's on all four layouts (`make extraction-compare`).
- The ECO repairs to +28 ps of setup and +7 ps of hold in rounds, and its final timing holds the
  release's +25 and +5 ps.
- Interface change: the mean clock arrival at the top's `clk` registers is 563.5, 428.4 and
  350.9 ps at SS, TT and FF, 6.4, 5.9 and 6.0 ps earlier than in 1.0; at the `cfg_clk` registers
  246.4, 187.3 and 152.6 ps, up to 4.7 ps later. The integration notes' clock table and the written
  constraints carry it ([doc/integration.rst](doc/integration.rst), section Clocks).
- New checks in `make signoff`: the scan chain rules on the final and the ECO layouts
  (`make check-chains`), the hold-buffer and placed-cell bounds of the block (`make hold-buffers`),
  and the flow's timing against the sign-off's (`make extraction-compare`), each with its failing
  copies.

Release 1.0 against 1.1, signed-off layouts (power and timing by the sign-off command; ECO layouts
in brackets):

| Figure | Slice 1.0 | Slice 1.1 | Top 1.0 | Top 1.1 |
|---|---|---|---|---|
| Placed standard cells (taps, fill aside) | 22,553 | 19,430 | 77,302 | 68,013 |
| Hold-buffer cells (of them by hold repair) | 4,006 (3,359) | 921 (267) | 17,016 (11,541) | 7,446 (1,895) |
| Power, arrays / logic / clock tree (mW) | 31.10 / 3.04 / 1.36 | 31.14 / 3.00 / 1.38 | 0 / 15.14 / 4.98 | 0 / 14.80 / 5.26 |
| Power, all (mW) | 35.50 (35.68) | 35.51 (35.70) | 20.12 (20.56) | 20.06 (20.49) |
| Setup, SS (ps) | +134.5 (+130.6) | +139.5 (+127.2) | +41.9 (+31.0) | +48.1 (+28.6) |
| Hold, FF (ps) | +8.4 (+8.8) | +9.2 (+10.1) | +6.4 (+6.8) | +7.4 (+9.9) |
| Clock latency at SS / TT / FF (ps) | 245.2 / 183.3 / 148.2 | 247.1 / 184.9 / 149.6 | 569.9 / 434.3 / 356.9 | 563.5 / 428.4 / 350.9 |
| Clock skew (ps) | 20.6 | 19.3 | 43.4 / 35.8 / 36.7 | 44.1 / 44.1 / 43.1 |

The power of the top is that of its own cells; the whole block, the top with its eight slices,
draws 304.18 mW in the release run (306.10 mW after the ECO), against 304.13 mW in release 1.0. Power
comes from `--only power` runs of the sign-off command on the same workload (release 1.0's layouts
rebuilt at commit 27f43e3, release 1.1's at ae346fd); arrays are the SRAMs' Liberty power plus the
specification's estimate, logic the sequential and combinational cells, and the clock tree the
clock network. The hold buffers hardly draw power in the functional workload, so the power is
nearly unchanged; the recovery is in cells and area (slice cell area 3,248.9 to 3,057.8 um2, top
10,025.9 to 9,464.0 um2). The top's clock latency is `make clock-latency` on the ECO layout (min
to max spread of its 13,199 `clk` registers at each corner), the slice's the sign-off's mean clock
arrival at each corner and its skew over the corners (release 1.0: timing group run on the layouts
rebuilt at 27f43e3; release 1.1: clocks check on the layouts of ae346fd).

The hand-off (`make handoff`, build/handoff) holds the ECO layouts of both levels as GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF, constraints as sources and as the timer writes them, pin
order and traced scan chains, with a manifest that names the release, its commit, both ECO verdicts
and a sum of every file. Its views, SPEF and written constraints all come from OpenROAD's extraction
as the sign-off runs it. [doc/integration.rst](doc/integration.rst) is written for the chip's
top-level owner: placing the strip, power, clocks, resets, test and the hand-off's contents.

The RTL is frozen at commit 40e2f62 (doc/spec.rst, section RTL freeze), and the testbench is
locked as it stood at release 1.0.

Figures come from the release run unless a row names another run. runs/runs.csv lists every
deciding run, the records under runs/ give the report lines, causes and fixes (runs/release-1.1.rst
for this release), and runs/signoff.csv holds the figures that the release run was held to.
Testbench, mutant and coverage figures were measured at commit 1aa5532 and again in the release
run and in CI.

| Target | Limit | Signed off | After the ECO | Run |
|---|---|---|---|---|
| Sustained throughput, four ports | at least 3.5 requests a cycle | 3.582 at depth 12; 3.573, 3.594, 3.582 at depths 4, 8, 12 | same RTL | bench `test=workload`, `tests/run_depths.sh` |
| Latency without contention | at most 14 cycles | 13 | same RTL | bench `test=latency` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | release-1.1 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | release-1.1 |
| Outline | slice at most 18,600 um2, top at most 193,700 um2 | 18,578.6 and 193,642 um2 | unchanged | sign-off goals |
| Setup, slow corner, extracted, 5% OCV | slack at least 0; this release at least +25 ps | slice +139.5 ps, top +48.1 ps | slice +127.2 ps, top +28.6 ps | release-1.1 |
| Hold, fast corner | slack at least 0; this release at least +5 ps | slice +9.2 ps, top +7.4 ps | slice +10.1 ps, top +9.9 ps | release-1.1 |
| Flow's timing against the sign-off's | within 3 ps, every mode and corner | 48 of 48 figures within 1.3 ps | same | `make extraction-compare` |
| Static IR drop (SRAM power estimated) | 1% in the slice, 2% in the top | slice 0.17%, top 1.93% | slice 0.17%, top 1.94% | release-1.1 |
| Clock pin slew, typical | at most 60 ps | slice 34.2 ps, top 31.2 ps | slice 35.4 ps, top 31.9 ps | release-1.1 |
| DRC, LVS, routing | clean | clean at both levels, DRC on sampled windows | clean at both levels; DRC on 41.5% of the slice and 50.5% of the top over five draws | release-1.1, run record Release 1.1 |
| Banned cells after the ECO | none | | none at either level (6,271 and 15,196 replaced) | `make eco-check` |
| Instances changed beyond the banned ones | under 5% of each level | | slice 7 (0.03%), top 70 (0.08%) | `make eco-check` |
| Outline, pins, macro places | unchanged by the ECO | | unchanged | `make eco-check`, frozen check |
| Slice utilization | 53% | 53.0% outline, 54.7% routed | 55.2% routed | floorplan check, release-1.1 |
| Channels between slices | at most 12 um | 10 um | unchanged | floorplan check |
| Scan chains | at most 450 flops, one clock each | 382 (slice, 13 chains), 400 (top, 34 chains); every chain shifts | the same on the ECO layouts, and the trace agrees with the simulation | `make check-chains`, `make netsim`, `make netsim-eco`, `make scan-compare` |
| SLVT share | at most 28% | 0.0% at both levels (LVT only) | 0.0% | floorplan check |
| Control outputs after reset | none unknown | 16 slice and 11 top bits known once both resets are released, in either order | same | `make netsim`, `make netsim-eco` |
| Coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.6% | same RTL | runs/bench-and-mutants.rst |
| Hold buffers | at most 24,500 in the block (this release) | 14,814 | 14,914 | `make hold-buffers` |
| Cells | about 28,000 a slice, 16,000 at the top, 240,000 placed in all | 16,757 and 41,469 synthesized; 223,453 placed in all | 223,553 placed | doc/spec.rst, section Size |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 of 30 and 20 of 20; slice 29 of 30 | same | runs/bench-and-mutants.rst |
| CI | within 20 minutes | 15.5 minutes (929 s), 5 steps passed | | clean clone of 1892eb0, empty HOME, machine otherwise idle |

## Closed and open

Closed: the specification and interface with the review table, the RTL of both levels (frozen),
the testbench and reference model (ten runs), the model checking of the protocol and the slice
pipeline (`make model`), the cycle model of the flow control, constraints for `func` and `shift`,
the flow from synthesis to GDS at both levels with scan, clock trees and the slice GDS merged into
the top's, the sign-off of both levels, flat timing across both levels, the scan shift and reset
simulations of the routed netlists and their comparison with the traced chains, coverage in CI, the
kit update derived from the installed kit, the ECO of both levels with its check and its sign-off,
the hand-off with the top's own views and standalone constraints, the integration notes, release
1.0, and in release 1.1 the hold buffers and placed cells within their bounds, the scan chains
ordered on the clock tree with their check on the final and ECO layouts, the flow, its views and
written constraints on the sign-off's parasitics within 3 ps of the sign-off, and the ECO repaired
to the release's margins.

Open (none of these is a failing item of the sign-off command, whose checks all passed in the
release run, so signoff/pending is empty; tb/pending holds the locked testbench's single row):

- The sign-off command's DRC runs on a sample of each die's windows (402 of 2,006 at the top, 39 of
  195 in the slice). Five draws on the release's ECO layouts covered 81 of the slice's 195 windows
  (41.5%) and 1,014 of the top's 2,006 (50.5%), all clean; the rest of each die was not checked.
  The command also leaves out markers of the rules that the kit's stock blocks break (about 20,000
  in each slice draw and 185,000 in each top draw). Run record Release 1.1, section DRC draws.
- Power and IR drop are estimates. Each SRAM counts its typical-only Liberty power plus the
  specification's estimate on top (31.1 mW of a slice's 35.5 mW); runs/routing.rst.
- Four mutants survive, three at the top and one in the slice; runs/bench-and-mutants.rst gives for
  each why no stimulus that the specification allows can change an output.
- The top has 41,469 synthesized cells against the estimate of 16,000 (doc/spec.rst, section Size).
- The top's balancing delay is spread along the branches of its clock tree, not held in a shared
  trunk. The derates on the unshared part of its 13 to 16 levels cause all 320 of its
  register-to-D hold misses before repair; two attempts at a trunk (the tree builder's balance
  options, and an own trunk with the tree built under it) did not serve, because the tree builder
  does not balance gated branches under a given trunk (run record Release 1.1, section The
  top's tree).
- 654 cells in a slice and 5,551 at the top are repeaters that setup, slew and port repair took
  from the kit's hold-buffer masters as the smallest buffers; they count in the hold-buffer figures
  above.
- The sign-off command's routing check reads the ECO layouts with the banned cells' old LEF among
  the updated kit's, because its frozen check must read the signed-off start; a banned cell left in
  an ECO layout is therefore caught by `make eco-check`, not by the command (doc/spec.rst, section
  Kit-update ECO).
- The power of the top in runs/signoff.csv is release 1.0's whole-run figure, which counts the eight
  slices; a run of the power check alone gives the top's own cells only (20.5 mW), so that figure
  was not recorded from one. The release run holds it within 2%.
- CI ran in 15.5 minutes (929 s) on a clean clone of 1892eb0 with an empty HOME while the machine
  was otherwise idle, of which the test command took 12 minutes (725 s). Earlier measurements
  beside whole sign-off runs took 20.7 and 22.1 minutes, so the 20-minute aim holds only on a
  machine that CI has to itself.

## Building and testing

The project needs the ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), OpenROAD (pictures and
the extraction of every routed layout), KLayout with its Python module (GDS merge, the DRC window count),
Verilator, Python 3, GNU make, the `signoff` command (the project's sign-off), and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step. `rumur` is needed for `make model` only.

    make test            # testbench, mutants and coverage on each level, depth sweep, cycle model check
    make sf_slice        # slice: synthesis to GDS, its views and pictures
    make snoop_filter    # top, with the slice views and the slice GDS merged
    make signoff         # both levels and their ECOs to GDS, the whole sign-off of each, the own checks, the hand-off
    make signoff RELEASE=1.1  # the same with the release bars: figures held to runs/signoff.csv, nothing open
    make eco             # kit update and the ECO of both signed-off levels (build/LEVEL_eco)
    make eco-check       # ECO layouts against the signed-off ones: banned cells, changes, outline, pins, macros
    make handoff         # build/handoff: GDS, LEF, Liberty, netlists, SPEF, constraints, pin order, scan chains, manifest
    make scan-compare    # the hand-off's traced chains against those of the scan shift simulation
    make extraction-compare  # the top's two extractions by layer, then the flow's timing against the sign-off's on all four layouts
    make hold-buffers    # hold buffers by class and by step, and the block's bounds on them and on placed cells
    make check-chains    # scan chain rules on the final and the ECO layouts of both levels
    make clock-latency   # insertion delay of the ECO'd top at each corner, for the integration notes
    make netsim          # scan shift through every chain and reset from X, routed netlists (netsim-eco: the ECO's)
    make flat-timing     # both levels' netlists and parasitics, every mode and corner (flat-timing-eco: the ECO's)
    make check-floorplan # placed levels against the floorplan, scan and SLVT targets
    make ci-flow         # slice through global placement and scan stitch, then equivalence
    make signoff-early   # constraints and taps of both placed levels
    make model           # model checking of the protocol and the slice pipeline (outside CI)

`make test` is the test command. Each own check has a `-bad` twin that must fail on a broken copy.
Builds go to `build/`, which may be a link to another disk.
