Sign-off of releases 1.0, 1.1, 2.0 and 2.1 with the gate-level runs
====================================================================

``make signoff`` ran on a clean clone of commit 9b4ecda made beside the
project's checkout, with an empty build folder, so that the lock ran and every
layout was built from committed files. It took 9,673 s, against 6,587 s for run
signoff-8. The own checks of each release now hold the gate-level check and the
reset reach check, and the clock switch check adds its half-rate reset run on
the layouts of releases 1.1, 2.0 and 2.1.

.. code-block:: text

   SIGNOFF PASS ocotillo_xcvr: 31 passed; not applicable: frozen, rebuilt, levels
   own checks failed: check-gate-sim
   SIGNOFF PASS ocotillo_xcvr_eco1: 32 passed; not applicable: rebuilt, levels
   own checks failed: check-gate-sim
   SIGNOFF PASS ocotillo_xcvr_compact: 31 passed; not applicable: frozen, rebuilt, levels
   own checks failed: check-gate-sim
   SIGNOFF PASS ocotillo_xcvr_compact_eco2: 32 passed; not applicable: rebuilt, levels
   own checks failed: check-gate-sim
   make signoff rc 2 after 9673 s

Each configuration passed LOCK PASS and its record check (17 of 17), so every
figure of ``runs/signoff.csv`` held. The faults check caught every planted
fault, the three new ones of each configuration among them:

.. code-block:: text

   reset_net_heavy                  'CHECK FAIL reset_reach: rst_core_n reaches pkt_ready'
   gate_sim_reset_judged_at_once    'during rst_core_n'
   gate_sim_data_path_late          'BENCH FAIL link not up'

Every own check passed on every release but the gate-level check:

.. list-table::
   :header-rows: 1

   * - Release
     - Gate-level runs passed
     - Failed runs
     - Time of the set (s)
   * - 1.0
     - 22 of 24
     - slow run 12 (erratum E8), fast run 9 (bench fault)
     - 337
   * - 1.1
     - 22 of 24
     - slow run 12 (E8), fast run 9 (bench fault)
     - 471
   * - 2.0
     - 23 of 24
     - slow run 12 (E8)
     - 541
   * - 2.1
     - 23 of 24
     - slow run 12 (E8)
     - 544

The bench fault of run 9 is described in run gatesim-1 and mended in 8e7ab4a;
run gatesim-2 ran the four sets again on this build. Release 2.1's run 3, which
holds ``lock_sources`` after ``rate_switch``, passed at both corners.

Reset reach, the latest output at the slow corner and the earliest at the fast
one, in ns:

.. list-table::
   :header-rows: 1

   * - Release
     - rst_core_n
     - rst_rx_n
     - hresetn
   * - 1.0
     - 4.879 / 0.920
     - 4.483 / 1.138
     - 2.708 / 0.580
   * - 1.1
     - 4.882 / 0.916
     - 4.484 / 1.138
     - 2.709 / 0.580
   * - 2.0
     - 4.908 / 1.028
     - 4.341 / 0.993
     - 2.823 / 0.666
   * - 2.1
     - 4.909 / 1.028
     - 4.343 / 0.994
     - 2.826 / 0.666

Resets at half rate in the clock switch check, shortest phase of the four
clocks over the run in ns, and link up after the core, receive and all-resets
cases in us:

.. list-table::
   :header-rows: 1

   * - Release
     - Slow
     - Typical
     - Fast
   * - 1.1
     - 3.525; 23.53, 13.25, 14.72
     - 3.539; 23.47, 13.80, 18.32
     - 3.555; 23.47, 13.80, 18.38
   * - 2.0
     - 3.525; 23.53, 13.25, 14.72
     - 3.542; 23.47, 13.80, 18.38
     - 3.553; 23.47, 13.80, 18.32
   * - 2.1
     - 3.525; 23.53, 13.25, 14.72
     - 3.542; 23.47, 13.80, 18.38
     - 3.553; 23.47, 13.80, 18.32

Frames passed both ways after each reset (45 to 51 out, 13 to 15 in). No timing
check of those runs failed outside the gate-level check's classes. Release
1.0's bench runs one test a simulation, so its layout had no half-rate reset
run, and the check printed a note for it. The sweep and relock runs passed at
every corner that each release runs, as in run signoff-8, and the other own checks
(four-state, scan, clock phases and trees, views, abstract, spares, lists and
masks) passed.
