First whole sign-off
====================

The whole sign-off ran for the first time on a clean checkout of 85406be, with
``make signoff`` at six threads: synthesis, the layout flow to GDS and the
sign-off command in all three modes at the slow, typical and fast corners. It
took 45 minutes, of which the command took 40 (mutants 12, DRC 4).

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2173 s
           fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2354 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ocotillo_xcvr: run once with --record, and commit it
   SIGNOFF FAIL ocotillo_xcvr (not signed off): 27 passed; failed: record; open: mutants

Every other check passed: bench, coverage, gatesim on the synthesized and the
final netlist, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func_full / func_half / scan_shift, slow
     - 0.142 / 1.912 / 17.235 ns
   * - hold slack, worst mode, fast
     - 0.103 ns (scan_shift), 0.112 ns (func_full, func_half)
   * - core clock arrival, func_full / func_half, slow
     - 2.534 / 2.492 ns
   * - receive clock arrival, func_full / func_half, slow
     - 1.703 / 1.671 ns
   * - clock skew (worst domain) / port skew
     - 0.278 / 0.148 ns
   * - clock-pin slew at typical
     - 64 ps
   * - synthesized cells / logic cells / placed cells
     - 31,821 / 29,559 / 37,931
   * - core / die
     - 1,624.80 x 1,016.82 um / 1,640.16 x 1,031.94 um
   * - utilization (cells and macros over the core)
     - 60.0 %
   * - power on the workload / static IR drop
     - 45.6 mW / 1.30 mV (0.108 %)
   * - DRC markers / router violations / LVS
     - 0 / 0 / pass
   * - lines / branches covered
     - 98.9 % / 97.4 %

The record check fails until runs/signoff.csv exists, which only a run with
``--record`` writes. The mutants check stays open with its survivors listed in
the pending list. The run did not include the project's own checks, since the
``signoff`` target of 85406be ran only the command. Their results on the same
layout are in the checks' own document.
