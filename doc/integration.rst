ocotillo-xcvr Integration Notes
===============================

ocotillo-xcvr is delivered as a hard block, ``ocotillo_xcvr``, for IHP SG13G2.
The die is 1,640.16 by 1,031.94 um (1.59:1, long edge south) around a core of
1,624.80 by 1,016.82 um. The ports and registers are specified in
*ocotillo-xcvr Interface*, and the design in *ocotillo-xcvr Specification*.
Figures below come from the routed layout of run signoff-3 (commit ff544ab,
RTL 947d76c) and from the hand-off checks of run handoff-1 on that layout.

Pins
----

Signal pins are 0.72 um deep on the die edge. Positions are the pin centres
from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - fe_tx_bits[7:0], fe_rate_half
     - south
     - Metal2
     - x 24.48 to 290.88
   * - pll_full, pll_half, cdr_full, cdr_half
     - south
     - Metal2
     - x 332.64, 382.56, 432.48, 482.88
   * - fe_samples[47:0], fe_decisions[15:0], fe_errors[7:0], grouped by lane
       from 0 to 7
     - south
     - Metal2
     - x 553.92 to 1,586.40
   * - pkt_data[31:0], pkt_valid, pkt_last, pkt_ready, pkt_rate_half
     - west
     - Metal3
     - y 456.54 to 748.44
   * - rx_data[31:0], rx_valid, rx_last, rx_error, rx_rate_half
     - east
     - Metal3
     - y 406.14 to 648.90
   * - hclk, hresetn and the bus, irq, rst_core_n, rst_rx_n, test_mode,
       scan_en, scan_in[7:0], scan_out[7:0]
     - north
     - Metal2
     - x 1,192.80 to 1,620.48
   * - VDD, VSS
     - vertical straps
     - TopMetal1
     - 3.28 um wide at a 75.6 um pitch over the whole die

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Source
     - Period
     - Requirement
   * - pll_full
     - PLL
     - 7.142 ns (6.4 ns in the 156.25 MHz grade)
     - runs whenever any reset is released; also the scan clock (40 ns)
   * - pll_half
     - PLL
     - 14.284 ns (12.8 ns in the grade)
     - same PLL as pll_full, rising with every other pll_full rise
   * - cdr_full
     - front-end CDR
     - 7.142 ns (6.4 ns in the 156.25 MHz grade)
     - toggles during and after rst_rx_n and rst_core_n, locked or not
   * - cdr_half
     - front-end CDR
     - 14.284 ns (12.8 ns in the grade)
     - as cdr_full; no phase relation to it is assumed
   * - hclk
     - system bus
     - 20.0 ns
     - asynchronous to the others

The block makes its core clock from pll_full and pll_half and its receive clock
from cdr_full and cdr_half, each through a glitch-free mux, and selects by its
own held rate register. Each mux input clocks its own synchronizer, so a mux
can leave an input only while that input runs. A PLL or CDR output that is not
selected may stop, but it must stop low, because the latch of its clock gate
has no reset. The block is timed with an sg13g2_buf_8 driving each clock pin,
an sg13g2_buf_4 driving every other input, and 10 fF on every output.

The trees were measured from the clock pins to every register and SRAM clock
pin, without derates, in ``make check-clock-tree`` (run handoff-1). The
targets hold at the slow corner, and the fast corner is given for hold at the
chip's side of the ports.

.. list-table::
   :header-rows: 1

   * - Mode
     - Domain
     - Slow corner (ns)
     - Fast corner (ns)
     - Target
   * - func_full
     - core, from pll_full
     - 2.197 to 2.546
     - 0.944 to 1.084
     - 2.0 to 2.7, skew 0.6
   * - func_full
     - receive, from cdr_full
     - 1.578 to 1.666
     - 0.678 to 0.713
     - at most 2.7, skew 0.6
   * - func_half
     - core, from pll_half
     - 2.166 to 2.488
     - 0.931 to 1.059
     - 2.0 to 2.7, skew 0.6
   * - func_half
     - receive, from cdr_half
     - 1.549 to 1.637
     - 0.667 to 0.703
     - at most 2.7, skew 0.6
   * - both
     - bus, from hclk
     - 0.771 to 0.799
     - 0.333 to 0.347
     - skew 0.6

The two mux outputs and the tree roots after them keep every high and low phase
above 3.5 ns while the muxes switch, at the slow, typical and fast corners.
*ocotillo-xcvr Clock Switching Result* gives the measurement.

Port timing
-----------

