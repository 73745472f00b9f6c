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

Both levels are signed off. `make signoff` rebuilt them from an empty build folder at commit 405a605
(layouts of the flow at commit 211c9a2) and the sign-off command gave SIGNOFF PASS on the slice (27
checks, slice-final-6) and on the top (29 checks, top-final-2), in `func` and `shift` at the slow
and fast corners. The project's own checks passed in the same run. The kit-update ECO was then run
on both signed-off databases: the slice's ECO gave SIGNOFF PASS (28 checks with its frozen table,
slice-eco-1) and the top's ECO gave SIGNOFF PASS (30 checks with its frozen table, top-eco-1), both
at commit afb7957. The ECO's own checks (ECO check, flat timing, netlist simulations) passed on
the same layouts. A release run of `make signoff` then rebuilt everything from a clean clone of
commit 1c56403 with an empty HOME (`SIGNOFF_JOBS=10`, 136 minutes): both levels, both ECOs, the four
whole sign-off runs (each SIGNOFF PASS, every recorded figure equal to runs/signoff.csv), every own
check and the hand-off, whose manifest states both ECO verdicts as PASS.

The RTL is frozen at commit 40e2f62 (doc/spec.rst, section RTL freeze).

Figures come from the runs named in the table. runs/runs.csv lists every deciding run, the records
under runs/ give the report lines, causes and fixes, and runs/signoff.csv holds the figures that
each whole sign-off run recorded. Flat timing, the netlist simulations and the floorplan check ran
on the same layouts in the same `make signoff`; the ECO's own checks ran on the ECO's layouts of
slice-eco-1 and top-eco-1. Testbench, mutant and depth-sweep figures were measured at commit
ddcf3c1 and again by CI; coverage at commit 1c1ba86 and again in each sign-off run.

| Target | Limit | Signed off | After the ECO | Run |
|---|---|---|---|---|
| Sustained throughput, four ports | at least 3.5 requests a cycle | 3.582 at depth 12; 3.573, 3.594, 3.582 at depths 4, 8, 12 | same RTL | bench `test=workload`, `tests/run_depths.sh` |
| Latency without contention | at most 14 cycles | 13 | same RTL | bench `test=latency` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks | slice-final-6, slice-eco-1 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | top-final-2, top-eco-1 |
| Setup, slow corner, extracted, 5% OCV | slack at least 0 | slice +134.5 ps, top +41.9 ps, flat +55.0 ps | slice +130.6 ps, top +31.0 ps, flat +13.9 ps | as above, flat timing |
| Hold, fast corner | slack at least 0 | slice +8.4 ps, top +6.4 ps, flat +6.9 ps | slice +8.8 ps, top +6.8 ps, flat +7.3 ps | as above, flat timing |
| Static IR drop (SRAM power estimated) | 1% in the slice, 2% in the top | slice 0.15%, top 1.93% | slice 0.15%, top 1.94% | as above |
| Clock pin slew, typical | at most 60 ps | slice 33.0 ps, top 35.7 ps | slice 35.6 ps, top 35.9 ps | as above |
| DRC, LVS, routing | clean | clean at both levels | clean at both levels | as above |
| Banned cells after the ECO | none | | none at either level (6,123 and 15,285 replaced) | `make eco-check` |
| Instances changed beyond the banned ones | under 5% of each level | | slice 0, top 30 (0.03%) | `make eco-check` |
| Outline, pins, macro places | unchanged by the ECO | | unchanged | `make eco-check`, frozen check |
| Slice utilization | 53% | 53.0% outline, 55.8% routed | 56.2% routed | floorplan check, slice-final-6, slice-eco-1 |
| Channels between slices | at most 12 um | 10 um | unchanged | floorplan check |
| Scan chains | at most 450 flops | 382 (slice, 13 chains), 400 (top, 34 chains); every chain shifts | every chain shifts | floorplan check, `make netsim`, `make netsim-eco` |
| SLVT share | at most 28% | 0.0% at both levels (LVT only) | 0.0% | floorplan check |
| Control outputs after reset | none unknown | 16 slice and 11 top bits known once both resets are released, in either order | same | `make netsim`, `make netsim-eco` |
| Coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.6% | same RTL | runs/bench-and-mutants.rst |
| Slice cells (estimate) | about 28,000 | 16,757 synthesized at `RESULT_DEPTH` 12 | same netlist | runs/first-synthesis.rst |
| Top cells (estimate) | about 16,000 | 41,469 synthesized | same netlist | runs/first-synthesis.rst |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 of 30 and 20 of 20; slice 29 of 30 | same | runs/bench-and-mutants.rst |

