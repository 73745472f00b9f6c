Pyrenees-SF integration notes
=============================

Pyrenees-SF is the snoop filter of one quadrant home agent, built on ASAP7 as eight ``sf_slice``
partitions under the top level ``snoop_filter``. Release 2.2 is its 900 MHz grade, built on the
updated kit (no xp33 drive that comes in a larger drive, 10% more capacitance on M1 to M4) from
synthesis on, in the same slot as releases 1.1 to 2.1. Both levels are built and signed off as a
base, without a metal ECO, and the hand-off is the base layouts, whose ``ID`` register reads
0x5346_0002. They carry spare cells and a revision field that metal can change. The chip places the
top as one hard block. Its GDS already holds the eight slices, and its netlist instantiates them. The
slice's views come with the top's for anyone who times the top's netlist. These notes describe
release 2.2 as ``make signoff`` writes its hand-off from the base layouts to build/handoff. Release
2.1's hand-off, from its ECO layouts, rebuilds from commit ccc1013, release 2.0's from its commit,
and release 1.1's, at 850 MHz after the kit-update ECO, from its own. Each figure names the release
or run it comes from, as the runs table names them, or the commit at which it was measured.

Release 2.2
-----------

Against release 2.1 as handed off, the block changes as the table gives. The first two rows mend
faults that every earlier release has. The pins, their order, both outlines, the ``ID`` value and the
register map do not change. The floorplan of each level moves every signal pin to its layer and
rectangle in designs/sf_slice_pins.csv or designs/snoop_filter_pins.csv, so all 326 pins of the slice
and 1,467 of the top stand where releases 1.1 to 2.1 have them. The clock periods, the port budgets,
the handshakes and the latency of 13 cycles are those of release 2.1.

.. csv-table:: Interface changes of release 2.2 against release 2.1
   :header: Item, Release 2.2, Release 2.1, See
   :widths: 22, 30, 26, 22

   "ADDs and CLAIMs that evict, into one slice", "one every two cycles", "0.375 a cycle", "specification, section Slice pipeline"
   "``OPCODE_ERRORS`` (0x000C)", "counts a reserved opcode at its transfer on ``reqN_``", "counted it when it left the port's head register, so a backed-up port held up to two uncounted", "interface specification, section Registers"
   "Layouts of the hand-off", "base layouts, from synthesis on", "ECO layouts, a metal-only ECO of the base", "Revision field"
   "Timing views, parasitics and written constraints", "from the base layouts of release 2.2", "from the ECO layouts of release 2.1", "Clocks"

Revision field
~~~~~~~~~~~~~~

The low byte of ``ID`` is a revision field. Each of its eight bits comes from a tie cell in the top,
with a spare tie of the other polarity beside it, so a metal-only change can set any revision without
touching the base layers. Release 2.2 has revision 0x02 in its RTL, so its base layouts read
0x5346_0002, the value of release 2.1 after its metal-only ECO. Releases 1.0 to 2.0 and the base
layout of release 2.1 read 0x5346_0001. Software tells the two pseudo-LRU rules apart by this value,
read at address 0x0000 after reset like any register. The hand-off's MANIFEST.txt names release 2.2
and the verdicts of the base's sign-off configurations (``sf_slice_900`` and ``snoop_filter_900``).

Pseudo-LRU
~~~~~~~~~~

