Release run
===========

``signoff run signoff/ocotillo_xcvr.toml --release -j 8 --out build/signoff/release``
ran on the checkout of ``signoff-5`` (commit 01d4e17) right after its ``make
signoff``, with the views that run had built. A release counts the main bench
alone for coverage and mutants, plants the four faults marked for a release as
well as the other five, accepts nothing open and leaves the kit's extra DRC
rules out above 10,000 cells. It took 18 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 383 s
   PASS  drc          3 of 3 items passed, 830 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 925 s
           note: survivor 104 (control): rtl/rx_frame_engine.v:325: u_link_ctrl.link_up stuck at 1 in
                 'nack_wanted && link_up', in the logic of u_rx_frame_engine.nack_next
   PASS  faults       9 of 9 items passed, 55 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ocotillo_xcvr: 31 passed; not applicable: frozen, rebuilt, levels

Each planted fault made its check fail with the message that the configuration
gives:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Printed
   * - clock_mux_without_interlock
     - ``make check-clock-switch``
     - ``CHECK FAIL clock_switch unit``
   * - bus_ready_without_reset
     - ``make check-four-state``
     - ``CHECK FAIL unknown control output``
   * - clock_mux_stage_without_reset
     - ``make check-four-state``
     - ``CHECK FAIL core mux state``
   * - placed_sram_turned
     - ``make check-flow``
     - ``u_replay_buffer.u_sram_0.u_macro is turned MX``
   * - scan_inputs_crossed
     - ``make check-scan``
     - ``CHECK FAIL chain 6 does not shift``
   * - clock_leaf_delayed
     - ``make check-clock-tree``
     - ``not met: func_full: core insertion``
   * - view_arc_removed
     - ``make check-liberty-views``
     - ``the view has no arc``
   * - abstract_pin_moved
     - ``make check-abstract``
     - ``pin pkt_data[0]``
   * - handoff_samples_late
     - ``make check-view-constraints``
     - ``CHECK FAIL view_constraints func_full slow``

The figures equal those of ``signoff-5``. The kit's extra DRC rules ran in
``signoff-5`` and found nothing.
