Pyrenees-SF specification
=========================

Pyrenees-SF is the sharer-vector snoop filter of one quadrant home agent in a 128-core server
processor. The processor has 16 clusters of eight cores. For every line that the filter tracks it
records which cores hold a copy, so the home agent snoops only those cores instead of broadcasting.
The block is built on ASAP7 at 900 MHz as eight identical slice partitions (``sf_slice``) under one
top level (``snoop_filter``), on the kit as the update after release 1.1 leaves it. Releases 1.0 and
1.1 were the 850 MHz grade, built on the kit as installed and brought to the update by an ECO. The pins, registers and their handshakes are in the interface
specification. This document explains how the block works and why it is built this way.

Operation
---------

A request carries a 40-bit line address, the 7-bit number of the requesting core and an opcode. An
address hash picks one of the eight slices, so every request for one line meets in one slice, and the
slice applies its requests in arrival order. Each slice holds 256 sets of 8 ways, so the block tracks
16,384 lines.

The address splits into a set index, ``addr[10:3]``, and a 29-bit tag, ``addr[39:11]``. The slice is
``addr[2:0]`` XORed with every 3-bit group of ``addr[39:3]`` (``addr[5:3]``, ``addr[8:6]`` and so on,
the last group being ``addr[39]`` alone). Because the slice number, set and tag give back ``addr[2:0]``,
the top rebuilds the full address of a result or an eviction from them. For example, line
``0x00_0000_0009`` has set 1, tag 0, and slice ``1 ^ 1 = 0``.

Every request gets exactly one result. It carries the hit flag, the sharers as they were before the
request, and an echo of the address, core and opcode. The table gives the state after each opcode.
``c`` is the requesting core's cluster and ``k`` its core within the cluster. A miss means that no
valid way of the set has the tag.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Opcode
     - Hit, fine form
     - Hit, coarse form
     - Miss
   * - LOOKUP
     - no change
     - no change
     - no change
   * - ADD
     - cluster ``c`` has a slot: core ``k`` set in it. Otherwise, with fewer than four clusters: ``c``
       joins the cluster vector with a new slot holding ``k``. With four clusters already: the entry
       turns coarse, ``c`` joins the vector, and the pool block is released.
     - ``c`` joins the cluster vector
     - a way is allocated (an invalid way first, else the pseudo-LRU victim, which is evicted). The
       entry holds ``c`` with one slot holding ``k``. It takes over a fine victim's pool block, or else
       the lowest free block. With no free block it starts coarse.
   * - REMOVE
     - core ``k`` cleared in ``c``'s slot (the slot stays, even when empty)
     - no change
     - no change
   * - REMOVE_LAST
     - ``c`` leaves the cluster vector and its slot is cleared. With no cluster left the entry is freed
       and its block released.
     - ``c`` leaves the cluster vector. With no cluster left the entry is freed.
     - no change
   * - CLAIM
     - the entry holds only the claiming core: vector ``c``, one slot holding ``k``, same block
     - the entry holds only ``c`` in fine form, in the lowest free block. With no free block it stays
       coarse with vector ``c``.
     - allocated exactly as ADD
   * - FLUSH
     - entry freed, block released
     - entry freed
     - no change
   * - 6, 7
     - as LOOKUP
     - as LOOKUP
     - as LOOKUP

An ADD by a core that is already listed changes nothing, and its result lists the core. A REMOVE of a
core, or a REMOVE_LAST of a cluster, that the entry does not list changes nothing. REMOVE,
REMOVE_LAST and FLUSH on a miss change nothing and report a miss with no sharers, unless the line has
a pending eviction (see below). Reserved opcodes are counted by the top.

Victim choice takes the lowest-numbered invalid way of the set. With every way valid it takes the tree
pseudo-LRU victim. The tree has seven bits a set. Bit 0 is the root and picks between ways 0-3 and
4-7, bits 1 and 2 pick a pair within ways 0-3 and 4-7, and bits 3 to 6 pick a way within the pairs
0-1, 2-3, 4-5 and 6-7. A bit of 0 points to the lower half. The victim is found by following the bits
from the root. A request that touches a way sets the bits on that way's path to point away from it.
Only a request that gives a core a copy touches: an ADD or CLAIM hit touches the hit way (ADD by a
listed core included), and every allocation touches the new way. LOOKUP, REMOVE, REMOVE_LAST, FLUSH
and the reserved opcodes touch nothing, hit or miss, so the victim choice follows the cores' use of
lines, and probes and drops do not keep a line from being chosen as victim. A LOOKUP therefore changes
no state of the slice, the pseudo-LRU included. This is the rule of revision 0x02 (interface
specification, section Registers). Blocks that read revision 0x01 in ``ID`` (releases 1.0 to 2.0 and
the base layout of release 2.1) touch on every hit that leaves the entry allocated, whatever its
opcode, and on every allocation, while a miss that allocates nothing and a freeing request touch
nothing. The initialization sweep clears every tree, so the first victim of a full set is way 0.

