Switching result of revision 2.1
================================

After run signoff-8, whose relock runs had also run the bench's second test
``lock_sources`` (see that record), the clock switch check was run again at the
slow, typical and fast corners on the same build with commit 7e1748b, whose
relock run takes the ``rate_switch`` test alone: ``make
check-clock-switch-routed check-clock-switch-fast check-clock-switch-typ`` with
revision 2.1's layout, sign-off's extraction and patched sources.

.. code-block:: text

   CHECK PASS clock_switch top slow
   CHECK PASS clock_switch top fast
   CHECK PASS clock_switch top typ

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest phase (rx_clk low)
     - Link up after the switch to half / full rate (cycles)
     - Frames out / in, to half and to full rate
   * - slow
     - 3.524 ns
     - 1,799 / 1,805
     - 55 / 20, 53 / 20
   * - typical
     - 3.539 ns
     - 1,799 / 1,689
     - 48 / 28, 54 / 28
   * - fast
     - 3.552 ns
     - 1,799 / 1,685
     - 48 / 28, 54 / 28