Only a request that gives a core a copy refreshes its line in the pseudo-LRU. An ADD or CLAIM that
hits refreshes the hit line, and every allocation the new line. LOOKUP, REMOVE, REMOVE_LAST, FLUSH and
the reserved opcodes refresh nothing, and a LOOKUP changes no state of the filter at all. The victim
choice then follows the cores' use of lines, so that probes and drops do not keep a line from being
chosen as victim. Blocks that read revision 0x01 follow an earlier rule, in which every hit that
leaves the entry allocated refreshes the hit line. The rule decides only which valid line a full set
evicts. Every eviction still leaves on ``binv_`` with its sharers, and the home-agent rules are the
same under both. A chip model or testbench that predicts evictions must follow the rule of the
revision it runs against (interface specification, section Request ports, and the case of a probe or
drop before a miss in Where requests meet).

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a fault found after the base layers are fixed can be mended in
metal. They stand in groups, placed and fixed before global placement, with every input tied to the
group's own tie-low cell and every output left open. Every spare is LVT and of no banned drive. The
rule that sets their count is that every standard cell of the function has a whole group within
30 um (specification, section Spare cells). No spare cell is used in release 2.2. The table gives the
figures of ``make spares-check`` on its final layouts. Where the top's groups stand is
counted from the plan that the spare stage writes (spares.csv in the level's build folder).

.. csv-table:: Spare cells of release 2.2
   :header: Figure, Slice (each of eight), Top
   :widths: 28, 36, 36

   "Groups", "14, about 36 um apart, in the rows between and around the eight macros", "78: 25 in the west strip and 22 in the east strip beside the slices, 15 in the six channels, 12 in the hub band, 4 in the register band"
   "Cells of a group", "14: INVx1, INVx3, BUFx2, BUFx4f, NAND2xp5, NOR2xp67, AOI21xp5, OAI22xp5, XOR2xp5, AO22x1, HB1xp67, SDFHx1, TIEHIx1, TIELOx1", "12: the slice's mix without INVx3 and BUFx4f"
   "Spare cells", "196", "944: 936 in the groups and the 8 spare ties beside the revision bits"
   "Area, leakage at TT", "19.39 um2, 195.3 nW", "93.60 um2, 761.2 nW"
   "Utilization of the final layout, without and with spares", "54.51%, 54.61%", "81.71%, 81.76%"
   "Farthest cell of the function from a whole group (limit 30 um)", "28.52 um", "28.95 um"

The block holds 2,512 spare cells, 248.7 um2 and 2.3 uW of leakage at TT. The spare flop
of each group is clocked on ``clk`` with its D input tied low and joins a scan chain, so a later ECO
that uses it adds no clock sink. These flops are counted among the top's ``clk`` registers and in
the chain lengths below.

Placing the strip
-----------------

The block is a strip of 165.024 x 1,173.42 um (193,642 um2), as the specification derives it in its
Floorplan section. It fills the space between the mesh column and the memory-controller column, with
a long edge against each, and its views are drawn for an unrotated placement (R0) with the register
port on the north short edge. The home-agent pins are on the west long edge and the
back-invalidation pins on the east long edge. The specification does not say which column lies to the
west, and a mirrored placement (MY) swaps those two pin sides.

From north to south the strip holds a 15 um register band, slices 0 to 3, a 70 um hub band (544.08 to
614.08 um above the south edge) and slices 4 to 7, mirrored top to bottom so that every slice's pin
edge faces the hub. The slices are 144.558 x 128.52 um and stand 10 um apart. The abstract blocks M1
to M9 over the whole outline, and chip wiring must go round the strip.

Every pin is a minimum-width shape at the block's edge, on M4 or M6 on the long edges and on M5 or M7 on
the short ones. Releases 2.0 to 2.2 keep every pin of release 1.1 on the same layer and rectangle,
at both levels, and the outlines too. The table gives the groups.

.. csv-table:: Signal pins of ``snoop_filter``
   :header: Group, Pins, Edge, Layers, Place along the edge (um)
   :widths: 34, 8, 8, 10, 40

   "``req0_`` to ``req3_``", 208, west, "M4, M6", "y 588.3 to 614.0, in the hub band"
   "``rsp0_`` to ``rsp3_``", 724, west, "M4, M6", "y 544.1 to 596.8"
   "``clk``", 1, west, M4, "y 574.476"
   "``rst_n``", 1, west, M6, "y 599.440"
   "``binv_``", 170, east, "M4, M6", "y 550.0 to 567.1"
   "``reg_``", 84, north, "M5, M7", "x 1.8 to 164.2"
   "``cfg_clk``, ``cfg_rst_n``", 2, north, M5, "x 106.860 and 106.092"
   "``scan_en``", 1, north, M7, "x 93.200"
   "``scan_in`` and ``scan_out`` of chain 0 and chains 2 to 32 (even)", 34, north, "M5, M7", "x 0.8 to 85.4"
   "``scan_in`` and ``scan_out`` of chains 1 to 33 (odd)", 34, south, "M5, M7", "x 0.8 to 164.2"
   "``scan_in`` and ``scan_out`` of chains 34 to 137", 208, west, "M4, M6", "26 beside each slice's pin half (slice 0 at y 1,029.6 to 1,031.0, slice 7 at 127.1 to 128.5)"

That makes 1,467 signal pins, 1,142 on the west edge, 170 on the east, 121 on the north and 34 on the
south. The slice scan pins stand beside their slices because in functional mode they are held to the
home-agent budget.

The pin order of each level is in snoop_filter_pins.csv and sf_slice_pins.csv. Each row is one signal
pin, with the columns ``pin``, ``direction``, ``edge``, ``order`` (its place along that edge, counted
from south to north on the west and east edges and from west to east on the others), ``layer``, and
``x_um`` and ``y_um``, the centre of the pin shape from the block's origin. For example, the row
``clk,input,west,551,M4,0.042,574.476`` says that ``clk`` is the 551st pin from the south on the west
edge. The slice's 326 pins are all on its south edge, on M5, 0.6 um long and at least 0.192 um apart.

Power
-----

The top's supply is a mesh of 1.6 um straps at a 20 um pitch, horizontal on M8 and vertical on M9.
It drops through stacked vias onto the top's own M5 straps and rails and onto each slice's M5 straps
(the specification, section Power grid). The supply pins are the M9 straps. VDD has eight of them, at
x = 20, 40 and so on up to 160 um, and VSS eight, at x = 10 to 150 um, each running the full height.
The abstract and the DEF give each strap as three shapes, the strap itself and a 0.04 um end at each
short edge, which makes 24 M9 pin shapes a net. The chip grid connects to these straps, which reach
both short edges. The top's sign-off configuration names no feed points of its own, and the sign-off
then feeds each rail over its M9 pin shapes. Every drop figure below therefore assumes that each
rail is held at its nominal voltage along all of them. Signals and clocks use M1 to
M7 at the top and M1 to M5 inside the slices. M8 and M9 carry power only.

The requirement allows a static drop of 3% per rail. It is shared out between the levels, because
their drops add: 2.5% in the top and 0.5% inside the slice for the 900 MHz grade (2% and 1% at
850 MHz, where the top drew 1.93%).

.. csv-table:: Static drop and power, whole sign-off runs of release 2.2 (configurations sf_slice_900 and snoop_filter_900), of release 2.1 (ECO layouts, sf_slice_900_eco and snoop_filter_900_eco) and of release 2.0 (layouts of 390cfac)
   :header: Figure, Release 2.2 (900 MHz), Release 2.1 (900 MHz), Release 2.0 (900 MHz), Release 1.1 (850 MHz)
   :widths: 28, 18, 18, 18, 18

   "Drop in the slice (limit 0.5%, at 850 MHz 1%)", "0.18%", "0.22%", "0.18%", "0.17%"
   "Drop in the top (limit 2.5%, at 850 MHz 2%)", "2.05%, 14.3 mV", "2.04%, 14.3 mV", "2.04%, 14.3 mV", "1.93%"
   "Power of one slice", "37.6 mW", "37.6 mW", "37.5 mW", "35.5 mW"
   "Power of the block", "323.9 mW", "322.7 mW", "322.3 mW", "304.2 mW"

In release 2.2 the block's own drop is 0.181% + 2.048% = 2.23%, which leaves 0.77% of the 3% for the
chip's grid down to the M9 straps (0.73% in release 2.1 and 0.78% in release 2.0). Note that the
budgets of the two levels add up to the whole 3%, and the 0.77% is what the layout leaves unused
rather than a budget of its own.

The power behind these figures is estimated. Each SRAM draws the power of its Liberty view at the
sustained workload's activity, and the sign-off adds the specification's estimates, scaled with the
clock to 1.271 mW for each 256x64 macro and 2.118 mW for each 256x128 macro, on top of it. In
release 2.2 a slice's arrays draw 32.7 mW of its 37.6 mW, and the 64 arrays 261.8 mW of the block's
323.9 mW (32.8 mW and 262.4 mW in releases 2.0 and 2.1).

Clocks
------

``clk`` enters on the west edge of the hub and ``cfg_clk`` on the north edge.

.. csv-table:: Clocks
   :header: Clock, Pin, Period, Use
   :widths: 14, 26, 22, 38

   "``clk``", "west edge, y 574.476 um", "1.111 ns (900 MHz)", "filter, register file, slices"
   "``cfg_clk``", "north edge, x 106.860 um", "10 ns (100 MHz)", "register port, asynchronous to ``clk``"
   "both, shift mode", "", "10 ns", "scan shift at 100 MHz"

The top's tree balances its own registers against the slices' insertion delay. ``make clock-latency``
measures its latency on the final layouts, in one timer session per corner. The table gives the
figures of release 2.2. Each session reads the final database and parasitics, the updated kit's
Liberty and the slice's views of that corner, the functional constraints and propagated clocks. The
latency of a register is the midpoint of its early and late clock arrival, in ps from the clock pin.
The rows "every register" count the top's registers on that clock, without those inside the slices,
and the other rows count the registers that take or drive the ports of one group.

.. csv-table:: Clock latency, min / mean / max (ps), release 2.2
   :header: Clock, Registers, Count, SS, TT, FF
   :widths: 10, 30, 8, 17, 17, 17

   "``clk``", "every register", "13,281", "528.5 / 565.2 / 578.2", "406.5 / 436.6 / 445.1", "330.4 / 362.1 / 369.7"
   "``clk``", "behind ``req*`` and ``rsp*``", "1,237", "549.6 / 566.4 / 573.4", "425.5 / 437.6 / 444.3", "353.5 / 362.8 / 369.4"
   "``clk``", "behind ``binv_*``", 187, "552.0 / 566.2 / 569.9", "428.2 / 438.6 / 439.9", "356.1 / 364.2 / 365.3"
   "``clk``", "behind scan chains 1 to 33", 66, "543.6 / 565.4 / 575.2", "421.0 / 436.7 / 445.0", "349.7 / 362.0 / 369.3"
   "``cfg_clk``", "every register", 60, "193.8 / 201.7 / 213.4", "148.8 / 156.1 / 165.9", "123.0 / 129.9 / 138.9"
   "``cfg_clk``", "behind ``reg_*``", 57, "193.9 / 201.9 / 213.4", "148.8 / 156.2 / 165.9", "123.0 / 130.0 / 138.9"
   "``cfg_clk``", "behind scan chain 0", 2, "193.9 / 193.9 / 193.9", "148.8 / 148.8 / 148.9", "123.0 / 123.1 / 123.1"

Every port register lies within 21.6 ps of its clock's mean at SS (the registers behind scan chains
1 to 33), 15.6 ps at TT and 12.4 ps at FF, against the 55.6 ps that the sign-off allows.