ADD, REMOVE_LAST, CLAIM and FLUSH write the tag and vector words of their hit or allocated way, even
when the way's contents do not change. A freed way is written as all zeros. LOOKUP, REMOVE, reserved
opcodes and every miss that allocates nothing write neither array. A pool block is written whenever a
request uses a fine entry's block (a fine hit of ADD, REMOVE, REMOVE_LAST or CLAIM, and every fine
allocation), and a coarse CLAIM writes its new block. A parity-injection bit affects exactly these
writes. A new slot takes the lowest invalid slot of the block, and CLAIM and allocation use slot 0.

CLAIM keeps the claiming core in the entry because the core still holds the line afterwards. If CLAIM
freed the entry, a later ADD from another cluster would allocate an entry without the claimer, and a
second CLAIM would then leave the first claimer's copy stale.

The filter never reports fewer sharers than hold a line. Three rules keep that true at the edges.

- An evicted line stays visible until its back-invalidation has been taken on ``binv_``. The slice
  keeps each eviction record (set, tag and sharers) until the top reports that handshake, and compares
  every request against the records. A request of any opcode that matches one or more records is
  answered with hit set, in coarse form, with the cluster vector of the entry (if the tag hits) ORed
  with those of all matching records. The request then changes the entry as the table says. The top
  reports the handshake to the slice within four cycles, so a request can still match a record for up
  to four cycles after it. From the handshake on, the receiver of ``binv_`` owns the line, as the
  interface specification states.
- After reset, tracking is off. Every result then reports all 128 cores with hit set, until software
  sets ``CTRL.TRACK_EN``. The setting overrides only the reported hit and mask. Slices apply every
  opcode while tracking is off, so lines cached between a reset and the register write are tracked.
- A parity error anywhere in a slice's tag, vector or pool data makes that slice report all 128 cores
  with hit set, for the request that saw the error and every later request, until the next reset.
  Eviction records made from then on (the one made by the request that saw the error included) report
  all cores too, while records made before keep their sharers. The slice goes on applying every request to its arrays, free map and pseudo-LRU as usual.
  The error is counted and flagged per slice. A flipped tag
  bit would otherwise turn a hit into a miss with no sharers, and a flipped vector bit could drop a
  whole cluster.

Sharer store
------------

The sharers of a line are held in two levels. The vector entry of a way has a 16-bit cluster vector,
a coarse flag and a 9-bit pointer to a block of the slice's pool. A pool block has four slots, each a
valid bit, a 4-bit cluster ID and the 8-bit sub-vector of that cluster's cores.

In fine form the cluster vector lists exactly the clusters that have a valid slot, and the sharers are
the cores named in the slots. In coarse form the pointer is unused, and the sharers are all eight cores
of every cluster in the vector. A line held in more than four clusters goes coarse, and a coarse entry
stays coarse until it is freed (or claimed). With 512 blocks for 2,048 ways, a slice runs out of blocks
when more than a quarter of its ways hold fine entries, and new entries then start coarse.

REMOVE_LAST exists so that the cluster vector can be updated without the pool block. The vector is
written one cycle after it is read, before the pool block has been read, so the vector can change only
on what the request itself says. The home agent knows from its cluster caches when the last copy in a
cluster goes.

Each new line that evicts a fine victim takes over the victim's pool block, so the free map changes at
most once per request. Free and used blocks always add up to 512, and ``POOL_FREE`` shows the free count
of each slice.

Model checking
--------------

Coherence tracking is the block's main job, so the protocol was model-checked before the slice RTL
was written, with two Murphi models run by ``make model``. model/README.rst gives their sizes, run
times and what they leave out.

The message model (model/sf_protocol.m) has the home agent, one slice with one set of one way, and
two clusters of two cores, with one slot a block so that a second cluster turns an entry coarse. It
checks that every result and every state names at least the cores that hold a line, that one line's
results come in request order, and that nothing deadlocks. It found that CLAIM must keep the claimer
(R14), that the ``binv_`` receiver must own the line after the transfer (R15) and invalidate a core
whose own fill is still in flight, that REMOVE_LAST is safe only when no other core of the cluster is
being given the line, and that results in flight at a reset of ``rst_n`` must not come out after it.
The last three became rules for the home agent in the interface specification.

The pipeline model (model/sf_pipeline.m) steps the slice one cycle at a time with its tag, vector and
pool tables, free map, PLRU, reservations and the credit-limited links. It checks that no eviction
record or result is dropped, that free and used blocks add up, that the free map changes at most once
a request, and the sharer rule. It settled three points of this document. The free-block candidate
must be read by S1 in its own cycle, because a copy taken at issue gives one block to two entries. A
record must stay in the pending compare until its handshake is reported, wherever it is on the way.
The slice applies its requests strictly in order, so nothing passes a request that waits for an
eviction entry.

Each case that a model showed failing under a weaker rule is a directed case in the testbench.

Memories
--------

