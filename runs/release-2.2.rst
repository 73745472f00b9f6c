Release 2.2: a slice's rate for evicting requests, the count of reserved opcodes, and a new base
=================================================================================================

Release 2.2 mends two faults of the RTL that every earlier release has, takes the pseudo-LRU rule and
revision 0x02 of release 2.1's metal-only ECO into the RTL, and rebuilds both levels from synthesis.
Both levels are signed off as a base, and the hand-off comes from the base layouts. The RTL freeze is
commit dba8186 (specification, section RTL freeze).

The figures below come from the routine sign-off run of the 2.2 layouts on main (``make signoff
SIGNOFF_JOBS=10`` started at f5e11a1, which recorded runs/signoff.csv as committed in 405fc4b; the
commits made while it ran changed documents only) and the own checks of the same run. Section Release run gives the release run on a clean clone.

Release run
-----------

``make signoff RELEASE=2.2 SIGNOFF_JOBS=10`` ran on a clean clone of commit 405fc4b beside main, with
an empty HOME, from 17:24 to 18:39 UTC (4,482 s). It derived the kit update, rebuilt both levels from
synthesis, ran the whole sign-off of both configurations with the release bars, so that every figure
was held to runs/signoff.csv and no item could stand open, then every own check with its failing
copies, the model checking and the ECO route test edits, and wrote the hand-off. Both final DEFs
equal those of the routine run on main byte for byte.

.. code-block:: text

   start Wed Dec 23 17:24:33 UTC 2026
   kit update: 36 banned cells, removed at 108 cell corners in 73 files, 1048 rule lines of M1 to M4 scaled by 1.1
   SIGNOFF PASS sf_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   block hold buffers: 4564 <= 24500
   block placed standard cells: 222125 <= 240000
   Pyrenees-SF release 2.2, commit 405fc4b
   scan compare: trace and simulation agree on every chain
   timing compare: 24 of 24 figures compared, 0 misses, tolerance 3 ps
   model checking: 2 design runs passed, 20 counterexample runs failed as expected
   snoop_filter: eco route test passed, and its check failed every bad copy
   signoff: both levels and every own check passed, hand-off written for release 2.2
   rc 0 end Wed Dec 23 18:39:15 UTC 2026

Two faults
----------

The locked testbench has two runs that the designs of both levels now name, ``slice_rate`` and
``opcode_backlog``. To see them fail, they ran on the RTL of release 2.1 as handed off (the base RTL of
0ab676f with eco/rtl.patch applied, and the reference model with the model's part of eco/bench.patch),
with the sign-off's bench check of the top's configuration:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 186 s
   slice_rate: 0.375 evicting requests a cycle into one slice, 2400 back-invalidations
   ERROR cycle 8043: one slice took 0.375 evicting requests a cycle, below one every two cycles
   ERROR cycle 875: OPCODE_ERRORS with port 0 backed up: register 000c reads 000000b2, expected 000000b4
   ERROR cycle 1451: OPCODE_ERRORS after a clear and the drain: register 000c reads 000000de, expected 000000dc

A slice held an eviction entry for ten cycles, from its reservation at issue to the first issue that
could take it again: S0, S1, the push at S2, a cycle in the queue before the send, the link, the
landing buffer, the back-invalidation output stage, the handshake, the report to the slice and its
register, and the update of the reservation count. With four entries that allows 0.4 evicting
requests a cycle. A landing credit came back in five cycles, which with two credits also allows 0.4,
and the two together gave 0.375.

Enlarging the buffers was tried first, with 8 eviction entries and 3 landing entries. ``slice_rate``
then measured 0.500, but the locked testbench's run ``model_cases`` failed (9 errors in protocol cases
5.0 and 6.0 and pipeline case 1.0), since those cases fill exactly four eviction entries and expect
the next ADD to wait:

