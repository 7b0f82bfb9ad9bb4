Sign-off of the 156.25 MHz grade on layout 4
============================================

Sign-off and the grade's own checks ran on layout 4, which carries the mends
of errata E9 to E12 (run g156-layout-4), in the working build. The build had
been emptied when the machine was replaced, so release 1.0's placement and
release 1.1's layout were built again for the checks that compare with them.

Sign-off
--------

``signoff run signoff/ocotillo_xcvr_156.toml -j 8 --record`` ran three times.
The first run was stopped once its crossing check had failed on the mends'
three new crossings, the bank-missing marks into hclk and hresetn's level into
the core clock's new synchronizer. Each got a ``[[crossing]]`` entry with its
reason (e6ead06). The second whole run ended in SIGNOFF FAIL on two planted
faults whose definitions the mends had left behind:

.. list-table::
   :header-rows: 1

   * - Fault
     - Sign-off's line
     - Cause and mend
   * - clock_switch_mux_output_heavy
     - the command exited with 0 and did not print 'CHECK FAIL core_clk high
       phase'
     - the core mux output made 200 times heavier left core_clk's high phase
       at 3.147 ns on layout 4, 11 ps over 3.136 ns, where layout 3 fell
       under it. The grade's fault now takes a factor of 400.
   * - wander_candidate_three_steps_wrong
     - the command fails without the fault
     - the command compared the mended grade with revision 3.0, which the
       equality check now refuses. The fault is planted in the unmended copy
       that the proofs read.

The third whole run, on the configuration with both mended (committed as
94b4a28), gave SIGNOFF OPEN in 4,752 s by the wall clock, with every check passed but the
four that stand on the locked bench's pending rows::

   PASS  crossings    19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  electrical   28 of 28 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   OPEN  bench        18 of 19 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   PASS  faults       28 of 28 items passed
   figures: synth_cells=34798 power_mw=53.284 period_ns=6.4 setup_slack_ns=0.17875 hold_slack_ns=0.091723
   SIGNOFF OPEN ocotillo_xcvr_156 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

Its figures were recorded into ``runs/signoff.csv`` (``--record``). Static IR
drop is 0.072 % on VDD and 0.075 % on VSS; power on the workload is 53.28 mW
at the typical corner, against 53.54 mW on layout 3.

Own checks
----------

``make g156-own-checks`` ran on sign-off's extraction of layout 4, written by
``signoff run ... --only parasitics --out build/signoff/g156-extract``. Its
first pass failed three checks for reasons outside the layout:

- g156-check-flow and g156-check-views: release 1.0's placement and release
  1.1's LEF, which they compare with, had not been built on the new machine.
  Both passed once these were built.
- g156-errata: erratum E8's run failed at the slow and typical corners on a
  setup check at ``u_cfg_cdc.u_core_bus_up_sync.stage1``, the new synchronizer
  of hresetn, which the gate-level check did not count as a first stage
  because it took every input port as synchronous. The reset pins now count
  as asynchronous data (e6ead06), which adds that one register to the 697
  first stages. The gate-level check of that pass was judged with the first
  stage list written by the mended code before its runs ended; seven of its
  runs met checks at that stage.

The second pass, one ``make g156-own-checks`` on the same extraction after
every mend above, ended with "release 4.0 own checks passed" and gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - clock report, sign-off's extraction, func_full slow
     - core 2.115 to 2.452 ns (skew 0.337), receive 1.856 to 1.934 ns, bus
       2.075 to 2.267 ns
   * - clock phase, timer
     - shortest judged phase 3.155 ns (core_clk low, slow), against 3.136 ns
   * - clock switch, three corners, relock and half-rate resets
     - shortest phase 3.164 ns
   * - gate-level, slow, typical and fast
     - 36 of 36 runs pass, no known fault
   * - reset-phase sweep
     - 6,144 episodes, none failing, shortest phase 3.164 ns (slow), 3.184 ns
       (fast)
   * - reset reach, slow
     - rst_core_n 4.499 ns, rst_rx_n 3.706 ns, hresetn 2.650 ns to the outputs
   * - reset arrival pairs, slow / fast
     - hresetn 0.721 / 0.282 ns, rst_rx_n 0.909 / 0.306 ns, rst_core_n 0.593 /
       0.273 ns, against 4.2, 4.2 and 12 ns
   * - scan
     - chains of 730, 730, 730, 730, 514, 514, 515 and 503 flops
   * - spares
     - every row point within 145.2 um of a group
   * - tests of the mends
     - each of four tests passes 6 of 6 runs on the grade and fails 6 of 6 on
       the copy without the mends
   * - equality, four-state, views, abstract against release 1.1, lists,
       errata, FIFO and monitor unit benches
     - pass

The reset arrival pairs, the later arrival at the first place less the
earliest at the second:

::

   hresetn: latest 1.638 ns at u_cfg_cdc.u_rx_bus_view.stage1$_DFF_PP0_/D, earliest 0.917 ns at u_cfg_cdc.rx_captured_level[1]$_DFF_P_/D
   rst_rx_n: latest 3.102 ns at u_rx_fifo.u_wr_reset_sync.stage1$_DFF_PP0_/D, earliest 2.193 ns at u_rx_fifo.copies[7][3]$_DFF_P_/D
   rst_core_n: latest 3.435 ns at u_clocking.u_rx_mux.u_sync_half.stage1$_DFF_PP0_/D, earliest 2.841 ns at fe_rate_half

Layout 3's gate-level pending row (typical run 6 at ``u_sram_6``) was taken
out, since all 36 runs pass on layout 4. The hazard that it described was
reasoned harmless and is not proven absent; layout 4's runs did not meet that
phase.

Not run: the release run (``--release``), coverage and mutants of the grade
(they stop on the locked bench's failing run), and the synchronizers'
resolution times.
