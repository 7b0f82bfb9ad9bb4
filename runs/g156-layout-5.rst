Layout 5 of the 156.25 MHz grade
================================

Layout 5 lays out the grade with the mend of erratum E13 added to those of
E9 to E12 (``g156/mend.patch`` at cbe82b0) from synthesis on, with layout 4's
flow and settings unchanged (``make g156-route``, working build, 8 threads).
The mend counts the words in the receive frame engine's descrambler history
and passes word lock with a word only once two words have filled it, which
adds a two-bit count ahead of the lock register.

Every stage ran again, since the synthesis stamp follows the patches. The run
took 11 min 21 s by the wall clock to the final corner timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 4
     - Layout 5
   * - cells after synthesis
     - 34,806
     - 34,879
   * - registers
     - 4,966
     - 4,968
   * - start utilization
     - 55.9 %
     - 56.0 %
   * - utilization after the ECO stage
     - 65.5 %
     - 65.5 %
   * - global routing
     - 392 gcell edges over the adjusted capacity, all with free tracks
     - 377 gcell edges over the adjusted capacity, all with free tracks
   * - detailed routing
     - no violation
     - no violation

The routed layout met setup, with +0.027 ns on the SRAM read path that layout
4 missed, and scan_shift hold at the fast corner was +0.010 ns, under the ECO
stage's 0.03 ns hold margin::

   Startpoint: u_replay_buffer.capture_valid$_DFF_PP0_
   Endpoint: u_replay_buffer.read_data[16]$_DFFE_PP0P_
                                      0.027   slack (MET)
   Startpoint: scan_in[6] (input port clocked by pll_full)
   Endpoint: u_cfg_cdc.rx_coeff[37]$_DFFE_PP0P_
                                      0.010   slack (MET)

One ECO round repaired both on the routed extraction, touched 696 nets and
routed 97 again, and the stage stopped once the second timing met every
margin.

.. list-table:: ECO rounds, corner timing as sign-off times it
   :header-rows: 1

   * - Round
     - func_full setup, slow
     - worst hold
   * - 1 (routed layout)
     - +0.027 ns
     - +0.010 ns, scan_shift fast
   * - 2
     - +0.120 ns
     - +0.098 ns, func_full and func_half fast

.. list-table:: Final corner timing (``build/g156/route/corner_timing.txt``)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func_full
     - 0.120
     - 1.486
     - 1.768
     - 0.278
     - 0.170
     - 0.098
   * - func_half
     - 1.458
     - 3.441
     - 4.531
     - 0.278
     - 0.170
     - 0.098
   * - scan_shift
     - 18.170
     - 20.530
     - 21.785
     - 0.265
     - 0.174
     - 0.109

The worst func_full path at the slow corner is again the SRAM read capture
(``u_replay_buffer.read_data[8]``). The layout picture is
``doc/images/g156_layout.png``. Sign-off and the own checks of this layout
are in run g156-signoff-3.
