Reset arrival pairs of revision 3.0
===================================

The reset reach check measures the three pairs of the Specification's table
Reset arrival limits in revision 3.0 since commit c7cca31. Revision 3.0's
layout was built again on the working build (``make rev3-route``), and its
corner timing equals run signoff-11's (setup +0.065 ns, hold +0.119 ns).
Sign-off's extraction of it was written by ``signoff run
signoff/ocotillo_xcvr_rev3.toml --only parasitics --out
build/signoff/rev3-extract``, and ``make rev3-check-reset-reach
REV3_PARASITICS=build/signoff/rev3-extract/parasitics`` gave CHECK PASS at both
corners. Its reach to the outputs, 4.046 ns for rst_core_n at the slow corner,
equals run signoff-11's.

.. list-table:: Pairs, the latest later arrival less the earliest earlier one
   :header-rows: 1

   * - Reset
     - Slow
     - Fast
     - Limit
   * - hresetn
     - 0.921 ns
     - 0.345 ns
     - 5.0 ns
   * - rst_rx_n
     - 1.266 ns
     - 0.494 ns
     - 5.0 ns
   * - rst_core_n
     - 0.073 ns
     - 0.000 ns
     - 12 ns

::

   hresetn: latest 2.283 ns at u_cfg_cdc.u_rx_bus_view.stage1$_DFF_PP0_/D, earliest 1.361 ns at u_cfg_cdc.rx_captured_wander_shift[0]$_DFF_P_/D
   rst_rx_n: latest 3.096 ns at u_rx_fifo.u_wr_reset_sync.stage1$_DFF_PP0_/D, earliest 1.830 ns at u_rx_fifo.copies[4][10]$_DFF_P_/D
   rst_core_n: latest 3.450 ns at u_clocking.u_rx_mux.u_sync_full.stage1$_DFF_PP0_/D, earliest 3.377 ns at fe_rate_half

The check was seen to fail on bad inputs while it was written, on the grade's
layout before the mends with the router's extraction: a limit of 0.5 ns, a
pattern that matches nothing or a different count, an end point that the reset
does not reach, and a limit that is not a number. The grade's figures on
layout 4 are in run g156-signoff-2. Releases 1.0 to 2.1 have none of these
registers and measure no pair.