The port budgets are given in *ocotillo-xcvr Interface*. They count from the
mean clock arrival at the block's port registers, and the synchronous ports
hold only while the neighbour's registers are clocked at that same arrival.
The packetizer and the stream consumer have their own muxed trees from
pll_full and pll_half, and they must place their port registers inside the
window of the block's core tree above. The front end's sample and decision
registers must be clocked within the receive tree's window. Outside these
windows the chip must time the ports itself from the delivered Liberty
models and SPEF.

Every input is captured by a flop at its pin and every output comes from a
flop, so no path runs through the block from pin to pin. The minimum input
and output delays are 0 ns. fe_rate_half is the exception to the port
budgets. It is a level that changes only with the link down, and the front end
must pass it through a synchronizer of its own.

The Liberty models hold the port timing of the mode that they name, at the slow
and fast corners, and must be read with propagated clocks. Their check arcs
include the 5% derates and no clock uncertainty. Each was compared with flat
timing of the routed layout, port group by port group, and agreed within 9 ps
(``make check-liberty-views``, run handoff-1). A chip that uses only full rate
needs func_full and scan_shift.

Constraints
-----------

``make views`` writes one constraint file for each mode into ``build/views/``:
``ocotillo_xcvr_func_full.sdc``, ``ocotillo_xcvr_func_half.sdc`` and
``ocotillo_xcvr_scan_shift.sdc``. Each file holds the clocks, case analysis,
margins, drivers and loads, the port delays and every timing exception with its
reason as a comment, and reads no other file. It is written from the routed
layout after the clock tree, with the extraction of each corner that a sign-off
run leaves in ``build/signoff/ocotillo_xcvr/parasitics/``. The views hold a copy
of each (``ocotillo_xcvr_slow.spef`` and ``ocotillo_xcvr_fast.spef``).

The chip must define the clocks under the same names. The pin clocks are
pll_full, pll_half, cdr_full, cdr_half and hclk. In func_full and func_half,
core_clk is a combinational generated clock at
``u_clocking.u_core_mux.u_or/X`` with pll_full or pll_half as its master, and
rx_clk one at ``u_clocking.u_rx_mux.u_or/X`` with cdr_full or cdr_half. In
scan_shift every pin has a 40 ns clock and every register is timed from
pll_full. All clocks are propagated.

The port budgets count from the mean clock arrival at the port registers, and
that arrival differs by corner. Each port delay is therefore written as a plain
number from the edge of its clock at the source pin (``-source_latency_included``),
with the insertion of the register nearest the mean added in, and each file
holds one set of port delays for the slow corner and one for the fast corner.
The Tcl variable ``corner`` selects the set, and a file read without it stops
with an error::

   set corner fast
   read_sdc ocotillo_xcvr_func_full.sdc

An input's -max delay is its budget plus the late arrival, and its -min delay
the early arrival. An output's -max delay is its budget less the early arrival,
and its -min delay less the late arrival. Each output delay also takes in the
timer's common path credit for the part of the tree that its flop shares with
the reference register, 0.02 to 0.25 ns in these files. fe_rate_half keeps a
-max delay of 0 ns, because its bound ignores the clock arrival.

The budgets assume this insertion at the reference register, early and late,
with the 5% derates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Slow corner (ns)
     - Fast corner (ns)
   * - func_full
     - core_clk
     - 2.391 to 2.671
     - 0.998 to 1.117
   * - func_full
     - rx_clk
     - 1.615 to 1.785
     - 0.684 to 0.756
   * - func_half
     - core_clk
     - 2.364 to 2.613
     - 0.986 to 1.089
   * - func_half
     - rx_clk
     - 1.584 to 1.750
     - 0.674 to 0.745
   * - func_full, func_half
     - hclk
     - 0.781 to 0.863
     - 0.338 to 0.374
   * - scan_shift
     - pll_full
     - 2.072 to 2.290
     - 0.879 to 0.971

Read with the netlist and the SPEF of its corner, each file gives the slack of
the block's own constraints at every endpoint within 4e-6 ns in the router's
timer (``make check-view-constraints``). The insertion is the router's, and
OpenROAD computes the tree a few ps later (6.4 ps at the scan_shift reference
register at the slow corner). OpenROAD also reads the reference register of
an output budget on the side of the data rather than as a capturing clock, so
these files are stricter at the outputs than sign-off's own figures. At the
slow corner in scan_shift, fe_tx_bits[1] has 0.306 ns of hold slack here and
0.482 ns in sign-off.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Assertion
     - Release
     - Minimum length
   * - rst_core_n
     - asynchronous
     - asynchronous, synchronized inside
     - 80 ns
   * - rst_rx_n
     - asynchronous
     - asynchronous, synchronized inside
     - 80 ns
   * - hresetn
     - asynchronous
     - synchronous to hclk, within the 9 ns input budget
     - 80 ns (4 hclk cycles)

