ocotillo-xcvr Clock Switching Result
====================================

Both glitch-free clock muxes were switched both ways in a netlist simulation of
the routed block, with traffic stopped, and every high and low phase on the two
mux outputs and on the two tree roots after them was timed. No phase was under
3.5 ns at the slow, typical or fast corner, and in a second simulation the link
relocked and passed frames both ways after each switch. The limit leaves 71 ps of
duty-cycle distortion at full rate, whose half period is 3.571 ns.

Resets at half rate
-------------------

In releases 1.0 to 2.1 a reset at half rate also switches the muxes, since it
clears their enables and rst_core_n returns the rate select to full rate. The clock switch check runs the
bench test ``half_resets`` (seed 21) on each routed layout whose bench runs
several tests a simulation: at half rate with traffic both ways it asserts
rst_core_n alone, then rst_rx_n alone, then all three resets, each for 80 ns
inside a frame. No phase of the mux outputs or of core_clk and rx_clk was under
3.5 ns, and after each reset the block returned to half rate and the link came up
again and passed frames both ways (run signoff-9). Shortest phase of the four
clocks over the run, and the time from release to link up after the core,
receive and all-resets cases:

.. list-table::
   :header-rows: 1

   * - Release, corner
     - Shortest phase (ns)
     - Link up after core / receive / all (us)
   * - 1.1 slow, typical, fast
     - 3.525, 3.539, 3.555
     - 23.53 / 13.25 / 14.72 (slow), 23.47 / 13.80 / 18.32 to 18.38 (typical and fast)
   * - 2.0 slow, typical, fast
     - 3.525, 3.542, 3.553
     - 23.53 / 13.25 / 14.72 (slow), 23.47 / 13.80 / 18.32 to 18.38 (typical and fast)
   * - 2.1 slow, typical, fast
     - 3.525, 3.542, 3.553
     - 23.53 / 13.25 / 14.72 (slow), 23.47 / 13.80 / 18.32 to 18.38 (typical and fast)

Release 1.0's bench runs one test a simulation, so the case was not run on its
layout. A reset whose edge meets a clock gate inside its setup window can
shorten a phase (erratum E5 in the *ocotillo-xcvr Integration Notes*). These
runs place each reset once, and none met that window.

In revision 3.0 no reset clears a mux enable (*ocotillo-xcvr Specification*,
Clock muxes in revision 3.0). rst_core_n at half rate switches both muxes to
their full-rate inputs through the interlock, as a rate change does, and the
reload then switches them back to half rate. rst_rx_n alone leaves the receive
mux at half rate, so the receive clock keeps running through the reset and no
switch takes place. A stopped input is cleared by its clock monitor only while
its domain is in reset and once it has stopped, when no edge of it can meet the
clear. The phase of a reset against the clock gates should therefore make no
difference in revision 3.0. No run has measured this yet.

Release 2.1
-----------

The sweep and the relock run were repeated on the routed layout of revision
2.1 (run switching-2, on the build of run signoff-8), at each corner on
sign-off's extraction of that corner. Every switch completed with no unknown
level and no timing check failed outside a synchronizer's first stage, the
link relocked after each switch at every corner, and no phase was under 3.5
ns. Shortest high and low phase over the sweep and the relock run, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - core mux output
     - core_clk
     - receive mux output
     - rx_clk
   * - slow
     - 3.578 / 3.564
     - 3.603 / 3.539
     - 3.587 / 3.555
     - 3.614 / 3.524
   * - typical
     - 3.571 / 3.571
     - 3.589 / 3.553
     - 3.580 / 3.562
     - 3.599 / 3.539
   * - fast
     - 3.574 / 3.568
     - 3.585 / 3.557
     - 3.577 / 3.565
     - 3.589 / 3.552

The figures equal release 2.0's, as the change touches no clock tree but three
leaves of the bus clock.

Release 2.0
-----------

The sweep and the relock run were repeated on the routed layout of the compact
derivative (run signoff-7), at each corner on sign-off's extraction of that
corner. Every switch completed with no unknown level and no timing check
failed outside a synchronizer's first stage, the link relocked after each
switch at every corner, and no phase was under 3.5 ns. Shortest high and low
phase over the sweep and the relock run, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - core mux output
     - core_clk
     - receive mux output
     - rx_clk
   * - slow
     - 3.578 / 3.564
     - 3.603 / 3.539
     - 3.587 / 3.555
     - 3.614 / 3.524
   * - typical
     - 3.571 / 3.571
     - 3.589 / 3.553
     - 3.580 / 3.562
     - 3.599 / 3.539
   * - fast
     - 3.574 / 3.568
     - 3.585 / 3.557
     - 3.577 / 3.565
     - 3.589 / 3.552

