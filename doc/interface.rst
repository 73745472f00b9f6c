Pyrenees-SF interface
=====================

The snoop filter sits beside one quadrant home agent. The home agent sends it one request per
transaction on four request ports and gets exactly one result for every request on the result port of
the same number. When the filter drops a line to make room, it sends the line and its sharers on the
back-invalidation port. Software reaches the configuration and error counters through a four-phase
register port on its own clock. Everything in this document is what a user of the block sees at its
pins, and it is meant to be complete enough to verify the block from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Pin
     - Direction
     - Function
   * - ``clk``
     - in
     - 900 MHz (1.111 ns) in releases 2.0 to 2.2, 850 MHz (1.176 ns) in releases 1.0 and 1.1. Every
       port but the register port is synchronous to its rising edge.
   * - ``rst_n``
     - in
     - Active low, asynchronous assertion. Resets the filter and the register file.
   * - ``cfg_clk``
     - in
     - 100 MHz, asynchronous to ``clk``. The register port is synchronous to it. It may stop while
       ``reg_req`` and ``reg_ack`` are low, since the filter does not need it.
   * - ``cfg_rst_n``
     - in
     - Active low, asynchronous assertion. Resets the port side of the register interface.

Both resets must be asserted together at power-up. Afterwards either may be asserted alone, at any
time, for at least three cycles of its clock. Release is synchronized inside the block. What each reset alone does is described under `Resets`_.

Request ports
-------------

There are four request ports, ``req0_`` to ``req3_``. A transfer takes place on a rising edge of
``clk`` at which both ``valid`` and ``ready`` are high. ``valid`` must not depend combinationally on
``ready``, and once raised it stays high with the payload stable until the transfer. A reset is the one
exception: the filter drops its ``valid`` outputs at once when ``rst_n`` falls, and an outside sender
may do the same. ``ready`` may rise and fall at any time, whether ``valid`` is high or not. The filter's
``ready`` comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - Dir
     - Meaning
   * - ``reqN_valid``
     - in
     - A request is offered.
   * - ``reqN_ready``
     - out
     - The filter can take a request on this port.
   * - ``reqN_addr[39:0]``
     - in
     - Line address.
   * - ``reqN_core[6:0]``
     - in
     - Requesting core: cluster in bits 6:3, core within the cluster in bits 2:0.
   * - ``reqN_op[2:0]``
     - in
     - Opcode, see below.

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 10 18 72

   * - Code
     - Name
     - Use by the home agent
   * - 0
     - LOOKUP
     - Query the sharers of a line. No state of the filter changes, the pseudo-LRU included.
   * - 1
     - ADD
     - The core has taken a copy of the line.
   * - 2
     - REMOVE
     - The core has dropped its copy. Other cores of its cluster may still hold the line.
   * - 3
     - REMOVE_LAST
     - The core has dropped its copy and no other core of its cluster holds the line.
   * - 4
     - CLAIM
     - The core takes the line exclusively. The result names every core to invalidate.
   * - 5
     - FLUSH
     - The line has left every cache.
   * - 6, 7
     - reserved
     - Answered as LOOKUP, and counted in ``OPCODE_ERRORS``.

The exact effect of each opcode in each state is in the specification, section Operation.

When an ADD or CLAIM misses in a set whose eight ways are all valid, the filter evicts the set's
pseudo-LRU victim. Only a request that gives a core a copy refreshes its line in the pseudo-LRU. An
ADD or CLAIM that hits refreshes the hit line, and every ADD or CLAIM that allocates refreshes the new
line. LOOKUP, REMOVE, REMOVE_LAST, FLUSH and the reserved opcodes change nothing in the pseudo-LRU,
hit or miss. A LOOKUP therefore changes no state of the filter at all. The victim choice then follows
the cores' use of lines, and probes and drops do not keep a line from being chosen as victim.

Blocks whose ``ID`` reads revision 0x01 (releases 1.0 to 2.0 and the base layout of release 2.1, see
`Registers`_) follow an earlier rule. There every hit that leaves the entry allocated refreshes the
hit line, whatever its opcode, and every allocation refreshes the new line. A LOOKUP, a REMOVE, a
REMOVE_LAST that leaves another cluster listed, or a reserved opcode that hits then also makes its
line the most recent of its set.
Software can tell the two rules apart by the revision field.

Result ports
------------