.. code-block:: text

   ERROR cycle 1644 (model case protocol 5.0): ADD addr 0002723997 (slice 5 set 50) core 8 is not waiting inside the filter
   ERROR cycle 1728 (model case protocol 6.0): port 0: REMOVE addr 00027299e0 (slice 6 set 60) core 9 gave hit 1 mask 0000000000000000000000000000ff00, the specification gives hit 1 mask 00000000000000000000000000000100
   ERROR cycle 3004 (model case pipeline 1.0): ADD addr 0002745320 (slice 0 set 100) core 1 is not waiting inside the filter

The loops were shortened instead, and the sizes stay at four entries and two landing entries. A
record goes onto the link in the cycle that it is pushed when no older record waits, a returned
landing credit is spent in the cycle that it arrives, and an entry that the top frees can be
reserved by an issue in the same cycle. The entry loop is then eight cycles and the credit loop four.
Every record still stays in its entry, visible to the pending compare, until its handshake is
reported. The loops meet the rate exactly, with no cycle to spare: the cycle model gives 0.375 with
three entries and 0.250 with one landing credit.

``OPCODE_ERRORS`` was raised when the port's head register moved into the dispatch buffer, so the two
requests in the head and skid registers of a backed-up port were not counted yet, and a clear let
them be counted after it. The count now comes from a flop set at the transfer on ``reqN_``.

.. list-table:: The two runs before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Release 2.1 RTL
     - Release 2.2 RTL (dba8186)
   * - ``slice_rate``, requests a cycle into one slice
     - 0.375
     - 0.500, 2,400 back-invalidations
   * - ``opcode_backlog``, ``OPCODE_ERRORS`` backed up, then after a clear and the drain
     - 178 (0xB2), 222 (0xDE)
     - 180 (0xB4), 220 (0xDC)

Both levels' bench runs pass on the RTL of 2.2 (15 items at the slice, 16 at the top), and so do the
model checking of the protocol and the pipeline models with the new touch rule and every
counterexample run. The cycle model now issues from the slice's input register when its FIFO is
empty and passes an S0 register, as the RTL does, and its check runs one slice fed only evicting
requests: 0.500 at the built sizes, 0.375 with ``--long-eviction-loops`` or with three entries, which
both fail the check. The depth sweep gives 3.572, 3.595 and 3.589 requests a cycle at depths 4, 8 and
12 (``tests/run_depths.sh``).

The ECO's change in the RTL
---------------------------

eco/rtl.patch is applied to the RTL with the touch term written plainly
(``s1_valid & op_allocates & (|(way_hit & stays) | ~hit)``), and the model's parts of eco/bench.patch
and eco/pipeline.patch to the reference and pipeline models. ``ID`` reads 0x5346_0002 from the tie
cells, and ``make revision-timing`` finds bits 0 and 2 at 0 and bit 1 at 1 on the new top. The spare
cells and the revision ties' partners stand as planned (``make spares-check``), none used. The
Makefile no longer builds the ECO layouts; eco/ and the ECO's scripts and configurations run at
ccc1013. The ECO route test edits still run on the new base at both levels and pass, with every bad
copy failing the route check.

Whole sign-off runs
-------------------

.. code-block:: text

   SIGNOFF PASS sf_slice_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_requests_per_cycle=3.589 bench_latency_cycles=13 synth_cells=16503 die_area_um2=18579 core_area_um2=18540 cell_area_um2=3123.3 wire_length_um=1.9315e+05 power_mw=37.634 period_ns=1.111 setup_slack_ns=0.070397 hold_slack_ns=0.0082 timed_endpoints=22346 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS snoop_filter_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_requests_per_cycle=3.589 bench_latency_cycles=13 synth_cells=41233 die_area_um2=1.9364e+05 core_area_um2=1.9364e+05 cell_area_um2=9696.7 wire_length_um=1.1799e+06 power_mw=323.89 period_ns=1.111 setup_slack_ns=0.049251 hold_slack_ns=0.007431 timed_endpoints=56734 exceptions=12 excepted_endpoints=280 max_delays_ns=52.624

