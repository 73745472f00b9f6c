# Pyrenees-SF snoop filter

Pyrenees-SF is the sharer-vector snoop filter of one quadrant home agent in a 128-core server
processor (16 clusters of eight cores). It records which cores hold each line that is shared across
clusters, answers every home-agent request with a 128-bit core mask, and sends back-invalidations
when it drops a line. It is built on ASAP7 at 850 MHz as eight identical slice partitions
(`sf_slice`, 256 sets x 8 ways and eight SRAM macros each) under one top level (`snoop_filter`),
64 SRAM macros in all.

<img src="runs/pictures/top-placed.png" width="90" align="right" alt="placed top level: eight slices and the hub">

The picture shows the placed top level: the 165 x 1171 um strip with slices 0 to 3 above the hub,
slices 4 to 7 mirrored below it, the home-agent pins on the hub's west edge and the
back-invalidation pins on its east edge.

The design is specified in [doc/spec.rst](doc/spec.rst) (function, sharer store, pipeline, clocks,
floorplan) and [doc/interface.rst](doc/interface.rst) (ports, registers, handshakes, and every case
where requests meet). [doc/design_review.rst](doc/design_review.rst) keeps the review findings and
the test or run that covers each.

## Status

The slice `sf_slice` is signed off: its whole sign-off run on the routed slice gave SIGNOFF PASS
(27 checks, runs/routing.rst, slice-final-3, at commit 059fa27, figures in runs/signoff.csv). The
top is placed and globally routed, but its detailed route does not close at the slice pin rows, so it
has no GDS and no whole sign-off run, and the block as a whole is not signed off. Every open item
stands in signoff/pending with its figure.

Figures come from the runs named in the table. Testbench, mutant and depth-sweep figures were
measured at commit ddcf3c1 and again by CI on a clean clone of eff1b9b. Placement runs 1 to 4 used the
flow at commit 69ab07b, placement run 5, routing and the top's global route the flow at 2ecb35a, and
the slice's passing sign-off ran at 059fa27 on that layout. runs/runs.csv lists every deciding run,
and the records under runs/ give the report lines, causes and fixes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, four ports | at least 3.5 requests a cycle | 3.582 at depth 12; 3.573, 3.594, 3.582 at depths 4, 8, 12 | bench `test=workload`, `tests/run_depths.sh` |
| Latency without contention | at most 14 cycles | 13 | bench `test=latency` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/routing.rst, slice-final-3 |
| Slice setup, slow corner, extracted, 5% OCV | slack at least 0 | +146 ps | runs/routing.rst, slice-final-3 |
| Slice hold, fast corner | slack at least 0 | +8.5 ps | runs/routing.rst, slice-final-3 |
| Slice static IR drop | 1% of the 3% | 0.85% (SRAM power estimated) | runs/routing.rst, slice-final-3 |
| Slice clock pin slew, typical | at most 60 ps | 40.6 ps | runs/routing.rst, slice-final-3 |
| Slice DRC, LVS, routing | clean | 0 judged markers, LVS pass, 0 router violations | runs/routing.rst, slice-final-3 |
| Top placed timing with slice views | WNS no worse than -59 ps | -11.3 ps (run 4), +1.0 ps (run 5); -71.6 ps at global route, scan ports only | runs/placement.rst top-place-4 and 5, runs/routing.rst top-groute-1 |
| Top routing, DRC, LVS, IR drop | clean, 2% | not reached: 6,449 router violations | runs/routing.rst, top-route-1 |
| Slice utilization | 53% | 53.0% outline, 55.6% routed | runs/routing.rst |
| Channels between slices | at most 12 um | 10 um | floorplan check |
| Scan chains | at most 450 flops | 382 (slice, 13 chains), 400 (top, 34 chains) | floorplan check |
| SLVT share | at most 28% | 0% (LVT only) | synthesis |
| Slice cells (estimate) | about 28,000 | 16,757 synthesized at `RESULT_DEPTH` 12 | runs/first-synthesis.rst |
| Top cells (estimate) | about 16,000 | 41,477 synthesized | runs/first-synthesis.rst |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 of 30 and 20 of 20; slice 29 of 30 | runs/bench-and-mutants.rst |

## Closed and open

Closed: the specification and interface with the review table, the RTL of both levels, the
testbench and reference model (ten runs, passing the sign-off's design, bench and mutant checks on
both levels), the model checking of the protocol and the slice pipeline (`make model`), the cycle
model of the flow control, constraints for `func` and `shift`, the flow from synthesis to GDS with
scan, equivalence of the stitched slice to the RTL, the early sign-off of both placed levels, and
the floorplan and scan check, and the slice's layout and sign-off.

Open:

- The top's detailed route at the slice pin rows, its GDS and whole sign-off, the top's port
  registers 80 ps from the mean clock arrival, and the scan ports of slices 3 and 4 against the
  530 ps functional-mode budget.
- Flat timing across both levels, the scan shift simulation and the four-state reset simulation.
- Coverage passes (the top's check on the first bench) but joins CI only at RTL freeze.
- Three mutants survive at the top and one in the slice; runs/bench-and-mutants.rst says why none
  of them can change an output under the stimulus the specification allows.
- The kit-update ECO and the hand-off views.

## Building and testing

The project needs the ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), Verilator, Python 3,
GNU make, the `signoff` command (the project's sign-off), and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs
each step. `rumur` is needed for `make model` only.

    make test            # testbench and mutants on each level, depth sweep, cycle model check
    make sf_slice        # slice: synthesis to GDS, its views and pictures
    make snoop_filter    # top, with the slice views (stops at detailed route today)
    make ci-flow         # slice through global placement and scan stitch, then equivalence
    make signoff-early   # constraints and taps of both placed levels
    make check-floorplan # placed levels against the floorplan and scan targets
    make model           # model checking of the protocol and the slice pipeline (outside CI)

`make test` is the test command. Builds go to `build/`, which may be a link to another disk.
