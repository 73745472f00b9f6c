Pyrenees-SF integration notes
=============================

Pyrenees-SF is the snoop filter of one quadrant home agent, built on ASAP7 at 850 MHz as eight
``sf_slice`` partitions under the top level ``snoop_filter``. The chip places the top as one hard
block. Its GDS already holds the eight slices, and its netlist instantiates them. The slice's views
come with the top's for anyone who times the top's netlist. These notes describe the block
after the kit-update ECO, as ``make handoff`` writes it to build/handoff. Each figure names the run
it comes from, as the runs table names them, or the commit at which we measured it.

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
the short ones. The table gives the groups as placed in the ECO layout (top-eco-1).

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

The requirement allows a static drop of 3% per rail. It is shared out as 1% inside the slice and 2%
in the top, because the drops of the two levels add.

.. csv-table:: Static drop, power and the SRAM share
   :header: Figure, Signed off, After the ECO
   :widths: 40, 30, 30

   "Drop in the slice (limit 1%)", "0.15% (slice-final-6)", "0.15% (slice-eco-1)"
   "Drop in the top (limit 2%)", "1.93%, 13.5 mV (top-final-2)", "1.94% (top-eco-1)"
   "Power of one slice", "35.5 mW (slice-final-6)", "35.7 mW (slice-eco-1)"
   "Power of the block", "304.1 mW (top-final-2)", "306.0 mW (top-eco-1)"

After the ECO the block's own drop is 0.15% + 1.94% = 2.09%. The 3% less the block's share leaves
0.91% for the chip's grid down to the M9 straps. Note that the budgets of the two levels add up to the
whole 3%, and the 0.91% is what this layout leaves unused rather than a budget of its own.

The power behind these figures is estimated. Each SRAM draws the power of its Liberty view at the
sustained workload's activity, and the sign-off adds the specification's estimates of 1.2 mW for
each 256x64 macro and 2.0 mW for each 256x128 macro on top of it. A slice's arrays then draw 31.1 mW
of its 35.5 mW (19.9 mW from their views and 11.2 mW of estimates), and the 64 arrays 248.8 mW of the
block's 304.1 mW (the run record Clock trees, routing and the slice's sign-off, section Both levels
signed off).

Clocks
------

``clk`` enters on the west edge of the hub and ``cfg_clk`` on the north edge.

.. csv-table:: Clocks
   :header: Clock, Pin, Period, Use
   :widths: 14, 26, 22, 38

   "``clk``", "west edge, y 574.476 um", "1.176 ns (850 MHz)", "filter, register file, slices"
   "``cfg_clk``", "north edge, x 106.860 um", "10 ns (100 MHz)", "register port, asynchronous to ``clk``"
   "both, shift mode", "", "10 ns", "scan shift at 100 MHz"

The top's tree balances its own registers against the slices' insertion delay. We measured its
latency at commit ae346fd, release 1.1, on the ECO layout of the hand-off, with ``make clock-latency``,
in one timer session per corner. Each session reads the ECO database and parasitics, the kit
update's Liberty and the slice's ECO views of that corner, the functional constraints and propagated
clocks. The latency of a register is the midpoint of its early and late clock arrival, in ps from
the clock pin. The rows "every register" count the top's registers on that clock, without those
inside the slices, and the other rows count the registers that take or drive the ports of one group.

.. csv-table:: Clock latency, min / mean / max (ps), measured at ae346fd (release 1.1)
   :header: Clock, Registers, Count, SS, TT, FF
   :widths: 10, 30, 8, 17, 17, 17

   "``clk``", "every register", "13,199", "537.2 / 563.5 / 581.3", "405.7 / 428.4 / 449.8", "329.4 / 350.9 / 372.5"
   "``clk``", "behind ``req*`` and ``rsp*``", "1,233", "547.4 / 563.8 / 570.5", "417.3 / 427.7 / 432.9", "340.4 / 349.5 / 356.3"
   "``clk``", "behind ``binv_*``", 187, "547.4 / 575.0 / 578.2", "418.3 / 437.8 / 439.8", "344.1 / 358.4 / 360.2"
   "``clk``", "behind scan chains 1 to 33", 66, "551.7 / 563.2 / 578.8", "417.9 / 428.3 / 441.2", "340.6 / 350.8 / 364.3"
   "``cfg_clk``", "every register", 60, "235.2 / 246.4 / 250.8", "181.7 / 187.3 / 189.9", "150.1 / 152.6 / 154.1"
   "``cfg_clk``", "behind ``reg_*``", 57, "235.2 / 246.5 / 250.8", "181.7 / 187.4 / 189.9", "150.1 / 152.7 / 154.1"
   "``cfg_clk``", "behind scan chain 0", 2, "249.5 / 249.6 / 249.7", "188.1 / 188.3 / 188.4", "152.2 / 152.3 / 152.4"

Release 1.1 moves the mean arrival at the top's ``clk`` registers 6.4 ps earlier at SS, 5.9 ps at TT
and 6.0 ps at FF than release 1.0 (569.9, 434.3 and 356.9 ps), and that at the ``cfg_clk``
registers 4.7 ps, 4.0 ps and 2.7 ps later (241.7, 183.3 and 149.9 ps). This is an interface change:
the chip's clock at the pins is built to these means, and the written constraints carry them.

In this measurement every port register lies within 16.0 ps of its clock's mean, against 58.8 ps
allowed.

