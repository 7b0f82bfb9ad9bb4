Flow timing against sign-off on release 1.0's layout
====================================================

Release 1.0's routed layout was timed by the flow and compared with run signoff-6, which signed off the same
layout. The release flow extracts once with the platform's via resistance of 2 ohms a cut and hands the result
straight to the timer, so every corner reads nominal capacitance. Its final report read slow-corner setup up to
0.30 ns better than sign-off, and the release carries a setup margin for it.

Causes
------

Three causes were found by comparing the worst paths of each mode in both tools, and by timing sign-off's own
SPEF files in the router.

The port budgets count from the register nearest the mean clock arrival, which the constraints choose as they
are read. The flow reads them before the routed wires are extracted, so the register that it chose was up to
0.09 ns from the mean once the wires were known. The worst func_half path, the asynchronous bound from
``rst_core_n`` to the core mux synchronizer, shows it:

.. code-block:: text

   sign-off  2.6200 ^ u_tx_frame_engine.table_length[1][2]$_DFFE_PP0P_/CLK   input external delay
             1.9119   slack (MET)
   flow      2.5300   input external delay
             2.0138   slack (MET)

Sign-off scales the capacitance of each corner's file (1.12 slow, 1.0 typical, 0.88 fast), which the release
flow does not.

The router's current extraction engine keeps about twice sign-off's coupling and 3 % more capacitance in all, on
the same rules and via resistance. This cost 0.08 ns on the wander loop at the slow corner. An older engine of the router, which
``tools/extraction.tcl`` names, reads the same coupling as sign-off and 1.0 % more capacitance in all.

.. list-table:: Extraction against sign-off's typical file
   :header-rows: 1

   * - Engine
     - Total capacitance (pF)
     - Coupling (pF)
     - Net capacitance ratio, median (10 % to 90 %)
   * - sign-off
     - 276.6
     - 70.2
     -
   * - router, current
     - 285.3
     - 135.2
     - 1.029 (0.993 to 1.081)
   * - router, older engine
     - 279.4
     - 69.9
     - 1.003 (0.973 to 1.039)

Fix
---

The derivative's routing stages extract with the older engine and the technology LEF's via resistance, write
one SPEF a corner with the capacitance unit scaled as sign-off scales it, calibrated by the 1.0 % above, load
each scene with its corner's file, and read the constraints again on the extracted wires. A stage of its own
times every mode at the slow, typical and fast corners, one mode and corner a session as sign-off does, and
writes the table below.

Results
-------

Worst slack in ns. The release flow's figures come from its final routing report, the derivative's from the
corner timing stage (run correlation-1), and sign-off's from run signoff-6. The derivative's routing session,
with all six scenes loaded, gave the same slow and fast figures to the ps, but for func_half fast setup
(5.000).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, release flow
     - Setup, derivative's flow
     - Setup, sign-off
     - Hold, release flow
     - Hold, derivative's flow
     - Hold, sign-off
   * - func_full slow
     - 0.25
     - 0.125
     - 0.142
     - 0.34
     - 0.372
     - 0.374
   * - func_full typical
     -
     - 2.299
     - 2.317
     -
     - 0.213
     - 0.215
   * - func_full fast
     - 2.56
     - 2.560
     - 2.572
     - 0.11
     - 0.112
     - 0.112
   * - func_half slow
     - 2.21
     - 1.926
     - 1.912
     - 0.36
     - 0.372
     - 0.374
   * - func_half typical
     -
     - 3.904
     - 3.895
     -
     - 0.213
     - 0.215
   * - func_half fast
     - 5.05
     - 5.001
     - 4.997
     - 0.12
     - 0.112
     - 0.112
   * - scan_shift slow
     - 17.34
     - 17.225
     - 17.235
     - 0.36
     - 0.355
     - 0.344
   * - scan_shift typical
     -
     - 19.771
     - 19.775
     -
     - 0.198
     - 0.197
   * - scan_shift fast
     - 21.13
     - 21.183
     - 21.184
     - 0.12
     - 0.104
     - 0.103

Every figure is within 18 ps of sign-off's, against 298 ps before.

Open points
-----------

The router times an output's hold against the reference register's late clock arrival less reconvergence
pessimism, and sign-off against its early arrival. Where the chosen register sits on another branch than the
launching one, the router reads that output's hold up to 0.18 ns short. In scan_shift at the slow corner this
decides the worst hold: the registers at the mean are tied to well under a picosecond, and which one each tool
picks decides whether the router reads 0.311 ns (without the calibration) or 0.355 ns, against sign-off's
0.344 ns. No setting of the flow was found that changes this.

The wire values for placement and global-route estimates were fitted to the same extraction but made the
global-route estimate of func_full setup read -2.25 ns against 0.21 ns with the platform's values, and were not
taken. The calibration of 1.0 % was derived on release 1.0's layout alone and was not checked on another one.
The derivative's own layout, and a sign-off run of it, were not part of this run.

Follow-up on the derivative's layout
------------------------------------

On the derivative's first layout (run compact-1) the router's single-corner sessions read func_full hold up to
76 ps under sign-off (0.270 against 0.346 ns at the slow corner, on the input ``pkt_last``). The router's timer
gives an input delay set against a reference register no credit for the clock path that the reference and the
capturing register share, where sign-off credits 46 ps of reconvergence pessimism on that path:

.. code-block:: text

   sign-off  2.3341 ^ u_tx_frame_engine.pin_last$_DFF_PP0_/CLK
            -0.0462   clock reconvergence pessimism
             0.3461   slack (MET)
   flow      2.3560 ^ u_tx_frame_engine.pin_last$_DFF_PP0_/CLK
             0.0000   clock reconvergence pessimism
             0.2700   slack (MET)

The corner timing stage therefore runs in OpenROAD's own timer, on the routed DEF and the flow's extraction
scaled for the corner, and the router is not used for it. On the same layout every mode and corner then came
within 26 ps of sign-off's early run (func_full slow setup 0.390 against 0.364 ns, every hold within 4 ps).
The routing stages keep the router's timer for their repairs, which reads such hold paths on the safe side.
