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

Release 1.0 is commit e96b318, and the figures below come from it. `make signoff RELEASE=1.0` ran
on a clean clone of it with an empty HOME (9,199 s, about 153 minutes, `SIGNOFF_JOBS=10`). It
rebuilt both levels and both kit-update ECOs and ran the sign-off command's whole run with the
release bars on each of the four configurations, so that every figure was held to
runs/signoff.csv and no item could stand open. The later commits change only the count of DRC
windows, this README and the run records.

| Configuration | Verdict (release run) | Checks | Run |
|---|---|---|---|
| `sf_slice` | SIGNOFF PASS | 29 passed | slice-final-6 |
| `snoop_filter` | SIGNOFF PASS | 30 passed, levels included | top-final-2 |
| `sf_slice_eco` | SIGNOFF PASS | 30 passed, frozen included | slice-eco-1 |
| `snoop_filter_eco` | SIGNOFF PASS | 31 passed, frozen and levels included | top-eco-1 |

No recorded figure moved, and the goals of the limits (die area of both levels, latency at the
top) passed in all four. Every own check of the same run passed: the floorplan and scan check, the
scan shift and reset simulations of the signed-off and the ECO netlists, flat timing of both, the
ECO check, each with its failing copies, the hand-off's checks of its timing views and written
constraints, and the comparison of the traced scan chains with the simulation (13 slice and 138
top chains, 0 misses), with their failing copies. The run is recorded as release-1.0 in
runs/runs.csv and in runs/eco.rst, section Release 1.0.

The hand-off (`make handoff`, build/handoff) holds the ECO layouts of both levels as GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF, constraints as sources and as the timer writes them, pin
order and traced scan chains, with a manifest that names the release, its commit, both ECO verdicts
and a sum of every file. [doc/integration.rst](doc/integration.rst) is written for the chip's
top-level owner: placing the strip, power, clocks, resets, test and the hand-off's contents.

The RTL is frozen at commit 40e2f62 (doc/spec.rst, section RTL freeze).

Figures come from the runs named in the table, each of which the release run repeated. runs/runs.csv
lists every deciding run, the records under runs/ give the report lines, causes and fixes, and
runs/signoff.csv holds the figures of each whole sign-off run. Testbench, mutant and coverage
figures were measured at commit 1aa5532 and again in the release run and in CI.

| Target | Limit | Signed off | After the ECO | Run |
|---|---|---|---|---|
| Sustained throughput, four ports | at least 3.5 requests a cycle | 3.582 at depth 12; 3.573, 3.594, 3.582 at depths 4, 8, 12 | same RTL | bench `test=workload`, `tests/run_depths.sh` |
| Latency without contention | at most 14 cycles | 13 | same RTL | bench `test=latency` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | slice-final-6, slice-eco-1, release-1.0 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | top-final-2, top-eco-1, release-1.0 |
| Outline | slice at most 18,600 um2, top at most 193,700 um2 | 18,578.6 and 193,642 um2 | unchanged | sign-off goals |
| Setup, slow corner, extracted, 5% OCV | slack at least 0 | slice +134.5 ps, top +41.9 ps | slice +130.6 ps, top +31.0 ps | as above |
| Hold, fast corner | slack at least 0 | slice +8.4 ps, top +6.4 ps | slice +8.8 ps, top +6.8 ps | as above |
| Static IR drop (SRAM power estimated) | 1% in the slice, 2% in the top | slice 0.15%, top 1.93% | slice 0.15%, top 1.94% | as above |
| Clock pin slew, typical | at most 60 ps | slice 33.0 ps, top 35.7 ps | slice 35.6 ps, top 35.9 ps | as above |
| DRC, LVS, routing | clean | clean at both levels, DRC on sampled windows | clean at both levels; DRC on 41% of the slice and 51% of the top over five draws | as above, runs/eco.rst |
| Banned cells after the ECO | none | | none at either level (6,123 and 15,285 replaced) | `make eco-check` |
| Instances changed beyond the banned ones | under 5% of each level | | slice 0, top 30 (0.03%) | `make eco-check` |
| Outline, pins, macro places | unchanged by the ECO | | unchanged | `make eco-check`, frozen check |
| Slice utilization | 53% | 53.0% outline, 55.8% routed | 56.2% routed | floorplan check, slice-final-6, slice-eco-1 |
| Channels between slices | at most 12 um | 10 um | unchanged | floorplan check |
| Scan chains | at most 450 flops | 382 (slice, 13 chains), 400 (top, 34 chains); every chain shifts | every chain shifts, and the trace agrees with the simulation | floorplan check, `make netsim`, `make netsim-eco`, `make scan-compare` |
| SLVT share | at most 28% | 0.0% at both levels (LVT only) | 0.0% | floorplan check |
| Control outputs after reset | none unknown | 16 slice and 11 top bits known once both resets are released, in either order | same | `make netsim`, `make netsim-eco` |
| Coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.6% | same RTL | runs/bench-and-mutants.rst |
| Cells | about 28,000 a slice, 16,000 at the top, 240,000 placed in all | 16,757 and 41,469 synthesized; 257,726 placed in all | same netlists | doc/spec.rst, section Size |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 of 30 and 20 of 20; slice 29 of 30 | same | runs/bench-and-mutants.rst |
| CI | within 20 minutes | 22.1 minutes (1,323 s), 5 steps passed | | clean clone of a882210, empty HOME |