.. list-table::
   :header-rows: 1

   * - Corner
     - Switches
     - Link up after the switch to half / full rate (cycles)
     - Frames out / in after the switch to half rate, and to full rate
     - Result
   * - slow
     - 16 of 16
     - 1,799 / 1,805
     - 55 / 20, 53 / 20
     - ``CHECK PASS``
   * - typical
     - 16 of 16
     - 1,799 / 1,689
     - 48 / 28, 54 / 28
     - ``CHECK PASS``
   * - fast
     - 16 of 16
     - 1,799 / 1,685
     - 48 / 28, 54 / 28
     - ``CHECK PASS``

The derivative's clock roots and mux cells are those of the release, placed
in the same region beside the clock pins, and rx_clk's shortest low phase is
3.524 ns at the slow corner as in revision 1.1. The core tree root's shortest
low phase is 3.539 ns, 16 ps under revision 1.1's 3.555 ns, and its cause was
not traced.

Revision 1.1
------------

The same sweep and relock run were repeated on the routed layout of
engineering change 1 (run signoff-6), at each corner on sign-off's extraction
of that corner, the slow one included. Every switch completed with no unknown
level and no timing check failed outside a synchronizer's first stage, the link
relocked after each switch at every corner, and no phase was under 3.5 ns.
Shortest high and low phase over the whole sweep, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - core mux output
     - core_clk
     - receive mux output
     - rx_clk
   * - slow
     - 3.580 / 3.562
     - 3.587 / 3.555
     - 3.587 / 3.555
     - 3.618 / 3.524
   * - typical
     - 3.570 / 3.572
     - 3.577 / 3.565
     - 3.583 / 3.559
     - 3.604 / 3.538
   * - fast
     - 3.575 / 3.567
     - 3.582 / 3.560
     - 3.575 / 3.567
     - 3.588 / 3.554

.. list-table::
   :header-rows: 1

   * - Corner
     - Switches
     - Link up after the switch to half / full rate (cycles)
     - Frames out / in, whole run
     - Repeats
     - Result
   * - slow
     - 16 of 16
     - 1,799 / 1,805
     - 158 / 80
     - 0
     - ``BENCH PASS``
   * - typical
     - 16 of 16
     - 1,799 / 1,689
     - 151 / 92
     - 0
     - ``BENCH PASS``
   * - fast
     - 16 of 16
     - 1,799 / 1,685
     - 150 / 92
     - 0
     - ``BENCH PASS``

The change adds no cell to the clock paths. At the typical and fast corners
every figure equals release 1.0's. At the slow corner they differ by at most
2 ps, where release 1.0's run took the router's extraction. The sections below
give release 1.0's run.

Netlist and delays
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - run
     - ``switching-1``
   * - layout
     - routed layout of commit ff544ab (RTL 947d76c), the one that signed off
   * - netlist
     - ``route/6_final.v``, with the DEF for the delay calculation
   * - slow corner
     - 1.08 V, 125 C, the router's extraction ``route/6_final.spef``
   * - typical corner
     - 1.20 V, 25 C, sign-off's extraction ``typ_1p20V_25C.spef``
   * - fast corner
     - 1.32 V, -40 C (SRAM -55 C), sign-off's extraction ``fast_1p32V_m40C.spef``
   * - delays
     - SDF from the router's timer with propagated clocks, late values
   * - commands
     - ``make check-clock-switch-routed``, ``make check-clock-switch-typ``,
       ``make check-clock-switch-fast``

Measured pins
-------------

.. list-table::
   :header-rows: 1

   * - Name
     - Pin
     - Cell
   * - core mux output
     - ``u_clocking.u_core_mux.u_or/X``
     - sg13g2_or2_1
   * - core_clk
     - ``u_clocking.u_core_test_mux.u_mux/X``
     - sg13g2_mux2_1
   * - receive mux output
     - ``u_clocking.u_rx_mux.u_or/X``
     - sg13g2_or2_1
   * - rx_clk
     - ``u_clocking.u_rx_test_mux.u_mux/X``
     - sg13g2_mux2_1

Switching sweep
---------------

The sweep runs eight rounds. Each round moves the half-rate clocks, which are not
selected at the time, to a new phase by stretching one of their low phases, then
a bus write switches both muxes to half rate, and a second write switches them
back. A switch ends when STATUS shows the new rate with no change in progress,
and eight full-rate cycles later both output periods must be the selected ones
(7.142 or 14.284 ns, within 50 ps).

.. list-table::
   :header-rows: 1

   * - Round
     - pll_half rise behind pll_full rise (ns)
     - cdr_half fall to next cdr_full rise (ns)
     - To half rate
     - To full rate
   * - 0
     - 0
     - 0.3
     - done at every corner
     - done at every corner
   * - 1
     - 0.1
     - 0
     - done at every corner
     - done at every corner
   * - 2
     - 0.3
     - 0.15
     - done at every corner
     - done at every corner
   * - 3
     - -0.1
     - 1.0
     - done at every corner
     - done at every corner
   * - 4
     - -0.3
     - 3.571
     - done at every corner
     - done at every corner
   * - 5
     - 1.0
     - 5.2
     - done at every corner
     - done at every corner
   * - 6
     - 3.571
     - 6.9
     - done at every corner
     - done at every corner
   * - 7
     - 0
     - 7.05
     - done at every corner
     - done at every corner

