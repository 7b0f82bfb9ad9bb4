Release sign-off
================

The fifth whole sign-off ran with ``make signoff`` at eight threads on a clean
checkout of 01d4e17, the commit of release 1.0, made beside the project's
checkout so that the locked limits were within reach. It holds the RTL of
947d76c, the bench of ``bench-1`` and every hand-off view and check. The flow
rebuilt every stage from synthesis to GDS, and the whole run took 41 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1072 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 1840 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 40 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ocotillo_xcvr: 31 passed; not applicable: frozen, rebuilt, levels
   CHECK PASS clock_switch top slow
   CHECK PASS clock_switch top fast
   CHECK PASS clock_phase slow
   CHECK PASS clock_phase fast
   CHECK PASS four_state rtl
   CHECK PASS four_state netlist
   CHECK PASS scan_shift
   CHECK PASS clock_tree
   CHECK PASS liberty_views
   CHECK PASS abstract
   CHECK PASS view_constraints func_full slow
   own checks passed

The layout came out as in ``signoff-3`` and ``signoff-4``: every timing, area,
grid and deck figure is the same to the last digit. Only the bench side moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
   * - mutants, all / control (both benches)
     - 93.3 % / 75 %
     - 100 % / 95 %
   * - mutants, all / control (main bench alone)
     - 70 % / 75 %
     - 100 % / 95 %
   * - power on the workload, typical corner
     - 45.601 mW
     - 45.411 mW (a workload of 99.5 us, 0.7 us longer)
   * - static IR drop
     - 0.10808 %
     - 0.10825 %
   * - setup / hold slack, die area
     - +0.142 / +0.103 ns, 1,692,547 um2
     - the same

The five planted faults that every run plants each made their check fail
(``the command exited with 2 and printed 'CHECK FAIL clock_switch unit'`` and so
on). The clock switch check gave the phases of ``switching-1`` again at both
corners (rx_clk low 3.523 ns slow and 3.554 ns fast), and the relock run came
up after 1,799 cycles of the new clock to half rate and 1,805 back to full
rate, with frames passing after each switch. The timer's steady-state phases
were at least 3.520 ns judged, and 3.413 ns without common-path credit (core_clk
low, slow), which is reported and not judged.