Every clock that a reset reaches must run for the whole minimum length. In
releases 1.0 to 2.1 all three resets are asserted at power-up while the clocks
start, and they may be released in any order. Revision 3.0 and the 156.25 MHz
grade need the power-up sequence of *ocotillo-xcvr Specification*, Clock muxes
in revision 3.0: hresetn is released first, and pll_half, cdr_full and
cdr_half stay low and rst_core_n and rst_rx_n stay asserted until at least
200 ns after its release. The bus can be used from the first hclk cycle after
hresetn is released, and configuration written while the core or receive
domain is still in reset is applied when that domain comes out of it. A
typical start in releases 1.0 to 2.1 is:

1. Assert rst_core_n, rst_rx_n and hresetn, and start the PLL and CDR clocks
   and hclk.
2. After at least 80 ns with the clocks running, release the three resets.
3. Write LMS_CFG, SLICER_CFG and REPLAY_TIMEOUT if they differ from their
   reset values, then CTRL with link_enable = 1 and the wanted rate.
4. Wait for link_up in STATUS, or for its interrupt.

In revision 3.0 and the 156.25 MHz grade, that sequence takes the place of
steps 1 and 2, and steps 3 and 4 follow it.

A core reset of one end loses the frames that it held and restarts the
sequence numbers of both directions with the far end. The packetizer must
abandon a frame that is open when rst_core_n is asserted, and the stream
consumer must drop one. After hresetn alone, software must rewrite every
configuration register, CTRL first with the link_enable and rate that it had.
The first write sends the whole bank, and CTRL's reset value would take the
link down.

An output shows its reset value within one cycle of its domain's full-rate
clock after the pin falls (7.142 ns, 20 ns for hresetn). The chip must not take
a transfer or a decision from an output within that time. On the released
layouts the last output clears at most 4.91 ns after rst_core_n at the slow
corner (run signoff-9).

Rate change
-----------

Both ends of the link must run at one rate, so a rate change is agreed between
the two ends by software outside the link. On each end:

1. Write CTRL with rate_half_request set to the new rate (1 for half rate).
   link_enable may stay at 1.
2. The block takes the link down, closes an open receive frame, lowers
   pkt_ready and rx_valid, changes its rate outputs and both muxes, and waits
   RATE_SETTLE (64) core cycles.
3. STATUS.rate_change_busy falls and IRQ_STATUS bit 3 is set when the sequence
   ends. STATUS.rate_half shows the new rate.
4. With link_enable at 1, the link restarts by itself once the front end has
   relocked and the aligner has word lock. Frames held in the buffer are then
   sent.

The packetizer and the stream consumer must switch their own clock muxes to
follow pkt_rate_half and rx_rate_half, and the front end its transmit and
sample rate to follow fe_rate_half, within RATE_SETTLE core cycles of the new
clock (at least 64 x 7.142 = 457 ns, and 64 x 6.4 = 410 ns in the 156.25 MHz
grade) after the output changes. A core reset returns all three outputs to 0
(full rate) at once, and the neighbours then have the reset plus the same 64
cycles.

Both recovered clocks should run through a rate change. A mux can leave only
an input that runs, so if the CDR output being left is stopped (held low), the
change waits with the link down and STATUS.rate_change_busy at 1 until that
clock runs again, while the rate outputs already show the new rate. After a
core reset with the half-rate clocks stopped, the block returns at full rate on
pll_full and cdr_full, provided CTRL.rate_half_request is 0 by the end of the
reset.

Scan
----

test_mode and scan_en are tied to 0 in the application, and scan_out is then
0. For shift, test_mode and scan_en are held at 1, every register is clocked
from the pll_full pin at 40 ns (25 MHz), and the other clock pins may stay
still. The scan ports have 16 ns input and output budgets at that period. Every
functional register is on one of eight chains, each inside one clock domain.
The SRAMs are not scanned.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Length
   * - scan_in[3:0] to scan_out[3:0]
     - core
     - 629, 630, 630, 630
   * - scan_in[6:4] to scan_out[6:4]
     - receive
     - 457 each
   * - scan_in[7] to scan_out[7]
     - bus
     - 465

