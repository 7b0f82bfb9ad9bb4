Static drop on the placed block
===============================

The grid of ``placed-3`` was checked for static drop before the clock trees,
as an estimate. Power came from the typical corner (1.2 V, 25 C) with placement
parasitics and a switching activity of 0.2 on every net, since the workload's
activity is not at hand yet. The block is fed at its TopMetal1 straps, which
carry its supply pins.

.. code-block:: text

   Total power      : 5.74e-02 W   (sequential 42%, SRAMs 31%, combinational 22%, clock 4%)
   VDD Worstcase IR drop: 7.14e-02 V   Percentage drop : 5.95 %
   VSS Worstcase IR drop: 2.89e-02 V   Percentage drop : 2.41 %

Every pin below 1.17 V (2.5% of 1.2 V) belongs to the clock-root cells.
Before the trees are built, the core test mux drives the whole core clock net,
2,500 flops and eight SRAMs, so its current is that of the whole tree and
lands on one cell. Leaving out the clocking unit's cells, the worst VDD pin is
a capture register in the second SRAM channel at 1.1883 V (11.7 mV, 1.0%) and
the worst VSS pin a replay timer flop at 12.9 mV (1.1%), next to the hclk test
mux, which also drives its whole tree.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst pin, all cells
     - Worst pin, clock roots left out
     - Limit
   * - VDD
     - 71.4 mV (5.95%)
     - 11.7 mV (1.0%)
     - 30 mV (2.5%)
   * - VSS
     - 28.9 mV (2.41%)
     - 12.9 mV (1.1%)
     - 30 mV (2.5%)

The grid stays as it is: Metal1 rails to TopMetal1 straps of 3.28 um at
75.6 um, Metal5 straps of 2.2 um at 75.6 um, and Metal5 straps of 2.2 um at
24 um over the SRAMs. The figure must be taken again on the routed block with
the trees built and the workload's activity, which sign-off's drop check
uses.