Every port is registered right behind its pin, and the port budgets are counted from the mean clock
arrival at the top's registers of the port's clock (the row "every register" above), not from the
clock pin. The source constraints find that mean on the layout. The written constraints in
constraints/written/ hold it resolved, as a ``-reference_pin`` on the register nearest the mean at SS,
TT and FF together (``g_slice[7].u_evict_landing.g_entry[0].data_q[18]`` for ``clk`` and
``u_reg_port.reg_rdata[15]`` for ``cfg_clk`` in release 2.2). The timing views carry the insertion
delay of both clocks as their minimum and maximum clock-tree path.

The chip provides the clock at each pin early enough that the chip's flops on the other side of the
ports are clocked together with the block's mean arrival. In release 2.2 that is about 565 ps after
the edge at ``clk`` at SS (437 ps at TT, 362 ps at FF) and about 202 ps after the edge at ``cfg_clk``
(156 ps and 130 ps). A difference between the two adds to the budget on one side of a port and takes
the same from the other. The outside world then has the budgets of the specification's Budgets
section, which the constraints set as input and output delay, with a minimum delay of 0 on every port.

.. csv-table:: Outside budgets
   :header: Ports, Clock, Functional mode, Shift mode
   :widths: 34, 16, 25, 25

   "``req*``, ``rsp*``", "``clk``", "530 ps", "4 ns"
   "``binv_*``", "``clk``", "590 ps", "4 ns"
   "``reg_*``", "``cfg_clk``", "4 ns", "4 ns"
   "``rst_n``, ``scan_in``, ``scan_out`` (chains 1 to 137)", "``clk``", "530 ps", "4 ns"
   "``cfg_rst_n``, ``scan_in[0]``, ``scan_out[0]``", "``cfg_clk``", "530 ps", "4 ns"

