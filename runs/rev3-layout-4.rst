Revision 3.0, layout 4: the capture gates' enable, and the own checks on the final layout
=========================================================================================

The reset-phase sweep ran first on layout 3 (run rev3-layout-1) with the
sweep's classes as committed, at the slow and fast corners and both rates,
rst_core_n and rst_rx_n each at 512 offsets of a full-rate period and 1,024
of a half-rate one. No phase fell under 3.5 ns (3.549 ns at the slow corner),
and no check fell at a clock mux gate, but 38 of 6,144 episodes failed:

.. code-block:: text

   slow    full  fail    35       1024      12      0           12       3.549
   slow    half  fail    125      2048      14      0           14       3.549
   failed: half rst_core_n offset 905 (12.624 ns): $setup at u_cfg_cdc.u_core_capture_gate.u_icg (outside), 49 ps short
   failed: full rst_core_n offset 454 (6.333 ns): $recovery at u_clocking.u_core_reset.u_sync.stage2$_DFF_PN0_ (outside), 11 ps short

Thirty were setup checks at the core configuration capture gate, up to 76 ps
short. After an odd number of configuration transfers the request's
synchronizer and the acknowledge both hold 1, and rst_core_n clears them at
slightly different times, so the gate's enable pulsed while its latch was
open. The receive capture gate has the same structure. This is design review
row H14. The gate's enable now comes from a second synchronizer of the request
and a register after it, neither of which any reset clears, and the handshake
takes the request through a third register so that the acknowledge never
leaves before the capture (commit cfa526a, *ocotillo-xcvr Specification*,
Resets in revision 3.0). Revision 3.0 gains eight registers. The bench passed
19 of 19 and the four-state check passed on the new RTL.

The other eight were recovery checks at the second stage of the core reset
synchronizer. Timing repair had put a buffer between the two stages, so the
sweep's reset table did not find the first stage as the second's data source,
and the class of a second stage released with its first did not apply. The
table now follows buffers and delay cells (commit f9c5334). This changes the
judgement, not the design: the second stage takes the first stage's reset
value whichever edge releases it.

Layout
------

``make rev3-route`` built layout 4 from the RTL of commit cfa526a in 14
minutes with 8 threads. Synthesis gave 32,481 cells with 4,847 registers
(sign-off's count 32,473), and the floorplan starts at 54.3 %. The spare grid,
its 44 groups and ``rev3/spares.csv`` came out as on layout 3. The ECO stage
repaired one hold miss in scan_shift at the fast corner (-0.028 ns) in one
round.

.. code-block:: text

   eco: hold scan_shift_fast -0.028
   eco: 531 nets touched, 19 rerouted
   router: 0 violations
   eco: nothing to repair

Sign-off's timing, electrical and clock groups then passed on the layout
(``--only parasitics,corners,slack,clocks,electrical``), with figures equal to
the flow's corner timing stage to the ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func_full
     - 0.065 / 2.180 / 2.484
     - 0.324 / 0.202 / 0.119
   * - func_half
     - 1.680 / 3.875 / 5.123
     - 0.324 / 0.202 / 0.119
   * - scan_shift
     - 18.207 / 20.517 / 21.809
     - 0.324 / 0.202 / 0.119

The worst setup path runs from the LMS accumulator
``u_rx_lms.tap_update[4].used.accumulator[16]`` to the FFE partial sum
``u_rx_ffe.partials[269]``, on rx_clk. Layout 3 had 0.232 ns on another path;
the change of H14 does not touch this logic, and the difference comes from
placement. An ``--only ... --record`` run renewed the record row with these
figures (commit f5fde3b): setup 0.065 ns, hold 0.119 ns, 47.81 mW on the
workload at the typical corner.

Own checks
----------

``make rev3-views`` and ``make rev3-own-checks`` ran on the layout with
sign-off's extraction of it. The gate-level check passed 36 of 36 runs at the
slow, typical and fast corners with no known fault, in 19 minutes with eight
runs at a time. The reset-phase sweep passed 6,144 of 6,144 episodes, with the
shortest phase 3.563 ns at the slow corner and 3.567 ns at the fast.

The clock switch check failed at all three corners in its relock run, on
checks that its name rule took to lie outside synchronizers' first stages:
up to 643 at the receive FIFO's entry copies, which are first stages by
design (E6), and 9 and 136 setup checks (slow, typical) at the equalizer's
sample and partial-sum registers while the sample hold kept them cleared. The
check now takes first stages from the gate-level check's query as well, judges
the relock run as a gate-level run with the reset probe, and leaves out the
switching run's checks before the resets' release at 81 ns (commit bbbd702).
It then passed at all three corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest phase while switching
     - Relock run
     - Reset runs at half rate
   * - slow
     - 3.562 ns (receive mux high)
     - BENCH PASS, 3.563 ns, 38 checks in reset
     - 3.563 ns, 49 checks in reset, none outside
   * - typical
     - 3.567 ns
     - BENCH PASS, 3.564 ns
     - passed
   * - fast
     - 3.566 ns
     - BENCH PASS, 3.567 ns
     - passed

The flow check and the abstract-change check failed at first because the
working build lacked release 1.0's placement and release 1.1's views. The flow
check passed with release 1.0's placement in place (pins in the reference
order on every edge, eight chains, 44 spare flops off them). The
abstract-change check needs release 1.1's hand-off views, which this working
build did not hold, and was not run here. Every other own check passed:

.. code-block:: text

   FIGURE insertion_core_func_full_ns 2.698
   FIGURE insertion_earliest_core_func_full_ns 2.193
   FIGURE skew_core_func_full_ns 0.505
   FIGURE reset_reach_rst_core_n_slow_max_ns 4.046
   FIGURE reset_reach_rst_rx_n_slow_max_ns 3.407
   FIGURE reset_reach_hresetn_slow_max_ns 2.920
   FIGURE spare_worst_distance_um 145.2
   chain 3: core, 730 flops, ends on u_clocking.u_rx_mux.u_half_count_sync.stage2\[1\]$_DFF_P_
   CHECK PASS gate_sim 3.0
   CHECK PASS reset_sweep 3.0
   CHECK PASS clock_switch top fast

The latest core register is 2 ps inside the 2.7 ns limit of the core
insertion (2.483 ns on layout 3). Core skew rose from 0.268 ns to 0.505 ns,
under the 0.6 ns limit.