Each slice has eight single-port SRAMs, behind the wrappers ``sf_sram_256x64`` and ``sf_sram_256x128``
around the kit's ``fakeram_256x64`` and ``fakeram_256x128``. These macros have no write mask, so a write
carries the word that was read with one way replaced. Their views are typical-only, so every figure
that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Array
     - Macros
     - One word
   * - Tag
     - 4 x 256x64
     - Two ways. Way ``w`` is in macro ``w/2``, bits ``32*(w%2)`` up: tag in 28:0, state in 30:29
       (01 valid, 00 invalid), parity in 31.
   * - Vector
     - 2 x 256x128
     - Four ways. Way ``w`` is in macro ``w/4``, bits ``32*(w%4)`` up: cluster vector in 15:0, coarse in
       16, pointer in 25:17, parity in 26, bits 31:27 zero.
   * - Pool
     - 2 x 256x64
     - One block. Block ``b`` is at address ``b[7:0]`` of macro ``b[8]``. Slot ``i`` in bits ``13*i``
       up (cores in 7:0, cluster in 11:8, valid in 12), parity in 52, bits 63:53 zero.

Parity is even over the way's (or block's) used bits, except for the rewrites that keep an error,
which the interface specification lists in section Registers. Every tag way and vector entry of a set is
checked when it is read. A pool block is checked only when its contents are used, which is on a fine
hit and on a fine victim. The block has 64 macros in all.

Slice pipeline
--------------

A slice accepts one request every two cycles, because each single-port array needs one read and one
write per request. The tag and vector macros read on even edges and write on odd edges. The pool
macros read on odd edges and write on even edges. A phase flop, which toggles every cycle from reset,
names the edges.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Stage
     - Ends with
     - Work
   * - S0 issue
     - tag and vector read edge
     - Input FIFO head to the issue register and its set index to the macros. A result-queue entry is
       reserved, and for ADD and CLAIM an eviction-queue entry too.
   * - S1 lookup
     - tag and vector write edge, pool read edge
     - Parity check, way compare, hit-way select, victim choice, new cluster vector, write data, pool
       address, PLRU touch and free-map change decided.
   * - S2 pool
     - pool write edge
     - Pool block update, pending-eviction compare. Result and eviction record assembled and
       registered. PLRU and free map written.
   * - S3 queue
     -
     - Result queue and eviction queue.

S1 is the one-cycle set-conflict loop of the requirements. It starts at the macros' read data
(registered inside the SRAM) and ends at the tag and vector write pins. Because the write lands before
the next read of the same slice, the next request always reads fresh data and no bypass is needed for
the arrays. S1 decides the PLRU touch and the free-map change, and both are written at the end of S2.
The next request reads its PLRU row in S0, which is the same cycle, so a request of the same set takes
the new row through a bypass. The lowest free block is kept registered, together with the next lowest
after it, so S1 only uses it and a block taken by one request is never offered to the next. The
pending-eviction compare is made in S2 against the records in the eviction queue, where every record
of an earlier request already stands.

S1 and S2 are tied to SRAM edges and cannot stall. S0 therefore issues only when a result-queue entry
is free and, for an ADD or CLAIM, an eviction-queue entry too. Reservations count from issue. A result
entry is freed when the slice pushes it to its landing buffer in the hub. An eviction entry is freed at
the end of S2 when the request evicts nothing, and otherwise when the top reports the
back-invalidation handshake of its record. The result queue has ``RESULT_DEPTH`` entries (12 as built;
4 to 12 accepted) and the eviction queue 4.

The eviction queue keeps up with one evicting request every two cycles. A record goes onto the link in
the cycle it is pushed when no older record waits and a landing credit is free, and it stays in the
queue and in the pending compare until its handshake is reported. An entry that the report frees can
be reserved by an issue in the same cycle. Without contention at ``binv_``, an entry can therefore be
reserved again eight cycles after its last reservation. The records travel on credits for the slice's
two eviction landing entries in the hub. A returned credit is spent in the cycle it arrives, so a
credit can be spent again four cycles after its last use. At one evicting request every two cycles a
slice then needs four entries and two credits, which are the sizes built. The cycle model's check
(``python3 model/sf_cycle_model.py --check``) feeds one slice with evicting requests only and gets
0.500 requests a cycle.

After reset a slice writes every set of its tag and vector arrays to invalid, one set a cycle for 256
cycles (no reads are needed, so both slots serve writes), clears the free map and the PLRU trees, and
only then reports that it is ready. ``POOL_FREE`` reads 512 from the reset on.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Work
   * - ``sf_ingress`` (x4)
     - Port skid register with registered ``ready``, slice hash, reserved-opcode count.
   * - ``sf_dispatch`` (x4)
     - 16-entry dispatch buffer. For each slice it offers its oldest entry for that slice.
   * - ``sf_allocator``
     - Separable allocator with two grant and accept rounds a cycle. Each slice with an input credit
       grants one requesting port (round robin), and each port accepts its oldest granted entry. The
       second round matches the ports and slices that the first left over. At most one issue per port
       and per slice a cycle.
   * - landing buffers
     - 4 result entries and 2 eviction entries per slice, filled on credits.
   * - ``sf_merge`` (x4)
     - Per result port, one slice a cycle among the landing heads for that port (round robin), and a
       2-entry output skid behind the registered ``ready``. Applies the tracking override.
   * - ``sf_expand`` (x5)
     - Sharers to the 128-bit mask, one for each result port and one for back-invalidation.
   * - ``sf_binv``
     - Round robin over the eight eviction landing buffers. Rebuilds the address, and reports each
       completed handshake to its slice.
   * - ``sf_regs``, ``sf_reg_port``
     - Registers and counters on ``clk``. Four-phase port on ``cfg_clk``, crossing by synchronizers on
       request and acknowledge with the data held stable.

