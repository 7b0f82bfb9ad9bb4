First whole sign-off of the change
==================================

The first whole run of ``signoff/ocotillo_xcvr_eco1.toml`` took the layout of
run eco-4 (commit 024213f) with the testbench of release 1.0 in the patched
copy, ahead of the change's own bench. It ran for 32 minutes at eight threads.
27 checks passed, DRC and LVS among them, and every goal was met. Five failed:

.. code-block:: text

   ERROR power        0 of 1 items passed, 672 s
           error run: the parasitics do not fit the layout (instance u_ahb_regs.irq_enable\[4\]$_DFF_PN0_:CLK not found)
   ERROR ir           0 of 1 items passed, 672 s
   FAIL  parasitics   0 of 3 items passed, 703 s
   ERROR faults       4 of 5 items passed, 57 s
           error scan_inputs_crossed: the command fails without the fault: make: *** [Makefile:261: check-scan] Error 1
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ocotillo_xcvr_eco1: run once with --record, and commit it

The cone copy had created ``u_ahb_regs.irq_enable[4]$_DFF_PN0_`` and
``u_ahb_regs.irq_status[4]$_DFF_PN0_`` and their output nets with plain
brackets, where the database escapes every bracket of a flattened name and
keeps plain brackets for bus bits of ports. The layout and the netlist written
from it then named the two registers differently, so the extraction did not
fit. The same mismatch made the router's timer treat 153 select gates of the
snapshot registers differently in a session from the layout and in one from the
netlist, which the hand-off constraint check had shown as 30 and 88 hold
endpoints in scan_shift differing by up to 1.9 and 7.8 ps. Release 1.0 lists the
same 2,791 gates on both sides. The copy now escapes the brackets of escaped
names (commit 0173186).

The scan fault failed because the scan check, run without the list of
registers kept out of the chains, failed on the clean copy too. The fault's
command now gives the list.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Change
   * - synthesized cells
     - 31,821
     - 32,044
   * - cell area (um2)
     - 595,319
     - 596,700
   * - wire length (um)
     - 1,880,189
     - 1,893,237
   * - timed endpoints
     - 40,531
     - 40,585
   * - setup / hold slack (ns)
     - 0.142 / 0.103
     - 0.140 / 0.103
   * - mutants, all and control, by the main bench alone
     - 100 % / 95 %
     - 100 % / 95 %
   * - coverage, lines and branches
     - 99.7 % / 98.3 %
     - 99.7 % / 98.5 %
