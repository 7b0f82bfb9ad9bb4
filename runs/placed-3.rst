Clock roots beside the clock pins
=================================

In ``placed-2`` the glitch-free muxes, their synchronizers and the test muxes
were left to the placer, which pulled them toward their loads: the 40 named
cells of the clocking unit had their centre at (892, 697) um, in the SRAM
block, some 700 um from the clock pins. Both rates would then reach the muxes
over long wires from the south edge, unlike the clock-root region of the
floorplan.

The floorplan now holds these cells in a region of 200 by 120 um beside the
four clock pins (x 300 to 500 from the core's west edge, at the south edge),
found by name from the clocking unit. The hclk test mux stays free, since hclk
enters on the north edge. The scan swap keeps the region of each flop that it
replaces. The flow check holds every clock-root cell inside the region, and was
seen to fail when the core mux's OR gate was moved out of it in a copy of the
DEF:

.. code-block:: text

   FAIL u_clocking.u_core_mux.u_or lies in the keep-out of u_replay_buffer.u_sram_7.u_macro
   FAIL u_clocking.u_core_mux.u_or lies outside the clock roots
   flow check: 2 faults

A copy with one SRAM turned to MX failed in the same way:

.. code-block:: text

   FAIL u_replay_buffer.u_sram_0.u_macro is turned MX, so its pins do not face south
   flow check: 1 faults

The global placement stage stops on the other three faults that the landing
check must catch. Each was planted once in a scratch copy:

.. list-table::
   :header-rows: 1

   * - Fault planted
     - Stop
   * - a port name misspelt in the constraints (rx_eror)
     - ``constraints: WARNING STA-0366] port 'rx_eror' not found``
   * - rx_error left without an output delay
     - ``There is 1 unconstrained endpoint ... constraints: check_setup is not clean``
   * - the VDD pin of the core mux's OR gate disconnected after placement
     - ``grid: 1 supply pins are not connected``

.. list-table::
   :header-rows: 1

   * - Figure
     - placed-2
     - placed-3
   * - clocking unit's centre (x, y)
     - 892, 697 um
     - 483, 107 um (mux cells)
   * - worst setup slack
     - 0.465 ns
     - 0.482 ns
   * - worst hold slack (no tree)
     - -0.412 ns
     - -0.374 ns
   * - wander loop slack
     - 0.460 ns
     - 0.480 ns
   * - SRAM read path slack
     - 0.850 ns
     - 0.630 ns
   * - placed utilization
     - not measured
     - 58.6%

The equivalence check, the early sign-off (lock, sdc, constrained, exceptions)
and the crossing check on the placed DEF all pass. The SRAM read path now has
0.63 ns: A_CLK to A_DOUT takes 5.42 ns, a sg13g2_buf_1 that repair put in front
of the capture register 0.40 ns, and the register's setup behind that buffer's
slow edge 0.46 ns.
Clock trees and routing are not built yet, so insertion delay and the
switching phases are unchecked.