Resets
------

.. csv-table::
   :header: Pin, Resets, Released through
   :widths: 16, 44, 40

   "``rst_n``", "the filter, slices included, and the register file", "two-flop synchronizer on ``clk``"
   "``cfg_rst_n``", "the register port, on both of its clock sides", "two-flop synchronizers on ``cfg_clk`` and on ``clk``"

Both resets are asserted asynchronously. Because the flops themselves reset synchronously, every
``ready`` and ``valid`` output is gated at its pin by ``rst_n``, and ``reg_ack`` by ``cfg_rst_n``. These gates
are combinational paths from pin to pin. The constraints bound them, and the paths into the
synchronizers' first stages, to the outside delays plus one ``clk`` period. In functional mode that is
2,231 ps from ``rst_n`` to the gated outputs, 5,641 ps from ``cfg_rst_n`` to ``reg_ack`` and 1,641 ps
to the first stages.

The interface specification (sections Clocks and resets, and Resets) sets the order. Both resets
must be asserted together at power-up. Afterwards either may be asserted alone, at any time, for at
least three cycles of its clock. ``reg_req`` must be low when ``cfg_rst_n`` is released, and software
must not write ``CTRL`` while a reset of ``rst_n`` may be ending. No order is set for the release of
the two resets. After ``rst_n`` rises the request ports stay not ready for 263 edges of ``clk`` and
become ready together at edge 264, and tracking stays off until software sets ``CTRL.TRACK_EN``.

