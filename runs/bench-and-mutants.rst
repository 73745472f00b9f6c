Testbench, mutants and coverage
===============================

The testbench runs ten times (``+test=`` workload, latency, directed, reset_main, reset_cfg,
binv_stall, rsp_stall, regs, exact, model_cases), 28 s together in the simulator. The sign-off's
design and bench checks pass on both levels (``make test``): the workload gives 3.582 requests a
cycle and the latency run 13 cycles. ``tests/run_depths.sh`` gives 3.573, 3.594 and 3.582 requests a
cycle at ``RESULT_DEPTH`` 4, 8 and 12.

The directed run also checks, from the specification, the request at which slice 1's pool runs out.
At that point of the run the slice has 507 free blocks, so the run sends 506 fine ADDs and then the
next two one at a time, reading ``POOL_FREE[1]`` before and after each. It must read 1 before ADD 506
and 0 after it, and a LOOKUP of that line must name exactly the adding core. Around ADD 507 it must
read 0 both times, and a LOOKUP must name the adding core's whole cluster, because the entry started
coarse. This adds 425 cycles to the run (10,362).

Mutants
-------

The first mutant run on the top (eight runs) caught 22 of 30 mutants over all modules, short of the
26 needed. The survivors showed what the bench did not look at.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Survivors
     - Test added
   * - PLRU row bits and row clock gates of single sets (six mutants)
     - ``exact``: each port owns two slices so the order at every slice is known, every set of every
       slice decides at least three victims, and every result and back-invalidation is checked
       exactly (44,054 results, 6,320 victims).
   * - Result port 2's expander ORing every slot into every cluster
     - ``exact`` checks the masks on all four ports.
   * - Slice 7's S1 loop adding cluster 2 to the hit entry
     - ``exact``
   * - The PARITY_ERRORS counter's base taken on the wrong accesses
     - ``directed`` reads the counter repeatedly between other accesses.
   * - The port-side reset synchronizer of the register port stuck released
     - ``reset_cfg`` asserts ``cfg_rst_n`` in 21 positions around an access.

With these the top catches 27 of 30 over all modules (26 needed) and 20 of 20 in control logic, and
the slice passes both bars with 29 of 30 over all modules (``make test``). The remaining survivors cannot change an
output under stimulus that the specification allows:

- ``rtl/sf_allocator.sv``, slice 6's ``first_grant`` bit of port 3 stuck at 1 in ``slice_left``: slice
  6 then takes part in the second round whenever it issued nothing in the first. That differs from the
  design only when slice 6 granted nobody in the first round, which means that no port offered it an
  entry or it had no credit or was not initialized. Its second-round requests are the first round's
  restricted to ports without a grant, so they are empty as well, and slice 6 grants nobody in either
  design. This holds for every input.
- ``rtl/sf_init_sweep.sv``, bit 6 of slice 3's sweep counter read inverted at the flop's output: the
  counter reads 64, 1, 66, 3, 68 and so on, each value the previous one plus one with bit 6 inverted.
  That order visits each of the 256 sets once and reads 255 in the 256th sweep cycle, as the design
  does, so every set and PLRU row is cleared and ``INIT_DONE`` and the request ports' ``ready`` come at
  the same edges. While ``rst_n`` is low the sweep writes set 64 instead of set 0, and clears it again
  after the release. Once the sweep is done the counter is not read.
- ``rtl/sf_reset_sync.sv``, first stage of the ``clk`` synchronizer of ``cfg_rst_n`` stuck at 1, so
  the ``clk`` half of the register port is never reset: that half returns to idle by itself. While
  ``cfg_rst_n`` is low the ``cfg_clk`` half holds its request flop low, and within six ``clk`` cycles
  the ``clk`` half has finished or dropped the access and lowered its acknowledge. The request flop can
  rise again no earlier than two ``cfg_clk`` cycles (17 ``clk`` cycles) later, because the reset lasts
  two cycles or more and ``reg_req`` must be low at its release. The same holds at power-up from any
  state. The only difference is that an access in flight at the reset is performed more often, which
  the interface allows.
- ``rtl/sf_free_map.sv``, ``group_any[0]`` stuck at 0 (slice run): in the netlist that the sign-off
  mutates, this net only picks the lowest group of blocks 0 to 63, and the flag that one of those
  blocks is free is formed from the free bits directly. The mutant passes over free blocks among
  0 to 7 while any of blocks 8 to 63 is free, and takes them afterwards. The free count, the candidate's
  valid flag and the request at which the pool runs out stay those of the design. Which block an entry
  uses is not visible at the pins, because every block is written when it is taken. Every run passes
  on this mutant, the boundary case of the directed run included.

Forced to 0 in the source, where it also clears that flag, ``group_any[0]`` makes a slice run out with
seven blocks still free. On a copy of the project with this fault, and without the RTL's assertion on
the lowest free block because mutants run without assertions, the directed and exact runs fail with
and without the boundary case. With it, the directed run fails first at the boundary:

.. code-block:: text

   ERROR cycle 4416: before ADD 506 of the pool fill, POOL_FREE[1]: register 0024 reads 00000007, expected 00000001
   ERROR cycle 4432: port 0: LOOKUP addr 0002840fd4 (slice 1 set 250) core 0 gave hit 1 mask ff000000000000000000000000000000, the specification gives hit 1 mask 04000000000000000000000000000000

The sign-off's design, bench, mutants and coverage checks gave the same figures before the boundary
case (commit 1aa5532) and after it (the bench of the commit that adds it and this record, run on
top of 1aa5532).

