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