## Closed and open

Closed: the specification and interface with the review table, the RTL of both levels (frozen),
the testbench and reference model (ten runs), the model checking of the protocol and the slice
pipeline (`make model`), the cycle model of the flow control, constraints for `func` and `shift`,
the flow from synthesis to GDS at both levels with scan, clock trees and the slice GDS merged into
the top's, the sign-off of both levels, flat timing across both levels, the scan shift and reset
simulations of the routed netlists, coverage in CI, `make signoff`, the kit update derived from the
installed kit, the ECO of both levels with its check and its sign-off, and `make handoff`.

Open:

- The DRC deck of the sign-off command runs on a sample of each die's windows (402 of 2,006 at the
  top, 39 of 195 in the slice), so DRC is clean on those windows. Power and IR drop rest on the
  specification's SRAM power and the SRAMs' typical-only views, so they are estimates.
- Three mutants survive at the top and one in the slice; runs/bench-and-mutants.rst says why none
  of them can change an output under the stimulus the specification allows.
- The top has 41,469 synthesized cells against the plan's estimate of 16,000, most of them buffers
  that the throughput and the 600 um links need (runs/first-synthesis.rst).
- The scan shift simulation takes the expected lengths of the slice chains at the top from the
  port numbering of the package. The hand-off's chain trace follows every top chain through the
  routed top and each slice's chain pins, but the two are not compared by a script.
- The sign-off command's routing check reads the ECO layouts with the banned cells' old LEF among
  the updated kit's, because its frozen check must read the signed-off start; a banned cell left in
  an ECO layout is therefore caught by `make eco-check`, not by the command (doc/spec.rst, section
  Kit-update ECO).
- After the ECO, the flow and flat timing read +13.9 ps of setup at the top where the sign-off
  reads +31.0 ps (before it, +55.0 against +41.9). Both are positive, and the gap between the two
  timers was not analysed (runs/eco.rst).
- CI takes about 28 minutes (clean clone of 176ec1d), over the 20 minutes aimed at, because its
  own checks build both levels to GDS.

## Building and testing

The project needs the ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), Verilator, Python 3,
GNU make, the `signoff` command (the project's sign-off), and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs
each step. `rumur` is needed for `make model` only.

    make test            # testbench, mutants and coverage on each level, depth sweep, cycle model check
    make sf_slice        # slice: synthesis to GDS, its views and pictures
    make snoop_filter    # top, with the slice views and the slice GDS merged
    make signoff         # both levels and their ECOs to GDS, the whole sign-off of each, the own checks, the hand-off
    make eco             # kit update and the ECO of both signed-off levels (build/LEVEL_eco)
    make eco-check       # ECO layouts against the signed-off ones: banned cells, changes, outline, pins, macros
    make handoff         # build/handoff: GDS, LEF, Liberty, netlists, SPEF, constraints, pin order, scan chains, manifest
    make netsim          # scan shift through every chain and reset from X, routed netlists (netsim-eco: the ECO's)
    make flat-timing     # both levels' netlists and parasitics, every mode and corner (flat-timing-eco: the ECO's)
    make check-floorplan # placed levels against the floorplan, scan and SLVT targets
    make ci-flow         # slice through global placement and scan stitch, then equivalence
    make signoff-early   # constraints and taps of both placed levels
    make model           # model checking of the protocol and the slice pipeline (outside CI)

`make test` is the test command. Each own check has a `-bad` twin that must fail on a broken copy.
Builds go to `build/`, which may be a link to another disk.
