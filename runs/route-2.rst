Mux phases, port buffers and the new grid
=========================================

``route-1`` met timing, but two things in it would not sign off. The first
sign-off timing run on it failed one electrical item:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pll_half

The second came from the timer's arrivals of both edges at the mux outputs.
The requirement allows no high or low phase under 3.5 ns, which leaves 71 ps of
duty distortion at full rate, and the OR gate and the test mux of each mux take
most of it by themselves. In ``route-1`` the core insertion buffers sat between
the OR gate and the test mux, seven sg13g2_buf_2 whose rising edges are slower
than their falling ones, and the tree builder had sized both test muxes up to
sg13g2_mux2_2 and hung its root inverter on them. At the slow corner the low
phase of core_clk came out at 3.465 ns.

Trials on the routed database, with the other cells held, gave these low phases
at the test mux outputs (placement wires, nominal delays):

.. list-table::
   :header-rows: 1

   * - Variant
     - core_clk (ns)
     - rx_clk (ns)
   * - as routed: buffer chain, mux2_2 driving the tree
     - 3.480
     - 3.503
   * - no chain, mux2_2 driving the tree
     - 3.515
     - 3.503
   * - no chain, mux2_1 driving the tree
     - 3.525
     - 3.513
   * - no chain, mux2_1 driving one sg13g2_buf_2
     - 3.531
     - 3.516
   * - four pairs of sg13g2_inv_2 ahead of the mux, mux2_1 and buf_2
     - 3.531
     - 3.516

An inverter pair passes each edge through one rising and one falling stage, so
it adds almost no distortion. The stage now keeps the clocking unit's cells
(dont_touch during the tree), gives each test mux one small buffer as its only
load, builds the core insertion delay from pairs of sg13g2_inv_2, and puts a
pair at each mux input pin as its port buffer. Both rates pass the same pair.

The same run picked up the new power grid of the floorplan stages, which
removed the 774 router markers of ``route-1``. Setup repair now keeps a margin
of 0.2 ns until routing, since sign-off's slow extraction, with 12% more
capacitance, read the wander loop 0.08 ns worse than the flow (0.211 against
0.29 ns in ``route-1``). The core tree centre now allows 0.15 ns for routing,
which moved the routed core arrivals 0.15 ns further from the top of the
window.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - low phase at core_clk, slow, nominal
     - 3.465 ns
     - 3.547 ns
   * - low phase at rx_clk
     - 3.503 ns
     - 3.522 ns
   * - low phase at the core and receive OR gates
     - 3.551, 3.547 ns
     - 3.562, 3.553 ns
   * - core arrivals, func_full
     - 2.251 to 2.495 ns
     - 2.197 to 2.546 ns
   * - core arrivals, func_half
     - 2.200 to 2.414 ns
     - 2.166 to 2.488 ns
   * - core insertion pairs or buffers
     - 7 buffers
     - 4 inverter pairs
   * - setup, func_full slow (flow)
     - 0.29 ns
     - 0.25 ns
   * - hold, worst fast (flow)
     - 0.09 ns
     - 0.11 ns
   * - router markers
     - 774
     - 0

Sign-off's timing, placement, routing, grid and antenna groups then passed on
this layout (12 checks, 16 minutes):

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   figures: ... setup_slack_ns=0.14228 hold_slack_ns=0.10276 ...

Its setup slack is 0.11 ns under the flow's, at the same wander loop, and its
hold slack is within 0.01 ns. It gives a clock latency of 2.534 ns, a clock
skew of 0.278 ns and a port skew of 0.148 ns.

The phases here come from the timer's arrivals, not from the switching
simulation, which remains the measure of the requirement and has not been run
on the routed netlist. DRC, LVS, power and drop were not run.