Shortest high and low phase over the whole sweep, steady state included, in ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - core mux output
     - core_clk
     - receive mux output
     - rx_clk
   * - slow
     - 3.579 / 3.563
     - 3.589 / 3.553
     - 3.588 / 3.554
     - 3.619 / 3.523
   * - typical
     - 3.570 / 3.572
     - 3.577 / 3.565
     - 3.583 / 3.559
     - 3.604 / 3.538
   * - fast
     - 3.575 / 3.567
     - 3.582 / 3.560
     - 3.575 / 3.567
     - 3.588 / 3.554

.. list-table::
   :header-rows: 1

   * - Corner
     - Switches
     - Unknown levels
     - Timing checks failed outside a synchronizer's first stage
     - Result
   * - slow
     - 16 of 16
     - 0
     - 0
     - pass
   * - typical
     - 16 of 16
     - 0
     - 0
     - pass
   * - fast
     - 16 of 16
     - 0
     - 0
     - pass

Relock and frames
-----------------

The testbench's ``rate_switch`` run (seed 3) brings the link up at full rate with
traffic both ways, drains it, switches to half rate, runs traffic, drains it,
switches back and runs traffic again. The switch is timed from the change of the
held rate select at its output pin, in cycles of the newly selected core clock.
Frames are counted from the far end's link up to the next switch or the end of
the run, out (packetizer to far end) and in (far end to receive stream).

.. list-table::
   :header-rows: 1

   * - Corner
     - Switch
     - Far end word lock (cycles)
     - Link up (cycles)
     - Frames out
     - Frames in
   * - slow
     - to half rate
     - 1,279
     - 1,799
     - 55
     - 20
   * - slow
     - to full rate
     - 1,029
     - 1,805
     - 53
     - 20
   * - typical
     - to half rate
     - 1,279
     - 1,799
     - 48
     - 28
   * - typical
     - to full rate
     - 1,169
     - 1,689
     - 54
     - 28
   * - fast
     - to half rate
     - 1,279
     - 1,799
     - 48
     - 28
   * - fast
     - to full rate
     - 1,169
     - 1,689
     - 54
     - 28

.. list-table::
   :header-rows: 1

   * - Corner
     - Frames out, whole run
     - Frames in, whole run
     - Repeats
     - Shortest phase in the run (rx_clk low, ns)
     - Result
   * - slow
     - 158
     - 80
     - 0
     - 3.524
     - ``BENCH PASS``
   * - typical
     - 151
     - 92
     - 0
     - 3.539
     - ``BENCH PASS``
   * - fast
     - 151
     - 92
     - 0
     - 3.555
     - ``BENCH PASS``

Steady-state phases by the timer
--------------------------------

``checks/clock_phase.tcl`` (``make check-clock-phase``) times the same pins with
the sign-off constraints of func_full and sign-off's extraction of each corner.
The derated figure takes the closing edge early and the opening edge late with
5% derates on cells and nets, and adds back the common-path credit, since both
edges pass the same cells. High / low in ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Figure
     - core mux output
     - core_clk
     - receive mux output
     - rx_clk
   * - slow
     - nominal
     - 3.579 / 3.563
     - 3.591 / 3.551
     - 3.588 / 3.554
     - 3.619 / 3.523
   * - slow
     - derated
     - 3.578 / 3.563
     - 3.578 / 3.550
     - 3.587 / 3.553
     - 3.617 / 3.520
   * - fast
     - nominal
     - 3.574 / 3.568
     - 3.583 / 3.559
     - 3.577 / 3.565
     - 3.591 / 3.552
   * - fast
     - derated
     - 3.574 / 3.568
     - 3.580 / 3.558
     - 3.577 / 3.565
     - 3.590 / 3.551

The smallest margin is the low phase of rx_clk at the slow corner, 23 ps. Its
falling edge takes 49 ps longer than its rising edge from the cdr_full pin to
the test mux output.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner, router's extraction
     - Rise (ns)
     - Fall (ns)
     - Fall less rise (ps)
   * - port inverters cdr_full_port_a, cdr_full_port_b (sg13g2_inv_2)
     - 0.110
     - 0.108
     - -2
   * - clock gate CLK to GCLK (sg13g2_slgcp_1)
     - 0.155
     - 0.127
     - -28
   * - OR gate A to X (sg13g2_or2_1)
     - 0.111
     - 0.159
     - +48
   * - test mux A0 to X (sg13g2_mux2_1)
     - 0.141
     - 0.172
     - +31
   * - wires
     - 0.009
     - 0.009
     - 0

Figures that rest on the SRAM's Liberty views are not involved, since no SRAM
lies on these paths.
