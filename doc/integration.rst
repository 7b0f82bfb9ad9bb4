ocotillo-xcvr Integration Notes
===============================

ocotillo-xcvr is delivered as a hard block, ``ocotillo_xcvr``, for IHP SG13G2.
It is a 1.6:1 rectangle with the long edge south, estimated at 1,760 by
1,100 um of core and 1,775.52 by 1,115.10 um of die until the first synthesis
fixes it. The front end and the four
PLL and CDR clock pins are on the south edge, the packetizer on the west, the
receive stream on the east, and the bus, reset and test pins on the north edge
east of the SRAMs. Pins on the south and north edges are on Metal2, those on
the west and east edges on Metal3. The ports and registers are specified in *ocotillo-xcvr
Interface*, and the design in *ocotillo-xcvr Specification*.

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
     - 7.142 ns
     - runs whenever any reset is released; also the scan clock (40 ns)
   * - pll_half
     - PLL
     - 14.284 ns
     - same PLL as pll_full, rising with every other pll_full rise
   * - cdr_full
     - front-end CDR
     - 7.142 ns
     - must toggle during and after rst_rx_n and rst_core_n, locked or not
   * - cdr_half
     - front-end CDR
     - 14.284 ns
     - as cdr_full; no phase relation to it is assumed
   * - hclk
     - system bus
     - 20.0 ns
     - asynchronous to the others

The block makes its core clock from pll_full and pll_half and its receive clock
from cdr_full and cdr_half, each through a glitch-free mux, and selects by its
own held rate register. All four mux inputs keep running while the other input
of their mux is selected, because the synchronizers of the unselected input are
clocked by it. The block is timed with an sg13g2_buf_8 driving each clock
pin, an sg13g2_buf_4 driving every other input, and 10 fF on every output.

The core tree has 2.0 to 2.7 ns of insertion delay from the PLL pins through
the mux, and the receive tree at most 2.7 ns from the CDR pins. Skew is at most
0.6 ns in each domain. The eight SRAM clock pins hang on the core tree. The bus
tree's insertion will be entered from the first clock tree run.

Port timing
-----------

The port budgets are given in *ocotillo-xcvr Interface*. They count from the
mean clock arrival at the block's port registers, and the synchronous ports
hold only while the neighbour's registers are clocked at that same arrival.
The packetizer and the stream consumer have their own muxed trees from
pll_full and pll_half, and they must place their port registers 2.0 to 2.7 ns
after the PLL pins, the window of the block's core tree. The front end's
sample and decision registers must be clocked at most 2.7 ns after the CDR
pins. Outside this window the chip must time the ports itself from the
delivered Liberty and SPEF.

Every input is captured by a flop at its pin and every output comes from a
flop, so no path runs through the block from pin to pin. The minimum input
and output delays are 0 ns. fe_rate_half is the exception to the port
budgets. It is a level that changes only with the link down, and the front end
must pass it through a synchronizer of its own.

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

Every clock that a reset reaches must run for the whole minimum length. At
power-up all three resets are asserted while the clocks start, and they may be
released in any order. The bus can be used from the first hclk cycle after
hresetn is released, and configuration written while the core or receive
domain is still in reset is applied when that domain comes out of it. A
typical start is:

1. Assert rst_core_n, rst_rx_n and hresetn, and start the PLL and CDR clocks
   and hclk.
2. After at least 80 ns with the clocks running, release the three resets.
3. Write LMS_CFG, SLICER_CFG and REPLAY_TIMEOUT if they differ from their
   reset values, then CTRL with link_enable = 1 and the wanted rate.
4. Wait for link_up in STATUS, or for its interrupt.

A core reset of one end loses the frames that it held and restarts the
sequence numbers of both directions with the far end. The packetizer must
abandon a frame that is open when rst_core_n is asserted, and the stream
consumer must drop one. After hresetn alone, software must rewrite every
configuration register, CTRL first with the link_enable and rate that it had.
The first write sends the whole bank, and CTRL's reset value would take the
link down.

test_mode and scan_en are tied to 0 in the application. scan_out is then 0.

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
clock (at least 457 ns) after the output changes. A core reset returns all
three outputs to 0 (full rate) at once, and the neighbours then have the reset
plus the same 64 cycles.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal (1.08 V at the
slow corner). Its pins are the vertical TopMetal1 straps of its grid, which the
chip reaches by vias from its TopMetal2 grid. TopMetal2 is left empty over the
whole block. The SRAMs' VDD! and VDDARRAY! are joined to VDD inside the block.

The block holds its own static drop within 2.5% of the supply on each rail
(30 mV at 1.2 V), measured from its TopMetal1 pins. The drop of the chip grid
down to those pins adds to it, so the chip must keep its own share within
what its total budget leaves after the block's 2.5%. The block's power and drop
under the workload will be entered from the first routed run.

Hand-off
--------

``make views`` builds every view below in ``build/views/`` from the routed
layout, and ``make check-clock-switch-routed`` gives the switching result. The
views are rebuilt from a checkout and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - State
   * - GDS
     - full layout with the cells and SRAMs merged
     - built, DRC and LVS clean in run signoff-1
   * - LEF
     - abstract with pins, supply straps and obstructions
     - built
   * - Liberty
     - one model for each of func_full, func_half and scan_shift, at the
       slow and fast corners, each written in a session of its own and
       without the port drivers
     - built; not compared with the flat layout's timing
   * - SDC
     - constraints for the three modes (``constraints/``)
     - in the repository
   * - netlist
     - routed Verilog netlist with the scan chains
     - built
   * - SPEF
     - parasitics extracted by the router's rules at the nominal corner;
       sign-off extracts its own at each corner
     - built
   * - switching result
     - netlist simulation of both muxes switching both ways, with every high
       and low phase measured against 3.5 ns, then relock and frames
     - passes on the routed layout, shortest phase 3.511 ns

The Liberty models hold the port timing of the mode that they name. A chip
that uses only full rate needs func_full and scan_shift.
