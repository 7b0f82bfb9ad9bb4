Sign-off of the 156.25 MHz grade on layout 3
============================================

``signoff run signoff/ocotillo_xcvr_156.toml --record`` ran on the working
build's layout 3 after its fixing stage (run g156-layout-3), with the grade's
views and own checks beside it. The layout and the configuration were those of
commit 18d6469, with the pending row of the gate-level check added (committed
in 50e267a). The
command's figures were recorded into ``runs/signoff.csv`` for the first time,
so its record check had nothing to compare.

Verdict: SIGNOFF FAIL, on the planted faults alone. Bench, coverage, mutants
and gatesim are open on pending rows for the locked bench's run, and every
other check passed::

   PASS  crossings    17 of 17 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   OPEN  bench        18 of 19 items passed
   FAIL  faults       21 of 28 items passed
   figures: synth_cells=34820 power_mw=53.54 period_ns=6.4 setup_slack_ns=0.051805 hold_slack_ns=0.039821

.. list-table:: Figures against revision 3.0 (run signoff-11)
   :header-rows: 1

   * - Figure
     - 3.0 at 7.142 ns
     - 4.0 at 6.4 ns
   * - setup, worst mode, slow
     - +0.065 ns
     - +0.052 ns
   * - hold, worst mode and corner
     - +0.119 ns
     - +0.040 ns
   * - cells after synthesis, registers
     - 32,481, 4,847
     - 34,820, 4,955
   * - core insertion, func_full, sign-off's extraction
     - 2.275 to 2.814 ns
     - 2.253 to 2.591 ns
   * - receive insertion, func_full
     - 1.982 to 2.125 ns
     - 1.936 to 2.036 ns
   * - power on the workload, typical corner
     - 47.81 mW
     - 53.54 mW
   * - static IR drop
     - 0.094 %
     - 0.149 % (1.79 mV)
   * - die area
     - 1,692,547 um2
     - 1,692,547 um2

The power rises with the clock (6.4 against 7.142 ns is 11.6 % more edges)
and with the 108 added registers; the clock tree alone takes 11.81 mW.

Seven planted faults did not give their catch. Two flow-check faults edit the
placed DEF, and the grade's flow check then rebuilt the placement in the
fault's copy, which lacks the databases, because the check named the
placements as prerequisites. Two gate-level faults named revision 3.0's output
folders. Three commands failed without their fault, for faults of the checks
that the own checks below then found: the switching harness drove the bus
inputs and hresetn 1 ns after the hclk pin edge, inside the hold of the
grade's bus registers behind their 1.73 to 1.89 ns tree at the slow corner, and
the gate-level fault's run 6 meets the SRAM check below. Each was mended
(commits 674273e, 50e267a and the one that adds this record), and run g156-faults-1 planted them again.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, sign-off's extraction
     - pass: core 2.253 to 2.591 ns, skew 0.338 ns
   * - flow check, scan shift, four-state (RTL and netlist), spares, lists
     - pass; chains 729, 729, 729, 730, 514 x3, 496; spares 145.2 um
   * - reset reach, slow
     - pass: rst_core_n 3.609, rst_rx_n 3.377, hresetn 1.969 ns
   * - clock phase, three corners
     - pass: shortest core_clk low 3.146 ns slow (derated)
   * - clock switch, three corners, relock, half-rate resets
     - pass after the harness fix: shortest core_clk low 3.154 ns slow
   * - views, abstract against release 1.1
     - pass; pins equal, 1,891 antenna differences, all expected. Release
       1.1's LEF came from run signoff-11's clean build, as the working build
       held no 1.1 views.
   * - erratum tests, FIFO unit bench, monitor unit benches, unit proofs
     - pass
   * - gate-level check, 36 runs at slow, typical and fast
     - 35 of 36: typical run 6 fails one timing check
   * - reset-phase sweep, slow and fast, both rates
     - pass after the harness fix: 6,144 episodes, shortest phase 3.154 ns
       slow, 3.181 ns fast

The failing gate-level check::

   outside: 659256344 ocotillo_tb.dut.u_replay_buffer.u_sram_6.u_macro $setup 659255909 659256344 -387 48

rst_core_n was asserted at 659254.141 ns. Its clear reaches the registers
ahead of ``u_sram_6``'s inputs, which change 48 ps inside the SRAM's setup
window of the edge 2.2 ns later. The bench passed the run. After a core reset
the replay buffer is empty and every word is written again before it is read,
so a corrupted word is never read; this is reasoned, not proven, and stands as
a pending row. Revision 3.0's runs did not meet this phase.

Not run: ``make signoff`` over all six levels, the release run, the released
levels' switching and sweep checks with the new harness.
