Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan,
and a second time later from the same two documents (R14 to R18). R19 came from the project's own
cycle model. Each finding below came with a failing case. The table gives the case, its severity, what the design does about it, and the test or run that covers it.
Bench runs are named by their plusargs in tb/sf_tb.sv.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The hub granted the result-queue head across registered links, which put the result at cycle 15
       or 16 and limited a slice to one result every four cycles.
     - serious
     - Slices push results on credits into 3-entry landing buffers, and the merge decides in the hub.
     - ``test=latency`` (13 cycles), ``test=workload`` (3.582 requests a cycle)
   * - R2
     - Each port offered only its oldest entry, so four offers reached at most 3.31 slices a cycle.
     - serious
     - Two-pass separable allocator, each port requesting every slice it holds an entry for.
     - ``test=workload``, model/sf_cycle_model.py
   * - R3
     - A result entry reserved at issue and freed at the pop kept 4.4 entries busy, more than a depth-4
       queue holds.
     - serious
     - The entry is freed when the slice pushes it to its landing buffer.
     - tests/run_depths.sh (workload at depths 4, 8 and 12), model/sf_pipeline.m
   * - R4
     - A line evicted but not yet back-invalidated missed on a later LOOKUP or CLAIM, with no sharers.
     - serious
     - Eviction records stay in the slice until the handshake and are compared against every request.
     - ``test=binv_stall``, ``test=exact``, model/sf_protocol.m (protocol 3.0)
   * - R5
     - With ``binv_ready`` low, the eviction queue filled and the next ADD miss lost its victim's record.
     - serious
     - S0 issues an ADD or CLAIM only with a free eviction entry.
     - ``test=binv_stall`` with the overflow assertion in the slice, model/sf_pipeline.m (pipeline 1.0)
   * - R6
     - After ``rst_n`` alone every entry was cleared, and a LOOKUP of a line still cached reported no
       sharers.
     - serious
     - Tracking-enable bit, off after reset. Results report all cores until software sets it.
     - ``test=reset_main``, model/sf_protocol.m (protocol 4.0)
   * - R7
     - A registered ``ready`` stayed high through the first edge of reset, so a transfer counted by the
       home agent was dropped. A register acknowledge could carry data cleared by the ``clk`` reset.
     - serious
     - ``ready`` and ``valid`` outputs gated at the pin by the reset. The ``clk``-side register handshake
       resets from ``cfg_rst_n`` only.
     - ``test=reset_main``, ``test=reset_cfg``, ``test=regs`` (the exact edge of ``reqN_ready``)
   * - R8
     - Counting only the named registers, the chains were too few for the flops.
     - serious
     - Chain counts set from the synthesized flop counts with 15% margin, scan ports fixed before pins.
     - flow chain-length check, scan shift simulation
   * - R9
     - One eviction a cycle leaves the back-invalidation port, which caps the evicting share of requests.
     - minor
     - The workload mix is stated, and the interface specification states the bound.
     - ``test=workload``, model/sf_cycle_model.py
   * - R10
     - An ADD that evicted a fine victim released one block and allocated another in one request.
     - minor
     - The new line takes over the victim's block.
     - slice assertion on the free count, ``test=directed`` and ``test=exact`` (``POOL_FREE``
       against the model), model/sf_pipeline.m (pipeline 3.0)
   * - R11
     - The strip's bands and slices added up to 1,169 um, not 1,120 um.
     - minor
     - The strip is about 165 x 1,170 um.
     - top floorplan run
   * - R12
     - A result port held not ready fills the landing buffers and stops every request port.
     - minor
     - Output skids per port, and the coupling is stated in the interface specification.
     - ``test=rsp_stall``
   * - R13
     - The top's cell estimate of 16,000 left out link registers, landing buffers and repair.
     - minor
     - Recounted at the first synthesis.
     - first synthesis count in runs/
   * - R14
     - CLAIM freed the entry while the claimer kept the line. A later ADD from another cluster built an
       entry without it, and a second CLAIM left the claimer's copy stale.
     - serious
     - CLAIM leaves an entry with only the claiming core, and allocates on a miss like ADD.
     - ``test=directed`` (CLAIM, ADD, CLAIM case), model/sf_protocol.m (protocol 1.0)
   * - R15
     - After the ``binv_`` handshake the record was dropped while the cores still held the line, so a
       CLAIM could miss and be granted.
     - serious
     - The receiver of ``binv_`` owns the line from the handshake until every named core has
       invalidated, as the interface specification states.
     - model/sf_protocol.m (protocol 2.0 shows the failure without the rule, 7.0 the in-flight fill)
   * - R16
     - It was not stated whether slices update their arrays while tracking is off.
     - serious
     - Tracking enable overrides only the reported hit and mask. Slices apply every opcode.
     - ``test=reset_main``
   * - R17
     - A receiver that held ``binv_ready`` low until a CLAIM for the same line was answered deadlocked
       the slice behind an ADD waiting for an eviction entry.
     - serious
     - The interface specification forbids making ``binv_`` depend on requests or results.
     - model/sf_protocol.m (deadlock check, protocol 5.0)
   * - R18
     - No response to a parity error was defined, so a flipped tag or vector bit could hide sharers.
     - serious
     - Any parity error makes the slice report all cores with hit set until reset.
     - ``test=directed`` (parity injection)
   * - R19
     - With the plan's one allocator round, 12-entry dispatch buffers and 3 result landing entries, the
       cycle model sustained only 3.28 requests per cycle.
     - serious
     - Two allocator rounds a cycle, 16-entry dispatch buffers and 4 result landing entries (3.56 to
       3.60 in the model).
     - model/sf_cycle_model.py ``--table``, ``test=workload``, tests/run_depths.sh