Slices push results and eviction records on credits into the landing buffers, so the merge and
back-invalidation arbiters decide locally and no grant crosses the links. Every signal between a slice
and the top is registered at both ends, with one cycle of wire between them.

Latency and throughput
----------------------

Without contention a request reaches its result port in at most 14 cycles, counted from the edge of
the request transfer to the edge of the result transfer with ``rspN_ready`` high. The table is the
count as built. The testbench measures it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Where
   * - 1
     - ingress register, slice hash
   * - 2
     - dispatch entry and its registered offer to the allocator
   * - 3
     - allocation registered, payload selected
   * - 4
     - slice link register in the hub
   * - 5
     - slice input register
   * - 6 to 7
     - S0, waiting up to one cycle for the read slot
   * - 8, 9
     - S1, S2
   * - 10
     - result queue
   * - 11
     - slice output register
   * - 12
     - hub landing head register
   * - 13
     - expanded result in the port register

The plan had 12 cycles. Two allocator rounds and the selection of the granted entry's payload did not
fit one cycle at 1.176 ns, the period of the 850 MHz grade (450 ps short in synthesis), so the
allocation is registered and the payload goes onto the link a cycle later. That leaves one cycle of the 14 allowed.

We sized the buffers with a cycle model of the flow control (model/sf_cycle_model.py), which has
every link register, credit and reservation of this document and draws slices uniformly. The plan's
sizes (one allocator round, 12-entry dispatch buffers, 3 result landing entries) gave only 3.31 to
3.35 requests per cycle. Input credits come back in five cycles at best, so a slice's 4-entry input FIFO
holds only one or two waiting requests, and one allocator round leaves slices idle that a second round
would fill. The ports' dispatch buffers then fill with entries for busy slices and the ports stop.

.. list-table:: Requests per cycle in the cycle model (``python3 model/sf_cycle_model.py --table``, 20,000 cycles, seed 1)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Structure
     - depth 4
     - depth 4, 25% evict
     - depth 8, 25% evict
   * - one round, 12 dispatch, 3 landing
     - 3.321
     - 3.313
     - 3.353
   * - two rounds, 16 dispatch, 4 landing (built)
     - 3.591
     - 3.572
     - 3.578

The block is built with the second row's sizes. More input credits (6 or 8) gained nothing further
once the second round was in.

The sustained workload is four saturated ports, addresses spread evenly over a footprint of 8,192
lines (half the capacity), and a mix of 40% LOOKUP, 30% ADD, 15% REMOVE, 10% REMOVE_LAST and 5% CLAIM.
The block must sustain 3.5 requests per cycle on it, at every result-queue depth from 4 to 12. The
testbench draws the 8,192 distinct line addresses at random from a fixed seed, keeps at most one
request per line in flight (as a home agent serializes by address), runs 1,500 cycles of warm-up and
counts the requests taken in the next 8,000 cycles. The
back-invalidation port takes one eviction a cycle, so a stream in which more than about 29% of the
requests evict runs slower.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.111 ns (900 MHz)
     - filter, register file, slices. A quarter of the memory controllers' 3,600 MHz DRAM clock at
       DDR5-7200.
   * - ``cfg_clk``
     - 10 ns (100 MHz)
     - register port only, asynchronous to ``clk``
   * - shift mode
     - 10 ns on both
     - scan shift at 100 MHz

The grade sets the period: the filter stays synchronous with the memory controllers, so ``clk`` runs
at a quarter of their DRAM clock. At DDR5-7200 the DRAM clock is 3,600 MHz and ``clk`` 900 MHz, a
period of 1,111 ps, which the designs' files, the constraints and the link budget below follow. The
850 MHz grade of releases 1.0 and 1.1 served DDR5-6800 at 1,176 ps. Everything else, ``cfg_clk``,
the scan shift rate, the uncertainty and the port budgets, is the same in both grades.

There are two modes, ``func`` and ``shift``. Each clock domain has its own reset input, ``rst_n`` and
``cfg_rst_n``, released through a two-flop synchronizer. Flops use synchronous reset, because ASAP7
has no scan flop with an asynchronous reset. The asynchronous assertion that the interface needs is
made at the pins: every ``ready`` and ``valid`` output is ANDed with the reset pin and the synchronized
reset, so no port completes a transfer from the first edge at which the reset is low. This gate is a
written timing exception.

- ``rst_n`` alone resets the filter and the register file. The request ports stay not ready until
  every slice has finished its initialization, and tracking is off until software sets it.
- ``cfg_rst_n`` alone resets the port side of the register interface. The ``clk``-side handshake and
  read-data flops are reset from ``cfg_rst_n`` synchronized into ``clk``, not from ``rst_n``. The
  handshake therefore survives a reset of ``rst_n`` alone. An access that reaches the ``clk`` side
  during it is refused, as the interface specification states in section Resets, and an acknowledge
  already on its way delivers intact data.