Each request is answered on the result port with the number of the request port that took it.
The handshake rules are those of the request ports, with the roles swapped. ``rspN_ready`` may be
held low for any time. Its effect on the other ports is under `Where requests meet`_.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - Dir
     - Meaning
   * - ``rspN_valid``
     - out
     - A result is offered.
   * - ``rspN_ready``
     - in
     - The home agent takes the result.
   * - ``rspN_mask[127:0]``
     - out
     - Cores that held the line before the request, bit ``8*cluster + core``.
   * - ``rspN_hit``
     - out
     - The filter tracked the line (an entry or a pending eviction matched).
   * - ``rspN_addr[39:0]``
     - out
     - Echo of the request's address.
   * - ``rspN_core[6:0]``
     - out
     - Echo of the request's core.
   * - ``rspN_op[2:0]``
     - out
     - Echo of the request's opcode.

The mask is never smaller than the set of cores that hold the line. It can be larger: an entry in
coarse form names every core of each cluster it lists, and a result that matches a pending eviction
is given in coarse form. While tracking is off (``CTRL.TRACK_EN`` is 0), and after a parity error in
the line's slice, every result has ``hit`` set and all 128 mask bits set.

Back-invalidation port
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - Dir
     - Meaning
   * - ``binv_valid``
     - out
     - A line has been evicted from the filter.
   * - ``binv_ready``
     - in
     - The receiver takes the back-invalidation.
   * - ``binv_addr[39:0]``
     - out
     - Address of the evicted line.
   * - ``binv_mask[127:0]``
     - out
     - Cores that may hold the line and must invalidate it.

Handshake rules are those of the result ports. The receiver of ``binv_`` owns the line from the
transfer on. It must not let a new request for that line reach the filter, nor grant the line to any
core, until every core in the mask has invalidated its copy. Until the transfer, the filter keeps the
eviction visible: a request for the line is answered with ``hit`` set and the evicted sharers included.
A request for the line that is already inside the filter when the transfer happens may be answered
either way, so the receiver must merge its own outstanding back-invalidations into such a result. For
the same reason a back-invalidation can name a core whose ADD or CLAIM for the line is still in flight.
The receiver must then invalidate that core after its grant completes, or withhold the grant and issue
the request again once the invalidations are done.

Taking a back-invalidation must never depend on the filter accepting a request or returning a result,
including one for the same line. A receiver that holds ``binv_ready`` low until some request is
answered can deadlock the filter: a slice issues an ADD or CLAIM only with a free eviction entry, so
one slice's requests wait behind its oldest back-invalidation.

One eviction leaves per cycle at most. Every ADD or CLAIM that misses in a full set evicts, so a
stream in which more than about 29% of requests evict cannot sustain 3.5 requests per cycle.

Register port
-------------

The register port is on ``cfg_clk``. Addresses are byte addresses of 32-bit registers.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - Dir
     - Meaning
   * - ``reg_req``
     - in
     - Access request, held high until ``reg_ack`` rises.
   * - ``reg_ack``
     - out
     - Access done, held high until ``reg_req`` falls.
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[15:0]``
     - in
     - Byte address.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high.
   * - ``reg_error``
     - out
     - The access failed, valid while ``reg_ack`` is high.

An access has four phases. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
raises ``reg_req`` on a later edge. The block performs the access in the ``clk`` domain and raises
``reg_ack`` with ``reg_rdata`` and ``reg_error``. The requester drops ``reg_req``, then the block
drops ``reg_ack``. A new access may start once ``reg_ack`` is low. The inputs must stay stable from
the rise of ``reg_req`` until ``reg_ack`` rises. An access takes three to five ``cfg_clk`` cycles
from the rise of ``reg_req`` to the rise of ``reg_ack``. A write returns read data 0. ``reg_ack``
never rises while ``reg_req`` is low.

A write clears a counter at one ``clk`` edge between the rise of ``reg_req`` and the rise of
``reg_ack``. An event of a request whose result was taken before ``reg_req`` rose is cleared, and one
of a request taken after ``reg_ack`` rose is counted. A change of
``TRACK_EN`` applies to results as they enter the result port stage, so results already there, at most
two for each port, keep the old setting.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x5346_0002 in release 2.1 as handed off and in release 2.2. Bits 31:8 read 0x5346_00, and
       bits 7:0 are the revision field (see below).
   * - 0x0004
     - ``CTRL``
     - RW
     - bit 0 ``TRACK_EN``, bit 1 ``INJECT_TAG``, bit 2 ``INJECT_VECTOR``, bit 3 ``INJECT_POOL``;
       other bits read 0. Resets to 0.
   * - 0x0008
     - ``STATUS``
     - RO
     - bit 0 ``INIT_DONE`` (every slice has finished initialization); bits 15:8 the parity flag of
       slices 7 to 0; other bits read 0.
   * - 0x000C
     - ``OPCODE_ERRORS``
     - RW
     - Reserved opcodes taken, saturating at 0xFFFF_FFFF. Any write clears it.
   * - 0x0010
     - ``PARITY_ERRORS``
     - RW
     - Requests that saw a parity error, over all slices, saturating. Any write clears it.
   * - 0x0020 + 4s
     - ``POOL_FREE[s]``
     - RO
     - Bits 9:0, free pool blocks of slice s (0 to 7), 512 from reset on; other bits read 0.

