# Pyrenees-SF snoop filter

Pyrenees-SF is the sharer-vector snoop filter of one quadrant home agent in a 128-core server
processor (16 clusters of eight cores). It records which cores hold each line that is shared across
clusters, answers every home-agent request with a 128-bit core mask, and sends back-invalidations
when it drops a line. It is built on ASAP7 as eight identical slice partitions (`sf_slice`,
256 sets x 8 ways and eight SRAM macros each) under one top level (`snoop_filter`), 64 SRAM macros
in all. Releases 2.0 to 2.2 are the 900 MHz grade, for memory controllers at DDR5-7200, built on
the kit as its update leaves it; release 2.1 adds spare cells, a revision field that metal can
change and a metal-only ECO, and release 2.2 mends two faults of the RTL and takes the ECO's change
into it. Releases 1.0 and 1.1 are the 850 MHz grade, built on the kit as installed and brought to
the update by an ECO.

<img src="runs/pictures/top-routed.png" width="90" align="right" alt="routed top level: eight slices and the hub">

The picture shows the routed top level of release 2.2: the 165 x 1173 um strip with slices 0 to 3
above the hub, slices 4 to 7 mirrored below it, and the links to the hub on M7 over the slices. The
home-agent pins are on the hub's west edge and the back-invalidation pins on its east edge.