No chain inverts its data. ``make check-scan`` shifts a pattern through every
chain of the routed netlist (run signoff-3).

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal (1.08 V at the
slow corner). Its grid has Metal1 rails, horizontal Metal5 straps 2.2 um wide
at a 75.6 um pitch (24 um over the SRAMs, whose Metal4 supply pins they cross),
and vertical TopMetal1 straps 3.28 um wide at a 75.6 um pitch. The TopMetal1
straps are the block's supply pins, which the chip reaches by vias from its
TopMetal2 grid. TopMetal2 is left empty over the whole block. The SRAMs' VDD!
and VDDARRAY! are joined to VDD inside the block.

The block holds its own static drop within 2.5% of the supply on each rail
(30 mV at 1.2 V), measured from its TopMetal1 pins. The drop of the chip grid
down to those pins adds to it, so the chip must keep its own share within
what its total budget leaves after the block's 2.5%. On the workload at the
typical corner the block draws 45.4 mW, and its worst static drop is 0.108%
(1.30 mV), in run signoff-5.

Hand-off
--------

Each view is built from a checkout by the make target in the table, and none
is kept in the repository. The timing views and the hand-off constraints are
written from the extraction that a sign-off run leaves, so ``make signoff``
(or a sign-off run, then ``make views``) comes first.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/``
     - Target
     - Checked by
   * - GDS
     - ``ocotillo_xcvr.gds``, with the cells and SRAMs merged
     - ``make views``
     - sign-off's DRC and LVS
   * - LEF
     - ``ocotillo_xcvr.lef``, pins, supply straps, obstructions on Metal1 to
       TopMetal1, antenna areas
     - ``make views``
     - ``make check-abstract``
   * - Liberty
     - ``ocotillo_xcvr_MODE_CORNER.lib`` for func_full, func_half and
       scan_shift at the slow and fast corners
     - ``make views``
     - ``make check-liberty-views``
   * - SDC
     - ``ocotillo_xcvr_MODE.sdc``, stand-alone, port delays for both corners
     - ``make views``
     - ``make check-view-constraints``
   * - netlist
     - ``ocotillo_xcvr.v``, routed, with the scan chains
     - ``make views``
     - sign-off's equivalence and netlist checks
   * - SPEF
     - ``ocotillo_xcvr_slow.spef``, ``_typ.spef`` and ``_fast.spef``, sign-off's
       extraction of each corner
     - ``make views``
     - sign-off's parasitics check
   * - switching result
     - *ocotillo-xcvr Clock Switching Result*
     - ``make check-clock-switch-routed``, ``check-clock-switch-typ``,
       ``check-clock-switch-fast``
     - the check itself

Revision 1.1
------------

Revision 1.1 (ID 0x0C07_0101) adds IRQ_STATUS and IRQ_ENABLE bit 4, set by
every frame that the transmit frame engine cuts at 256 words. It is release 1.0
with engineering change 1, made on release 1.0's routed database, and its
figures come from run signoff-6. For the chip it changes nothing of these
notes but what the table gives: the outline, pins, supply straps, clocks, port
budgets, resets, clock insertion and skew (to the ps, by ``make
check-clock-tree``) and the switching result are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 1.1
   * - registers
     - IRQ_STATUS and IRQ_ENABLE bit 4, ID 0x0C07_0101 (*ocotillo-xcvr
       Interface*). Software that enables irq by writing all ones to
       IRQ_ENABLE now also enables bit 4.
   * - layout
     - 154 cells added (9 registers, 5 delay cells, 4 buffers that split full
       nets, 136 gates copied from the synthesis of the changed RTL), 33
       removed, 1 resized in place, none moved, 391 nets routed again
   * - timing
     - the worst setup and hold slack of every mode and corner within 3 ps of
       release 1.0's (setup +0.140 ns, hold +0.103 ns)
   * - scan
     - the eight chains keep release 1.0's order and lengths. The nine new
       registers are on no chain, so the test patterns of release 1.0 apply
       unchanged and the new registers' faults are left to functional test.
   * - power
     - 45.47 mW on the workload at the typical corner, against 45.41 mW

The change is not metal-only. Release 1.0 holds no spare cells, so the new
cells were placed in free sites of the rows with every cell of release 1.0
locked in its place, and the front-end layers change under them.

Every hand-off view must be taken again, since ``make views-changed`` lists all
15 files of ``build/views`` as different from release 1.0's (run signoff-6). The
GDS, netlist and SPEF carry the new cells and wires. The Liberty views and the
stand-alone constraints were written again from the change's layout and
extraction, and their timing figures move with it. Their checks against the
change's layout pass as they did on release 1.0. The LEF differs from release
1.0's only in two antenna ratios of hwdata[10] on Metal4 (178.79 against
178.46), whose net the router laid again beside the new cells. Its pins,
shapes and obstructions are unchanged.

Release 2.0
-----------