The revision field tells apart blocks that behave differently, even two layouts of one release, as
the table gives. Each of its eight bits comes from a tie cell, and a metal-only change can move any
bit to a tie of the other polarity beside it, so a metal ECO changes the revision without a change to
the base layers.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 14 18 68

   * - Revision
     - ``ID`` reads
     - Blocks and pseudo-LRU rule
   * - 0x01
     - 0x5346_0001
     - Releases 1.0 to 2.0, which read it from a constant, and the base layout of release 2.1. Every
       hit that leaves the entry allocated refreshes its line.
   * - 0x02
     - 0x5346_0002
     - Release 2.1 as handed off, after its metal-only ECO, and release 2.2, which has the value in
       its RTL. Only ADD and CLAIM refresh the pseudo-LRU.

An access to any other address, or a write to a read-only register, is acknowledged with
``reg_error`` set and read data 0, and changes nothing. ``TRACK_EN`` must be set by software after
power-up, and after a reset of ``rst_n`` alone only once every cache of the quadrant has been flushed.
The inject bits exist for testing the parity checks. While one is set, every write to that array in
every slice stores the written way's parity bit inverted. With the bits clear a write stores good
parity, except that the tag word of a hit way that stays allocated (ADD, CLAIM, or a REMOVE_LAST that
leaves a cluster) and a pool block that an ADD, REMOVE or REMOVE_LAST updates keep a parity error that
they already had, until the entry is freed or replaced. A CLAIM writes its pool block afresh. The
initialization sweep never injects.

Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Dir
     - Meaning
   * - ``scan_en``
     - in
     - Shift enable. Held at 0 in functional mode.
   * - ``scan_in[N-1:0]``
     - in
     - Chain inputs.
   * - ``scan_out[N-1:0]``
     - out
     - Chain outputs.

N is the top's own chain count plus eight times the slice's. Chain lengths and order are given with
the hand-off views. ASAP7's scan flops have only an inverted output, so a chain inverts at every flop
and a pattern must account for that.

Resets
------

``rst_n`` alone resets the filter and the register file. From the first edge at which ``rst_n`` is low,
no port completes a transfer, because every ``ready`` and ``valid`` output is forced low at the pin
while the reset is asserted. After release the slices clear their arrays, and the request ports stay not
ready until every slice has finished. Counting as edge 1 the first rising ``clk`` edge after ``rst_n``
rises, every ``reqN_ready`` is low at edges 1 to 263, and all four rise together at edge 264, the first
edge at which a request can transfer. ``STATUS.INIT_DONE`` comes five edges earlier: a read whose
request reaches the ``clk`` side (the first ``clk`` edge after the first ``cfg_clk`` edge that sees
``reg_req`` high) at edge 259 or later reads 1. The acknowledge follows the read on the ``clk`` side by at
least two ``cfg_clk`` cycles, so software never sees ``INIT_DONE`` before the ports are ready. In silicon a synchronizer can
add one edge when a pin changes close to an edge. The filter then holds no lines, so
tracking is off and every result reports all cores until software sets ``TRACK_EN``. Back-invalidations
and results in flight at the reset are lost, which is safe for the home agent only because it flushes
the caches before setting ``TRACK_EN`` again.

``cfg_rst_n`` alone resets the port side of the register interface. ``reg_ack`` is low while it is
asserted. The filter and the registers keep working. An access in flight at ``cfg_rst_n`` is abandoned
and may or may not have been performed, and ``reg_req`` must be low when ``cfg_rst_n`` is released.