## Closed and open

Closed: the specification and interface with the review table, the RTL of both levels (frozen),
the testbench and reference model (ten runs), the model checking of the protocol and the slice
pipeline (`make model`), the cycle model of the flow control, constraints for `func` and `shift`,
the flow from synthesis to GDS at both levels with scan, clock trees and the slice GDS merged into
the top's, the sign-off of both levels, flat timing across both levels, the scan shift and reset
simulations of the routed netlists and their comparison with the traced chains, coverage in CI, the
kit update derived from the installed kit, the ECO of both levels with its check and its sign-off,
the hand-off with the top's own views and standalone constraints, the integration notes, the
comparison of the flow's and the sign-off's extractions, and release 1.0.

Open:

- The sign-off command's DRC runs on a sample of each die's windows (402 of 2,006 at the top, 39 of
  195 in the slice). Five draws on the hand-off layouts covered 80 of the slice's 195 windows
  (41.0%) and 1,019 of the top's 2,006 (50.8%), all clean; the rest of each die was not checked.
  The command also leaves out markers of the rules that the kit's stock blocks break (about 20,000
  in each slice draw and 190,000 in each top draw). runs/eco.rst, section DRC on further draws.
- Power and IR drop are estimates. Each SRAM counts its typical-only Liberty power plus the
  specification's estimate on top (31.1 mW of a slice's 35.5 mW); runs/routing.rst.
- Four mutants survive, three at the top and one in the slice; runs/bench-and-mutants.rst gives for
  each why no stimulus that the specification allows can change an output.
- The top has 41,469 synthesized cells against the estimate of 16,000, and the block 257,726 placed
  cells against about 240,000 (doc/spec.rst, section Size).
- The flow extracts with the router's own extractor, which reads a median 12% more capacitance per
  net than the sign-off's; after the ECO the flow reads +13.9 ps of setup at the top where the
  sign-off reads +31.0 ps. The hand-off's SPEF is the sign-off's extraction, but its timing views
  and written constraints come from the flow's (runs/eco.rst, section Two extractions).
- The sign-off command's routing check reads the ECO layouts with the banned cells' old LEF among
  the updated kit's, because its frozen check must read the signed-off start; a banned cell left in
  an ECO layout is therefore caught by `make eco-check`, not by the command (doc/spec.rst, section
  Kit-update ECO).
- CI takes 22.1 minutes (clean clone of a882210, empty HOME, 1,323 s), over the 20 minutes aimed
  at. It keeps only the test command, the flow through global placement with equivalence, the early
  sign-off and the floorplan check; the test command alone (bench, mutants and coverage of both
  levels, the depth sweep and the cycle model) takes 17 minutes (1,025 s), and a second measurement
  at 1aa5532, beside a whole sign-off, took 20.7 minutes.

## Building and testing

The project needs the ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), OpenROAD (pictures and
the hand-off's extraction), KLayout with its Python module (GDS merge, the DRC window count),
Verilator, Python 3, GNU make, the `signoff` command (the project's sign-off), and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step. `rumur` is needed for `make model` only.

    make test            # testbench, mutants and coverage on each level, depth sweep, cycle model check
    make sf_slice        # slice: synthesis to GDS, its views and pictures
    make snoop_filter    # top, with the slice views and the slice GDS merged
    make signoff         # both levels and their ECOs to GDS, the whole sign-off of each, the own checks, the hand-off
    make signoff RELEASE=1.0  # the same with the release bars: figures held to runs/signoff.csv, nothing open
    make eco             # kit update and the ECO of both signed-off levels (build/LEVEL_eco)
    make eco-check       # ECO layouts against the signed-off ones: banned cells, changes, outline, pins, macros
    make handoff         # build/handoff: GDS, LEF, Liberty, netlists, SPEF, constraints, pin order, scan chains, manifest
    make scan-compare    # the hand-off's traced chains against those of the scan shift simulation
    make extraction-compare  # the flow's and the sign-off's extraction of the top, by layer and on the worst paths
    make clock-latency   # insertion delay of the ECO'd top at each corner, for the integration notes
    make netsim          # scan shift through every chain and reset from X, routed netlists (netsim-eco: the ECO's)
    make flat-timing     # both levels' netlists and parasitics, every mode and corner (flat-timing-eco: the ECO's)
    make check-floorplan # placed levels against the floorplan, scan and SLVT targets
    make ci-flow         # slice through global placement and scan stitch, then equivalence
    make signoff-early   # constraints and taps of both placed levels
    make model           # model checking of the protocol and the slice pipeline (outside CI)

`make test` is the test command. Each own check has a `-bad` twin that must fail on a broken copy.
Builds go to `build/`, which may be a link to another disk.