Release 2.0 is the compact derivative: the function, registers and ID of
revision 1.1 (0x0C07_0101), synthesized again and laid out afresh in a smaller
outline. Its figures come from run signoff-7. Clocks, modes, port budgets,
resets, the supply and the pin sides are those of release 1.0, and the views
are built by the same targets with the build folder ``build/compact``
(``make compact-views`` writes ``build/compact/views``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 1.1
   * - die
     - 1,519.68 by 956.34 um, 1,453,331 um2
     - 1,640.16 by 1,031.94 um, 1,692,547 um2
   * - core
     - 1,504.32 by 941.22 um, 7.68 um in from the west and east edges and
       7.56 um from the south and north edges
     - 1,624.80 by 1,016.82 um, with the same margins
   * - fe_tx_bits[7:0], fe_rate_half (south, Metal2)
     - x 24.48 to 290.88
     - x 24.48 to 290.88
   * - pll_full, pll_half, cdr_full, cdr_half (south, Metal2)
     - x 332.64, 382.56, 432.48, 482.88
     - the same
   * - lane pins, lanes 0 to 7 (south, Metal2)
     - x 546.24 to 1,473.12
     - x 553.92 to 1,586.40
   * - pkt_* (west, Metal3)
     - y 476.70 to 768.60
     - y 456.54 to 748.44
   * - rx_* (east, Metal3)
     - y 425.88 to 669.06
     - y 406.14 to 648.90
   * - bus, reset and test pins (north, Metal2)
     - x 1,192.32 to 1,500.48
     - x 1,192.80 to 1,620.48
   * - supply straps
     - TopMetal1, 3.28 um wide at a 75.6 um pitch
     - the same pitch over the larger die
   * - core clock insertion, slow corner
     - 2.262 to 2.482 ns (func_full), 2.170 to 2.363 ns (func_half)
     - 2.197 to 2.546 ns, 2.166 to 2.488 ns
   * - receive and bus insertion, slow corner
     - 1.631 to 1.718 ns, 0.832 to 0.865 ns
     - as release 1.0
   * - scan chains
     - core 630, 631, 631, 631; receive 457 each; bus 470
     - core 629, 630, 630, 630; receive 457 each; bus 465, with nine
       registers off the chains
   * - spare cells
     - 37 groups, 5,840.6 um2 (``flow/compact/spares.csv``)
     - none
   * - power on the workload, typical corner
     - 45.68 mW
     - 45.47 mW

Every pin keeps release 1.0's side, layer and order along its edge, and only
positions move, so the chip's floorplan must take the new positions from the
LEF. The port budgets count from the mean clock arrival at the port registers
as before, and the stand-alone constraints give the derivative's own
insertion. The nine registers that revision 1.1 added are on the chains, so
the test patterns of release 1.0 and 1.1 do not apply, and patterns must be
generated again from the derivative's netlist.

Spare cells
~~~~~~~~~~~

The derivative holds 37 groups of spare cells for a later metal-only change.
Each group holds two inverters, NAND2, NOR2, AND2, OR2, XOR2, a mux, a buffer
and a flop with reset, whose inputs are tied low by three tie cells of the
group and whose outputs are open. Every point of the standard-cell rows lies
within 147 um of a group centre, the SRAM channels included. The spares are on
no scan chain and are fixed in place. ``flow/compact/spares.csv`` lists each
spare's name, cell, group and lower-left corner in um, and ``make
check-spares`` holds a layout to that list.

Views
~~~~~

The derivative's views have the names and forms of release 1.0's table above,
in ``build/compact/views`` and with the GDS from ``build/compact/route``. None
of them equals release 1.1's: the outline, the pin positions, the netlist and
the timing all change, so every view must be taken again.

Release 2.1
-----------

Revision 2.1 (ID 0x0C07_0201) adds IRQ_STATUS and IRQ_ENABLE bit 5, set when
word lock is lost (*ocotillo-xcvr Interface*). Release 2.1 is release 2.0 with
a metal-only change, made on release 2.0's routed layout by ``make eco2-route``
(scripts in ``eco2/``, build folder ``build/eco2``). The base layers are those
of release 2.0, so the chip keeps its front-end masks. Its figures come from
run signoff-8.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
   * - registers
     - IRQ_STATUS and IRQ_ENABLE bit 5, ID 0x0C07_0201. Software that enables
       irq by writing all ones to IRQ_ENABLE now also enables bit 5.
   * - cells
     - none added, removed, moved or resized. 15 spare cells of release 2.0
       are joined to the logic: 3 flops, 4 AND2, 4 OR2, 2 muxes, a NAND2 and a
       NOR2. Input C1 of the gate _32512_ is moved to a spare tie-low cell.
   * - wiring
     - 41 nets touched (15 new), 5 neighbouring nets moved by the router,
       nothing on Metal5 and above
   * - masks that differ from release 2.0's
     - seven: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4. Every
       other layer of the GDS, Metal5, Via4, TopVia1, TopMetal1 and the base
       layers among them, is release 2.0's shape for shape (``make
       eco2-masks``).
   * - timing
     - worst setup and hold of every mode and corner within 4 ps of release
       2.0's on the corner timing stage
   * - bus clock
     - 0.832 to 0.873 ns insertion and 0.041 ns skew at the slow corner,
       against 0.832 to 0.865 ns and 0.033 ns in release 2.0
   * - scan
     - the eight chains keep release 2.0's order and lengths. The three new
       flops are spare flops without scan and stay off the chains.
   * - spare cells left
     - 355 spares and the 111 tie cells in 37 groups, 5,559.3 um2, 34 flops
       among them; every row point within 147.0 um of a group
       (``eco2/spares.csv``, written by the stage)
   * - power on the workload, typical corner
     - 45.69 mW, against 45.68 mW in release 2.0

