Synthesis at high effort
========================

Synthesis rates the clock as missed by 0.66 ns at its own estimate, and
suggests a higher effort. The placed block meets the period with 0.48 ns, so
the trial asked whether the higher effort buys margin for the tree and the
routes, where setup is expected to lose time.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed-3, medium effort
     - placed-5, high effort
   * - synthesis time
     - 10 s
     - 78 s
   * - cells
     - 31,829
     - 31,501
   * - area
     - 874,361 um2
     - 875,114 um2
   * - worst setup slack, placed
     - 0.482 ns
     - 0.486 ns
   * - wander loop slack
     - 0.480 ns
     - 0.490 ns
   * - worst unit
     - u_rx_slicer
     - u_rx_ffe and u_rx_slicer, 0.49 ns

The gain of 4 ps is within the spread of one placement, for eight times the
synthesis time, so the flow stays at the default effort. The synthesis
estimate's worst path is the test-mode reset bypass from hresetn, which case
analysis holds off in the placed timing; its miss does not show after
placement.