Large flop arrays (PLRU rows, dispatch, landing and queue entries) are clock-gated through the
``sf_clock_gate`` wrapper around the kit's integrated clock gate, whose test enable is ``scan_en``.

Scan chains hold at most 450 flops. The chain count of each level is set from its synthesized flop
count with 15% margin, and the scan ports are fixed before pins are placed, because pins stay where
the slot of release 1.1 has them. Slice chains come out to top-level scan ports. No chain ends on a
synchronizer's first stage. Each chain is stitched by place, and once the clock tree is built its
interior is ordered again by the tree, leaf by leaf, so that the two flops of a hop share as much of
their clock path as the chain allows; its first and last flop, its ports and its clock stay. Chain 0
of the top is the ``cfg_clk`` chain.

Floorplan
---------

The slice is laid out from its data flow. Ways 0 to 3 live in tag macros T0 and T1 and vector macro
V0, ways 4 to 7 in T2, T3 and V1. T0, T1 and the pool macro P0 stand in a column on the west edge,
mirrored so that their pins face east, and T2, T3 and P1 in a column on the east edge facing west.
V0 and V1 stand back to back in the middle, V0 facing west and V1 facing east. The west logic band
between the west column and V0 then holds the compare and merge of ways 0 to 3, the east band those
of ways 4 to 7, and only the final two-way select crosses below the vector pair, where the PLRU, free
map and queues sit. The pools sit at the south end of the columns, next to the result queue, and every
slice pin is on the south edge, which faces the hub. The pins are on M5, 0.6 um long and at least four
tracks (0.192 um) apart, so that the top's wires can land on them from M6 at staggered heights.

Each column stacks three 42 um macros, so the slice is at least 126 um tall. The outline was set from
the first synthesis at 53% utilization, counting cells and macros: 2,822 um2 of cells (with taps) and
7,022 um2 of macros give 18,575 um2. The height is the three macros with two 0.192 um gaps and a 2 um
band of rows above the columns, 128.38 um, rounded up to 476 rows of 0.27 um (128.52 um). The width
is the area over that height rounded up to whole sites of 0.054 um, 2,677 sites or 144.558 um, so the
die is 144.558 x 128.52 um (18,578.6 um2). The band of rows lets the grid's straps reach the columns'
tops. Each macro has a 1.0 um hard halo with rows cut (0.54 um above and below), and a 5 um soft
channel in front of its pin edge, where the hold buffers of its inputs go (the macros need about 50 ps of hold at every corner).

The top is a strip of 165.024 x 1,173.42 um between the mesh column and the memory-controller column.
From north to south it holds a 15 um register band under the register pins, slices 0 to 3, a 70 um
hub band for the top's logic, then slices 4 to 7 mirrored top to bottom, so that every slice's pin edge
faces the hub. The slices are 10 um apart (at most 12 um allowed), and these channels carry only the
top's repeaters, the links and power. The home-agent pins, ``clk`` and ``rst_n`` sit on the west edge
of the hub, the ``binv_`` pins on its east edge, and the register pins, ``cfg_clk``, ``cfg_rst_n`` and
``scan_en`` on the north edge. Each slice's scan pins stand on the west edge beside the half of that
slice which holds its pins, since in functional mode they are held to the home-agent budget; the
top's own scan pins are divided between the two short edges. The
heights add up as 15 um of register band, eight slices of 128.52 um (1,028.16 um), the 70 um hub and
six channels of 10 um between neighbouring slices, 1,173.16 um in all. The floorplan rounds the height
up to whole rows of 0.27 um, 4,346 rows or 1,173.42 um, and the 165 um width up to whole sites of
0.054 um, 3,056 sites or 165.024 um, so the die is 193,642 um2. The slices abut the register band and
the hub.

The top has 41,469 synthesized cells against the plan's 24,500, so the hub band is packed after
placement and cells stand beside slices 3 and 4. The top routed clean with the hub band at 70 um.

Release 2.0 keeps the slot of release 1.1: the same outlines, and every pin of both levels on the
same layer and rectangle. The pin placer still gives the sides and order, and the floorplan then
moves each pin to its place in designs/LEVEL_pins.csv, which flow/slot_pins.py wrote from release
1.1's final layouts. Without the xp33 drives the slice's netlist is a little larger, and 53% would
have made it 144.882 um wide and 18,620 um2, over the goal of 18,600 um2, so the slice keeps the
width of 144.558 um (``SLOT_WIDTH``) and is filled to 53.1%.

Spare cells
-----------

From release 2.1 both levels carry spare cells, so that a fault found after the base layers are
fixed can be mended in metal. They are placed and fixed in a stage of their own, after the scan flops
are swapped in and before global placement, and stand in groups. A slice group holds 14 cells, all
LVT and none of a banned drive: INVx1, INVx3, BUFx2, BUFx4f, NAND2xp5, NOR2xp67, AOI21xp5, OAI22xp5,
XOR2xp5, AO22x1 (a 2:1 mux), HB1xp67 (a hold buffer), SDFHx1 (a scan flop), and the group's own
TIEHIx1 and TIELOx1. OAI22 and AOI21 are the most used complex gates of both netlists. A top group
leaves out INVx3 and BUFx4f, 12 cells.