.. list-table::
   :header-rows: 1
   :widths: 10 26 16 20 14 14

   * - Level
     - Mutants caught, all and control
     - Lines
     - Branches
     - Latency
     - Requests a cycle
   * - Slice
     - 29 of 30, 20 of 20
     - 100% (387)
     - 100% (124)
     - 13 cycles
     - 3.582
   * - Top
     - 27 of 30, 20 of 20
     - 100% (846)
     - 99.6% (275 of 276)
     - 13 cycles
     - 3.582

Coverage
--------

The sign-off's coverage check (``signoff run ... --only coverage``, at commit 1c1ba86) gives 100% of
lines (387 of 387) and of branches (124 of 124) in the slice, and 100% of lines (846 of 846) and
99.6% of branches (275 of 276) at the top, against 90% of each. The one branch not taken is the
``then`` arm at line 38 of the register file, which no run reaches. The check is part of
``make test`` and so of CI.

Netlist simulations
-------------------

``make netsim`` shifts a pattern through every chain of the routed netlists, one clock at a time,
and starts each level from all X through its resets (tests/scan_shift_tb.sv, tests/reset_x_tb.sv).
On the layouts of the flow at commit 211c9a2 (slice-final-5, top-final-2): 13 slice chains and 138 top
chains (34 of the top's own, chain 0 on ``cfg_clk``, and the 104 slice chains through the top's
ports) shift whole at the lengths of the stitch record; 16 slice and 11 top control output bits are
known from the first edge after reset, and the top's request ports become ready together at edge
264. ``make netsim-bad`` shows both checks failing on slice copies with two chains crossed, one chain
cut and ``rsp_valid`` driven from a flop without reset. The reset check releases ``cfg_rst_n`` three
``cfg_clk`` cycles after both resets start and ``rst_n`` four ``clk`` cycles later, and at the top
once more in the other order (``snoop_filter-reset-x-rst-first``, commit 40b8356): ``rst_n`` after
four ``clk`` cycles and ``cfg_rst_n`` three ``cfg_clk`` cycles after that. Outputs are judged from
the first edge at which both resets are released, edge 23 in the second order. There
``reg_error`` read unknown for edges 1 to 18, while ``cfg_rst_n`` was still low and ``cfg_clk``
had not yet clocked the register port's synchronous reset; ``reg_ack`` stayed low throughout, so
no register transfer could be seen. The request ports became ready at edge 264 in both orders.
The simulation places the slice chains at the top by the package's port numbering and takes every
length from the stitch records. ``make handoff`` traces every chain through the routed ECO layouts
(flow/scan_chains.tcl): 13 slice chains of 381 and 382 flops, and 138 top chains, 34 of the top's
own (60 flops on ``cfg_clk``, 32 of 400 and chain 10 of 399) and 104 that run from a top port
through one slice's chain pins back to a top port. ``make handoff-bad`` shows the trace failing on
the slice netlist with one chain cut.

``make scan-compare`` (tests/scan_compare.py) holds the trace to the chains that the simulation
drives on the ECO netlists. For every chain it compares the scan input and output ports, the clock
and the length. The clock is followed from each traced flop's clock pin back to a clock port of the
netlist, and a top chain through a slice also has to pass through the slice chain that the
simulation expects there, counted at that chain's length in the slice's trace. On the ECO layouts
of commit b2462bf, traced into a scratch folder with the commands of ``make handoff``, all 13 slice
chains and all 138 top chains agree on every field, and the release run of commit e96b318 gave the
same in ``make signoff``. The 104 slice chains at the top are therefore numbered in the simulation as
they are wired in the routed top. ``make scan-compare-bad`` shows the comparison failing on a copy
of the trace with slice chain 3 one flop longer (nine misses, the chain itself and the eight top
chains through it) and on a copy with the scan outputs of top chains 1 and 2 swapped (two misses).

The touch rule
--------------

Only ADD and CLAIM touch the pseudo-LRU. To see the locked testbench catch the rule of release 2.1's
base, where every hit that leaves the entry allocated touched, the slice's bench check ran on a copy
of commit 0c7b3d5 with only that term of rtl/sf_lookup.sv changed back
(``s1_valid & (|(way_hit & stays) | (op_allocates & ~hit))``), run bench-touch-2.1 of runs/runs.csv:

.. code-block:: text

   FAIL  bench        12 of 15 items passed, 186 s
   fail run/test=directed: BENCH FAIL 79 errors, after: ERROR cycle 2316: port 0: LOOKUP addr 0000096945 (slice 2 set 40) core 9 gave hit 1 mask 0000000000000000000000000000ff00, model hit 1 mask 00000000000000000000000000000100
   fail run/test=binv_stall: BENCH FAIL 45 errors, after: ERROR cycle 636: port 1: LOOKUP addr 00001f608f (slice 3 set 17) core 77 gave hit 1 mask 00000000000040000000000200000000, model hit 1 mask 000000000000ff00000000ff00000000
   fail run/test=exact: BENCH FAIL 7677 errors, after: ERROR cycle 551: back-invalidation of 17905e5ac6 (slice 2) is not the slice's oldest pending eviction cc8d8d0ac4

Known weakness
--------------

The RTL's assertions wait eight clock edges from time zero before they judge, so that simulations
from a random start pass (commit 40e2f62). A fault in the first eight cycles after time zero is
therefore not caught by them.