The design is specified in [doc/spec.rst](doc/spec.rst) (function, sharer store, pipeline, clocks,
floorplan, RTL freeze, kit update) and [doc/interface.rst](doc/interface.rst) (ports, registers,
handshakes, and every case where requests meet). [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and the test or run that covers each.

## Status

Release 2.2 is the 900 MHz grade, built from synthesis on at both levels and signed off as a base,
with no metal ECO. It mends two faults that every earlier release has:

- A slice took ADDs and CLAIMs that evict at 0.375 requests a cycle, not one every two cycles. An
  eviction entry was held ten cycles from its reservation to its reuse, and a landing credit five,
  against four entries and two credits. A record now goes onto the link in the cycle that it is
  pushed, a returned landing credit is spent in the cycle that it arrives, and an entry that the top
  frees can be reserved again in the same cycle, so the loops are eight and four cycles and the
  sizes stay. The locked testbench's run `slice_rate` measures 0.500.
- `OPCODE_ERRORS` counted a reserved opcode when it left the port's head register, so a backed-up
  port held up to two uncounted. It now counts at the transfer on `reqN_`; the run `opcode_backlog`
  reads 180 and 220 (0xB4 and 0xDC).

The pseudo-LRU rule and revision 0x02 that release 2.1 made by its metal-only ECO are in the RTL, so
`ID` reads 0x5346_0002 and only ADD and CLAIM touch the pseudo-LRU. The spare cells and the revision
field's tie cells stay in the base, so a later fault can still be mended in metal. The ECO of
release 2.1 (eco/, its scripts in flow/ and the configurations signoff/LEVEL_900_eco.toml) stays in
the tree outside the build and CI, and runs at commit ccc1013. The specification gives the
reasons (sections Slice pipeline and RTL freeze), and the run record is Release 2.2
(runs/release-2.2.rst).

Release 2.2 is commit 405fc4b. `make signoff RELEASE=2.2 SIGNOFF_JOBS=10` ran on a clean clone of
405fc4b with an empty HOME (4,482 s, about 75 minutes). It derived the kit update, rebuilt both
levels from synthesis, ran the sign-off command's whole run with the release bars on both
configurations, so that every figure was held to runs/signoff.csv and no item could stand open,
passed every own check with its failing copies and the model checking, and wrote the hand-off, with
a manifest that names release 2.2 and commit 405fc4b. Its two final DEFs equal those of the routine
run on main byte for byte. It is recorded as release-2.2 in runs/runs.csv and in the run record,
section Release run. The later commits change this README, the run records, the specification's
cell counts, the integration notes' figures, the pictures, the sentences of the specification and
the interface specification on the rewrites that keep a parity error, the design review's coverage
of P4 and T2, the manifest's text on the written constraints, the test command and CI, whose
parts now run side by side, and the machine's set-up (`make setup`), which `make signoff` now runs
first; no input of the layouts changed. A hand-off written on main carries these documents and that
text; release 2.2's carries those of 405fc4b.

On a clean clone of 118fd2d with an empty HOME, on a machine without the model checker,
`make signoff SIGNOFF_JOBS=10` installed it through `make setup`, rebuilt both levels and passed
every one of its 29 steps in 4,479 s: SIGNOFF PASS on both configurations, with every figure equal
to runs/signoff.csv, which the run wrote again unchanged, and the model checking in 472 s (run
signoff-2.2-setup, run record Release 2.2, section After the release).

| Configuration | Verdict | Checks |
|---|---|---|
| `sf_slice_900` | SIGNOFF PASS | 29 passed, lock and record included |
| `snoop_filter_900` | SIGNOFF PASS | 30 passed, levels and record included |

Release 2.1 as handed off (its ECO layouts) against release 2.2, signed-off layouts (whole runs of
the sign-off command; the own checks named in the first column). The 2.1 columns come from the
release run of 2.1 at ccc1013 (run record Release 2.1), the 2.2 columns from the sign-off run of the
2.2 layouts recorded at 405fc4b and its own checks, which the release run of 2.2 reproduced
(run record Release 2.2); the `slice_rate` row from the bench runs bench-2.1-rtl and signoff-2.2 of
runs/runs.csv:

| Figure | Slice 2.1 | Slice 2.2 | Top 2.1 | Top 2.2 |
|---|---|---|---|---|
| Setup at SS | +32.7 ps | +70.4 ps | +51.5 ps | +49.3 ps |
| Hold at FF | +8.4 ps | +8.2 ps | +7.4 ps | +7.4 ps |
| Power, all (block for the top) | 37.57 mW | 37.63 mW | 322.72 mW | 323.89 mW |
| Synthesized cells | 16,631 | 16,503 | 41,236 | 41,233 |
| Placed standard cells, of them spares | 19,239, 196 | 19,172, 196 | 68,667, 944 | 68,749, 944 |
| Hold-buffer cells in the block (`make hold-buffers`) | | | 5,522 | 4,564 |
| Utilization, cells and arrays over the core, final, with spares (`make spares-check`) | 54.59% | 54.61% | 81.75% | 81.76% |
| SLVT share of logic cells (`make check-slvt`) | 0.5% | 0.5% | 3.3% | 4.0% |
| Static IR drop (limit) | 0.22% (0.5%) | 0.18% | 2.04% (2.5%) | 2.05% |
| Mean clock arrival at SS / TT / FF | 211.6 / 159.7 / 130.4 ps | 206.8 / 155.1 / 125.6 ps | 638.8 / 482.9 / 393.2 ps | 565.3 / 436.7 / 362.1 ps |
| Clock skew at SS (`make clock-latency` at the top) | 16.9 ps | 21.3 ps | 46.2 ps | 49.7 ps |
| Requests a cycle (bench), latency | 3.589, 13 | 3.589, 13 | | |
| One slice fed only evicting requests (bench `test=slice_rate`) | 0.375 | 0.500 | | |
| Flat timing, worst setup / hold (`make flat-timing`) | | | +45.9 / +7.4 ps | +50.4 / +7.4 ps |

Release notes of 2.2, against 2.1 as handed off:

- A slice takes evicting requests at one every two cycles (above). The cycle model's check adds a
  slice fed only evicting requests (`python3 model/sf_cycle_model.py --check`): 0.500 requests a
  cycle, and 0.375 with the loops of ten and five cycles, which fails it.
- `OPCODE_ERRORS` counts at the transfer (above).
- The layouts are new from synthesis on; the hand-off comes from the base, and the timing views,
  parasitics and written constraints with it. The mean `clk` arrival at the top's registers is
  565.3, 436.7 and 362.1 ps at SS, TT and FF, 73.5, 46.2 and 31.1 ps earlier than in 2.1
  ([doc/integration.rst](doc/integration.rst), section Release 2.2).
- `ID`, the register map, the pins, the pin order and both outlines are those of release 2.1, and the
  slot is release 1.1's: the final DEFs hold all 326 and 1,467 pins of designs/LEVEL_pins.csv on
  their layer and rectangle.
- The top's unread-input allowance names `reg_wdata[4]` to `reg_wdata[31]`, so an unread bit of
  `CTRL` fails the structure check.

The hand-off (`make handoff`, build/handoff) holds both levels as GDS, LEF, Liberty at SS, TT and
FF, netlists, SPEF, constraints as sources and as the timer writes them, pin order and traced scan
chains, with a manifest that names the release, its commit, both verdicts and a sum of every file.
Its views, SPEF and written constraints all come from OpenROAD's extraction as the sign-off runs it.
[doc/integration.rst](doc/integration.rst) is written for the chip's top-level owner: placing the
strip, power, clocks, resets, test and the hand-off's contents.

Figures come from the whole runs of the 2.2 layouts (runs/signoff.csv, commit 405fc4b, whose figures
the release run was held to) and the own checks of the same build, unless a row names another run.
The sign-off run on main from 355fb97 (signoff-2.2-main) and the one on a clean clone of 118fd2d
(signoff-2.2-setup) gave the same figures at both levels and rewrote runs/signoff.csv unchanged.
runs/runs.csv lists every deciding run, and the records under runs/ give the report lines, causes
and fixes (runs/release-2.2.rst for this release).

| Target | Limit | Release 2.2 | Run |
|---|---|---|---|
| Sustained throughput, four ports | at least 3.5 requests a cycle | 3.589 at depth 12; 3.572, 3.595, 3.589 at depths 4, 8, 12 | bench `test=workload`, `tests/run_depths.sh` |
| One slice's rate | a request every two cycles | 0.500 with every ADD and CLAIM evicting | bench `test=slice_rate`, cycle model check |
| Latency without contention | at most 14 cycles | 13 | bench `test=latency` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | release-2.2 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | release-2.2 |
| Clock | 900 MHz | 1.111 ns in every mode of both levels | constraints, sign-off |
| Outline | slice at most 18,600 um2, top at most 193,700 um2 | 18,578.6 and 193,642 um2, as in 1.1 | sign-off goals |
| Pins | those of release 1.1 | all 326 and 1,467 on the same layer and rectangle | designs/LEVEL_pins.csv against the final DEFs |
| Setup, slow corner, extracted, 5% OCV | at least +10 ps | slice +70.4 ps, top +49.3 ps | sign-off |
| Hold, fast corner | at least +5 ps | slice +8.2 ps, top +7.4 ps | sign-off |
| Flow's timing against the sign-off's | within 3 ps, every mode and corner | 24 of 24 figures within 1.4 ps | `make extraction-compare` |
| Flat timing | every mode and corner | worst setup +50.4 ps at SS, hold +7.4 ps at FF | `make flat-timing` |
| Static IR drop (SRAM power estimated) | 0.5% in the slice, 2.5% in the top | slice 0.18%, top 2.05% | sign-off |
| Clock pin slew, typical | at most 60 ps | slice 34.6 ps, top 31.4 ps | sign-off |
| DRC, LVS, routing | clean | clean at both levels; DRC on the default draw of 39 of the slice's 195 windows and 402 of the top's 2,006; six further draws of the slice clean, 89 of its 195 windows in all | sign-off; `make drc-draws` (run drc-draws-2.2) |
| Banned cells | none | none at either level | `make banned-cells` |
| SLVT share | at most 28% | slice 0.5%, top 4.0% of logic cells | `make check-slvt` |
| Slice utilization | 53% | 53.96% placed and 54.51% final without spares; spares add 0.1 point | `make spares-check` |
| Spare cells | about 1%, a whole group within 30 um of every cell | slice 196 (1.0%), top 944 (1.4%); at most 28.95 um | `make spares-check` |
| Channels between slices | at most 12 um | 10 um | floorplan check |
| Scan chains | at most 450 flops, one clock each | 383 (slice, 13 chains), 403 (top, 34 chains); every chain shifts and the trace agrees with the simulation | `make check-chains`, `make netsim`, `make scan-compare` |
| Control outputs after reset | none unknown | 16 slice and 11 top bits known once both resets are released, in either order | `make netsim` |
| Coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.6% | sign-off |
| Hold buffers | at most 24,500 in the block | 4,564 | `make hold-buffers` |
| Cells | about 28,000 a slice, 16,000 at the top, 240,000 placed in all | 16,503 and 41,233 synthesized; 222,125 placed in all | doc/spec.rst, section Size |
| Mutants caught | 26 of 30, 14 of 20 control | slice 29 of 30, every control mutant; top 27 of 30 and 20 of 20 control | sign-off |
| CI | aims at 20 minutes | 11.3 minutes (680 s), 5 steps passed, the test command in 399 s, with the model checker installed by `make setup`; on the machine before, 1,093 s, and 1,056 s and 1,201 s (1 s over the aim) with an earlier split of jobs | `.ci/run` on a clean clone of 65c135c with an empty HOME (run ci-2.2-setup); before, on clean clones of df508b3, 355fb97 and d7556e2 (runs ci-2.2-balanced, ci-2.2-parallel, ci-2.2-d7556e2) |

### Release 2.1

Release 2.1 is commit ccc1013 (`make signoff RELEASE=2.1` there, 8,960 s on a clean clone): the base
of both levels with spare cells and the revision field (revision 0x01), and a metal-only ECO of both
levels that made the pseudo-LRU rule of revision 0x02, each signed off with the release bars (four
SIGNOFF PASS). Its hand-off was the ECO layouts. The ECO's DRC draws covered every window that it
changed in the slice and 23 of 28 at the top (run record Release 2.1, section DRC draws); release
2.2 has no ECO layout, so no such draw applies to it.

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
the testbench and reference model (the locked testbench's twelve runs), the model checking of the
protocol and the slice pipeline (`make model`), the cycle model of the flow control, constraints
for `func` and `shift`, the flow from synthesis to GDS at both levels with scan, clock trees and the
slice GDS merged into the top's, flat timing across both levels, the scan shift and reset
simulations of the routed netlists and their comparison with the traced chains, coverage in CI, the
kit update derived from the installed kit, the hand-off with the top's own views and standalone
constraints, the integration notes, releases 1.0 and 1.1 at 850 MHz with their kit-update ECO,
release 2.0 (the 900 MHz grade on the updated kit in the slot of release 1.1), release 2.1 (spare
cells, the metal-programmable revision field and the metal-only ECO of both levels), and in release
2.2 the slice's rate for evicting requests, the count of reserved opcodes at the transfer, the
unread-input allowance of bits 4 to 31 only, and both levels rebuilt from synthesis and signed off
with the release bars with +10 ps of setup and +5 ps of hold to spare and every own check passed;
CI within its aim of 20 minutes (680 s at 65c135c on this machine; 1,093 s at df508b3 on the
machine before, where its run time varied by up to 150 s).

Open (none of these is a failing item of the sign-off command, whose checks all passed in the
release run; signoff/pending is empty; the testbench is the locked one):

- The sign-off command's DRC runs on a sample of each die's windows (402 of 2,006 at the top, 39 of
  195 in the slice), and the command leaves out markers of the rules that the kit's stock blocks
  break. Six further draws of the slice's final layout (seeds 2 to 7, `make drc-draws`) were clean,
  and with the default draw they cover 89 of its 195 windows (run drc-draws-2.2). No further draw of
  the top ran: one takes about 66 minutes on 10 jobs. The rest of each die was not checked.
- Power and IR drop are estimates. Each SRAM counts its typical-only Liberty power plus the
  specification's estimate on top (32.8 mW of a slice's 37.6 mW).
- Four mutants survive, three at the top and one in the slice; runs/bench-and-mutants.rst gives for
  each why no stimulus that the specification allows can change an output.
- The top has 41,233 synthesized cells against the estimate of 16,000 (doc/spec.rst, section Size).
- The top's balancing delay is still spread along the branches of its clock tree (run record
  Release 2.0, section The top's tree); its `clk` registers spread over 49.7 ps at SS in release 2.2.
- Some cells of the block's hold-buffer masters carry the names of port buffers or repeaters. Setup,
  slew and port repair may not choose these masters, so hold repair resized them; they count in the
  hold-buffer figures above, as do the spare hold buffers.
- The written constraints name no library for the driving cells, so a timer finds each by its name
  among the Liberty files that it has read.

## Building and testing

The project needs the ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), OpenROAD (pictures and
the extraction of every routed layout), KLayout with its Python module (GDS merge, the DRC window
count), Verilator, Python 3, GNU make, the `signoff` command (the project's sign-off), and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `rumur` (Debian package rumur) is needed for `make
model` and for `make signoff`, which runs it. `make setup` installs it, as root through apt-get,
where it is missing, and finds every other command on PATH; `make signoff`, `make model` and CI run
it first, so a machine that lacks a command fails at once, with its name, not hours into a build.

    make setup           # Debian packages that the checks need, and every tool found on PATH
    make test            # testbench, mutants and coverage on each level, depth sweep, cycle model check
    make kit-update      # the updated kit, derived from the installed one (build/kit_update)
    make sf_slice        # slice: synthesis to GDS on the updated kit, its views and pictures
    make snoop_filter    # top, with the slice views and the slice GDS merged
    make signoff         # both levels, their whole sign-off, the own checks, model checking and the hand-off
    make signoff RELEASE=2.2  # the same with the release bars: figures held to runs/signoff.csv, nothing open
    make spares-check    # spare cells of both levels: master, place, mix, 30 um cover, area, leakage, utilization
    make revision-timing # the revision field's read paths on a copy with every bit moved to its partner tie
    make eco-route-test LEVEL=sf_slice  # a test edit routed on the base with every other wire held, and its check's bad copies
    make spare-pictures  # both levels with every spare group (runs/pictures)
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
    make model           # model checking of the protocol and the slice pipeline (outside CI; 472 s in run signoff-2.2-setup)
    make drc-draws       # further draws of the sign-off's sampled DRC on both final layouts, and the windows covered

`make test` is the test command. Each own check has a `-bad` twin that must fail on a broken copy.
`make signoff` prints a heading for each of its steps. A `-bad` step and the second half of each ECO
route test run a check on copies broken on purpose, so the FAIL, MISS and Error lines under those
headings (the flat timing of the shift mode with its clocks at 1 ns, which misses setup by
nanoseconds; a copy of the slice's parasitics without the net of `in_valid`; a pin left unreached)
are the check failing each copy, as it must; the lines of the flat timing, the final timing and the
ECO route test also name their copy. Such a step passes when every copy failed. The run ends with a
table of every step, passed or FAILED, with its time, also written to `build/signoff_steps.txt`,
and fails if any step failed.
Builds go to `build/LEVEL_900`, and `build/` may be a link to another disk.

Release 2.2 builds from main. Release 2.1 rebuilds from its commit ccc1013 (`make signoff
RELEASE=2.1`, build/LEVEL_900 for the base and build/LEVEL_900_eco for its ECO, with make eco,
eco-test, eco-checks and eco-drc there). Releases 1.0, 1.1 and 2.0 rebuild from their commits
(1.0 e96b318, 1.1 154b55e, 2.0 3cc5ab3), each
in a folder of its own; a new clone holds no tags, so the commits are given. The sign-off's lock
check compares the project's copies of the locked limits with the lock, which now also holds the
900 MHz grade's two files, so copy them into the tag's folder first:

    git worktree add ../pyrenees-1.1 154b55e
    cp signoff/sf_slice_900.limits.toml signoff/snoop_filter_900.limits.toml ../pyrenees-1.1/signoff/
    cd ../pyrenees-1.1 && make signoff RELEASE=1.1

The same holds for 1.0 (e96b318). Releases 1.x build in `build/LEVEL` and `build/LEVEL_eco` within
their own folder. The lock also compares tb/sf_tb.sv, and it now holds the testbench of release 2.2,
with the runs `slice_rate` and `opcode_backlog` that the older releases' designs do not name. An
older release's lock check therefore fails unless that file is copied into its folder as well
(`cp tb/sf_tb.sv ../pyrenees-2.0/tb/` for 2.0 at 3cc5ab3, and the same for ccc1013); no older
release was rebuilt against the new lock.