The outline, pins, supply straps, clocks, port budgets, resets and the clock
insertion of the core and receive domains are release 2.0's, and the test
patterns of release 2.0 apply unchanged. The new flops take hclk from existing
leaves of the bus tree and hresetn from the buffers that reset the other
interrupt flops.

The views to take again are the GDS, the netlist, the SPEF and the Liberty
views and stand-alone constraints, whose timing moves with the new wiring.
``make eco2-views`` writes them to ``build/eco2/views``, and ``make
views-changed`` lists the files that differ from release 2.0's. In run
signoff-8 it listed all 15 files of the views as different. The LEF differs
from release 2.0's only in its text: the abstract-change check found every
pin, shape, obstruction and antenna figure equal, so the chip's floorplan and
routing need not change. The masks to make again are the seven layers of the
table above.

Revision 3.0
------------

Revision 3.0 (ID 0x0C07_0300) has the function of revision 2.1 and fixes
errata E5 to E8 in the RTL (*ocotillo-xcvr Specification*, Resets in revision
3.0). It is a new layout from synthesis in release 1.0's outline. The
abstract-change check compares its LEF with release 1.1's: the outline, every
pin and the obstructions are the same, and only the antenna figures of the
pins' nets differ, so the chip's floorplan and routing take it unchanged. Its
figures come from run rev3-layout-4, whose layout run signoff-10 built again
from a clean checkout byte for byte, and from that run's own checks.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 3.0
   * - registers
     - ID 0x0C07_0300, otherwise revision 2.1's register map
   * - resets
     - A reset pin clears at once only its own domain's registers. Other
       domains learn of it through a synchronizer within three of their
       cycles, so the bus end of a transfer follows a core or receive reset
       within three hclk cycles (*ocotillo-xcvr Interface*, Resets at the ports in
       revision 3.0).
   * - power-up
     - pll_half, cdr_full and cdr_half must stay low until 200 ns after
       hresetn's release, with pll_full and hclk running, so that the clock
       monitors clear the held inputs' synchronizers.
   * - front end
     - After fe_rate_half changes, the front end must send at the new rate
       from the later of 60 ns and the old clock's fourth rising edge. The
       block ignores the first 40 receive edges after a receive gate opens
       (*ocotillo-xcvr Interface*).
   * - cells
     - 32,481 cells after synthesis with 4,847 registers, which start the
       outline at 54.3 % against 53 % for release 1.0
   * - clock insertion at the slow corner, func_full
     - core 2.193 to 2.698 ns, receive 1.982 to 2.125 ns, bus 1.463 to 1.592 ns
       on the router's extraction. On sign-off's extraction the core reads
       2.275 to 2.814 ns, over the 2.7 ns that the chip's window allows, with
       the replay buffer's channel registers latest (run clocktree-1).
   * - timing
     - setup +0.065 ns and hold +0.119 ns, the worst of every mode and corner
   * - reset arrival at the slow corner
     - rst_core_n 4.046 ns, rst_rx_n 3.407 ns, hresetn 2.920 ns
   * - mux phases while switching
     - at least 3.562, 3.567 and 3.566 ns at the slow, typical and fast
       corners
   * - scan
     - eight chains: core 729, 729, 729 and 730, receive 478 each and bus
       496 flops. Only the spare flops are off the chains.
   * - spare cells
     - 440 spare cells and 132 tie cells in 44 groups, 6,945.5 um2, every
       row point within 145.2 um of a group (``rev3/spares.csv``)
   * - power on the workload, typical corner
     - 47.81 mW, against 45.69 mW for release 2.1