Every input of a group's gates is tied to the group's TIELO and every output is left open, and these
cells are dont_touch, so repair never sizes, moves or removes them. The spare flop is clocked on
``clk`` and joins a scan chain when the chains are stitched, with D tied low, so an ECO that uses it
adds no clock sink. It is not dont_touch, because a dont_touch flop stops the tree builder, and the
spare check (``make spares-check``) holds its master and place instead, with every other spare's,
on the placed and the final layout of both levels.

The count follows from the floorplan and one rule: every standard cell of the function must have a
whole group (all of its cells) within 30 um. flow/spare_plan.py samples every row site of the level,
and places groups by two covers of those sites, keeping the one that needs fewer groups. In the
greedy cover each new group stands where it covers most of the sites still open; in the sweep each
new group covers the lowest open site and stands as high as it can. A group is one run of cells in
one row, about 5 um long, so a site must lie within about 27 um of the group's centre. The slice's
rows between and around its eight macros take 14 groups (196 cells, 1.0% of its placed cells), about
36 um apart. The top's rows are the strips beside the slices, the channels, the hub and the register
band, and the strips, 10 um wide and 1,173 um long on both sides, need a group every 55 um or so.
The top takes 78 groups (936 cells, 1.4%). The longest chains then hold 383 flops in a slice (382 in
one of its 13 chains) and 403 at the top, as ``make scan-compare`` traces them.

The ``ID`` register's low byte is the revision field, 0x02 in the RTL. Each bit comes from its own
tie cell through the wrapper ``sf_tie_cell``, which synthesis keeps like the clock gates, so the read
mux is built with the bit as an input and is not folded. The placement stage fixes each of the eight
ties where global placement put it and places a tie of the other polarity beside it, unconnected, so
that a metal change moves a bit from one to the other. The timer holds each bit constant, so a read
path that a bit blocks in the base is untimed there. ``make revision-timing`` times a scratch copy with
every bit moved, and gives the slack of each path through the eight read mux gates.

Power grid
----------

