Signed off
==========

The third whole sign-off ran with ``make signoff`` at six threads on a clean
checkout of ff544ab, which holds the RTL of 947d76c, the second bench
(``ocotillo_dsp_tb``), the testbench's port skews and the recorded figures of
``signoff-2``. It took 32 minutes and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ocotillo_xcvr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   CHECK PASS clock_switch top
   CHECK PASS four_state rtl
   CHECK PASS four_state netlist
   CHECK PASS scan_shift
   CHECK PASS clock_tree
   own checks passed

The clean checkout has no locked copy beside it, so the lock check read N/A
there. ``signoff lock`` on the working tree of the same commit gave LOCK PASS.

Against ``signoff-1`` only the bench side moved. The second bench checks
fe_decisions and fe_errors bit for bit against the DSP arithmetic, the
coefficient and wander snapshots, the coefficients after a receive reset, a
snapshot of a domain in reset and the closing word of a cut frame.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-3
   * - mutants caught, all / control
     - 70 % / 70 %
     - 93.3 % / 75 %
   * - lines / branches covered
     - 98.9 % / 97.4 %
   * - layout, timing, power and deck figures
     - as listed there
     - the same to the last digit

The two mutants that survive in the draw of all modules are a test-mode
select stuck at 1 on the cdr_full root mux and a mux synchronizer stage
without its reset. The first moves the receive mux synchronizer onto pll_full,
which has the same period, and the second changes one pll_half cycle of a
switch after a core reset. No output that the benches check shows either.

The clock switch check ran on the routed netlist with slow-corner delays and
the layout's tree insertion as the testbench's port skews. Its shortest phases
were 3.587 / 3.555 ns (high / low) at the core mux, 3.620 / 3.522 ns on
core_clk, 3.599 / 3.543 ns at the receive mux and 3.631 / 3.511 ns on rx_clk,
and the rate_switch run relocked and passed frames after each switch. The
scan shift saw chains of 629, 630, 630 and 630 flops (core), 457 three times
(receive) and 465 (bus).