Every port is registered right behind its pin, and the port budgets are counted from the mean clock
arrival at the top's registers of the port's clock (the row "every register" above), not from the
clock pin. The source constraints find that mean on the layout. The written constraints in
constraints/written/ hold it resolved, as a ``-reference_pin`` on the register nearest the mean at SS
(``g_port[2].u_ingress.head_q[43]`` for ``clk`` and ``u_reg_port.request_q`` for ``cfg_clk`` in
release 1.1). The timing views carry the insertion delay of both clocks as their minimum and maximum
clock-tree path.

The chip provides the clock at each pin early enough that the chip's flops on the other side of the
ports are clocked together with the block's mean arrival. That is about 564 ps after the edge at
``clk`` at SS (428 ps at TT, 351 ps at FF) and about 246 ps after the edge at ``cfg_clk`` (187 ps and
153 ps). A difference between the two adds to the budget
on one side of a port and takes the same from the other. The outside world then has the budgets of
the specification's Budgets section, which the constraints set as input and output delay, with a
minimum delay of 0 on every port.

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
2,296 ps from ``rst_n`` to the gated outputs, 5,706 ps from ``cfg_rst_n`` to ``reg_ack`` and 1,706 ps
to the first stages.

The interface specification (sections Clocks and resets, and Resets) sets the order. Both resets
must be asserted together at power-up. Afterwards either may be asserted alone, at any time, for at
least two cycles of its clock. ``reg_req`` must be low when ``cfg_rst_n`` is released, and software
must not write ``CTRL`` while a reset of ``rst_n`` may be ending. No order is set for the release of
the two resets. After ``rst_n`` rises the request ports stay not ready for 263 edges of ``clk`` and
become ready together at edge 264, and tracking stays off until software sets ``CTRL.TRACK_EN``.

The reset simulation of the routed netlists starts every flop unknown and releases the resets in
both orders (the run record Testbench, mutants and coverage, section Netlist simulations). With
``cfg_rst_n`` released first, and again with ``rst_n`` released first, the top's 11 control output
bits are known from the first edge at which both resets are released, and the request ports become
ready at edge 264. With ``rst_n`` first, ``reg_error`` reads unknown for edges 1 to 18 while
``cfg_rst_n`` is still low, while ``reg_ack`` stays low throughout and no access can complete. Both
orders passed on the layouts of top-final-2 and again on the ECO netlists (top-eco-1).

Test
----

The top has 138 scan chains, with ports ``scan_en``, ``scan_in[137:0]`` and ``scan_out[137:0]``.
The longest chain has 400 flops, within the limit of 450.

.. csv-table:: Scan chains of the ECO layout (traced by ``make handoff``)
   :header: Chains, Clock, Flops, Ports
   :widths: 30, 14, 30, 26

   "0, the register port's own flops", "``cfg_clk``", "60", "north"
   "1 to 33, the top's own", "``clk``", "400 each, 399 in chain 10", "even north, odd south"
   "34 to 137, chain c of slice s at 34 + 13s + c", "``clk``", "382, or 381 in slice chains 3 and 5", "west, beside the slice"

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
both routed ECO netlists, and at commit b2462bf the traced chains agreed with it in ports, clock and
length, 13 slice and 138 top chains (the run record Testbench, mutants and coverage, section Netlist
simulations).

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
   "constraints/written/", "snoop_filter_func.sdc, snoop_filter_shift.sdc, sf_slice_func.sdc and sf_slice_shift.sdc as the timer writes them, reading no other file, with the port delays resolved against the mean clock arrival of the ECO layout at SS"
   "scan/", "the traced scan chains of both levels"
   "snoop_filter_pins.csv, sf_slice_pins.csv", "the pin order of each level"
   "doc/", "the interface specification with the register map, the specification and these notes"

The port budget helper is not in the hand-off, and a chip timer should read the written constraints.
MANIFEST.txt opens with the commit (or the release) that wrote the hand-off and the verdict of each
level's ECO sign-off as its report states it, then gives the contents and the SHA-256 sum of every
file.

Parasitics
~~~~~~~~~~

spef/ holds OpenROAD's own extraction of each ECO layout, with the kit update's rules and the kit's
via resistances. It equals the extraction that the sign-off timed, line for line. From release 1.1
on, the flow's post-route repair, the ECO, the timing views in lib/ and the written constraints are
made from the same parasitics, and the flow's final timing of each mode and corner lies within 3 ps
of the sign-off's on all four layouts (``make extraction-compare``). A chip timer that reads the
netlists with spef/ times the block as the sign-off did.

Known limits
------------

- DRC is clean on the windows that each sign-off run checks, 402 of the top's 2,006 windows and 39 of
  the slice's 195, not on the whole die. Further draws on the hand-off layouts raise the share that
  was checked (the run record Kit-update ECO, section DRC on further draws). The sign-off also leaves
  out markers of the rules that the kit's own stock blocks break.
- The SRAMs have typical-only views. Their delays carry a derate of 10% instead of 5%, as the
  sign-off requires for such views, and every timing figure that rests on them is an estimate.
- The SRAM power is estimated (see Power), so power and static drop are estimates too.
- The timing views leave out path exceptions with ``-through`` or ``-to``, and the timer warns so when
  it writes the top's views. The bounds on the reset paths, from ``rst_n`` and ``cfg_rst_n`` to the
  synchronizers and to the gated outputs, are therefore timed in the views as ordinary paths, which
  can be too tight. The written constraints keep them.
- ``reg_wdata[31:4]`` have no arcs in the top's views, because no logic reads them.
- The written constraints were resolved at SS. At TT and FF their reference pin lies a few ps from
  the mean of that corner (2.8 ps and 4.5 ps before it for ``clk`` at release 1.0, fc1f5e3; not
  measured again for release 1.1).
