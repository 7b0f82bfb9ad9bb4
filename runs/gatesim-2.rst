Gate-level sets of the four releases after the second bench fix
================================================================

Run signoff-9 ran the gate-level check on each release with the bench patch
of 9b4ecda. Its run 9 failed at the fast corner on releases 1.0 and 1.1 on a
fault of the bench (run gatesim-1), which 8e7ab4a mends. The four sets were then
run again with ``make check-gate-sim`` from a checkout of 3ca5258 on the build of
run signoff-9, its layouts and sign-off's extraction unchanged. Each set ran seven
simulations at a time, beside the sign-off run.
Each set is 24 runs, the twelve entries of the release's bench at the slow and
fast corners.

.. code-block:: text

   CHECK FAIL gate_sim: BENCH FAIL fe_decisions c7c4 fe_errors 52, the receive DSP model gives c7c4 72 (38168 cycles checked) (at 275696.913 ns)
   CHECK FAIL gate_sim 1.0-g2: 1 of 24 runs failed
   CHECK FAIL gate_sim 1.1-g2: 1 of 24 runs failed
   CHECK FAIL gate_sim: BENCH FAIL link dropped after hresetn 3 cycles into a transfer (at 277525.053 ns)
   CHECK FAIL gate_sim 2.0-g2: 1 of 24 runs failed
   CHECK FAIL gate_sim 2.1-g2: 1 of 24 runs failed

.. list-table::
   :header-rows: 1

   * - Release
     - Runs passed
     - Failed run
     - Timing check failures: all, first stages, reset assertion, released
       with source, known (E5 / E6 / E7)
     - Time of the set, sum of runs, longest run (s)
   * - 1.0
     - 23 of 24
     - slow 12, E8 (receive end)
     - 4,012: 2,789, 1,210, 1, 12 (4 / 0 / 8)
     - 415, 2,306, 207
   * - 1.1
     - 23 of 24
     - slow 12, E8 (receive end)
     - 4,663: 3,481, 1,171, 0, 11 (2 / 1 / 8)
     - 518, 3,124, 344
   * - 2.0
     - 23 of 24
     - slow 12, E8 (core end, link dropped)
     - 5,285: 3,453, 1,789, 1, 42 (1 / 10 / 31)
     - 598, 3,577, 408
   * - 2.1
     - 23 of 24
     - slow 12, E8 (core end, link dropped)
     - 5,625: 3,544, 2,027, 1, 53 (1 / 21 / 31)
     - 582, 3,477, 384

No timing check failed outside the check's classes, every instance but the
memories' BIST read path was annotated, and no phase of the mux outputs or of
core_clk and rx_clk was under 3.5 ns in any run. The shortest were rx_clk
3.525 ns, core_clk 3.539 ns, the receive mux 3.556 ns and the core mux 3.562 ns,
all at the slow corner. The run that
``lock_sources`` follows ``rate_switch`` in (release 2.1, run 3) passed at both
corners.

Release 1.0's run 12 failed with the same message at the same time as release
1.1's, whose trace in run gatesim-1 showed E8; release 1.0's was not traced on
its own. Release 1.0 and 1.1's run 9 passed at the fast corner with the mended patch.
Run 12 at the slow corner stops at erratum E8 on every release, so the rest of
it, the later hresetn cases of the configuration-transfer loop and on releases
1.1 to 2.1 the ``truncate_reset`` test, did not run with those delays.

Not run: the typical corner.
