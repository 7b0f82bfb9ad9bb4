Sign-off of the 156.25 MHz grade on layout 5
============================================

Sign-off and the grade's own checks ran on layout 5, which adds the mend of
erratum E13 to those of E9 to E12 (run g156-layout-5), in the working build.

Sign-off
--------

``signoff run signoff/ocotillo_xcvr_156.toml -j 8 --record`` ran twice. The
first whole run, on the configuration of 97d834a, ended in SIGNOFF FAIL on
the faults item, 24 of 28, with every other check as below. Four planted
faults of the gate-level check failed without the fault::

   error gate_sim_data_path_late: the command fails without the fault: make[1]: *** [Makefile:313: check-gate-sim] Error 1

These four faults run the gate-level check on the router's extraction of the
final layout (``build/g156/route/6_final.spef``), since a fault's copy lacks
sign-off's parasitics. Their common clean run, slow run 1, failed on one
timing check outside the known classes::

   outside: 3263 ocotillo_tb.dut.u_cfg_cdc.u_rx_copy_gate.u_icg sg13g2_slgcp_1 $setup 3601 3263 413 75

The receive snapshot's copy gate took an enable change 338 ps ahead of an
hclk edge, 75 ps short of its setup time, 2 ns after the bench asserted
every reset at power-up. The enable is formed from registers that hresetn
clears, and every one of the 158 registers behind the gate is cleared by
hresetn as well, so a broken pulse from the gate loads nothing that outlives
the reset. The check's reset rule covered registers and not clock gates. It
now takes a gate whose registers are all cleared within its bound (d717d9c,
*Checks*, gate-level check), and the clean run's verdict went from one
violation outside to 41 reset assertions and none outside. The four clean
commands (runs 1, 5, 8 and 9 on the router's extraction) then passed. On
sign-off's extraction the same run had met that check.

The second whole run, on the configuration of d717d9c, gave SIGNOFF OPEN in
3,506 s by the wall clock, with every check passed but the four that stand on
the locked bench's pending rows::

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
   figures: synth_cells=34871 power_mw=52.944 period_ns=6.4 setup_slack_ns=0.12004 hold_slack_ns=0.097949
   SIGNOFF OPEN ocotillo_xcvr_156 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

Its figures were recorded into ``runs/signoff.csv`` (``--record``). Static IR
drop is 0.104 % on VDD and 0.103 % on VSS, against 0.075 % on layout 4; power
on the workload is 52.94 mW at the typical corner, against 53.28 mW on layout
4. The bench's failing run is the pending one, with the same line as before::

   fail run/test=restart,mux_reset_phase,seed=9: BENCH FAIL a frame cut short after 7 words is closed with data 690001f8, not 0 (at 38839.400 ns)

Own checks
----------

``make g156-own-checks`` ran on sign-off's extraction of layout 5, written by
``signoff run ... --only parasitics --out build/signoff/g156-extract``, and
ended with "release 4.0 own checks passed" (41 min on the working build). The
gate-level check ran again after d717d9c on the same extraction, and again
passed 36 of 36 runs with no known fault.

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - clock report, sign-off's extraction, func_full slow
     - core 2.143 to 2.523 ns (skew 0.380), receive 1.915 to 2.000 ns, bus
       1.733 to 1.911 ns
   * - clock phase, timer
     - shortest judged phase 3.155 ns (core_clk low, slow), against 3.136 ns
   * - clock switch, three corners, relock and half-rate resets
     - shortest phase 3.163 ns (core_clk low, slow)
   * - gate-level, slow, typical and fast
     - 36 of 36 runs pass, no known fault
   * - reset-phase sweep
     - 6,144 episodes, none failing, shortest phase 3.163 ns (slow), 3.184 ns
       (fast)
   * - reset reach, slow
     - rst_core_n 3.407 ns, rst_rx_n 3.481 ns, hresetn 2.581 ns to the outputs
   * - reset arrival pairs, slow / fast
     - hresetn 1.077 / 0.416 ns, rst_rx_n 0.789 / 0.323 ns, rst_core_n 0.930 /
       0.403 ns, against 4.2, 4.2 and 12 ns
   * - scan
     - chains of 730, 731, 730, 731, 514, 514, 515 and 503 flops
   * - spares
     - every row point within 145.2 um of a group, the list unchanged
   * - tests of the mends
     - each of five tests passes 6 of 6 runs on the grade and fails 6 of 6 on
       the copy without the mends
   * - equality, four-state, views, abstract against release 1.1, lists,
       errata, FIFO and monitor unit benches
     - pass

The reset arrival pairs, the later arrival at the first place less the
earliest at the second, at the slow corner::

   hresetn: latest 1.960 ns at u_cfg_cdc.u_rx_bus_view.stage1$_DFF_PP0_/D, earliest 0.883 ns at u_cfg_cdc.core_captured_replay_timeout[6]$_DFF_P_/D
   rst_rx_n: latest 3.009 ns at u_rx_fifo.u_wr_reset_sync.stage1$_DFF_PP0_/D, earliest 2.220 ns at u_rx_fifo.copies[5][8]$_DFF_P_/D
   rst_core_n: latest 3.848 ns at u_clocking.u_rx_mux.u_sync_full.stage1$_DFF_PP0_/D, earliest 2.918 ns at fe_rate_half

On layout 5, 61 of the 62 synchronizer pairs have the first stage driving the
second directly. In ``u_cfg_cdc.u_bus_core_view`` the repair at global
placement put a buffer (``rebuffer4069``, sg13g2_buf_1) between the stages,
which layout 4 did not have. This was read from the netlist by a one-off
script.

Not run: the release run (``--release``), coverage and mutants of the grade
(they stop on the locked bench's failing run), and the synchronizers'
resolution times.
