Trace of the untraced timing checks on release 2.1
===================================================

Runs signoff-10 and errata-1 left three groups of timing checks on release
2.1's routed netlist untraced: a setup check at ``u_cfg_cdc.rx_config_dirty``
in gate-level run 3 on the router's own extraction, and the checks outside the
synchronizers' first stages in the erratum runs of E5 and E6. This run traced
them on the working build of release 2.1 at commit e407f96, with the recorded
delay files, by running each simulation again with a probe module as an extra
top level and by timing the paths in the router's timer. Each repeated
simulation gave the same list of timing checks as the run that it repeats. No
project file changed.

None of the three is a slow synchronous path. The first is the assertion of a
reset pin reaching a bus register's data input, the second follows from E7's
event and from ordinary rate changes, and the third is E5 and E6 alone.

Receive reset into rx_config_dirty
----------------------------------

The bank is marked dirty by ``config_write || !bus_rx_rst_n``. bus_rx_rst_n is
the bus side's reset synchronizer, released through two hclk registers but
asserted at once, so the assertion of rst_rx_n reaches the flag's D input with
no phase to hclk. In run 3 the bench asserted rst_rx_n 18.586 ns after an hclk
rise, and the edge reached D through the synchronizer's clear, its test mux and
a NAND3:

.. list-table::
   :header-rows: 1

   * - Point
     - Router extraction (ns)
     - Sign-off extraction (ns)
   * - rst_rx_n at the pin
     - 194641.086
     - 194641.086
   * - bus_rx_rst_n falls (synchronizer stage 2, clear to Q)
     - 194642.591
     - 194642.635
   * - D of rx_config_dirty rises
     - 194643.114
     - 194643.160
   * - clock at the register
     - 194643.371
     - 194643.391
   * - D ahead of the clock
     - 257 ps
     - 231 ps

The cell's setup and hold checks are 0.333 ns and -0.255 ns, so a rising D is
reported only between 255 and 333 ps ahead of the clock. On the router's
extraction D came 2 ps inside that window (reported 76 ps short of 333), and on
sign-off's 24 ps past it, so that run passes. Both runs meet the same
asynchronous event.

.. code-block:: text

   outside: 194643114 ocotillo_tb.dut.u_cfg_cdc.rx_config_dirty$_DFFE_PN0P_ sg13g2_sdfrbpq_1 $setup 194643371 194643114 333 76

Static timing does not see this path with the timer's defaults, which leave the
clear arcs untimed. With them timed it meets only the crossing bound of
7.142 ns (slack 2.889 ns router, 2.789 ns sign-off), and no check can bound it
against hclk. The simulated path agrees with static timing within 20 ps, the
rest being the input buffer, which the bench drives with an ideal edge. Every
synchronous path to the same D input has at least 17.153 ns of setup slack.

The gate-level check does not class it as a crossing, because its first-stage
search follows the synchronizer's clock (hclk, the flag's own), and its
reset-assertion class needs the flag's own reset low, which is hresetn. In this
event the flag's value did not matter: rx_config_request was already cleared,
and rx_alive_bus fell 56 ps after the edge, so no transfer could start, and D
stays 1 while the reset lasts. ``core_config_dirty`` has the same path from
rst_core_n. Revision 3.0 marks the banks dirty from two-register synchronizers
of the domain resets in bus_clk (part of erratum E8's fix), so the path is gone
there. This was read from its RTL and not simulated.

E5 run on release 2.1
---------------------

The counts of 325 (slow) and 170 (fast) in run errata-1 were made with an empty
known-fault list, as the erratum step runs the check. Judged with the whole
list, 17 and 12 of them are matched by the E5 and E7 lines. The rest are setup
checks at the FFE's sample registers and at core_config_dirty:

.. list-table::
   :header-rows: 1

   * - Group
     - Slow
     - Fast
     - After rst_core_n
     - Cause
   * - clock gate setup, E5 line
     - 5
     - 3
     - 0.9 to 2.8 ns
     - E5
   * - sample registers, E7 line
     - 12
     - 9
     - 35 to 43 ns
     - E7
   * - sample registers, receive mux back at cdr_full, front end still at
       half-rate timing
     - 251
     - 126
     - 50 to 264 ns
     - E7's event, past the line's 40 ns
   * - sample registers, the reload's return to half rate before the front
       end follows
     - 55
     - 31
     - 670 to 707 ns
     - rate change
   * - core_config_dirty setup
     - 2
     - 1
     - 1.37 ns, 0.59 ns
     - rst_core_n into the flag, as above

Every sample-register check lies inside an interval in which the selected
receive clock and the front end's sample timing differ, and none outside one.
At half rate each rst_core_n gives one interval of 217 to 236 ns at cdr_full
and, after the reload, one of 27 to 44 ns at cdr_half. The sample registers are
cleared only by the receive reset, so they stay clocked through a core reset.
Only 6 of 79 and 5 of 80 intervals at slow gave checks, as the two inputs drift
against each other. The phase monitor gave no phase under 3.5 ns and no fault
on either mux or clock (slow: rx_clk 3.525 ns, core_clk 3.539 ns), and no other
check lies within 50 ns of any clock gate check, so no runt pulse reached a
register.

E6 run on release 2.1
---------------------

Judged with the whole known-fault list, nothing is outside. The slow run's 19
checks are 17 of E6 (descrambled_word and descrambler_history, 4.39 to 5.35 ns
after rst_rx_n, at 3 of 64 receive resets) and 2 of E5 at other resets. The
fast run's 4 are 3 of E6 and 1 of E5. Run errata-1 wrongly says that no erratum
line matches them. The traced cone of descrambled_word[20] holds the FIFO's
read registers, cleared by the receive reset, and the frame engine's own
registers on the core reset, which is E6 as the Integration Notes give it.

Runs and times
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
   * - gate-level run 3, slow, router and sign-off extractions, with probe
     - 76 each, side by side
   * - E5 run, slow and fast, with probe
     - 71, 57
   * - E6 run, slow and fast, with probe
     - 231, 170
   * - static timing of the rx_config_dirty paths, both extractions
     - 1.3 to 2.1 each

Not done: the rx_config_dirty path was checked at the slow corner in func_full
only, and not on releases 1.0 to 2.0. The effect of a metastable dirty flag was
reasoned from the RTL for this order of events, not proven, and not tried with
hresetn near the same edge. Whether release 2.1's documents allow the sample
checks during an ordinary rate change (the Interface gives the front end up to
457 ns to follow) was not settled. Only one of the E6 registers' cones was
traced.