The structure check of the top passes with the unread-input allowance narrowed to ``reg_wdata[4]`` to
``reg_wdata[31]`` (7 of 7 items). The routine run records, so its record check is not applicable;
the release run holds both levels to these figures.

.. list-table:: Release 2.1 as handed off (ECO layouts) against release 2.2
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Slice 2.1
     - Slice 2.2
     - Top 2.1
     - Top 2.2
   * - Setup at SS, hold at FF (ps)
     - +32.7, +8.4
     - +70.4, +8.2
     - +51.5, +7.4
     - +49.3, +7.4
   * - Power (mW, the block for the top)
     - 37.57
     - 37.63
     - 322.72
     - 323.89
   * - Synthesized cells
     - 16,631
     - 16,503
     - 41,236
     - 41,233
   * - Placed standard cells
     - 19,239
     - 19,172
     - 68,667
     - 68,749
   * - Hold buffers in the block
     -
     -
     - 5,522
     - 4,564
   * - Utilization, final, with spares
     - 54.59%
     - 54.61%
     - 81.75%
     - 81.76%
   * - Static IR drop
     - 0.22%
     - 0.18%
     - 2.04%
     - 2.05%
   * - Mean ``clk`` arrival at SS
     - 211.6 ps
     - 206.8 ps
     - 638.8 ps
     - 565.3 ps

The top gains four ``clk`` registers (13,281), the reserved-opcode flops of the four ports. The
slice's worst setup path moved to a scan input into a spare flop (``scan_in[8]`` to
``spare_g11_SDFHx1/SI``, +65.3 ps in the flow's final report).

Own checks
----------

Every own check passed and every failing copy failed, in the same run:

.. code-block:: text

   sf_slice: ok    0.5% of 19120 logic cells in SLVT, at most 28%
   snoop_filter: ok    4.0% of 68577 logic cells in SLVT, at most 28%
   ok sf_slice: none of the 36 banned cells among 292462 instances
   ok snoop_filter: none of the 36 banned cells among 1168123 instances
   RESET X PASS: 16 control output bits known from edge 1 to edge 289
   RESET X PASS: 11 control output bits known from edge 1 to edge 295
   func  SS  setup +50.4 (TNS 0.0)  hold +12.7 (TNS 0.0)  links setup +129.8 hold +39.1  PASS  15 s
   func  FF  setup +200.4 (TNS 0.0)  hold +7.4 (TNS 0.0)  links setup +550.2 hold +7.4  PASS  15 s
   block hold buffers: 4564 <= 24500
   block placed standard cells: 222125 <= 240000
   ok    every one of 67805 cells of the function has a whole group within 30 um, the worst output15090 at (164.78, 554.44) um, 28.95 um from its nearest whole group
   ok    each of the 8 revision-field ties has a spare tie of the other polarity beside it, 0.16 um at most
   sf_slice: 13 chains traced, 13 simulated, 0 through blocks, lengths 382 to 383, 0 misses
   snoop_filter: 138 chains traced, 138 simulated, 104 through blocks, lengths 60 to 403, 0 misses
   timing compare: 24 of 24 figures compared, 0 misses, tolerance 3 ps
   model checking: 2 design runs passed, 20 counterexample runs failed as expected
   sf_slice: eco route test passed, and its check failed every bad copy
   snoop_filter: eco route test passed, and its check failed every bad copy
   signoff: both levels and every own check passed, hand-off written

The pins were compared once by a script outside the tree: the final DEFs hold all 326 and 1,467
pins of designs/sf_slice_pins.csv and designs/snoop_filter_pins.csv on the same layer and
rectangle. The top's clock latency (``make clock-latency``) spreads its 13,281 ``clk`` registers from
528.5 to 578.2 ps at SS (49.7 ps, against 46.2 ps in 2.1), and the scan ports lie up to 21.6 ps from
the mean.

Not run
-------

- DRC ran on the sign-off's default draw of each level (39 of the slice's 195 windows, 402 of the
  top's 2,006), every draw clean. No further seeds ran on the 2.2 layouts.
