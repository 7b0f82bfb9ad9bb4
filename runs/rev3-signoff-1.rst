Sign-off of revision 3.0 on its first complete layout
=====================================================

``signoff run signoff/ocotillo_xcvr_rev3.toml -j 10`` ran on the working build
of revision 3.0: the RTL of commit b6d9d67 and the layout of run
rev3-layout-3, not a clean checkout. It took 13 minutes.

.. code-block:: text

   SIGNOFF FAIL ocotillo_xcvr_rev3 (not signed off): 28 passed; failed: crossings, record
   figures: bench_line_cycles_per_word=4 bench_rx_latency_cycles=6 synth_cells=32404
   die_area_um2=1.6925e+06 power_mw=47.947 setup_slack_ns=0.23207 hold_slack_ns=0.094833

Every check of the command passed but two. The bench passed all 19 runs with
revision 3.0's bench patch, and the command's own gate-level runs passed 24 of
24. Coverage and mutants passed (mutants 90 % of all and 95 % of control logic),
with three survivors in the new logic (a monitor counter synchronizer bit, the
equalizer clear at a gate opening, and a monitor reset in test mode) besides
release 1.0's survivor in the receive frame engine.

The crossings check failed on two entries that matched no crossing on this
layout: the receive interlock narrowed to its synchronizers and a crossing
from the half-rate enable taken on its reason. An earlier layout of the same
RTL had needed them. Both were removed (commit 727ac1b), and ``--only
crossings`` on the same layout then passed 16 of 16. The record check fails
because ``runs/signoff.csv`` has no row for the level yet, which takes a run
with ``--record``.

The workload's power at the typical corner is 47.95 mW, against 45.69 mW in
release 2.1 (run signoff-8). The difference follows the 472 added registers.

Not run on this layout: the project's gate-level check at three corners, the
reset-phase sweep, the erratum tests, the clock switch check's revision 3.0
runs to a pass, a ``--release`` run, and a whole ``make signoff`` from a clean
checkout. The configuration plants no fault yet.