The reset simulation of the routed netlists starts every flop unknown and releases the resets in
both orders (the run record Testbench, mutants and coverage, section Netlist simulations). With
``cfg_rst_n`` released first, and again with ``rst_n`` released first, the top's 11 control output
bits are known from the first edge at which both resets are released, and the request ports become
ready at edge 264. With ``rst_n`` first, ``reg_error`` reads unknown for edges 1 to 18 while
``cfg_rst_n`` is still low, while ``reg_ack`` stays low throughout and no access can complete. Both
orders passed on the layouts of top-final-2, on the kit-update ECO netlists of release 1.1
(top-eco-1) and on the layouts of release 2.0 (``make netsim``).

Test
----

The top has 138 scan chains, with ports ``scan_en``, ``scan_in[137:0]`` and ``scan_out[137:0]``, as
in releases 2.0 and 2.1. A chain holds at most 450 flops. In release 2.2 the longest chain has 403
flops, and the spare flops make its chains up to three flops longer than those of release 2.0.

.. csv-table:: Scan chains of release 2.2 (the hand-off's trace)
   :header: Chains, Clock, Flops, Ports
   :widths: 30, 14, 30, 26

   "0, the register port's own flops", "``cfg_clk``", "60", "north"
   "1 to 33, the top's own", "``clk``", "403 in chains 2, 5, 6, 8, 12, 17, 18, 19, 22, 23, 25, 26, 27, 28 and 33, 402 in the others (release 2.0: 400, 399 in chain 10)", "even north, odd south"
   "34 to 137, chain c of slice s at 34 + 13s + c", "``clk``", "383, or 382 in the slice's chain 8 (release 2.0: 382, or 381 in two)", "west, beside the slice"

``scan_en`` is held low in functional mode, where the constraints set it to 0, and it is also the
test enable of the clock gates. In shift mode the constraints hold it at 1 and give it the 4 ns input
budget of every port. Neither sign-off mode therefore times a change of ``scan_en``. The layout bounds
every path from ``scan_en`` to 6 ns (the 10 ns shift period less that budget), and ``scan_en`` must
switch only while the clocks run at the shift rate of 100 MHz (10 ns on both clocks, as the shift-mode
constraints set them). ASAP7's scan flops have only an inverted output, and a chain inverts at every
flop.

The traced chains are in scan/. snoop_filter_scan_chains.csv and sf_slice_scan_chains.csv have one
row per chain, with its ``scan_in`` and ``scan_out`` port, its own ``flops``, the slice chains it
passes (``blocks``, ``flops_in_blocks``) and whether its output is inverted (``output_inverted``).
snoop_filter_scan_order.csv and sf_slice_scan_order.csv give each chain's elements in shift order,
with ``inverted_at_input`` for every flop. At the top a slice chain is one element, such as
``g_slice[0].u_slice/scan_in[0] to scan_out[0]``. The scan shift simulation shifts every chain of
both routed netlists, and on the layouts of release 2.2 the traced chains agree with it in ports,
clock and length, 13 slice and 138 top chains (``make netsim``, ``make scan-compare``).

Home-agent rules
----------------

The home agent must keep the rules that the interface specification states. Request ports and Result
ports give the valid and ready handshakes of ``req*`` and ``rsp*`` (the ports take no credits), and
Back-invalidation port gives the ``binv_`` handshake and who owns a line after it. Register port and
Registers give the four-phase handshake on ``cfg_clk`` and the register map. Where requests meet gives
the outcome when requests share a line, a set or a port, and Rules for the home agent lists what the
filter's sharer promise relies on, such as taking back-invalidations without waiting for any result.

Hand-off contents
-----------------

build/handoff holds the following, as the Contents section of MANIFEST.txt lists it.

.. csv-table::
   :header: Folder or file, Contents
   :widths: 30, 70

   "gds/", "snoop_filter.gds, the top with the slices merged, and sf_slice.gds"
   "lef/", "snoop_filter.lef and sf_slice.lef, the abstracts"
   "lib/", "timing views of the top (snoop_filter_SS.lib, _TT, _FF) and of the slice (sf_slice_SS.lib, _TT, _FF)"
   "netlist/", "snoop_filter.v and sf_slice.v"
   "spef/", "snoop_filter.spef and sf_slice.spef, the sign-off's extraction (see Parasitics)"
   "constraints/", "the source constraints of each level and mode (LEVEL_func.sdc, LEVEL_shift.sdc and the files they source), which read the sign-off's port budget helper"
   "constraints/written/", "snoop_filter_func.sdc, snoop_filter_shift.sdc, sf_slice_func.sdc and sf_slice_shift.sdc as the timer writes them, reading no other file and naming no library, with the port delays resolved against the register nearest the mean clock arrival at SS, TT and FF together"
   "scan/", "the traced scan chains of both levels"
   "snoop_filter_pins.csv, sf_slice_pins.csv", "the pin order of each level"
   "doc/", "the interface specification with the register map, the specification and these notes"

The port budget helper is not in the hand-off, and a chip timer should read the written constraints.
MANIFEST.txt opens with the commit (or the release) that wrote the hand-off and the verdict of each
level's sign-off as its report states it, then gives the contents and the SHA-256 sum of every
file. In release 2.2 every file comes from the base layouts, and the verdicts are those of the
configurations ``sf_slice_900`` and ``snoop_filter_900``.

Parasitics
~~~~~~~~~~

spef/ holds OpenROAD's own extraction of each layout, with the updated kit's rules and via
resistances. It equals the extraction that the sign-off timed, line for line. The flow's post-route
repair, the timing views in lib/ and the written constraints are made from the same parasitics, and
the flow's final timing of each mode and corner lies within 3 ps of the sign-off's on both layouts
of release 2.2 (``make extraction-compare``). A chip timer that reads the netlists with spef/ times
the block as the sign-off did, and in release 2.2 flat timing of both netlists with the written
constraints gives the sign-off's hold of +7.4 ps at FF.

Known limits
------------

- DRC is clean on the windows that each sign-off run checks, 402 of the top's 2,006 windows and 39 of
  the slice's 195, not on the whole die. In release 2.2, six further draws of the slice were clean
  and cover 89 of its 195 windows with the default draw; the top had no further draw (run record
  Release 2.2, section After the release). The sign-off also leaves out markers of the rules that
  the kit's own stock blocks break.
- The SRAMs have typical-only views. Their delays carry a derate of 10% instead of 5%, as the
  sign-off requires for such views, and every timing figure that rests on them is an estimate.
- The SRAM power is estimated (see Power), so power and static drop are estimates too.
- The timing views leave out path exceptions with ``-through`` or ``-to``, and the timer warns so when
  it writes the top's views. The bounds on the reset paths, from ``rst_n`` and ``cfg_rst_n`` to the
  synchronizers and to the gated outputs, are therefore timed in the views as ordinary paths, which
  can be too tight. The written constraints keep them.
- ``reg_wdata[31:4]`` have no arcs in the top's views, because no logic reads them.
- The written constraints were resolved at SS, TT and FF together. Their reference register for
  ``clk`` lies within 0.1 ps of the mean of the top's registers at every corner in release 2.2
  (-0.1, +0.0 and +0.1 ps at SS, TT and FF), and that for ``cfg_clk`` 6.2, 5.2 and 4.5 ps after its
  mean, by the clock latency run of the Clocks section. In release 2.0 the ``clk`` register lay within
  0.1 ps of the mean at SS and at FF. In releases 1.0 and 1.1 they were resolved at SS alone.