- No older release was rebuilt against the lock, which now holds the testbench of release 2.2.
- CI passed its 5 steps in 1,438 s on a clean clone of 34960d0 with an empty HOME (test command
  1,143 s on 8 jobs), and in 1,310 s on 4e2d25b (1,026 s on 14 jobs, with the depth sweep's
  workloads side by side). Both are above the 20 minutes that CI aims at; section After the release
  gives the figure of the present CI.

After the release
-----------------

The commits after 405fc4b change documents, run records, the hand-off manifest's text on the
written constraints and the way the test command and CI run their parts; no input of the layouts.

CI. ``make test`` took 24 min 46 s on this machine with the kit update already derived (run
test-serial-2.2, at 0c7b3d5): the slice's bench, mutants and coverage 4 min, the top's 7 min 19 s,
and the depth sweep 13 min, of which 12 went into compiling one 14 MB C++ file that holds the design's evaluation, at the simulator's
default optimization. Compiled without optimization the three builds take under 2 minutes and each
workload runs in 17 s instead of 4, with the same figures (3.572, 3.595 and 3.589). The test command
now runs the top's part on 9 jobs, the slice's on 4, and the depth sweep with the cycle model check
beside them, and ``make signoff-early`` runs the slice's early check while the slice is routed for
the top's views. On a clean clone with an empty HOME, CI passed in 1,196 s at c38375b (test command
659 s, with the top on 10 jobs and the slice on 5 followed by the depth sweep alone), and in 1,056 s
at 355fb97 (run ci-2.2-parallel):

.. code-block:: text

   ci: test passed in 545 s
   ci: ci-flow passed in 84 s
   ci: signoff-early passed in 417 s
   ci: check-floorplan passed in 3 s
   ci: check-floorplan-bad passed in 2 s
   5 passed, 0 failed
   ci rc 0 in 1056 s

The same CI on d7556e2, which changed no code, took 1,201 s (test command 649 s), 1 s over the aim:
the slice's part on 4 jobs ended 116 s after the top's. With the top on 8 jobs and the slice on 6
(df508b3, run ci-2.2-balanced) the top ended last, 132 s after the slice:

.. code-block:: text

   ci: test passed in 569 s
   ci: ci-flow passed in 81 s
   ci: signoff-early passed in 432 s
   ci: check-floorplan passed in 3 s
   ci: check-floorplan-bad passed in 2 s
   ci rc 0 in 1093 s

Timing views of the top. The top's boundary constraints give every input a driving cell, and the
views are written with them, while the slice's are written without. To see whether the driver
enters the top's arcs, the top's three views were written again from the same final database with
the top's driving cells left out as in the slice: all three Liberty files came out byte for byte the
same as before, and the top's final DEF, built again through every stage, equalled the first. The
constraints were then put back as they were, so the layouts' inputs are unchanged.

Sign-off on main. ``make signoff SIGNOFF_JOBS=10`` ran on main from 355fb97 (run signoff-2.2-main,
7,383 s, with both levels built from synthesis in the same build folder). Only the README and run
records were changed in the checkout while it ran, so its manifest names "355fb97 with local
changes". Both configurations passed, and every figure equals that
of runs/signoff.csv, which the run wrote again unchanged; every own check passed with its failing
copies, and the hand-off was written with the manifest's new text:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 808 s
   SIGNOFF PASS sf_slice_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3938 s
   SIGNOFF PASS snoop_filter_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   func  FF  setup +200.4 (TNS 0.0)  hold +7.4 (TNS 0.0)  links setup +550.2 hold +7.4  PASS  32 s
   timing compare: 24 of 24 figures compared, 0 misses, tolerance 3 ps
   Block (snoop_filter with 8 x sf_slice): 4564 hold buffers, 4520 instances named hold*, 222125 placed standard cells
   signoff: both levels and every own check passed, hand-off written

