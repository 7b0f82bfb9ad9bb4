Engineering change stage, first try
===================================

The first try of the change's layout stage ran on release 1.0's routed
database, rebuilt from commit f4bd804, with a state of the cone copy and of
``eco/eco1.tcl`` that preceded their first commit (024213f). It copied the fan-in
cones of hrdata[0], hrdata[4], irq and the nine new registers from the patched
netlist, placed the new cells with every start cell locked, rerouted the touched
nets and filled the rows again. The stage ran in about one minute and the router
left no violation.

.. code-block:: text

   eco: 175 cells added, 33 nets emptied, 330 nets touched, 153 wires destroyed
   [WARNING DPL-9537] On the routed layout 4 cell(s) moved over 12 rows, eco1_55534 by 64.5 um
   [INFO ANT-0002] Found 0 net violations.
   router: 0 violations

Worst slack at the router's extraction (ns), release 1.0 and the change:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - func_full
     - 0.25 / 0.22
     - 2.56 / 2.56
     - 0.34 / 0.25
     - 0.11 / 0.08
   * - func_half
     - 2.21 / 2.18
     - 5.05 / 5.03
     - 0.36 / 0.25
     - 0.12 / 0.08
   * - scan_shift
     - 17.34 / 17.34
     - 21.13 / 21.13
     - 0.36 / 0.25
     - 0.12 / 0.08

Two faults showed in the paths. The setup path to
``u_tx_frame_engine.frame_crc[13]`` had lost 0.27 ns because the inverter
``_27964_`` now drove 0.135 pF. A copied gate, ``eco1_32204``, had been wired to
the inverter's net ``_00518_``. The copy took a gate of the new netlist as a kept
cell whenever the layout had a gate of that name and master, and generated names
such as ``_27964_`` match by chance, so a wrong function was copied as well. Only
cells with hierarchical names, which the wrappers instantiate, are now kept.

The new synchronizer stages failed the hold margin, 0.076 ns at
``u_cfg_cdc.u_truncate_sync.stage2`` and 0.082 ns at
``u_cfg_cdc.u_truncate_seen_sync.stage2`` at the fast corner, against 0.11 ns
for release 1.0. Each new register takes the nearest clock leaf with room under
the fanout limit of 8, so the launching and capturing stages sit on different
leaves. A new register that a register feeds directly now gets one delay cell
(sg13g2_dlygate4sd3_1) ahead of its D input.

Nothing of this try was signed off. Its frozen figures were not measured.