Release 1.1 plan
----------------

The plan of release 1.1 (hold buffers on scan hops, the top's clock tree and hold margin, a flow
timed on the sign-off's parasitics) was reviewed against the requirements and release 1.0 by
reading only, before work began. Its five findings are all of budget or operation class.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A scan order by clock arrival alone leaves the top's SI hold buffers: the derates take 5% early
       and 5% late of the clock path that two flops do not share, and two hub flops of equal arrival
       whose paths part more than about 136 ps above their leaves fail hold on that alone.
     - serious
     - The clock tree stage orders each chain's interior by the tree: flops of one leaf cell follow
       each other, and leaves follow in the tree's order. The unshared clock path of every hop is
       reported before and after.
     - The clock tree stage's hop reports (build/LEVEL/reports/scan_hops_before.tsv and
       ``_after.tsv``), ``make hold-buffers``; run record Release 1.1
   * - P2
     - A reorder that picks another first or last flop re-times the scan port paths, which were the
       top's worst setup paths in ``func`` (``scan_in[15]``, +31.0 ps after the ECO).
     - serious
     - Each chain keeps its first and last flop, ports and clock; only the interior is reordered.
       Every ``scan_in`` and ``scan_out`` path is timed in ``func`` at SS and in both modes at FF.
     - ``make timing-compare`` (scan port section), the sign-off's timing of both modes
   * - P3
     - The chain check read only the placed database, so a reorder after the tree escaped the
       450-flop limit, the chain count and the clock of each chain.
     - serious
     - The reorder keeps the stitch's rules; the check's chain section, with one clock per chain,
       runs on the final and the ECO databases in ``make signoff``.
     - ``make check-chains``, ``make check-chains-bad``
   * - P4
     - The ECO repaired setup to +10 ps and hold only below 0, short of the release's +25 ps and
       +5 ps, while the kit update adds capacitance on M1 to M4 under a frozen tree.
     - serious
     - The ECO repairs to the release's margins plus an allowance for routing, on the sign-off's
       parasitics extracted again after each round, and prints its changed instances.
     - At commit ccc1013 (release 2.1): the ECO log's rounds, ``make eco-check``, the ECO sign-offs
   * - P5
     - A layer-by-layer scale of the router's extraction cannot reach 3 ps: within M7 the two
       extractors disagree in both directions, so the ``scan_in[15]`` path read 47 ps optimistic
       while the dispatch paths on M2 and M3 read 16 to 20 ps pessimistic.
     - serious
     - The flow's post-route repair, the ECO and the final reports read OpenROAD's own extraction,
       as the sign-off runs it, extracted again after each repair.
     - ``make timing-compare`` on all four layouts, both modes

Release 2.0 plan
----------------

