Larger setup margin before routing (not kept)
=============================================

The wander loop sets the block's setup slack, 0.142 ns at sign-off on
``route-2``. This trial raised the setup repair margin of the clock tree and
global route stages from 0.2 to 0.4 ns, to leave more room for sign-off's
extraction. The flow's routed slack rose to 0.30 ns, for 1% more cell area,
but sign-off's electrical check then failed:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail slew/func_full/slow_1p08V_125C: 2 pins over; worst _53184_/D 2.555 ns (at most 2.507)
   PASS  slack        63 of 63 items passed

The repair had left an sg13g2_a221oi_1 of the replay buffer's read select
driving about 285 um of wire to an sg13g2_nand4_1. The flow's nominal
extraction read that net under the limit, so no repair touched it.

A second trial kept the 0.4 ns margin and gave repair_design 20% of each slew
and load limit in hand at global route, before and after timing repair. It
reported 493 fanout violations, buffered 245 nets, and the wander loop fell to
0.17 ns after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 (margin 0.2 ns)
     - margin 0.4 ns
     - margin 0.4 ns, limits in hand
   * - setup, func_full slow, flow
     - 0.25 ns
     - 0.30 ns
     - 0.17 ns
   * - movable cell area
     - 589,300 um2
     - 599,100 um2
     - not measured
   * - sign-off electrical
     - pass
     - 2 slew misses
     - not run

Neither was kept, and the stages returned to the 0.2 ns margin of ``route-2``,
whose layout passed every layout and timing check of the whole sign-off. A
slew margin that covers sign-off's extraction without buffering for fanout is
still open.