The pins and supply straps are those of release 1.1, and the clocks, port
budgets and constraints are unchanged. Every view must be taken again: the GDS,
netlist, SPEF, Liberty views and stand-alone constraints (``make rev3-views``,
written to ``build/rev3/views``). Test patterns must be generated again, since
the chains are longer. Every mask changes.

156.25 MHz grade
----------------

Release 4.0 (ID 0x0C07_0400) is revision 3.0 at 156.25 MHz word clocks, 1.25
Gbaud at full rate and 625 Mbaud at half rate. At every port it behaves as
revision 3.0 does, cycle for cycle, except where it mends errata E9 to E13
below, and its outline and pins are release 1.1's,
so a chip takes either grade in one floorplan. The abstract-change check finds
every pin, the outline and the obstructions equal to release 1.1's LEF, with
only the antenna figures of the pins' nets changed. Figures come from run
g156-signoff-3, sign-off and the grade's own checks on layout 5 (run
g156-layout-5).

The chip must give the grade:

.. list-table::
   :header-rows: 1

   * - Item
     - 156.25 MHz grade
   * - PLL outputs
     - pll_full 6.4 ns and pll_half 12.8 ns, synchronous, on the pins of
       release 1.1
   * - CDR outputs
     - cdr_full 6.4 ns and cdr_half 12.8 ns, asynchronous to the PLL
   * - bus clock and scan shift
     - hclk 20 ns, shift at 40 ns on the pll_full pin, as before
   * - clock window
     - the same: core insertion 2.0 to 2.7 ns from the PLL pins, receive at
       most 2.7 ns, the port budgets in ns of revision 3.0
   * - power-up
     - revision 3.0's sequence: pll_half, cdr_full and cdr_half low until
       200 ns after hresetn's release, with pll_full and hclk running
   * - front end
     - after fe_rate_half changes, fe_samples at the new rate from 175 ns
       after M, in place of 200 ns (*ocotillo-xcvr Interface*), since the
       block counts the same 40 receive edges at 6.4 ns
   * - cells
     - 34,879 after synthesis with 4,968 registers, a start utilization of
       56.0 % of the outline
   * - clock insertion at the slow corner, func_full, sign-off's extraction
     - core 2.143 to 2.523 ns, receive 1.915 to 2.000 ns, bus 1.733 to
       1.911 ns
   * - shortest phase on core_clk, slow corner, timer
     - 3.155 ns against 3.136 ns
   * - reset arrival at the slow corner
     - rst_core_n 3.407 ns, rst_rx_n 3.481 ns, hresetn 2.581 ns at the
       outputs; the arrival pairs 0.930, 0.789 and 1.077 ns later, against
       12, 4.2 and 4.2 ns
   * - scan
     - core 730, 731, 730 and 731, receive 514, 514 and 515, bus 503 flops
   * - spare cells
     - revision 3.0's grid, every row point within 145.2 um of a group
       (``g156/spares.csv``)

Every view must be taken from the grade's own build (``make g156-views``,
written to ``build/g156/views``). The Liberty views carry the grade's
periods, and the chip's constraints must set 6.4 ns and 12.8 ns on the word
clocks.

Errata
------

The bench runs with the routed delays of every release at the slow and fast
corners (``make check-gate-sim``, runs gatesim-1, signoff-9 and gatesim-2) found these
faults. They hold for releases 1.0 to 2.1 unless the table says otherwise, and
each one has a pending row in ``signoff/pending`` for those releases.

.. list-table::
   :header-rows: 1

   * - Erratum
     - Case
     - Effect and workaround
   * - E5
     - rst_core_n or rst_rx_n clears its clock mux's enable at once. An
       assertion that reaches a clock gate inside its setup window before a
       rising edge of the selected input leaves the gate's latch free to take
       either value. Seen 2 ps inside the 202 ps window at the slow corner.
     - The mux output can give a short high phase during the reset's first
       nanoseconds. Only registers that the same reset does not clear are
       exposed, by reasoning the receive clock's synchronizers of rst_core_n
       and hresetn, which hold 1. No workaround.
   * - E6
     - rst_rx_n clears the receive FIFO's read registers at once, through the
       FIFO's side reset, while the receive frame engine keeps running on
       core_clk. The engine takes the change inside its setup window.
     - The frame engine's descrambler history, held word and held_valid can go
       metastable in the cycle after the assertion. The open frame ends with
       rx_error as the specification gives, and the link restarts. No
       workaround.
   * - E7
     - rst_core_n at half rate returns the receive mux to cdr_full while the
       front end still sends half-rate samples timed to cdr_half. The sample
       registers take them inside their setup window until the front end
       follows fe_rate_half.
     - Samples of that interval are wrong and can be metastable. The link is
       down and restarts. The front end should follow fe_rate_half within a
       few cycles.
   * - E8
     - hresetn in the capture cycle of a configuration transfer clears the bus
       registers (1.7 ns at the slow corner) before the far end's handshake reset
       stops the capture (3.0 ns). A core or receive edge in between takes the
       bank's reset values.
     - The core end can take link_enable 0, so the link drops, or the receive
       end can take the reset values of LMS_CFG and SLICER_CFG. Workaround:
       after every hresetn, write the whole configuration again, as the
       Resets section asks, and expect one link restart.