The register handshake itself survives a reset of ``rst_n`` alone, because its ``clk`` side is reset
only from ``cfg_rst_n``. An access that reaches the ``clk`` side while the filter is in reset is not
performed. It is acknowledged with ``reg_error`` set and read data 0. This keeps a write that software
issued before the reset, such as one setting ``TRACK_EN``, from taking effect after it. An access whose
``reg_req`` rises after ``rst_n`` has risen is performed normally. One that overlaps the reset is either
performed before it, and then cleared by it like every register, or refused. An access whose
``reg_req`` rose less than one ``cfg_clk`` cycle plus three ``clk`` cycles before ``rst_n`` rose may be
performed after the reset or refused. Software that resets the filter must therefore not write
``CTRL`` while the reset may be ending. Every acknowledge carries intact data.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two requests for one line on one port
     - Results come back on that port in request order.
   * - Requests for one line on two ports
     - Each port sees its own results in its request order. The order between the ports is free: the
       filter applies them in the order they reach the line's slice, and each result reflects the
       requests applied before it.
   * - Requests for different lines
     - No order is kept between them, on one port or across ports.
   * - Two requests for one set
     - Applied one after the other, those of one port in its request order and those of different
       ports in any order. An ADD or CLAIM that misses in a full set evicts the pseudo-LRU victim,
       which may be a line that an earlier request in the same set allocated.
   * - A LOOKUP, REMOVE, REMOVE_LAST, FLUSH or reserved opcode, then an ADD or CLAIM that misses in
       the same set
     - The first request leaves the pseudo-LRU as it was. If every way of the set is still valid, the
       second evicts the line that would have been its victim without the first, which can be the line
       that the first request named. Where ``ID`` reads revision 0x01, a first request that hits and
       leaves its entry allocated makes that line the most recent of the set, so it is not the victim.
   * - A request for a line with a pending eviction
     - Answered with ``hit`` set and, in coarse form, the union of the evicted sharers and the sharers
       of any new entry for the line. An ADD or CLAIM that misses allocates a new entry that names only
       its own core; the back-invalidation still goes out with the old sharers.
   * - Pool exhausted in a slice
     - A new entry starts coarse: its result later names whole clusters.
   * - A result port held not ready
     - Its results wait in the filter. Each slice returns its results in order, so a slice whose next
       result is for the stalled port holds back its results for the other ports too. While the home
       agent keeps sending on the stalled port, more slices block, and in time every request port stops.
       If it stops sending on that port while at most two of its results wait, they wait in the
       port's output stage and the other ports keep their full rate. A third result holds back its
       slice, and in time every request port stops until the port takes results again. Nothing is
       lost.
   * - ``binv_ready`` held low
     - Evictions wait in the filter and stay visible. Once a slice's four eviction entries are full, its
       ADD and CLAIM requests wait, and in time every request port stops. Nothing is lost.
   * - Every ``rspN_ready`` held low
     - Evictions keep leaving on ``binv_``. Results and evictions have links, credits and buffers of
       their own, so back-invalidation never waits for a result port.
   * - A result and the back-invalidation that its request caused
     - The order between them is free, and so is the order between evictions of different slices.
       Evictions of one slice leave in the order the slice made them.
   * - Requests with tracking off
     - Applied as usual (entries are allocated and evicted), and reported with all cores.

Rules for the home agent
------------------------

The filter's promise that it never reports fewer sharers than hold a line rests on these rules for
its user. The protocol model (model/sf_protocol.m) fails when any one of them is dropped.

- Send REMOVE_LAST only when no other core of the cluster holds the line or has a read or claim of
  it in progress. Otherwise send REMOVE.
- Keep the requests of one line on one port, or wait for a line's result before sending its next
  request on another port.
- After a CLAIM or FLUSH, invalidate every core that the result names, the claimer aside, before
  granting the line.
- From the ``binv_`` transfer until its invalidations are done, send no request for that line, drops
  included, and merge the outstanding back-invalidation mask into every result for the line.
  Invalidate every core in the mask, including one whose own read or claim of the line is still in
  flight: that core must not keep the fill, or its request is sent again afterwards.
- Take back-invalidations without waiting for any request or result.
- After a reset of ``rst_n`` alone, send again every request that has no result, and set
  ``TRACK_EN`` only after the caches have been flushed. The flush sends no requests to the filter,
  which holds no lines after the reset. A line read or sent again before ``TRACK_EN`` is set stays
  listed, which can only over-report.

Timing budgets
--------------

Every port is registered right behind its pin, apart from the reset gate on the ``ready`` and
``valid`` outputs. The block leaves the outside world these budgets, as input and output delay against
the clock's mean arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Input and output delay
   * - ``req*``, ``rsp*``
     - ``clk``
     - 530 ps
   * - ``binv_*``
     - ``clk``
     - 590 ps
   * - ``reg_*``
     - ``cfg_clk``
     - 4 ns
   * - every port, shift mode
     - 10 ns clocks
     - 4 ns
