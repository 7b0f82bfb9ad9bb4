Sign-off of all five levels in one make signoff
================================================

A clean clone of commit e407f96 was made beside the project with an empty
build folder, and ``make signoff THREADS=8`` ran once in it, from 21:30 to
01:19, in 13,697 s. It built the five layouts from committed files in about 27
minutes, then signed off each configuration in turn, built its hand-off views
from sign-off's extraction and ran its own checks. Nothing else heavy ran on
the machine beside it but the simulations of run trace-1, three at a time for
about 20 minutes.

Every level gave SIGNOFF PASS, with its lock check passing and its record check
equal to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 104 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ocotillo_xcvr: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       8 of 8 items passed, 106 s
   SIGNOFF PASS ocotillo_xcvr_eco1: 32 passed; not applicable: rebuilt, levels
   PASS  faults       9 of 9 items passed, 106 s
   SIGNOFF PASS ocotillo_xcvr_compact: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       11 of 11 items passed, 302 s
   SIGNOFF PASS ocotillo_xcvr_compact_eco2: 32 passed; not applicable: rebuilt, levels
   PASS  faults       24 of 24 items passed, 464 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ocotillo_xcvr_rev3: 31 passed; not applicable: frozen, rebuilt, levels
   revision 3.0 own checks passed
   make signoff rc 2 after 13697 s

The command's exit status is 2 because the own checks of releases 1.0 to 2.1
fail in the gate-level check, at slow run 12, on erratum E8 as in runs
signoff-9 and signoff-10. Every other own check of those releases passed. It
was the first run of the released levels' own checks with the gate-level
check's newer reset table and the clock switch check's structural first stages
and relock judgement (commits f9c5334 and bbbd702), and their clock switch
checks all passed.

.. list-table::
   :header-rows: 1

   * - Release
     - Gate-level runs passed
     - Slow run 12
     - Time of the set (s)
   * - 1.0
     - 23 of 24
     - receive DSP model disagrees (fe_errors c3 for c2)
     - 371
   * - 1.1
     - 23 of 24
     - the same
     - 483
   * - 2.0
     - 23 of 24
     - link dropped after hresetn 3 cycles into a transfer
     - 460
   * - 2.1
     - 23 of 24
     - the same
     - 495

Revision 3.0
------------

Revision 3.0's layout is byte for byte that of runs rev3-layout-4 and
signoff-10 (DEF and netlist), and sign-off's figures equal those of run
release-6. Every own check passed: clock tree, scan, four-state on the RTL and
the netlist, spares, reset reach, clock phases and clock switch at three
corners, the views, the abstract against release 1.1's, the lists, the FIFO's
unit bench, the gate-level check with no known fault and the reset-phase sweep.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func_full, func_half, scan_shift, slow
     - 0.065, 1.680, 18.207 ns
   * - hold slack, every mode, fast
     - 0.119 ns
   * - core insertion and skew, func_full, slow
     - 2.193 to 2.698 ns, 0.505 ns
   * - receive and bus skew, slow
     - 0.143 ns, 0.129 ns
   * - scan chains
     - core 729, 729, 729, 730, receive 478 x3, bus 496
   * - spare cells
     - 440 and 132 tie cells in 44 groups, 145.2 um worst
   * - reset reach, slow (rst_core_n, rst_rx_n, hresetn)
     - 4.046, 3.407, 2.920 ns
   * - clock switch, shortest phase, slow, typical, fast
     - 3.562, 3.567, 3.566 ns, relock passes at each
   * - gate-level check, slow, typical, fast
     - 36 of 36 runs pass, 1,024 s
   * - reset-phase sweep, slow and fast, both rates
     - 6,144 episodes, none failing, shortest phase 3.563 ns slow and
       3.567 ns fast, 135 s
   * - power on the workload, typical
     - 47.81 mW
   * - IR drop
     - 0.094 %
   * - coverage, mutants
     - lines 99.4 %, branches 97.1 %, mutants 90 %, control 95 %

.. code-block:: text

   CHECK PASS gate_sim 3.0
   corner  rate  result  seconds  episodes  failed  clock_gate  outside  shortest_phase
   fast    full  pass    29       1024      0       0           0        3.567
   fast    half  pass    104      2048      0       0           0        3.567
   slow    full  pass    32       1024      0       0           0        3.563
   slow    half  pass    115      2048      0       0           0        3.563
   CHECK PASS reset_sweep 3.0
   CHECK PASS fifo_unit

A whole run plants 24 of revision 3.0's faults. All 30 ran in its release run,
run release-6, which was not repeated here.

Release 2.0's routed DEF in this clone equals the working build's. Release
2.1's differs from the working build's in the wiring of some nets (a few
hundred DEF lines), which was not traced. Its record check is equal. The
working build holds no routed DEF of releases 1.0 and 1.1 to compare.