Revision 3.0 fixes all four in its RTL (*ocotillo-xcvr Specification*,
Resets in revision 3.0). Each erratum has a bench test, which fails on release
2.1 and passes on revision 3.0 (run errata-1).

.. list-table::
   :header-rows: 1

   * - Erratum
     - Fix in revision 3.0
   * - E5
     - The resets no longer clear the mux enables. A clock monitor on each of
       pll_half, cdr_full and cdr_half releases a mux input that has stopped.
   * - E6
     - Each FIFO entry is copied on core_clk by a first-stage register. A word
       goes on to the frame engine only if the core's view of the receive reset
       still shows the write side up two cycles after the read.
   * - E7
     - The equalizer's registers are held at 0 for 40 receive edges after a
       receive gate opens, and the front end must follow fe_rate_half within
       the window that the Interface gives.
   * - E8
     - The bank is taken through a clock gate into first-stage capture
       registers and applied three cycles later, only if the domain's view of
       the bus reset still shows the bus up.

In release 2.1's spares, E8 alone needs 48 flops and 48 multiplexers against
34 flops and 35 multiplexers left (``eco2/spares.csv``), so no metal-only change
of a release can carry the fixes.

Five more faults hold for revision 3.0 and are fixed in release 4.0's RTL. E9,
E12 and E13 hold for every earlier release too, whose adaptation rule,
snapshot request and receive frame engine are the same. E10 and E11 were not
examined on releases 1.0 to 2.1.
Each has a test of its own (``tests/unit/mends``) that fails on revision 3.0's
logic and passes on release 4.0's.

.. list-table::
   :header-rows: 1

   * - Erratum
     - Case
     - Effect, workaround and fix in release 4.0
   * - E9
     - A quiet line, such as a far end held in core reset for more than a few
       microseconds with lms_enable at 1. Every decision is 0, so the LMS update
       drives every coefficient to 0, from where no decision is ever nonzero.
     - No word lock returns until rst_rx_n. Workaround: clear lms_enable
       before a long far-end reset, or assert rst_rx_n once the far end is
       back. Release 4.0 updates the coefficients only in cycles with a nonzero
       decision (*ocotillo-xcvr Receive DSP*, Adaptation).
   * - E10
     - A header, CRC-32 or truncation event that the core takes while hresetn
       is asserted, after an odd count of such events since the core reset.
     - Its IRQ_STATUS bit is set after the release, where the Interface gives
       none. Workaround: clear IRQ_STATUS bits 2 and 4 after every hresetn.
       Release 4.0 drops events in the core while hresetn is asserted.
   * - E11
     - rst_core_n or rst_rx_n released while hresetn is asserted.
     - The domain keeps its reset settings, so LMS and the wander loop do not
       run, until the next configuration write. Workaround: rewrite the
       configuration after hresetn, as the Resets section asks. Release 4.0
       sends the bank after the release.
   * - E12
     - A write to SNAPSHOT while a capture is in flight.
     - The write is dropped, and the groups hold values from before it.
       Workaround: wait until SNAPSHOT reads 0 before the next write. Release
       4.0 takes a second capture.
   * - E13
     - Word lock gained at a marker whose control slot, descrambled from an
       empty history, is a valid control word as it stands on the line. A raw
       slot passes CRC-8 with a control type in about one lock in 16,000, and
       payload ahead of the marker can make it one at will.
     - The hunting receiver takes it. An INIT with RESTART renumbers both
       directions from 0 without a core reset, so each end takes the other's
       frames as duplicates or as ahead, and delivery stops both ways. An
       ACK, NACK or boundary distance is taken as well. No workaround avoids
       it, and a core reset at either end restores the numbering. Release 4.0
       does not read the slot after the marker that gives word lock (*Line
       Protocol*, Errors and hunting).