The top's drc check alone took 66 minutes of that run on 10 jobs, for the default draw of 402
windows.

DRC draws. ``make drc-draws DRC_LEVELS=sf_slice DRC_SEEDS="2 3 4 5 6 7" DRC_JOBS=14`` ran six more
draws of the sign-off's drc check on the slice's final layout of that build (run drc-draws-2.2,
2,098 s), and flow/drc_windows.py counted the windows that they and the whole run's default draw
cover. Every draw passed. Later draws add few windows, since they overlap the earlier ones:

.. code-block:: text

   sf_slice seed 2: PASS  drc          3 of 3 items passed, 338 s
   sf_slice seed 7: PASS  drc          3 of 3 items passed, 387 s
   build/signoff/sf_slice_900: 39 windows, 39 of 195 covered so far
   build/drc_900/sf_slice/seed2: 39 windows, 63 of 195 covered so far
   build/drc_900/sf_slice/seed7: 39 windows, 89 of 195 covered so far
   covered: 89 of 195 windows (45.6%)

No further draw of the top ran. Its default draw took 66 minutes of the whole run on 10 jobs, and
seeds 2 and 10 of release 2.1 took 77 and 69 minutes.


Set-up and the sign-off's steps. On a new machine ``make signoff`` failed at its last step, the
model checking, because the model checker (Debian package rumur) was not installed; every other
step passed. ``make setup`` now installs the Debian packages that the checks need where their
command is missing and finds every other command on PATH, and ``make signoff``, ``make model`` and
``.ci/run`` run it first. The sign-off's steps now run under headings, with a table at the end.
``make signoff SIGNOFF_JOBS=10`` ran on a clean clone of 118fd2d with an empty HOME, on a machine
without rumur (run signoff-2.2-setup, 4,479 s, with both levels built from synthesis). Both
configurations passed, every figure equals that of runs/signoff.csv, which the run wrote again
unchanged, and every step passed; the top's drc check took 2,108 s of its whole run on 10 jobs:

.. code-block:: text

   setup: installing the Debian packages rumur
   setup: every command found (rumur signoff python3 cc md5sum gatesyn laypnr poppy eqcheck openroad klayout)
   SIGNOFF PASS sf_slice_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snoop_filter_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: step flat-timing-bad, on failing copies: each copy must fail, so its FAIL, MISS and Error lines are expected
   copy without the net of in_valid, must fail: func  FF  setup +200.4 (TNS 0.0)  hold +7.4 (TNS 0.0)  links setup +550.2 hold +7.4  FAIL 1 loaded nets unannotated
   copy with the shift clocks at 1 ns, must fail: shift SS  setup -3614.2 (TNS -5906440.2)  hold +12.7 (TNS 0.0)  links setup +18.8 hold +39.1  FAIL setup slack -3614.2 ps
   flat timing: the check failed both copies, as it must
   signoff: steps (a -bad step passes when the check failed each of its copies)
   passed  sf_slice_900                      611 s
   passed  snoop_filter_900                 2456 s
   passed  flat-timing                        21 s
   passed  flat-timing-bad                    19 s
   passed  model                             472 s
   passed  eco-route-test-snoop_filter        36 s
   signoff: both levels and every own check passed, hand-off written
   exit 0 after 4479 s

The table lists 29 steps, all passed; the excerpt keeps six of them.

CI on the same machine. ``.ci/run`` on a clean clone of 65c135c with an empty HOME, again without
rumur, installed it through ``make setup`` and passed its five steps in 680 s (run ci-2.2-setup);
this machine runs the test command in 399 s, against 569 s on the machine of run ci-2.2-balanced:

.. code-block:: text

   setup: installing the Debian packages rumur
   ci: test passed in 399 s
   ci: ci-flow passed in 42 s
   ci: signoff-early passed in 229 s
   ci: check-floorplan passed in 2 s
   ci: check-floorplan-bad passed in 1 s
   5 passed, 0 failed
   ci rc 0 in 680 s
