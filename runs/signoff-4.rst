Signed off with the lock and the die-area goal
===============================================

The fourth whole sign-off ran with ``make signoff`` at six threads on a clean
checkout of 0e4ff42, made beside the project's checkout so that the locked
limits were within reach. That commit holds the locked limits with the
die-area goal, the planted faults of the own checks, the timing views written
from sign-off's extraction, and the bench of ``signoff-3``. The flow rebuilt
every stage from synthesis to GDS. The whole run took 37 minutes and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1421 s
   PASS  drc          3 of 3 items passed, 1628 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 33 s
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

The goal on die_area_um2 read 1,692,547 um2 against 1,692,600. The layout,
timing, power and deck figures equal those of ``signoff-3`` to the last digit
(setup +0.142 ns, hold +0.103 ns, 45.6 mW, 0.108 % drop), so the layout did
not move. The five planted faults that every run plants each failed their
check. ``make views`` then built the views from this run's extraction, and
every view check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - lock
     - N/A (no locked copy beside the checkout)
     - pass
   * - goals
     - 2 (bench figures)
     - 3, with die_area_um2
   * - faults
     - none listed
     - 5 of 5 fail their checks
   * - own checks
     - 5
     - 10, with the fast corner, the timer's phases and the view checks

Still open after this run: with the bench of this commit the main bench alone
caught only 70 % of the mutants drawn over all modules, which a release does
not accept, since a release counts no second bench. The bench that followed
(b378e2a) catches 30 of 30 alone. A release run was therefore not made on this
commit.
