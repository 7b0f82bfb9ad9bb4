Sign-off of releases 1.0, 1.1 and 2.0
=====================================

``make signoff`` ran on a clean clone of commit 777c408 made beside the
project's checkout, with an empty build folder, so that the lock ran and every
layout was built from committed files: release 1.0, engineering change 1 on
it (release 1.1), and the compact derivative (release 2.0). For each, the
sign-off command ran on its routed layout, the hand-off views were built from
its extraction, and every own check ran.

.. code-block:: text

   SIGNOFF PASS ocotillo_xcvr: 31 passed; not applicable: frozen, rebuilt, levels
   own checks passed
   SIGNOFF PASS ocotillo_xcvr_eco1: 32 passed; not applicable: rebuilt, levels
   own checks passed
   SIGNOFF PASS ocotillo_xcvr_compact: 31 passed; not applicable: frozen, rebuilt, levels
   own checks passed

Releases 1.0 and 1.1
--------------------

Release 1.0's routed DEF, rebuilt through the flow scripts with the variant
hook, is byte for byte the one of runs signoff-5 and signoff-6, and its record
check equals ``runs/signoff.csv`` (17 of 17). Engineering change 1 on it gave
the same frozen figures as in run signoff-6 and its record check passed (17 of
17). Both passed every planted fault of their configurations that runs
without ``--release``.

The derivative
--------------

The derivative's layout is byte for byte that of run compact-2. Its worst
paths at the slow corner (setup) and the fast corner (hold):

.. code-block:: text

   Startpoint: u_rx_frame_engine.frame_crc[28]$_DFFE_PP0P_
   Endpoint: u_rx_frame_engine.frame_crc[23]$_DFFE_PP0P_
                                           8.8933   data arrival time
                                -0.3523    9.0938   library setup time
                                           0.2005   slack (MET)

   Startpoint: scan_in[3] (input port clocked by pll_full)
   Endpoint: u_link_ctrl.rx_frames[11]$_DFFE_PP0P_
                                           0.9596   data arrival time
                                -0.0905    0.8562   library hold time
                                           0.1035   slack (MET)

The CRC-32 update of the receive frame engine is now the worst setup path.
The wander loop, which bound release 1.0 at +0.142 ns, has more slack than
that in the derivative.

The flow's corner timing stage (``build/compact/route/corner_timing.txt``)
against sign-off, worst slack in ns. No figure differs by more than 0.5 ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - func_full slow
     - 0.201
     - 0.200
     - 0.377
     - 0.377
   * - func_full typical
     - 2.251
     - 2.251
     - 0.221
     - 0.221
   * - func_full fast
     - 2.527
     - 2.527
     - 0.124
     - 0.124
   * - func_half slow
     - 2.296
     - 2.296
     - 0.377
     - 0.377
   * - func_half typical
     - 4.173
     - 4.173
     - 0.221
     - 0.221
   * - func_half fast
     - 5.190
     - 5.190
     - 0.124
     - 0.124
   * - scan_shift slow
     - 18.527
     - 18.527
     - 0.327
     - 0.327
   * - scan_shift typical
     - 20.549
     - 20.549
     - 0.198
     - 0.198
   * - scan_shift fast
     - 21.716
     - 21.716
     - 0.103
     - 0.103

.. list-table:: Own checks on the derivative's layout
   :header-rows: 1

   * - Check
     - Result
   * - clock switch, slow, typical and fast, sign-off's extraction of each
     - pass; shortest phase 3.524, 3.539 and 3.552 ns (rx_clk low); the link
       relocks and passes frames
   * - clock phases by the timer, slow and fast
     - pass
   * - four-state, patched RTL and routed netlist
     - pass
   * - scan shift
     - pass; 8 chains of 630, 631, 631, 631, 457, 457, 457 and 470 flops,
       37 spare flops off the chains
   * - clock tree
     - pass; core 2.262 to 2.482 ns, skew 0.220 ns (func_full)
   * - flow check on the routed layout
     - pass; utilization 70.2 %, each edge in release 1.0's pin order
   * - Liberty views, abstract, hand-off constraints
     - pass
   * - spare cells
     - pass; 37 groups, 5,840.6 um2, farthest row point 147.0 um

Not run here: the planted faults marked for release runs, which run
release-3 covers.
