Compact derivative, try 2: the first whole layout and sign-off
==============================================================

The floorplan of run compact-1 with a Metal1 obstruction 0.3 um wider than each
SRAM, spare cells after the scan swap, and the derivative's routing settings
(extraction by the router's older engine with the technology LEF's via
resistance, one file a corner scaled as sign-off scales it, and a routed setup
margin of 0.03 ns in place of the release's 0.1 ns) was built by ``make
compact-route`` on commit 861d074 and signed off with ``signoff run
signoff/ocotillo_xcvr_compact.toml --record``. The views and every own check
followed (``make compact-views compact-own-checks``).

.. code-block:: text

   spares: 37 groups, 481 cells with their tie cells, 5840.6 um2
   spares: utilization 66.39% without them, 66.80% with them (+0.41% of the core)
   [INFO GRT-9010] 55 gcell edges exceed the adjusted capacity by 70 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (748.8, 734.4) (777.6, 763.2) um: 88% of what detailed routing can fill
   router: 0 violations
   SIGNOFF PASS ocotillo_xcvr_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

The DRC markers of run compact-1 are gone (0 markers). The tightest global
route spot moved to the upper channel's mouth at the column gap. Placement
reached 70.0 % (cells and SRAMs over the core) and routing 70.2 %.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run compact-1
     - Run compact-2
   * - DRC markers (sign-off)
     - 3 (M1.e)
     - 0
   * - func_full setup, slow (sign-off)
     - +0.364 ns
     - +0.200 ns
   * - hold, fast (sign-off)
     - +0.077 ns
     - +0.103 ns
   * - global route, edges over the adjusted capacity
     - 77 (137 tracks)
     - 55 (70 tracks)
   * - IR drop
     - 
     - 0.109 %
   * - power, typical
     - 45.28 mW
     - 45.68 mW

The corner timing stage of the flow first timed the layout with the router's
extraction in OpenROAD's timer. Against sign-off it read func_full slow setup
33.5 ps low and scan_shift slow setup 34.3 ps high, over the limit of 30 ps,
although total capacitance agreed within 0.3 %. With sign-off's own SPEF the
same session gave sign-off's figures to the ps, so single nets differ between
the two extractions. The stage now extracts the routed DEF with OpenROAD's own
extraction, once for the layout and scaled for each corner, and every mode and
corner came within 1 ps:

.. code-block:: text

   mode       corner    setup     hold        sign-off setup   hold
   func_full  slow      0.201    0.377                 0.200  0.377
   func_half  slow      2.296    0.377                 2.296  0.377
   scan_shift slow     18.527    0.327                18.527  0.327
   scan_shift fast     21.716    0.103                21.716  0.103

Every own check passed: the clock switch at three corners (rx_clk low 3.524,
3.539 and 3.552 ns), the timer's phases, four-state on the patched RTL and the
netlist, scan shift through eight chains with the nine registers of revision
1.1 on them and the 37 spare flops off them, the clock tree check, the flow
check with release 1.0's pin order, the views and their checks, and the spare
cell check. The planted faults of the release run were not run here.