The plan of release 2.0 (a 900 MHz grade built on the updated kit from synthesis on, in the slot of
release 1.1) was reviewed against the requirements, the grade's limits and release 1.1 by reading
only, before work began. Its five findings are of budget, mode-change, limit and operation class.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The top drew 1.93% of its 2% share of the static IR drop at 850 MHz. Clocked power grows
       by 5.9% at 900 MHz, and so do the SRAM estimates (1.271 and 2.118 mW), which puts the top
       near 2.05%.
     - serious
     - The 3% per rail is shared out as 2.5% at the top and 0.5% in a slice (the slice drew
       0.17%). The power and IR checks run on the first 900 MHz top with SLVT in, and the grid is
       to be strengthened inside the slot if the drop nears 2.5%.
     - The sign-off's power and drop checks on the routed tops, since on the placed DEF they
       find no routed net to extract, and on the final layouts of both levels; run record Release
       2.0, section Power and IR drop
   * - S2
     - ``init_done`` travels on the slice-to-hub link, and the locked testbench holds ``req_ready``
       to rise at edge 264 after reset. A register stage on that link fails it, and one on both
       links makes the latency 15 cycles against 14.
     - serious
     - The RTL changes only where a placed or routed report shows a path that the layout cannot
       close, first within the cycle; a stage spends at most the spare cycle and stays off the
       paths that the testbench counts edges on.
     - The first placed and routed 900 MHz layouts closed without an RTL change, so the RTL stays
       as frozen at 40e2f62 (specification, section RTL freeze); the testbench on RTL and netlists
   * - S3
     - The derates take about 40 ps of setup on a path whose clocks part at the fourth level of the
       top's tree, not 25, and the M1 to M4 capacitance stays on the updated kit, so the top starts
       near -30 ps.
     - serious
     - The levers are ranked from the first placed 900 MHz top's path report with the derates'
       share of each worst path, and the expected gain of each is given before it is spent.
     - ``make clock-report`` at the clock tree stage and on the final layout; run record Release
       2.0, section Levers
   * - S4
     - The SLVT share was checked on the placed database only, while repair after placement is
       where SLVT would go, and the flow and configurations read no SLVT views.
     - serious
     - The flow and both sign-off configurations read the SLVT LEF and Liberty at every corner;
       setup repair alone may choose SLVT; the share is checked on both final databases.
     - ``make check-slvt`` and ``make check-slvt-bad`` in ``make signoff``, ``make slvt-leakage``
   * - S5
     - A spine that drives the hub's gated branches from a given trunk repeats the structure that
       failed in release 1.1 (709 ps apart, 14,919 hold buffers), because the tree builder does
       not balance gated branches under a given trunk.
     - serious
     - The third attempt keeps the tree rooted at ``clk``, where the builder balances the gated
       branches, and only adds a delay shared by every hub sink at the root of the hub's side; it
       is judged at the clock tree stage by skew, hold endpoints and hold buffers.
     - The attempt's clock tree stage against the stock tree (``CLOCK_HUB_DELAY_STAGES`` in the
       top's settings); run record Release 2.0, section The top's tree

Release 2.1 plan
----------------

The plan of release 2.1 (spare cells and a metal-programmable revision field in the base of the
900 MHz grade, then a metal-only functional ECO on it) was reviewed against the requirements, the
released design and the sign-off's help, by reading only, before work began. Its five findings are
of mode-change, operation and budget class.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - An unclocked spare scan flop stops the scan stitch (no clock port found) and fails the
       floorplan check, which wants every scan flop in a chain. A dont_touch flop stops the tree
       builder, and a flop first clocked by the ECO is a new sink that the frozen clock tree fails.
     - serious
     - Spare flops are clocked on ``clk`` and chained in the base with D tied, and are fixed
       without dont_touch. The spare check holds every spare's master and place, so repair cannot
       resize or move one unseen.
     - ``make spares-check`` and ``spares-check-bad`` on the placed and final layouts of both
       levels; ``make check-chains``; the frozen clock tree of both ECO configurations
   * - T2
     - Core 5 alone holds line X in full set 17. REMOVE X clears core 5 and leaves the entry
       allocated with no core. A touch that keeps every hit which leaves the entry allocated makes X
       the most recent way, and the next ADD miss in set 17 evicts a line that cores hold.
     - serious
     - Only ADD and CLAIM touch, their hits and every allocation: one AND of the touch term with
       the registered ``op_allocates``.
     - ``test=directed``, ``test=binv_stall`` and ``test=exact``, against the reference model, which
       touches on ADD and CLAIM only; with the touch term of release 2.1's base they fail with 79, 45
       and 7,677 errors (run bench-touch-2.1). At ccc1013, ``make eco-bench`` ran the ECO's patched
       testbench.
   * - T3
     - The top's own scan port buffers and repeaters stand beside slices 4 to 7 and at the south
       end, over 100 um from the hub and channels, so a grid over the hub, register band and
       channels fails the 30 um cover.
     - serious
     - Groups cover every row of the top, which holds the strips beside the slices and the ends of
       the strip as well as the hub, register band and channels.
     - The spare plan's own cover test, and the cover test of ``make spares-check`` on the placed
       and final layouts
   * - T4
     - A DRC draw checks a fifth of the windows, so a window that the ECO changes has about an even
       chance of never being drawn in ten seeds.
     - serious
     - The windows that the changed nets and used spares cross are listed from the base and ECO
       layouts, and further seeds are drawn until each is drawn; a window never drawn stays open.
     - ``flow/eco_windows.py`` and ``flow/drc_windows.py --wanted`` on the draws of the ECO layouts
   * - T5
     - The depth sweep and CI compile ``rtl/*.sv`` with the locked testbench's models, which hold
       no tie cell, so a tie wrapper in the RTL fails to elaborate.
     - serious
     - Models of the two tie cells stand in tests/models, outside the locked testbench, and the
       sweep reads them; the sign-off takes kit cells in RTL from Liberty.
     - ``make test`` (the depth sweep) and the sign-off's bench on the base RTL

Lesser points: the timer holds tie outputs constant, so a read path that a revision bit blocks is
untimed in the base (``make revision-timing`` times a copy with every bit moved; it found CTRL bit
0's path into bit 0's read mux gate 66.0 ps short at SS, which the ECO mends with a spare inverter); the
router moves neighbouring nets and clock trunks in an ECO, so only the changed nets are routed,
every other net held, and the route report compares every net; the ECO starts from the base's final
DEF.