The slice's supply pins are its M5 straps, 0.12 um wide at a 2.976 um pitch, which also reach the
SRAMs' M4 stripes. Cells take their supply from M1 and M2 rails. The top's grid is an M8 and M9 mesh
of 1.6 um straps at a 20 um pitch, dropped through M5 to M8 vias onto the slices' straps, with M1 and
M2 rails and M5 straps of its own where the top's cells stand. Each M5 to M8 stack is one column of
six cuts at a 78 nm pitch, which keeps its M6 pads under the 0.64 um width limit and its V6 cuts
45 nm apart. The slice's first row is left empty, because the rail on the die's south edge gets no
vias to the straps. The requirement's 3% static drop per rail is shared out between the levels, because the two drops
add. At 850 MHz the share was 1% inside the slice and 2% in the top, and the top drew 1.93%. Clocked
power grows with the clock, so the 900 MHz grade gives the top 2.5% and the slice 0.5% (the slice
drew 0.17%). For that analysis each SRAM draws the power of its Liberty view at the workload's
activity plus an estimate, scaled with the clock from 1.2 and 2.0 mW at 850 MHz to 1.271 mW for
each 256x64 macro and 2.118 mW for each 256x128 macro, which the sign-off adds on top.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget at the slow corner with 5% derates
   * - S1 loop
     - SRAM clock to output (218 ps typical, 240 ps with the derate and slow wires), 29-bit compare,
       one-hot select of 8 x 32 bits, vector update, write-data merge, 50 ps SRAM setup, within
       1,111 ps less 35 ps uncertainty. About 740 ps are left for logic and wire.
   * - Slice link, hub side
     - Hub register clock to output (85 ps) and up to 600 um of M7 in six repeated stages (315 ps),
       about 400 ps. The hub side gets 800 ps because its repeaters sit in 10 um channels and a link
       can cross three slices.
   * - Slice link, slice side
     - The remaining 276 ps of the 1,076 ps, for the slice's own pin-to-register wire and setup (about
       75 ps estimated; 341 ps of 1,141 ps at 850 MHz). The slice's port budgets are therefore 800 ps input and output delay, with a
       minimum input delay of 25 ps (the hub register's clock to output at the fast corner).
   * - Top ports
     - 530 ps outside delay on ``req*`` and ``rsp*``, 590 ps on ``binv_*``, 4 ns on ``reg_*`` against
       ``cfg_clk``, and 4 ns on every port in shift mode, counted from the mean clock arrival at the
       port registers. Every port is registered right behind its pin.

The kit update bans the xp33 drive of cells that come in a larger drive and raises M1 to M4
capacitance by 10%. The 900 MHz grade is built on the updated kit from synthesis on, so no banned
cell is ever chosen and every estimate and extraction carries the new capacitance. Setup repair may
choose SLVT cells on the paths that need it (at most 28% of cells), and the flow and both sign-off
configurations read the SLVT views at every corner.

Size
----

The requirement estimates 28,000 cells a slice, 16,000 at the top and about 240,000 placed cells in
all. The planned sizes of the sign-off limits follow the first synthesis at ``RESULT_DEPTH`` 12, the
top of its accepted range and so the setting nearest the slice estimate: 17,000 cells a slice and
42,000 at the top. The table counts the signed-off layouts of release 2.0 (commit 390cfac) and of
release 2.2 (the sign-off run of its layouts, run record Release 2.2), with ``make hold-buffers``.
Placed cells are the standard cells of the final layout without taps and fillers, spares included in
2.2.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 12 12 12 12

   * - Level
     - Estimate
     - Synthesized, 2.2
     - Placed, 2.0
     - Placed, 2.2
     - Hold buffers, 2.2
     - Taps
   * - Slice
     - 28,000
     - 16,503
     - 19,165
     - 19,172
     - 283
     - 2,230
   * - Top, without the slices
     - 16,000
     - 41,233
     - 67,662
     - 68,749
     - 2,300
     - 17,933
   * - Whole block
     - about 240,000
     - 173,257
     - 220,982
     - 222,125
     - 4,564
     - 35,773

The slice synthesizes to fewer cells than estimated because its state lives in the eight SRAMs and
its logic is the compare, merge and queue control around them. The top synthesizes to more than
estimated because the dispatch, landing and merge buffers that four requests a cycle need hold about
13,000 flops. Layout adds the clock trees, the repeaters of the links along the 1.17 mm strip, the
repair buffers and the hold buffers.

In release 1.0 most hold-buffer cells ended at the scan input of a flop (3,075 of a slice's 4,006,
9,795 of the top's 17,016), because the stitch ordered each chain by place before the clock tree
existed and the derates took 5% early and 5% late of the clock path that two neighbours in a chain
did not share. Release 1.1 orders each chain's interior by the tree once it is built, before hold
repair, and lets hold repair pad only the ends that miss its margin (run record Release 1.1, section
Hold buffers by class). Release 2.0 also keeps the hold-buffer masters for hold repair alone, where
release 1.1 had 654 of them in a slice and 5,551 at the top as repeaters of setup, slew and port
repair. The block then has 5,081 hold-buffer cells, within the bound of 24,500, and 220,982 placed
cells, under the estimate of 240,000.

RTL freeze
----------

The RTL of releases 1.0 and 1.1 was frozen at commit 40e2f62. The routed runs of both levels called
for no further RTL change, because the slice and the top met timing with that RTL, and coverage of
the bench was 100% of lines and branches in the slice and 100% of lines and 99.6% of branches at the
top. From the freeze on, a change to the RTL needs a reason from a report, a review finding or a
failing test, and its commit and the run record under runs/ name that reason.

The 900 MHz grade of release 2.0 may change the RTL only where a placed or routed report of a
900 MHz layout shows a path that the layout cannot close. None did: at the first placement the
worst register path of the top had about 100 ps on ideal clocks, the worst paths at the clock tree
stage were scan port paths that routing mended, and both first routed layouts met timing (run
record Release 2.0, section Levers). The RTL freeze of release 2.0 is therefore the same commit,
40e2f62, declared after the first full pass at 900 MHz; the credit-to-dispatch loop stays one
cycle, and latency stays 13 cycles.

Release 2.1 changed the RTL once, at commit 52dd634, so that the ``ID`` register's low byte comes
from eight tie cells through ``sf_tie_cell`` (section Spare cells) and a metal ECO can change the
revision. The value read stayed 0x5346_0001, and the locked testbench passed that base unchanged.
This was the RTL freeze of release 2.1. Its functional change was a patch in eco/ that left ``rtl/``
as frozen.

Release 2.2 changes the RTL at commit dba8186, which is its RTL freeze. Two runs of the locked
testbench, slice_rate and opcode_backlog, failed on the RTL of release 2.1, and the commit mends the
two faults that they measure. Both faults are present in every earlier release.

- A slice took ADDs and CLAIMs that evict at only 0.375 requests a cycle, because an eviction entry
  was held ten cycles from one reservation to the next and a landing credit five, against four
  entries and two credits. The entry loop now saves a cycle at the push and one at the freed entry,
  and the credit loop one at the returned credit (section Slice pipeline). slice_rate measures 0.500
  requests a cycle with 2,400 back-invalidations, and the cycle model gives 0.375 with the old loops.
- ``OPCODE_ERRORS`` counted a reserved opcode when the request left the port's head register, so a
  backed-up port held up to two that were taken but not yet counted. The count now comes from a flop
  beside the port's input registers in ``sf_ingress``, set at the transfer on ``reqN_``.
  opcode_backlog counts 180 reserved opcodes before a clear and 220 after it.

The same commit takes the change of the metal-only ECO of release 2.1 into the RTL. ``s2_touch`` in
``sf_lookup`` is set only for ADD and CLAIM, and ``BLOCK_ID`` in ``sf_pkg`` reads 0x5346_0002, so the
RTL has the pseudo-LRU rule and the revision of release 2.1 as handed off. The reference model and
the pipeline model follow the same rule, and the locked testbench passes both levels. Release 2.2 is
built from synthesis on and signed off as a base, without a metal ECO.

Metal-only ECO of release 2.1
-----------------------------

Release 2.2 has this change in its RTL (section RTL freeze), so it has no metal ECO. The ECO below
is that of release 2.1. Its patches, scripts and sign-off configurations stand in the tree and run at
commit ccc1013 (tag ``release-2.1``), where ``make eco`` and ``make signoff`` build and sign it off.

Release 2.1 changed the function by a metal-only ECO on the routed base of both levels. In the
changed block the slice's PLRU is touched only by a request that gives a core a copy, the rule of
section Operation, and the top's revision field reads 0x02 so that software can tell it apart.
eco/rtl.patch holds the RTL change, eco/bench.patch the testbench's and eco/pipeline.patch the
pipeline model's, and at that commit make applies them to a copy in build/eco.

The gate-level change is written by hand from the RTL difference, in eco/sf_slice.tcl and
eco/snoop_filter.tcl, on the registers that the RTL names, with spare cells, the revision ties and
metal alone:

- Slice: the ``s2_touch`` register's D becomes the old touch term AND ``op_allocates``, as a NOR2 of
  the term inverted and the ``op_allocates`` register's QN, both gates from the spare group nearest
  the register.
- Top: revision bits 0 and 1 move to the ties beside them. In the base of release 2.1, bit 0 holds
  the read mux gate that it drives, so CTRL bit 0's path into that gate is untimed and placement left
  it long. With the bit moved it misses setup by 66.0 ps at SS (``make revision-timing``), so the
  gate's input is fed from a spare inverter on the register's QN, which gives it +535.1 ps (``make
  eco-paths``).
- The slice's new NOR2 leaves the touch register's D path at +110.5 ps of setup and +70.5 ps of hold,
  against +178.5 and +85.0 ps in the base of release 2.1 (``make eco-paths``).

flow/eco_route.tcl reads the base's final DEF, makes the edits, holds every other net as special wires
built from its own shapes, and routes only the nets whose connections changed. Their new wiring is
spliced into a copy of the base's DEF, which is the ECO's final layout, so every other net, the clock
trunks included, keeps its wiring byte for byte. flow/route_report.py compares every net of the two
layouts, and fails if a net outside the edits changed, if the router left a violation, or if a
changed net misses a pin. The top's ECO reads the changed slice's views and merges its GDS. Each
level's ECO is signed off by its own configuration, with the level's limits and a frozen table that
keeps the base layers (every cell in its place, fill too), the ports, the pins and their order, the
outline and the clock tree.

Kit-update ECO
--------------

The kit update is derived from the installed kit by ``make kit-update``. Releases 2.0 to 2.2 build
on it from synthesis on, so they have no kit-update ECO. The ECO below is that of releases 1.0 and
1.1, whose scripts and configurations stand at the tag ``release-1.1``. The update bans 12 xp33 cells that
also come in a larger drive (AOI21, AOI22, AOI31, INV, NAND2, NAND3, NOR2, NOR3, O2A1O1I,
OAI21, OAI22 and OAI31), in each of the three Vt flavors, and scales the coupling and fringe
capacitance of M1 to M4 in the extraction rules, and the M1 to M4 layer values of placement
estimates, by 1.1. The other xp33 cells (AOI32xp33, for example) come in no larger drive and stay
allowed. The update's LEFs and Liberty leave the banned cells out.

At those tags, the ECO (``make eco``) is a script on each level's signed-off database, written to a
build folder of its own, so the signed-off layout stays as it is and make can rebuild it. The slice goes first,
and the top's ECO reads the views of the ECO'd slice and merges its GDS. Each level's ECO does the
following:

- every banned instance takes the next larger drive of its function, with the same pins (NAND2xp33
  becomes NAND2xp5 in place, NAND3xp33 becomes NAND3x1, which is 0.324 um wider);
- the fill is removed, and only changed cells are legalized, with every other cell locked, so no
  unchanged cell moves;
- the new capacitance is read from the signed-off wires, extracted by OpenROAD's own extractor with
  the updated rules as the sign-off extracts them, and only what it breaks is repaired (slew,
  capacitance and fanout, then setup to +28 ps and hold to +7 ps, the release's +25 and +5 ps with
  a guard), with setup repair limited to the cells of failing paths and hold repair to the ends
  that miss;
- the nets of every changed cell lose their wires and are routed again; a marker that the router
  leaves at a pin moves the changed cell next to it one site aside, and that net is routed once
  more;
- the rows are filled again and the layout is extracted again; where a margin is still missed,
  another round repairs on the new parasitics, at most three rounds in all;
- the final timing of each mode and corner holds the release's margins, and the final views are
  written from the last extraction.

Outline, pins, macros and the clock tree do not change. The banned instances may change in any
way; every other changed instance counts against the specification's limit of 5% of each level's
instances (fill left out). The ECO check (``make eco-check``) holds each ECO layout to that, to
no banned instance, and to unchanged outline, pins and macros. Each level's ECO is signed off by its
own configuration, with the level's limits, the updated kit and a frozen table that keeps the
ports, the logic structure, the clock tree, the pins and the outline of the signed-off database.
