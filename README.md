# Pyrenees-SF snoop filter

Pyrenees-SF is the sharer-vector snoop filter of one quadrant home agent in a 128-core server
processor (16 clusters of eight cores). It records which cores hold each line that is shared across
clusters, answers every home-agent request with a 128-bit core mask, and sends back-invalidations
when it drops a line. It is built on ASAP7 at 850 MHz as eight identical slice partitions
(`sf_slice`, 256 sets x 8 ways and eight SRAM macros each) under one top level (`snoop_filter`),
64 SRAM macros in all.

<img src="runs/top-placed.png" width="90" align="right" alt="placed top level: eight slices and the hub">

The picture shows the placed top level: the 165 x 1171 um strip with slices 0 to 3 above the hub,
slices 4 to 7 mirrored below it, the home-agent pins on the hub's west edge and the
back-invalidation pins on its east edge.

The design is specified in [doc/spec.rst](doc/spec.rst) (function, sharer store, pipeline, clocks,
floorplan) and [doc/interface.rst](doc/interface.rst) (ports, registers, handshakes, and every case
where requests meet). [doc/design_review.rst](doc/design_review.rst) keeps the review findings and
the test or run that covers each.

## Status

Figures come from commit `HEAD` of this README's own commit and the runs named in the table.
Both levels are synthesized and placed at 850 MHz on their floorplans. Clock trees, routing, GDS
and the whole sign-off are not run yet, so nothing is signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, four ports | at least 3.5 requests a cycle | 3.582 (depth 12); 3.573, 3.594, 3.582 at depths 4, 8, 12 | bench `test=workload`, `tests/run_depths.sh` |
| Latency without contention | at most 14 cycles | 13 | bench `test=latency` |
| Slice placed timing, SS, OCV, uncertainty | WNS no worse than -59 ps | +196.5 ps | runs/placement.rst, slice-place-4 |
| Top placed timing with slice views | WNS no worse than -59 ps | -11.3 ps (-37.4 ps reloaded) | runs/placement.rst, top-place-4 |
| Slice utilization | 53% | 53.0% outline, 54.2% placed | runs/placement.rst |
| Channels between slices | at most 12 um | 10 um | floorplan check |
| Scan chains | at most 450 flops | 382 (slice, 13 chains), 400 (top, 34 chains) | floorplan check |
| SLVT share | at most 28% | 0% (LVT only) | synthesis |
| Slice cells (estimate) | about 28,000 | 16,765 synthesized, 20,808 placed instances with 2,228 taps | runs/first-synthesis.rst |
| Top cells (estimate) | about 16,000 | 41,477 synthesized | runs/first-synthesis.rst |
| Static IR drop, setup and hold after routing, DRC, LVS | sign-off | not run | |

## Closed and open

Closed: the specification and interface, the review table, the RTL of both levels, the
testbench with its reference model (eight runs passing in the sign-off's design and bench checks on
both levels), the cycle model of the flow control, constraints for `func` and `shift` at both levels
(the sign-off's early run passes on both placed levels), and the flow through placement with scan
stitched, equivalence of the stitched slice to the RTL, and the floorplan and scan check.

Open:

- Mutants: 22 of 30 caught over all modules at the top (26 needed). Survivors are listed in
  signoff/pending.
- Clock trees, routing, GDS and the whole sign-off run at both levels.
- The top's hub band is packed at 41,477 cells; routing will show whether it must grow.
- Scan ports of slices 3 and 4 miss the functional-mode port budget by up to 37 ps after placement.
- Coverage is measured (it passes) but joins CI only at RTL freeze.

## Building and testing

The project needs the ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), Verilator, Python 3,
GNU make, the `signoff` command (the project's sign-off), and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs
each step. `rumur` is needed for `make model` only.

    make test            # testbench and mutants on each level, depth sweep, cycle model check
    make sf_slice        # slice: synthesis through placement and its views
    make snoop_filter    # top, with the slice views
    make ci-flow         # slice through global placement and scan stitch, then equivalence
    make signoff-early   # constraints and taps of both placed levels
    make check-floorplan # placed levels against the floorplan and scan targets
    make model           # model checking of the protocol and the slice pipeline (outside CI)

`make test` is the test command. Builds go to `build/`, which may be a link to another disk.
